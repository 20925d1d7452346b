`timescale 1ns/1ps
// Reset from an unknown start: every control output of mre_top must be known
// from the first reset edge on, and every partition channel handshake once the
// units are in reset, two edges later
module reset_x_tb;

  localparam int SLICES = 4;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_LATENCY = 2;
  localparam int RUN_CYCLES = 400;
  localparam int TOP_SIGNALS = 9;
  localparam int SLICE_SIGNALS = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire [3:0] desc_ready;
  wire [3:0] copy_valid;
  wire up_valid;

  always #0.625 clk = ~clk;

  // every input known and idle, reset low from the start
  mre_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .desc_valid('0),
    .desc_data('0),
    .desc_ready(desc_ready),
    .credit_return('0),
    .credit_up(1'b0),
    .copy_valid(copy_valid),
    .copy_data(),
    .up_valid(up_valid),
    .up_data()
  );

  // partition channels, named in the order of slice_names
  string slice_names [SLICE_SIGNALS] = '{"tok_valid", "tok_credit", "cfg_valid", "cfg_credit",
                                         "tbl_valid", "tbl_credit", "tbl_rvalid", "rel_valid",
                                         "rel_credit"};
  wire [SLICE_SIGNALS-1:0] slice_control [SLICES];

`define SLICE_CONTROL(k) \
  assign slice_control[k] = {dut.u_slice``k.rel_credit, dut.u_slice``k.rel_valid, \
                             dut.u_slice``k.tbl_rvalid, dut.u_slice``k.tbl_credit, \
                             dut.u_slice``k.tbl_valid, dut.u_slice``k.cfg_credit, \
                             dut.u_slice``k.cfg_valid, dut.u_slice``k.tok_credit, \
                             dut.u_slice``k.tok_valid};
  `SLICE_CONTROL(0)
  `SLICE_CONTROL(1)
  `SLICE_CONTROL(2)
  `SLICE_CONTROL(3)
`undef SLICE_CONTROL

  // Names of the unknown signals, empty when all are known
  function automatic string unknown_signals(input bit with_slices, output int count);
    string found;
    found = "";
    for (int k = 0; k < SLICES; k++) begin
      if ($isunknown(desc_ready[k])) found = {found, $sformatf(" desc_ready[%0d]=%b", k, desc_ready[k])};
      if ($isunknown(copy_valid[k])) found = {found, $sformatf(" copy_valid[%0d]=%b", k, copy_valid[k])};
    end
    if ($isunknown(up_valid)) found = {found, $sformatf(" up_valid=%b", up_valid)};
    for (int k = 0; k < SLICES && with_slices; k++) begin
      for (int signal = 0; signal < SLICE_SIGNALS; signal++) begin
        if ($isunknown(slice_control[k][signal])) begin
          found = {found, $sformatf(" u_slice%0d.%s=%b", k, slice_names[signal],
                                    slice_control[k][signal])};
        end
      end
    end
    count = 0;
    for (int index = 0; index < found.len(); index++) begin
      if (found[index] == " ") count++;
    end
    return found;
  endfunction

  initial begin
    string found;
    int count;
    int ready_cycle;
    ready_cycle = -1;

    // A start with every control signal known would make the check empty.
    #0.1;
    found = unknown_signals(1'b1, count);
    if (count == 0) begin
      $error("every control signal known before the first edge, the start is not unknown");
      $finish;
    end
    $display("before the first edge %0d of %0d control signals unknown", count,
             TOP_SIGNALS + SLICES * SLICE_SIGNALS);

    // Cycle n is the time after the nth rising edge. Reset is low for the first
    // RESET_CYCLES edges, holds the ports from cycle 1 on and the units from
    // cycle RESET_LATENCY + 1 on.
    for (int cycle = 1; cycle <= RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      found = unknown_signals(cycle > RESET_LATENCY, count);
      if (count != 0) begin
        $display("cycle %0d (%s): unknown:%s", cycle,
                 cycle <= RESET_CYCLES ? "in reset" :
                 $sformatf("edge %0d after reset", cycle - RESET_CYCLES), found);
        $error("control output unknown after reset");
        $finish;
      end
      if (ready_cycle < 0 && desc_ready == 4'hf) ready_cycle = cycle - RESET_CYCLES - 1;
      if (cycle == RESET_CYCLES) rst_n = 1'b1;
    end

    $display("no control output unknown in cycles 1 to %0d, reset low for %0d", RESET_CYCLES + RUN_CYCLES,
             RESET_CYCLES);
    if (ready_cycle < 0) $display("desc_ready not high on every slice by the end");
    else $display("desc_ready high on every slice %0d cycles after the first edge out of reset",
                  ready_cycle);
    $finish;
  end

endmodule
