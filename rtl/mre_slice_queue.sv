// Input register and descriptor queue. Every accepted descriptor lands in the
// input register, then goes on at once if the queue is empty and the head may
// leave, or else is written into the 128-word register file. The file is read
// one cycle ahead at the next head's address, so its output is the head
// whenever the queue holds a descriptor.
module mre_slice_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready,

  // the top has finished its reset sweep
  input  logic        open,

  output logic        head_valid,
  output logic [63:0] head_desc,
  input  logic        head_pop
);

  localparam int DEPTH = 128;

  logic input_valid;
  logic [63:0] input_desc;
  logic accepted;
  logic [7:0] count;
  logic [7:0] count_next;
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic [6:0] write_pointer;
  logic queue_empty;
  logic bypass;
  logic push;
  logic pop;
  logic fresh;
  logic fresh_next;
  logic [63:0] fresh_desc;
  logic [63:0] file_rdata;
  logic [7:0] stored_next;
  logic ready_next;
  logic clock_enable;
  logic queue_clock;

  // unit clock
  assign clock_enable = ~rst_n | desc_valid | input_valid | ~queue_empty | ~desc_ready;

  mre_clock_gate u_gate (
    .clk_in(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .clk_out(queue_clock)
  );

  // input register
  assign accepted = desc_valid & desc_ready;

  always_ff @(posedge queue_clock) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accepted;
    end
  end

  always_ff @(posedge queue_clock) begin
    if (accepted) begin
      input_desc <= desc_data;
    end
  end

  // head
  assign queue_empty = (count == 8'd0);

  always_comb begin
    if (queue_empty) begin
      head_valid = input_valid;
      head_desc = input_desc;
    end else if (fresh) begin
      head_valid = 1'b1;
      head_desc = fresh_desc;
    end else begin
      head_valid = 1'b1;
      head_desc = file_rdata;
    end
  end

  // pointers
  assign bypass = queue_empty & head_pop;
  assign push = input_valid & ~bypass;
  assign pop = ~queue_empty & head_pop;
  assign count_next = count + 8'(push) - 8'(pop);
  assign read_pointer_next = read_pointer + 7'(pop);

  always_ff @(posedge queue_clock) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count_next;
      read_pointer <= read_pointer_next;
      write_pointer <= write_pointer + 7'(push);
    end
  end

  // A word written at an edge cannot be read back by the same edge, so when the
  // written word becomes the head at once, a copy is kept and used instead.
  assign fresh_next = push & (count_next == 8'd1);

  always_ff @(posedge queue_clock) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= fresh_next;
    end
  end

  always_ff @(posedge queue_clock) begin
    if (fresh_next) begin
      fresh_desc <= input_desc;
    end
  end

  mre_rf_128x64 u_file (
    .clk(clk),
    .read(count_next != 8'd0),
    .raddr(read_pointer_next),
    .rdata(file_rdata),
    .write(push),
    .waddr(write_pointer),
    .wdata(input_desc),
    .wmask({64{1'b1}})
  );

  // The registered ready counts the descriptor in the input register and the
  // one accepted on this edge against the free words. It leaves out this
  // edge's pop, which costs a word only while the queue is nearly full, to
  // keep the entry count and the pick off this path.
  assign stored_next = count + 8'(input_valid);

  always_comb begin
    if (accepted) begin
      ready_next = open & (stored_next < 8'(DEPTH - 1));
    end else begin
      ready_next = open & (stored_next < 8'(DEPTH));
    end
  end

  always_ff @(posedge queue_clock) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ready_next;
    end
  end

endmodule
