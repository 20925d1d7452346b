// Flop FIFO for the partition channels and small queues. Data appears at the
// head in the cycle after the push.
module mre_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int PTR = $clog2(DEPTH);

  logic [WIDTH-1:0] words [DEPTH];
  logic [PTR-1:0] read_ptr;
  logic [PTR-1:0] write_ptr;
  logic [PTR:0] fill;

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      words[write_ptr] <= push_data;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fill <= fill + (PTR+1)'(push) - (PTR+1)'(pop);
    end
  end

  assign head = words[read_ptr];
  assign empty = (fill == '0);
  assign full = (fill == (PTR+1)'(DEPTH));

endmodule
