// Top level of the engine: four slices, the token switch, four barrier banks,
// the configuration decoder and the up_ output. Bank b serves the barriers
// whose index ends in b and hands its releases to slice b.
module mre_top
  import mre_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out,

  // crossbar
  input  logic [3:0]    desc_valid,
  input  logic [255:0]  desc_data,
  output logic [3:0]    desc_ready,
  input  logic [255:0]  credit_return,
  input  logic          credit_up,
  output logic [3:0]    copy_valid,
  output logic [279:0]  copy_data,
  output logic          up_valid,
  output logic [69:0]   up_data
);

  localparam int BANKS = SLICES;

  // partition channels
  logic [SLICES-1:0] tok_valid;
  logic [SLICES-1:0][TOK_WIDTH-1:0] tok_data;
  logic [SLICES-1:0] tok_credit;
  logic [SLICES-1:0] cfg_valid;
  logic [SLICES-1:0][DESC_WIDTH-1:0] cfg_data;
  logic [SLICES-1:0] cfg_credit;
  logic [SLICES-1:0] tbl_valid;
  logic tbl_write;
  logic [8:0] tbl_addr;
  logic [ENTRY_WIDTH-1:0] tbl_wdata;
  logic [SLICES-1:0] tbl_credit;
  logic [SLICES-1:0] tbl_rvalid;
  logic [SLICES-1:0][ENTRY_WIDTH-1:0] tbl_rdata;
  logic [SLICES-1:0] rel_valid;
  logic [SLICES-1:0][REL_WIDTH-1:0] rel_data;
  logic [SLICES-1:0] rel_credit;

  // switch to banks
  logic [BANKS-1:0] sweep_done;
  logic all_swept;
  logic [BANKS-1:0] switch_valid;
  logic [BANKS-1:0][TOK_WIDTH-1:0] switch_token;
  logic [BANKS-1:0][2:0] switch_arrivals;
  logic [BANKS-1:0] bank_ready;

  // decoder to banks
  logic [BANKS-1:0] bank_op_valid;
  logic [3:0] bank_op;
  logic [9:0] bank_op_index;
  logic bank_op_word;
  logic [63:0] bank_op_data;
  logic [BANKS-1:0] bank_done;
  logic [BANKS-1:0][31:0] bank_rdata;
  logic [BANKS-1:0][15:0] error_count;

  // up_ output
  logic up_credit_available;
  logic [BANKS-1:0] drain_request;
  logic [BANKS-1:0] token_request;
  logic [BANKS-1:0] bank_grant;
  logic [BANKS-1:0] bank_send;
  logic [BANKS-1:0][COPY_WIDTH-1:0] bank_payload;
  logic response_request;
  logic [COPY_WIDTH-1:0] response_payload;
  logic response_taken;

  // reset distribution
  logic reset_port_n;
  logic [SLICES-1:0] slice_reset_n;
  logic [BANKS-1:0] bank_reset_n;
  logic switch_reset_n;
  logic decoder_reset_n;
  logic up_reset_n;
  logic handshake_reset_n;
  logic [SLICES-1:0] slice_desc_ready;
  logic [SLICES-1:0] slice_copy_valid;
  logic unit_up_valid;

  // The top's own chains are stitched after placement.
  logic unused_scan_in;

  assign scan_out[35:32] = '0;
  assign unused_scan_in = ^scan_in[35:32];

  // Every unit takes its reset two edges after rst_n and leaves it on the same
  // edge. The second register of each slice stands beside its rst_n pin, which
  // leaves the slice's own reset tree the whole cycle.
  always_ff @(posedge clk) begin
    reset_port_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    slice_reset_n <= {SLICES{reset_port_n}};
    bank_reset_n <= {BANKS{reset_port_n}};
    switch_reset_n <= reset_port_n;
    decoder_reset_n <= reset_port_n;
    up_reset_n <= reset_port_n;
    handshake_reset_n <= reset_port_n;
  end

  // The port handshakes are low from the edge after rst_n is first sampled low,
  // while the units still run, until the units leave reset, as a plain
  // synchronous reset would leave them. A register of their own keeps the
  // slices' reset nets short.
  assign desc_ready = slice_desc_ready & {SLICES{handshake_reset_n & reset_port_n}};
  assign copy_valid = slice_copy_valid & {SLICES{handshake_reset_n & reset_port_n}};
  assign up_valid = unit_up_valid & handshake_reset_n & reset_port_n;

  // slices
  mre_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .desc_valid(desc_valid[0]),
    .desc_data(desc_data[63:0]),
    .desc_ready(slice_desc_ready[0]),
    .credit_return(credit_return[63:0]),
    .copy_valid(slice_copy_valid[0]),
    .copy_data(copy_data[69:0]),
    .tok_valid(tok_valid[0]),
    .tok_data(tok_data[0]),
    .tok_credit(tok_credit[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_data(cfg_data[0]),
    .cfg_credit(cfg_credit[0]),
    .tbl_valid(tbl_valid[0]),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_credit(tbl_credit[0]),
    .tbl_rvalid(tbl_rvalid[0]),
    .tbl_rdata(tbl_rdata[0]),
    .rel_valid(rel_valid[0]),
    .rel_data(rel_data[0]),
    .rel_credit(rel_credit[0])
  );

  mre_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_reset_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .desc_valid(desc_valid[1]),
    .desc_data(desc_data[127:64]),
    .desc_ready(slice_desc_ready[1]),
    .credit_return(credit_return[127:64]),
    .copy_valid(slice_copy_valid[1]),
    .copy_data(copy_data[139:70]),
    .tok_valid(tok_valid[1]),
    .tok_data(tok_data[1]),
    .tok_credit(tok_credit[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_data(cfg_data[1]),
    .cfg_credit(cfg_credit[1]),
    .tbl_valid(tbl_valid[1]),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_credit(tbl_credit[1]),
    .tbl_rvalid(tbl_rvalid[1]),
    .tbl_rdata(tbl_rdata[1]),
    .rel_valid(rel_valid[1]),
    .rel_data(rel_data[1]),
    .rel_credit(rel_credit[1])
  );

  mre_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_reset_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .desc_valid(desc_valid[2]),
    .desc_data(desc_data[191:128]),
    .desc_ready(slice_desc_ready[2]),
    .credit_return(credit_return[191:128]),
    .copy_valid(slice_copy_valid[2]),
    .copy_data(copy_data[209:140]),
    .tok_valid(tok_valid[2]),
    .tok_data(tok_data[2]),
    .tok_credit(tok_credit[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_data(cfg_data[2]),
    .cfg_credit(cfg_credit[2]),
    .tbl_valid(tbl_valid[2]),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_credit(tbl_credit[2]),
    .tbl_rvalid(tbl_rvalid[2]),
    .tbl_rdata(tbl_rdata[2]),
    .rel_valid(rel_valid[2]),
    .rel_data(rel_data[2]),
    .rel_credit(rel_credit[2])
  );

  mre_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_reset_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .desc_valid(desc_valid[3]),
    .desc_data(desc_data[255:192]),
    .desc_ready(slice_desc_ready[3]),
    .credit_return(credit_return[255:192]),
    .copy_valid(slice_copy_valid[3]),
    .copy_data(copy_data[279:210]),
    .tok_valid(tok_valid[3]),
    .tok_data(tok_data[3]),
    .tok_credit(tok_credit[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_data(cfg_data[3]),
    .cfg_credit(cfg_credit[3]),
    .tbl_valid(tbl_valid[3]),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_credit(tbl_credit[3]),
    .tbl_rvalid(tbl_rvalid[3]),
    .tbl_rdata(tbl_rdata[3]),
    .rel_valid(rel_valid[3]),
    .rel_data(rel_data[3]),
    .rel_credit(rel_credit[3])
  );

  // token switch
  assign all_swept = &sweep_done;

  mre_token_switch u_switch (
    .clk(clk),
    .rst_n(switch_reset_n),
    .scan_en(scan_en),
    .tok_valid(tok_valid),
    .tok_data(tok_data),
    .tok_credit(tok_credit),
    .sweep_done(all_swept),
    .bank_ready(bank_ready),
    .bank_valid(switch_valid),
    .bank_token(switch_token),
    .bank_arrivals(switch_arrivals)
  );

  // barrier banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mre_barrier_bank u_bank (
      .clk(clk),
      .rst_n(bank_reset_n[b]),
      .scan_en(scan_en),
      .sweep_done(sweep_done[b]),
      .token_valid(switch_valid[b]),
      .token(switch_token[b]),
      .token_arrivals(switch_arrivals[b]),
      .token_ready(bank_ready[b]),
      .op_valid(bank_op_valid[b]),
      .op(bank_op),
      .op_index(bank_op_index),
      .op_word(bank_op_word),
      .op_data(bank_op_data),
      .op_done(bank_done[b]),
      .op_rdata(bank_rdata[b]),
      .error_count(error_count[b]),
      .up_credit_available(up_credit_available),
      .drain_request(drain_request[b]),
      .token_request(token_request[b]),
      .up_grant(bank_grant[b]),
      .up_send(bank_send[b]),
      .up_payload(bank_payload[b]),
      .rel_valid(rel_valid[b]),
      .rel_data(rel_data[b]),
      .rel_credit(rel_credit[b])
    );
  end

  // configuration decoder
  mre_config_decoder u_decoder (
    .clk(clk),
    .rst_n(decoder_reset_n),
    .scan_en(scan_en),
    .sweep_done(all_swept),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_credit(cfg_credit),
    .tbl_valid(tbl_valid),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_credit(tbl_credit),
    .tbl_rvalid(tbl_rvalid),
    .tbl_rdata(tbl_rdata),
    .bank_op_valid(bank_op_valid),
    .bank_op(bank_op),
    .bank_op_index(bank_op_index),
    .bank_op_word(bank_op_word),
    .bank_op_data(bank_op_data),
    .bank_done(bank_done),
    .bank_rdata(bank_rdata),
    .error_count(error_count),
    .response_request(response_request),
    .response_payload(response_payload),
    .response_taken(response_taken)
  );

  // up_ output
  mre_up_output u_up (
    .clk(clk),
    .rst_n(up_reset_n),
    .scan_en(scan_en),
    .credit_up(credit_up),
    .credit_available(up_credit_available),
    .drain_request(drain_request),
    .token_request(token_request),
    .bank_grant(bank_grant),
    .bank_send(bank_send),
    .bank_payload(bank_payload),
    .response_request(response_request),
    .response_payload(response_payload),
    .response_taken(response_taken),
    .up_valid(unit_up_valid),
    .up_data(up_data)
  );

  // Checks, from the first reset on. The units' own resets come two edges
  // after rst_n, so before the first reset they run from the power-up state.
  for (genvar k = 0; k < SLICES; k++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || decoder_reset_n !== 1'b1)
      !(cfg_valid[k] && u_decoder.fifo_full[k]))
      else $error("cfg_ FIFO %0d overflow", k);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || switch_reset_n !== 1'b1)
      !(tok_valid[k] && u_switch.fifo_full[k]))
      else $error("tok_ FIFO %0d overflow", k);
  end
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || up_reset_n !== 1'b1)
    $onehot0(bank_send))
    else $error("two banks send on up_ in one cycle");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || up_reset_n !== 1'b1)
    (bank_send & ~u_up.grant_qq[BANKS-1:0]) == '0)
    else $error("a bank sends on up_ without a grant");

endmodule
