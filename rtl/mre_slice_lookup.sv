// Address and read stages of the group table. The address stage gives the
// table port to a waiting tbl_ access first, and otherwise lets the queue head
// go on when its kind has room: a header needs a free entry beyond those owed
// to headers in flight and the one kept for releases, a token needs a tok_
// credit and a configuration packet a cfg_ credit. The two banks' read data
// meet at the bank-select mux and land in one read register, which feeds the
// load stage and the tbl_ read-back register.
module mre_slice_lookup #(
  parameter int ENTRIES = mre_pkg::ACTIVE_ENTRIES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // queue head
  input  logic        head_valid,
  input  logic [63:0] head_desc,
  output logic        head_pop,

  // room downstream
  input  logic [$clog2(ENTRIES+1)-1:0] free_count,
  input  logic        release_waiting,
  input  logic        token_room,
  input  logic        config_room,
  output logic        token_issue,
  output logic        config_send,
  output logic        address_header,

  // load stage
  output logic        load_header,
  output logic        load_token,
  output logic [63:0] load_desc,
  output logic [127:0] load_entry,

  // tbl_ channel
  input  logic        tbl_valid,
  input  logic        tbl_write,
  input  logic [8:0]  tbl_addr,
  input  logic [127:0] tbl_wdata,
  output logic        tbl_credit,
  output logic        tbl_rvalid,
  output logic [127:0] tbl_rdata
);

  import mre_pkg::*;

  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam int TABLE_WIDTH = 1 + 9 + 128;

  logic table_empty;
  logic [TABLE_WIDTH-1:0] table_head;
  logic table_go;
  logic table_head_write;
  logic [8:0] table_head_addr;
  logic [127:0] table_head_wdata;
  logic [1:0] head_kind;
  logic [8:0] head_group;
  logic head_is_token;
  logic head_is_config;
  logic [1:0] headers_in_flight;
  logic header_room;
  logic head_go;
  logic lookup_go;
  logic [1:0] bank_enable;
  logic [7:0] bank_addr;
  logic [1:0][127:0] bank_rdata;

  logic address_valid;
  logic address_token;
  logic address_table_read;
  logic address_bank;
  logic [63:0] address_desc;

  logic read_valid;
  logic read_header;
  logic read_token;
  logic read_table_read;
  logic [63:0] read_desc;
  logic [127:0] read_entry;

  logic clock_enable;
  logic lookup_clock;
  logic read_clock;

  // unit clock
  assign clock_enable = ~rst_n | tbl_valid | ~table_empty | head_valid | address_valid
                      | read_valid | tbl_credit | tbl_rvalid;

  mre_clock_gate u_gate (
    .clk_in(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .clk_out(lookup_clock)
  );

  // tbl_ receive FIFO
  mre_fifo #(
    .WIDTH(TABLE_WIDTH),
    .DEPTH(CHANNEL_DEPTH)
  ) u_table_fifo (
    .clk(lookup_clock),
    .rst_n(rst_n),
    .push(tbl_valid),
    .push_data({tbl_write, tbl_addr, tbl_wdata}),
    .pop(table_go),
    .head(table_head),
    .empty(table_empty),
    /* verilator lint_off PINCONNECTEMPTY */
    .full()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign table_head_write = table_head[TABLE_WIDTH-1];
  assign table_head_addr = table_head[128 +: 9];
  assign table_head_wdata = table_head[127:0];
  assign table_go = ~table_empty;

  // head classification
  assign head_kind = head_desc[DESC_KIND_LSB +: 2];
  assign head_group = head_desc[DESC_GROUP_LSB +: 9];
  assign head_is_token = (head_kind == KIND_TOKEN) | (head_kind == KIND_RELEASE);
  assign head_is_config = (head_kind == KIND_CONFIG);

  assign address_header = address_valid & ~address_token & ~address_table_read;

  // Every header in the address and read stages will claim an entry, and one
  // free entry stays kept for releases.
  assign headers_in_flight = 2'(address_header) + 2'(read_header);
  assign header_room = (free_count >= COUNT_WIDTH'(headers_in_flight) + COUNT_WIDTH'(2))
                     & ~release_waiting;

  always_comb begin
    head_go = 1'b0;
    if (head_valid) begin
      if (head_is_config) begin
        head_go = config_room;
      end else if (head_is_token) begin
        head_go = token_room & table_empty;
      end else begin
        head_go = header_room & table_empty;
      end
    end
  end

  assign head_pop = head_go;
  assign lookup_go = head_go & ~head_is_config;
  assign token_issue = head_go & head_is_token;
  assign config_send = head_go & head_is_config;

  // table port
  assign bank_addr = table_go ? table_head_addr[8:1] : head_group[8:1];

  // A table write still queued at a reset is kept off the banks, which keep
  // their contents.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (table_go) begin
        bank_enable[b] = rst_n & (table_head_addr[0] == 1'(b));
      end else begin
        bank_enable[b] = rst_n & lookup_go & (head_group[0] == 1'(b));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    mre_sram_256x128 u_bank (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(table_go & table_head_write),
      .addr(bank_addr),
      .wdata(table_head_wdata),
      .rdata(bank_rdata[b])
    );
  end

  // address stage
  always_ff @(posedge lookup_clock) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= lookup_go | (table_go & ~table_head_write);
    end
  end

  always_ff @(posedge lookup_clock) begin
    if (table_go) begin
      address_token <= 1'b0;
      address_table_read <= ~table_head_write;
      address_bank <= table_head_addr[0];
    end else if (lookup_go) begin
      address_token <= head_is_token;
      address_table_read <= 1'b0;
      address_bank <= head_group[0];
      address_desc <= head_desc;
    end
  end

  // read stage
  always_ff @(posedge lookup_clock) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_header <= 1'b0;
      read_token <= 1'b0;
      read_table_read <= 1'b0;
    end else begin
      read_valid <= address_valid;
      read_header <= address_valid & ~address_token & ~address_table_read;
      read_token <= address_valid & address_token;
      read_table_read <= address_valid & address_table_read;
    end
  end

  always_ff @(posedge lookup_clock) begin
    if (address_valid) begin
      read_desc <= address_desc;
    end
  end

  // The read register has its own gate so that nothing but the bank mux lies
  // between the macro outputs and its inputs.
  mre_clock_gate u_read_gate (
    .clk_in(lookup_clock),
    .enable(address_valid),
    .test_enable(scan_en),
    .clk_out(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_entry <= address_bank ? bank_rdata[1] : bank_rdata[0];
  end

  assign load_header = read_header;
  assign load_token = read_token;
  assign load_desc = read_desc;
  assign load_entry = read_entry;

  // tbl_ credit and read-back
  always_ff @(posedge lookup_clock) begin
    if (!rst_n) begin
      tbl_credit <= 1'b0;
      tbl_rvalid <= 1'b0;
    end else begin
      tbl_credit <= table_go;
      tbl_rvalid <= read_table_read;
    end
  end

  always_ff @(posedge lookup_clock) begin
    if (read_table_read) begin
      tbl_rdata <= read_entry;
    end
  end

endmodule
