// Partition channels between the slice and the top: the tok_ and cfg_ outputs
// with their credit counters, and the rel_ receive FIFO. A tok_ credit is
// reserved when a token leaves the queue and handed back if the lookup drops
// the token, so a token that reaches the output register always has credit.
module mre_slice_channels (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // tok_ output
  output logic        tok_valid,
  output logic [mre_pkg::TOK_WIDTH-1:0] tok_data,
  input  logic        tok_credit,
  output logic        token_room,
  input  logic        token_issue,
  input  logic        token_valid,
  input  logic        token_release,
  input  logic [8:0]  token_group,
  input  logic [5:0]  token_epoch,
  input  logic [127:0] token_entry,
  output logic        open,

  // cfg_ output
  output logic        cfg_valid,
  output logic [63:0] cfg_data,
  input  logic        cfg_credit,
  output logic        config_room,
  input  logic        config_send,
  input  logic [63:0] config_desc,

  // rel_ input
  input  logic        rel_valid,
  input  logic [mre_pkg::REL_WIDTH-1:0] rel_data,
  output logic        rel_credit,
  output logic        release_valid,
  output logic        release_ports,
  output logic [mre_pkg::REL_WIDTH-1:0] release_data,
  input  logic        release_pop
);

  import mre_pkg::*;

  logic token_credit_in;
  logic config_credit_in;
  logic [3:0] token_count;
  logic token_accept;
  logic token_drop;
  logic [1:0] token_role;
  logic release_empty;
  logic clock_enable;
  logic channel_clock;

  // unit clock
  assign clock_enable = ~rst_n | tok_credit | cfg_credit | token_credit_in | config_credit_in
                      | token_issue | token_valid | tok_valid | config_send | cfg_valid
                      | rel_valid | ~release_empty | rel_credit;

  mre_clock_gate u_gate (
    .clk_in(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .clk_out(channel_clock)
  );

  // credit inputs
  always_ff @(posedge channel_clock) begin
    if (!rst_n) begin
      token_credit_in <= 1'b0;
      config_credit_in <= 1'b0;
    end else begin
      token_credit_in <= tok_credit;
      config_credit_in <= cfg_credit;
    end
  end

  // The top returns the first tok_ credits after its own reset sweep, which
  // is also when descriptors may first be accepted.
  always_ff @(posedge channel_clock) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (token_credit_in) begin
      open <= 1'b1;
    end
  end

  // tok_ lookup result
  assign token_role = token_entry[ENTRY_ROLE_LSB +: 2];
  assign token_accept = token_valid & token_entry[ENTRY_VALID_BIT]
                      & (token_role == ROLE_ROOT | token_role == ROLE_INTERIOR);
  assign token_drop = token_valid & ~token_accept;

  // tok_ credits, reserved at the queue
  always_ff @(posedge channel_clock) begin
    if (!rst_n) begin
      token_count <= '0;
    end else begin
      token_count <= token_count + 4'(token_credit_in) + 4'(token_drop) - 4'(token_issue);
    end
  end

  assign token_room = (token_count != 4'd0);

  // tok_ register
  always_ff @(posedge channel_clock) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
    end else begin
      tok_valid <= token_accept;
    end
  end

  always_ff @(posedge channel_clock) begin
    if (token_accept) begin
      tok_data <= {
        token_release,
        token_entry[ENTRY_BARRIER_LSB +: 10],
        token_group,
        token_epoch,
        token_role,
        token_entry[ENTRY_PARENT_LSB +: 6]
      };
    end
  end

  // cfg_ credits and register
  mre_credit_counter #(
    .WIDTH(3),
    .START(CHANNEL_DEPTH)
  ) u_config_credits (
    .clk(channel_clock),
    .rst_n(rst_n),
    .credit(config_credit_in),
    .spend(config_send),
    .available(config_room)
  );

  always_ff @(posedge channel_clock) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= config_send;
    end
  end

  always_ff @(posedge channel_clock) begin
    if (config_send) begin
      cfg_data <= config_desc;
    end
  end

  // rel_ receive FIFO
  mre_fifo #(
    .WIDTH(REL_WIDTH),
    .DEPTH(CHANNEL_DEPTH)
  ) u_release_fifo (
    .clk(channel_clock),
    .rst_n(rst_n),
    .push(rel_valid),
    .push_data(rel_data),
    .pop(release_pop),
    .head(release_data),
    .empty(release_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // A second FIFO beside it carries whether the child bitmap has any port, so
  // that the wide OR is done on arrival and not in the load decision.
  mre_fifo #(
    .WIDTH(1),
    .DEPTH(CHANNEL_DEPTH)
  ) u_release_ports_fifo (
    .clk(channel_clock),
    .rst_n(rst_n),
    .push(rel_valid),
    .push_data(|rel_data[63:0]),
    .pop(release_pop),
    .head(release_ports),
    /* verilator lint_off PINCONNECTEMPTY */
    .empty(),
    .full()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign release_valid = ~release_empty;

  always_ff @(posedge channel_clock) begin
    if (!rst_n) begin
      rel_credit <= 1'b0;
    end else begin
      rel_credit <= release_pop;
    end
  end

endmodule
