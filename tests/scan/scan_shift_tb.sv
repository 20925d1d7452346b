`timescale 1ns/1ps
// Shift test of every scan chain of the slice netlist, or of the top netlist
// with SCAN_TOP defined
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 8;
`endif
  localparam int SLICE_CHAINS = 8;
  localparam int RANDOM_BITS = 128;
  localparam int RUN_BITS = 32;
  localparam int STREAM_BITS = RANDOM_BITS + 3 * RUN_BITS;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit inverting [CHAINS];
  int passed [CHAINS];
  int failed [CHAINS];
  int first_failure [CHAINS];

  always #5 clk = ~clk;

  // Reset is held off, because every unit's clock gate opens in reset and would
  // then hide a gate whose test enable misses scan_en. Other inputs are low.
`ifdef SCAN_TOP
  mre_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_valid('0),
    .desc_data('0),
    .desc_ready(),
    .credit_return('0),
    .credit_up(1'b0),
    .copy_valid(),
    .copy_data(),
    .up_valid(),
    .up_data()
  );
`else
  mre_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_valid(1'b0),
    .desc_data('0),
    .desc_ready(),
    .credit_return('0),
    .copy_valid(),
    .copy_data(),
    .tok_valid(),
    .tok_data(),
    .tok_credit(1'b0),
    .cfg_valid(),
    .cfg_data(),
    .cfg_credit(1'b0),
    .tbl_valid(1'b0),
    .tbl_write(1'b0),
    .tbl_addr('0),
    .tbl_wdata('0),
    .tbl_credit(),
    .tbl_rvalid(),
    .tbl_rdata(),
    .rel_valid(1'b0),
    .rel_data('0),
    .rel_credit()
  );
`endif

  // Each chain gets a stream of its own: a pseudo-random part, a run of ones, a
  // run of zeros and a walking one whose phase differs between neighbours, so
  // that data crossing from one chain into another shows.
  function automatic bit stream_bit(int chain, int index);
    int unsigned state;
    if (index < RANDOM_BITS) begin
      state = 32'h9e37_79b9 * (chain + 1) + 32'h85eb_ca6b * (index + 1);
      state ^= state >> 15;
      state *= 32'h2c1b_3c6d;
      state ^= state >> 12;
      return state[7];
    end
    if (index < RANDOM_BITS + RUN_BITS) return 1'b1;
    if (index < RANDOM_BITS + 2 * RUN_BITS) return 1'b0;
    return (index - RANDOM_BITS - 2 * RUN_BITS) % 8 == chain % 8;
  endfunction

  // Chain table from the layout's report: chain, length, polarity. The first
  // column is the chain's number at that level, and offset moves it into ours.
  function automatic int read_report(string file, int offset, int copies);
    int handle;
    string line;
    string polarity;
    int chain;
    int chain_length;
    int found = 0;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("missing chain report %s", file);
      return -1;
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%d %d %s", chain, chain_length, polarity) != 3) continue;
      for (int copy = 0; copy < copies; copy++) begin
        int index = chain + offset + copy * SLICE_CHAINS;
        if (index < 0 || index >= CHAINS || length[index] != 0) begin
          $display("chain report %s: chain %0d out of place or repeated", file, chain);
          $fclose(handle);
          return -1;
        end
        length[index] = chain_length;
        inverting[index] = polarity == "inverting";
        found++;
      end
    end
    $fclose(handle);
    return found;
  endfunction

  initial begin
    string slice_report;
    string top_report;
    int longest;
    int total_passed;
    int total_failed;
    int bad_chains;
    bit report_fault;

    longest = 0;
    total_passed = 0;
    total_failed = 0;
    bad_chains = 0;
    report_fault = 0;
    foreach (length[chain]) begin
      length[chain] = 0;
      passed[chain] = 0;
      failed[chain] = 0;
      first_failure[chain] = -1;
    end

    // chain table
    if (!$value$plusargs("slice_chains=%s", slice_report)) slice_report = "";
    if (read_report(slice_report, 0, CHAINS / SLICE_CHAINS) < 0) report_fault = 1;
`ifdef SCAN_TOP
    if (!$value$plusargs("top_chains=%s", top_report)) top_report = "";
    if (read_report(top_report, 0, 1) < 0) report_fault = 1;
`endif
    foreach (length[chain]) begin
      if (length[chain] <= 0) begin
        $display("chain %0d: no length in the chain reports", chain);
        report_fault = 1;
      end else if (inverting[chain] != length[chain] % 2) begin
        $display("chain %0d: %0d flops cannot be %s", chain, length[chain],
                 inverting[chain] ? "inverting" : "non-inverting");
        report_fault = 1;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (report_fault) begin
      $error("chain table incomplete, nothing shifted");
      $finish;
    end

    // shift
    @(negedge clk);
    for (int cycle = 0; cycle < longest + STREAM_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < STREAM_BITS ? stream_bit(chain, cycle) : 1'b0;
      end
      @(negedge clk);

      // after cycle + 1 edges, bit cycle + 1 - length leaves the chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle + 1 - length[chain];
        logic expected;
        if (index < 0 || index >= STREAM_BITS) continue;
        expected = stream_bit(chain, index) ^ inverting[chain];
        if (scan_out[chain] === expected) begin
          passed[chain]++;
        end else begin
          failed[chain]++;
          if (first_failure[chain] < 0) begin
            first_failure[chain] = index;
            $display("chain %0d: bit %0d came out as %b, expected %b (cycle %0d)",
                     chain, index, scan_out[chain], expected, cycle + 1);
          end
        end
      end
    end

    // summary
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  %s  %0d passed, %0d failed", chain, length[chain],
               inverting[chain] ? "inverting    " : "non-inverting", passed[chain], failed[chain]);
      total_passed += passed[chain];
      total_failed += failed[chain];
      if (failed[chain] != 0 || passed[chain] != STREAM_BITS) bad_chains++;
    end
    $display("all chains  %0d passed, %0d failed", total_passed, total_failed);
    if (bad_chains != 0) begin
      $error("%0d of %0d chains failed the shift test", bad_chains, CHAINS);
    end else begin
      $display("scan shift passed on %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
