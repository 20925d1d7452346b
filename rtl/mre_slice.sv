// One slice of the replication engine, serving 16 switch ports. Descriptors
// pass the input register, the queue, the group table lookup and either load a
// replication entry (headers) or leave on tok_ or cfg_ toward the top. The pick
// sends one copy per cycle from the oldest entry with a port that has credit.
module mre_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // crossbar
  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,
  input  logic [63:0]  credit_return,
  output logic         copy_valid,
  output logic [69:0]  copy_data,

  // top
  output logic         tok_valid,
  output logic [33:0]  tok_data,
  input  logic         tok_credit,
  output logic         cfg_valid,
  output logic [63:0]  cfg_data,
  input  logic         cfg_credit,
  input  logic         tbl_valid,
  input  logic         tbl_write,
  input  logic [8:0]   tbl_addr,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_credit,
  output logic         tbl_rvalid,
  output logic [127:0] tbl_rdata,
  input  logic         rel_valid,
  input  logic [78:0]  rel_data,
  output logic         rel_credit
);

  import mre_pkg::*;

  localparam int COUNT_WIDTH = $clog2(ACTIVE_ENTRIES + 1);

  logic open;
  logic head_valid;
  logic [63:0] head_desc;
  logic head_pop;
  logic [COUNT_WIDTH-1:0] free_count;
  logic entries_busy;
  logic address_header;
  logic token_room;
  logic token_issue;
  logic config_room;
  logic config_send;
  logic load_header;
  logic load_token;
  logic [63:0] load_desc;
  logic [127:0] load_entry;
  logic release_valid;
  logic release_ports;
  logic [REL_WIDTH-1:0] release_data;
  logic release_pop;
  logic [63:0] credit_ok;
  logic [63:0] take;

  // Chains are stitched after placement.
  assign scan_out = '0;

  mre_slice_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .open(open),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .head_pop(head_pop)
  );

  mre_slice_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .head_pop(head_pop),
    .free_count(free_count),
    .release_waiting(release_valid),
    .token_room(token_room),
    .config_room(config_room),
    .token_issue(token_issue),
    .config_send(config_send),
    .address_header(address_header),
    .load_header(load_header),
    .load_token(load_token),
    .load_desc(load_desc),
    .load_entry(load_entry),
    .tbl_valid(tbl_valid),
    .tbl_write(tbl_write),
    .tbl_addr(tbl_addr),
    .tbl_wdata(tbl_wdata),
    .tbl_credit(tbl_credit),
    .tbl_rvalid(tbl_rvalid),
    .tbl_rdata(tbl_rdata)
  );

  mre_slice_entries u_entries (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .header_valid(load_header),
    .header_desc(load_desc),
    .header_entry(load_entry),
    .release_valid(release_valid),
    .release_ports(release_ports),
    .release_data(release_data),
    .release_pop(release_pop),
    .address_header(address_header),
    .free_count(free_count),
    .entries_busy(entries_busy),
    .credit_ok(credit_ok),
    .take(take),
    .copy_valid(copy_valid),
    .copy_data(copy_data)
  );

  mre_slice_credits u_credits (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .credit_return(credit_return),
    .entries_busy(entries_busy),
    .take(take),
    .credit_ok(credit_ok)
  );

  mre_slice_channels u_channels (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tok_valid(tok_valid),
    .tok_data(tok_data),
    .tok_credit(tok_credit),
    .token_room(token_room),
    .token_issue(token_issue),
    .token_valid(load_token),
    .token_release(load_desc[DESC_KIND_LSB +: 2] == KIND_RELEASE),
    .token_group(load_desc[DESC_GROUP_LSB +: 9]),
    .token_epoch(load_desc[DESC_EPOCH_LSB +: 6]),
    .token_entry(load_entry),
    .open(open),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_credit(cfg_credit),
    .config_room(config_room),
    .config_send(config_send),
    .config_desc(head_desc),
    .rel_valid(rel_valid),
    .rel_data(rel_data),
    .rel_credit(rel_credit),
    .release_valid(release_valid),
    .release_ports(release_ports),
    .release_data(release_data),
    .release_pop(release_pop)
  );

endmodule
