// Configuration decoder. Packets wait in one receive FIFO per slice and are
// carried out one at a time, taken round-robin among the slices, so packets of
// one slice keep their order. Group entries are assembled in a staging entry
// per slice and written to all four slices' tables at one edge. Record and
// child map accesses are handed to the bank as operations, so they stay in
// order with tokens, and read data goes out on up_ as the request with its
// data field replaced. Responses wait in a few slots of their own, and a read
// that finds them full is dropped and counted, so the decoder never waits on
// credit_up.
module mre_config_decoder
  import mre_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                sweep_done,

  // slices
  input  logic [SLICES-1:0]                   cfg_valid,
  input  logic [SLICES-1:0][DESC_WIDTH-1:0]   cfg_data,
  output logic [SLICES-1:0]                   cfg_credit,
  output logic [SLICES-1:0]                   tbl_valid,
  output logic                                tbl_write,
  output logic [8:0]                          tbl_addr,
  output logic [ENTRY_WIDTH-1:0]              tbl_wdata,
  input  logic [SLICES-1:0]                   tbl_credit,
  input  logic [SLICES-1:0]                   tbl_rvalid,
  input  logic [SLICES-1:0][ENTRY_WIDTH-1:0]  tbl_rdata,

  // banks
  output logic [SLICES-1:0]                   bank_op_valid,
  output logic [3:0]                          bank_op,
  output logic [9:0]                          bank_op_index,
  output logic                                bank_op_word,
  output logic [63:0]                         bank_op_data,
  input  logic [SLICES-1:0]                   bank_done,
  input  logic [SLICES-1:0][31:0]             bank_rdata,
  input  logic [SLICES-1:0][15:0]             error_count,

  // up_ output
  output logic                                response_request,
  output logic [COPY_WIDTH-1:0]               response_payload,
  input  logic                                response_taken
);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WAIT_TABLE,
    WAIT_BANK,
    RESPOND
  } state_t;

  logic decoder_clk;
  logic decoder_enable;

  logic [SLICES-1:0] fifo_empty;
  logic [SLICES-1:0] fifo_full;
  logic [SLICES-1:0][DESC_WIDTH-1:0] head;
  logic [SLICES-1:0] pop;
  logic [1:0] pointer;
  logic [1:0] chosen;
  logic any_packet;

  state_t state;
  logic [DESC_WIDTH-1:0] packet;
  logic [1:0] source;

  logic [3:0] op;
  logic [9:0] address;
  logic [1:0] word;
  logic [1:0] target_slice;
  logic [1:0] target_bank;

  logic [31:0] staging [SLICES][4];
  logic [ENTRY_WIDTH-1:0] staged_entry;

  logic [SLICES-1:0] tbl_credit_q;
  logic [SLICES-1:0] table_available;
  logic [SLICES-1:0] table_issue;
  logic table_rvalid_q;
  logic [31:0] table_word_q;

  logic group_write_issue;
  logic group_read_issue;
  logic bank_issue;

  logic response_empty;
  logic response_full;
  logic response_push;
  logic response_drop;
  logic [DESC_WIDTH-1:0] response_head;
  logic [15:0] dropped_reads;

  // coarse gate
  assign decoder_enable = !rst_n
                          || (|cfg_valid)
                          || (|(~fifo_empty))
                          || state != IDLE
                          || (|cfg_credit)
                          || (|tbl_valid)
                          || (|tbl_credit)
                          || (|tbl_credit_q)
                          || (|tbl_rvalid)
                          || table_rvalid_q
                          || (|bank_op_valid)
                          || !response_empty;

  mre_clock_gate u_gate (
    .clk_in(clk),
    .enable(decoder_enable),
    .test_enable(scan_en),
    .clk_out(decoder_clk)
  );

  // receive FIFOs
  for (genvar k = 0; k < SLICES; k++) begin : g_fifo
    mre_fifo #(
      .WIDTH(DESC_WIDTH),
      .DEPTH(CHANNEL_DEPTH)
    ) u_fifo (
      .clk(decoder_clk),
      .rst_n(rst_n),
      .push(cfg_valid[k]),
      .push_data(cfg_data[k]),
      .pop(pop[k]),
      .head(head[k]),
      .empty(fifo_empty[k]),
      .full(fifo_full[k])
    );
  end

  // round-robin among the slices
  always_comb begin
    logic [1:0] slice;

    any_packet = 1'b0;
    chosen = pointer;
    for (int offset = 0; offset < SLICES; offset++) begin
      slice = pointer + 2'(offset);
      if (!any_packet && !fifo_empty[slice]) begin
        any_packet = 1'b1;
        chosen = slice;
      end
    end
  end

  always_comb begin
    pop = '0;
    if (state == IDLE && sweep_done && any_packet) begin
      pop[chosen] = 1'b1;
    end
  end

  // packet fields
  assign op = packet[CFG_OP_LSB +: 4];
  assign address = packet[CFG_ADDR_LSB +: 10];
  assign word = packet[CFG_WORD_LSB +: 2];
  assign target_slice = packet[CFG_SLICE_LSB +: 2];
  assign target_bank = address[1:0];

  assign staged_entry = {staging[source][3], staging[source][2], staging[source][1], staging[source][0]};

  // issue conditions
  assign group_write_issue = state == EXECUTE && op == OP_GROUP_WRITE && (&table_available);
  assign group_read_issue = state == EXECUTE && op == OP_GROUP_READ && table_available[target_slice];
  assign bank_issue = state == EXECUTE
                      && (op == OP_RECORD_WRITE
                          || op == OP_RECORD_READ
                          || op == OP_CHILD_WRITE
                          || op == OP_CHILD_READ);

  // sequence
  always_ff @(posedge decoder_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pointer <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (|pop) begin
            state <= EXECUTE;
            pointer <= chosen + 2'd1;
          end
        end

        EXECUTE: begin
          case (op)
            OP_STAGE: begin
              state <= IDLE;
            end
            OP_GROUP_WRITE: begin
              if (group_write_issue) begin
                state <= IDLE;
              end
            end
            OP_GROUP_READ: begin
              if (group_read_issue) begin
                state <= WAIT_TABLE;
              end
            end
            OP_RECORD_WRITE, OP_RECORD_READ, OP_CHILD_WRITE, OP_CHILD_READ: begin
              state <= WAIT_BANK;
            end
            OP_ERROR_READ: begin
              state <= RESPOND;
            end
            default: begin
              state <= IDLE;
            end
          endcase
        end

        WAIT_TABLE: begin
          if (table_rvalid_q) begin
            state <= RESPOND;
          end
        end

        WAIT_BANK: begin
          if (bank_done[target_bank]) begin
            if (op == OP_RECORD_READ || op == OP_CHILD_READ) begin
              state <= RESPOND;
            end else begin
              state <= IDLE;
            end
          end
        end

        RESPOND: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // packet register, whose data field takes the read result
  always_ff @(posedge decoder_clk) begin
    if (|pop) begin
      packet <= head[chosen];
      source <= chosen;
    end else if (state == EXECUTE && op == OP_ERROR_READ) begin
      packet[31:0] <= {dropped_reads, error_count[target_bank]};
    end else if (state == WAIT_TABLE && table_rvalid_q) begin
      packet[31:0] <= table_word_q;
    end else if (state == WAIT_BANK && bank_done[target_bank] && (op == OP_RECORD_READ || op == OP_CHILD_READ)) begin
      packet[31:0] <= bank_rdata[target_bank];
    end
  end

  // staging entries
  always_ff @(posedge decoder_clk) begin
    if (state == EXECUTE && op == OP_STAGE) begin
      staging[source][word] <= packet[31:0];
    end
  end

  // cfg_ credit returns
  always_ff @(posedge decoder_clk) begin
    if (!rst_n) begin
      cfg_credit <= '0;
    end else begin
      cfg_credit <= pop;
    end
  end

  // tbl_ credits
  always_ff @(posedge decoder_clk) begin
    if (!rst_n) begin
      tbl_credit_q <= '0;
    end else begin
      tbl_credit_q <= tbl_credit;
    end
  end

  always_comb begin
    table_issue = '0;
    if (group_write_issue) begin
      table_issue = '1;
    end else if (group_read_issue) begin
      table_issue[target_slice] = 1'b1;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_table_credit
    mre_credit_counter #(
      .WIDTH(3),
      .START(CHANNEL_DEPTH)
    ) u_credit (
      .clk(decoder_clk),
      .rst_n(rst_n),
      .credit(tbl_credit_q[k]),
      .spend(table_issue[k]),
      .available(table_available[k])
    );
  end

  // tbl_ requests
  always_ff @(posedge decoder_clk) begin
    if (!rst_n) begin
      tbl_valid <= '0;
    end else begin
      tbl_valid <= table_issue;
    end
  end

  always_ff @(posedge decoder_clk) begin
    if (|table_issue) begin
      tbl_write <= group_write_issue;
      tbl_addr <= address[8:0];
      tbl_wdata <= staged_entry;
    end
  end

  // tbl_ read data, one read outstanding
  always_ff @(posedge decoder_clk) begin
    if (!rst_n) begin
      table_rvalid_q <= 1'b0;
    end else begin
      table_rvalid_q <= |tbl_rvalid;
    end
  end

  always_ff @(posedge decoder_clk) begin
    if (|tbl_rvalid) begin
      table_word_q <= tbl_rdata[target_slice][32*word +: 32];
    end
  end

  // bank operations
  always_ff @(posedge decoder_clk) begin
    if (!rst_n) begin
      bank_op_valid <= '0;
    end else begin
      bank_op_valid <= '0;
      if (bank_issue) begin
        bank_op_valid[target_bank] <= 1'b1;
      end
    end
  end

  always_ff @(posedge decoder_clk) begin
    if (bank_issue) begin
      bank_op <= op;
      bank_op_index <= address;
      bank_op_word <= word[0];
      if (op == OP_CHILD_WRITE) begin
        bank_op_data <= {staging[source][1], staging[source][0]};
      end else begin
        bank_op_data <= {32'd0, packet[31:0]};
      end
    end
  end

  // response slots
  assign response_push = state == RESPOND && !response_full;
  assign response_drop = state == RESPOND && response_full;

  mre_fifo #(
    .WIDTH(DESC_WIDTH),
    .DEPTH(RESPONSE_SLOTS)
  ) u_responses (
    .clk(decoder_clk),
    .rst_n(rst_n),
    .push(response_push),
    .push_data(packet),
    .pop(response_taken),
    .head(response_head),
    .empty(response_empty),
    .full(response_full)
  );

  assign response_request = !response_empty;
  assign response_payload = {response_head[DESC_PORT_LSB +: 6], response_head};

  // dropped reads, saturating
  always_ff @(posedge decoder_clk) begin
    if (!rst_n) begin
      dropped_reads <= '0;
    end else if (response_drop && dropped_reads != 16'hffff) begin
      dropped_reads <= dropped_reads + 16'd1;
    end
  end

endmodule
