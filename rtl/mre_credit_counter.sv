// Sender side of a credit-returned channel.
module mre_credit_counter #(
  parameter int WIDTH = 3,
  parameter int START = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit,
  input  logic spend,
  output logic available
);

  logic [WIDTH-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= WIDTH'(START);
    end else begin
      count <= count + WIDTH'(credit) - WIDTH'(spend);
    end
  end

  assign available = (count != '0);

endmodule
