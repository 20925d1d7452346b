// Token switch between the slices' tok_ channels and the four barrier banks.
// Tokens wait in one receive FIFO per slice. In every cycle each bank takes the
// head that wins its round-robin among the slices, together with every other
// head that names the same barrier and epoch, as one update of one to four
// arrivals. Releases are never merged.
module mre_token_switch
  import mre_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // slices
  input  logic [SLICES-1:0]                tok_valid,
  input  logic [SLICES-1:0][TOK_WIDTH-1:0] tok_data,
  output logic [SLICES-1:0]                tok_credit,

  // banks
  input  logic                             sweep_done,
  input  logic [SLICES-1:0]                bank_ready,
  output logic [SLICES-1:0]                bank_valid,
  output logic [SLICES-1:0][TOK_WIDTH-1:0] bank_token,
  output logic [SLICES-1:0][2:0]           bank_arrivals
);

  localparam int BANKS = SLICES;

  typedef struct packed {
    logic       is_release;
    logic [9:0] index;
    logic [8:0] group;
    logic [5:0] epoch;
    logic [1:0] role;
    logic [5:0] parent;
  } token_t;

  logic switch_clk;
  logic switch_enable;
  logic startup_pulse;

  logic [SLICES-1:0] fifo_empty;
  logic [SLICES-1:0] fifo_full;
  logic [SLICES-1:0] head_valid;
  logic [SLICES-1:0][TOK_WIDTH-1:0] head;
  token_t head_token [SLICES];
  logic [SLICES-1:0] pop;

  logic [SLICES-1:0] same_barrier [SLICES];
  logic [SLICES-1:0] candidate [BANKS];
  logic [SLICES-1:0] merged [BANKS];
  logic [1:0] winner [BANKS];
  logic [BANKS-1:0] bank_take;
  logic [1:0] pointer [BANKS];
  logic [3:0] startup_count;

  // coarse gate
  assign switch_enable = !rst_n
                         || (|tok_valid)
                         || (|head_valid)
                         || (|tok_credit)
                         || startup_pulse;

  mre_clock_gate u_gate (
    .clk_in(clk),
    .enable(switch_enable),
    .test_enable(scan_en),
    .clk_out(switch_clk)
  );

  // receive FIFOs
  for (genvar k = 0; k < SLICES; k++) begin : g_fifo
    mre_fifo #(
      .WIDTH(TOK_WIDTH),
      .DEPTH(TOKEN_CHANNEL_DEPTH)
    ) u_fifo (
      .clk(switch_clk),
      .rst_n(rst_n),
      .push(tok_valid[k]),
      .push_data(tok_data[k]),
      .pop(pop[k]),
      .head(head[k]),
      .empty(fifo_empty[k]),
      .full(fifo_full[k])
    );

    assign head_valid[k] = !fifo_empty[k];
    assign head_token[k] = token_t'(head[k]);
  end

  // heads that can merge
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      for (int j = 0; j < SLICES; j++) begin
        same_barrier[k][j] = !head_token[k].is_release
                             && !head_token[j].is_release
                             && head_token[k].index == head_token[j].index
                             && head_token[k].epoch == head_token[j].epoch;
      end
    end
  end

  // round-robin pick and merge per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic found;
      logic [1:0] slice;

      for (int k = 0; k < SLICES; k++) begin
        candidate[b][k] = head_valid[k] && head_token[k].index[1:0] == 2'(b);
      end

      found = 1'b0;
      winner[b] = pointer[b];
      for (int offset = 0; offset < SLICES; offset++) begin
        slice = pointer[b] + 2'(offset);
        if (!found && candidate[b][slice]) begin
          found = 1'b1;
          winner[b] = slice;
        end
      end

      for (int k = 0; k < SLICES; k++) begin
        merged[b][k] = candidate[b][k] && (2'(k) == winner[b] || same_barrier[winner[b]][k]);
      end

      bank_valid[b] = |candidate[b];
      bank_token[b] = head[winner[b]];
      bank_arrivals[b] = 3'($countones(merged[b]));
    end
  end

  // pops
  assign bank_take = bank_valid & bank_ready;

  always_comb begin
    pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_take[b]) begin
        pop = pop | merged[b];
      end
    end
  end

  // round-robin pointers
  always_ff @(posedge switch_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        pointer[b] <= '0;
      end else if (bank_take[b]) begin
        pointer[b] <= winner[b] + 2'd1;
      end
    end
  end

  // The slices start with no tok_ credit. Their eight credits go out only
  // after the banks have cleared every record.
  assign startup_pulse = sweep_done && startup_count != 4'(TOKEN_CHANNEL_DEPTH);

  always_ff @(posedge switch_clk) begin
    if (!rst_n) begin
      startup_count <= '0;
    end else if (startup_pulse) begin
      startup_count <= startup_count + 4'd1;
    end
  end

  // credit returns
  always_ff @(posedge switch_clk) begin
    if (!rst_n) begin
      tok_credit <= '0;
    end else begin
      tok_credit <= pop | {SLICES{startup_pulse}};
    end
  end

endmodule
