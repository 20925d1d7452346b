// Credit counters of the 64 outputs. Returned credits are registered straight
// from the port, then added while the pick's copy is taken away in the same
// cycle, and each counter's zero test is registered for the next pick. A
// returned credit can be spent in the cycle after its pulse was sampled.
module mre_slice_credits (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] credit_return,
  input  logic        entries_busy,
  input  logic [63:0] take,
  output logic [63:0] credit_ok
);

  localparam int GROUPS = 8;
  localparam int GROUP_PORTS = 64 / GROUPS;

  logic [63:0] returned;
  logic [63:0][3:0] count;
  logic [63:0] nonzero;
  logic return_clock_enable;
  logic counter_clock_enable;
  logic return_clock;
  logic counter_clock;
  logic [GROUPS-1:0] group_enable;

  // Credits arrive unasked, so any pulse on the port or in the register keeps
  // both clocks running until every counter has seen it.
  assign return_clock_enable = ~rst_n | (|credit_return) | (|returned);
  assign counter_clock_enable = ~rst_n | (|returned) | entries_busy;

  mre_clock_gate u_return_gate (
    .clk_in(clk),
    .enable(return_clock_enable),
    .test_enable(scan_en),
    .clk_out(return_clock)
  );

  mre_clock_gate u_counter_gate (
    .clk_in(clk),
    .enable(counter_clock_enable),
    .test_enable(scan_en),
    .clk_out(counter_clock)
  );

  // return register
  always_ff @(posedge return_clock) begin
    if (!rst_n) begin
      returned <= '0;
    end else begin
      returned <= credit_return;
    end
  end

  // counter groups
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = ~rst_n | entries_busy | (|returned[g*GROUP_PORTS +: GROUP_PORTS]);
    end
  end

  always_ff @(posedge counter_clock) begin
    for (int p = 0; p < 64; p++) begin
      if (group_enable[p / GROUP_PORTS]) begin
        if (!rst_n) begin
          count[p] <= 4'(mre_pkg::CREDIT_DEPTH);
          nonzero[p] <= 1'b1;
        end else begin
          logic [3:0] kept;
          logic [3:0] spent;
          kept = count[p];
          if (returned[p] && count[p] != 4'hf) begin
            kept = count[p] + 4'd1;
          end
          spent = count[p] - 4'd1;
          if (returned[p]) begin
            spent = count[p];
          end
          if (take[p]) begin
            count[p] <= spent;
            nonzero[p] <= (spent != 4'd0);
          end else begin
            count[p] <= kept;
            nonzero[p] <= (kept != 4'd0);
          end
        end
      end
    end
  end

  // a credit is usable in the cycle its return is registered
  assign credit_ok = nonzero | returned;

endmodule
