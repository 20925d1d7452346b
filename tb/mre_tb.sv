`timescale 1ns/1ps
// Top-level testbench of the replication engine

interface mre_bench_if (input logic clk);
  logic rst_n = 1'b0;
  logic [3:0] desc_valid = '0;
  logic [255:0] desc_data = '0;
  logic [3:0] desc_ready;
  logic [255:0] credit_return = '0;
  logic [3:0] copy_valid;
  logic [279:0] copy_data;
  logic up_valid;
  logic [69:0] up_data;
  logic credit_up = 1'b0;
  longint edges = 0;
endinterface

package mre_bench_pkg;

  import mre_pkg::*;
  import mre_model_pkg::*;

  localparam longint EDGE_LIMIT = 40000;
  localparam int FAILURE_LIMIT = 12;
  localparam int NO_GENERATOR = 0;
  localparam int GEN_HEADERS = 1;
  localparam int GEN_TOKENS = 2;

  function automatic void finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  endfunction

  class mre_bench;

    // run settings
    real period_ns = 1.25;
    string test_name = "workload";
    string tests[$];
    bit trace = 1'b0;
    int unsigned seed = 1;
    bit [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

    mre_model model = new();
    virtual mre_bench_if vif;

    // reset tracking
    bit reset_drive = 1'b0;
    bit reset_low = 1'b0;
    bit reset_phase = 1'b0;
    longint reset_low_edge = 0;
    longint reset_high_edge = 0;
    longint ready_edge[4] = '{-1, -1, -1, -1};

    // descriptor sources
    bit [63:0] stimulus[4][$];
    int gap_percent[4] = '{0, 0, 0, 0};
    int generator[4] = '{0, 0, 0, 0};
    int generator_group[4] = '{-1, -1, -1, -1};
    int header_groups[$];
    longint serial = 1;
    int token_groups[16];
    int token_epochs[16];
    int token_sent[4] = '{0, 0, 0, 0};
    int token_limit = 0;

    // crossbar side of the copies
    int credit_view[256];
    int outstanding[256];
    longint return_due[256][$];
    bit [255:0] hold_return = '0;
    int allow_return[256];
    int return_min = 2;
    int return_max = 6;
    bit [255:0] pulse_last = '0;
    bit [255:0] pulse_before = '0;
    // copies to one output, in the order they leave
    int watch_index = -1;
    bit [63:0] watched[$];

    // parent link
    int up_view = UP_CREDIT_DEPTH;

    longint up_due[$];
    bit up_hold = 1'b0;
    int up_allow = 0;
    int up_return_min = 2;
    int up_return_max = 6;
    bit up_pulse_last = 1'b0;
    bit [255:0] copies_now = '0;
    int same_cycle_count = 0;

    // statistics
    longint copies_seen = 0;
    longint copies_to[256];

    longint tokens_taken = 0;
    longint accepted_count[4] = '{0, 0, 0, 0};
    longint last_accept_edge[4] = '{0, 0, 0, 0};
    longint first_copy_edge[4] = '{0, 0, 0, 0};
    longint first_up_edge = 0;
    int ready_wait[4] = '{0, 0, 0, 0};
    int longest_ready_wait[4] = '{0, 0, 0, 0};

    // random numbers of our own, so that a seed gives the same run in every simulator
    function bit [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random64() % 64'(limit));
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function bit [63:0] random_ports(int count, bit [63:0] avoid = '0);
      bit [63:0] bitmap = '0;
      int placed = 0;
      while (placed < count) begin
        int port = random_below(PORTS);
        if (!bitmap[port] && !avoid[port]) begin
          bitmap[port] = 1'b1;
          placed++;
        end
      end
      return bitmap;
    endfunction

    function int random_port(bit [63:0] avoid = '0);
      int port;
      do port = random_below(PORTS); while (avoid[port]);
      return port;
    endfunction

    function int slice_port(int slice);
      return 16 * slice + random_below(16);
    endfunction

    // one cycle of the bench: inputs for the next edge, and the outputs that it samples
    task step();
      @(negedge vif.clk);
      cycle();
    endtask

    task run(int cycles);
      repeat (cycles) step();
    endtask

    function void reset_crossbar();
      for (int i = 0; i < 256; i++) begin
        credit_view[i] = CREDIT_DEPTH;
        outstanding[i] = 0;
        return_due[i].delete();
        allow_return[i] = 0;
      end
      pulse_last = '0;
      pulse_before = '0;
      up_view = UP_CREDIT_DEPTH;

      up_due.delete();
      up_pulse_last = 1'b0;
    endfunction

    function void refill(int slice);
      case (generator[slice])
        GEN_HEADERS: begin
          if (generator_group[slice] >= 0)
            stimulus[slice].push_back(new_header(slice, generator_group[slice]));
          else if (header_groups.size() != 0)
            stimulus[slice].push_back(new_header(slice, header_groups[random_below(header_groups.size())]));
        end
        GEN_TOKENS: begin
          if (token_sent[slice] < token_limit) begin
            int count = token_sent[slice];
            int barrier = (count / 16) % 16;
            stimulus[slice].push_back(make_token(16 * slice + count % 16, token_groups[barrier],
                                                 token_epochs[barrier] + count / 256, 41'(random64())));
            token_sent[slice]++;
          end
        end
        default: ;
      endcase
    endfunction

    function bit [63:0] new_header(int slice, int group);
      serial++;
      return make_header(slice_port(slice), group, {6'(random64()), 41'(serial)});
    endfunction

    function void cycle();
      longint now = vif.edges + 1;
      bit [255:0] pulses = '0;
      bit up_pulse = 1'b0;

      vif.rst_n = reset_drive;

      // reset: the engine and the crossbar forget everything, and the outputs stay low until ready
      if (!reset_drive) begin
        if (!reset_low) begin
          reset_low = 1'b1;
          reset_phase = 1'b1;
          reset_low_edge = now;
          model.reset();
          reset_crossbar();
          for (int k = 0; k < SLICES; k++) ready_edge[k] = -1;
        end
        if (now > reset_low_edge && now > 1) check_outputs_low(now);
        present_stimulus(now);

        // the engine must ignore credits while it is in reset
        vif.credit_return = {random64(), random64(), random64(), random64()};
        vif.credit_up = random64() % 2;
        return;
      end
      if (reset_low) begin
        reset_low = 1'b0;
        reset_high_edge = now;
      end
      if (reset_phase) begin
        check_outputs_low(now);
        for (int k = 0; k < SLICES; k++) begin
          if (ready_edge[k] >= 0) continue;
          if (vif.desc_ready[k] === 1'b1) begin
            ready_edge[k] = now;
            if (now - reset_high_edge < 130)
              bench_error($sformatf("slice %0d ready %0d cycles after reset, before 130", k, now - reset_high_edge));
          end else if (now - reset_high_edge >= 140) begin
            bench_error($sformatf("slice %0d not ready 140 cycles after reset", k));
            ready_edge[k] = now;
          end
        end
        if (ready_edge[0] >= 0 && ready_edge[1] >= 0 && ready_edge[2] >= 0 && ready_edge[3] >= 0)
          reset_phase = 1'b0;
      end

      // credits sampled two edges ago can be spent now, those of up_ one edge ago
      for (int i = 0; i < 256; i++) if (pulse_before[i]) credit_view[i]++;
      if (up_pulse_last) up_view++;

      copies_now = '0;
      if (!reset_phase) begin
        for (int k = 0; k < SLICES; k++) begin
          if (vif.copy_valid[k] !== 1'b1) begin
            if (vif.copy_valid[k] !== 1'b0) bench_error($sformatf("copy_valid[%0d] is unknown", k));
            continue;
          end
          take_copy(k, now);
        end
        if (vif.up_valid === 1'b1) take_up(now);
        else if (vif.up_valid !== 1'b0) bench_error("up_valid is unknown");
      end

      present_stimulus(now);

      // returns
      for (int i = 0; i < 256; i++) begin
        if (return_due[i].size() == 0 || return_due[i][0] > now) continue;
        if (hold_return[i]) begin
          if (allow_return[i] == 0) continue;
          allow_return[i]--;
        end
        void'(return_due[i].pop_front());
        outstanding[i]--;
        pulses[i] = 1'b1;
      end
      vif.credit_return = pulses;
      same_cycle_count += $countones(pulses & copies_now);
      pulse_before = pulse_last;
      pulse_last = pulses;
      if (up_due.size() != 0 && up_due[0] <= now && (!up_hold || up_allow > 0)) begin
        if (up_hold) up_allow--;
        void'(up_due.pop_front());

        up_pulse = 1'b1;
      end
      vif.credit_up = up_pulse;
      up_pulse_last = up_pulse;
      if (up_hold) begin
        model.up_free_since = now;
        model.reads_at_risk();
      end

      if (failures >= FAILURE_LIMIT) finish_run();
    endfunction

    function void check_outputs_low(longint now);
      if (vif.copy_valid !== 4'b0) bench_error($sformatf("copy_valid %b at edge %0d before the engine is ready", vif.copy_valid, now));
      if (vif.up_valid !== 1'b0) bench_error($sformatf("up_valid high at edge %0d before the engine is ready", now));
      if (reset_low && vif.desc_ready !== 4'b0) bench_error($sformatf("desc_ready %b during reset", vif.desc_ready));
    endfunction

    function void take_copy(int slice, longint now);
      int port = int'(vif.copy_data[70 * slice + 64 +: 6]);
      bit [63:0] descriptor = vif.copy_data[70 * slice +: 64];
      int index = 64 * slice + port;
      if (^vif.copy_data[70 * slice +: 70] === 1'bx) begin
        bench_error($sformatf("slice %0d copy is unknown", slice));
        return;
      end
      if (credit_view[index] <= 0)
        bench_error($sformatf("slice %0d sends a copy to port %0d without credit", slice, port));
      else
        credit_view[index]--;
      outstanding[index]++;
      copies_to[index]++;
      copies_now[index] = 1'b1;
      if (index == watch_index) watched.push_back(descriptor);
      return_due[index].push_back(now + random_range(return_min, return_max));
      copies_seen++;
      if (first_copy_edge[slice] < 0) first_copy_edge[slice] = now;
      if (trace) $display("%0d copy %0d %0d %h", now, slice, port, descriptor);
      model.copy(slice, port, descriptor, now);
    endfunction

    function void take_up(longint now);
      if (^vif.up_data === 1'bx) begin
        bench_error("up_data is unknown");
        return;
      end
      if (up_view <= 0) bench_error("up_ issues without credit");
      else up_view--;

      up_due.push_back(now + random_range(up_return_min, up_return_max));

      if (first_up_edge < 0) first_up_edge = now;
      if (trace) $display("%0d up %h", now, vif.up_data);
      model.up(vif.up_data, now);
    endfunction

    function void present_stimulus(longint now);
      for (int k = 0; k < SLICES; k++) begin
        bit valid = 1'b0;
        if (stimulus[k].size() == 0 && generator[k] != NO_GENERATOR && !reset_phase) refill(k);
        if (stimulus[k].size() != 0 && !(gap_percent[k] != 0 && chance(gap_percent[k]))) valid = 1'b1;
        vif.desc_valid[k] = valid;
        vif.desc_data[64 * k +: 64] = valid ? stimulus[k][0] : random64();
        if (valid && reset_drive && !reset_phase && vif.desc_ready[k] !== 1'b1) begin
          ready_wait[k]++;
          if (ready_wait[k] > longest_ready_wait[k]) longest_ready_wait[k] = ready_wait[k];
        end else begin
          ready_wait[k] = 0;
        end
        if (!valid || !reset_drive || vif.desc_ready[k] !== 1'b1) continue;
        if (trace) $display("%0d accept %0d %h", now, k, stimulus[k][0]);
        model.accept(k, stimulus[k][0], now);
        if (kind_of(stimulus[k][0]) == KIND_TOKEN) tokens_taken++;
        void'(stimulus[k].pop_front());
        accepted_count[k]++;
        last_accept_edge[k] = now;
      end
    endfunction

    // sources
    function void send(int slice, bit [63:0] descriptor);
      stimulus[slice].push_back(descriptor);
    endfunction

    function void send_header(int slice, int group);
      send(slice, new_header(slice, group));
    endfunction

    function void send_token(int slice, int group, int epoch);
      send(slice, make_token(slice_port(slice), group, epoch, 41'(random64())));
    endfunction

    // A release comes down from the parent, so it arrives at the parent port.
    function void send_release(int parent, int group, int epoch);
      send(parent / 16, make_release(parent, group, epoch, 41'(random64())));
    endfunction

    function void write_group(int slice, int group, bit [127:0] entry);
      int port = slice_port(slice);
      for (int w = 0; w < 4; w++)
        send(slice, make_config(port, OP_STAGE, random_below(BARRIERS), w, random_below(4), entry[32 * w +: 32]));
      send(slice, make_config(port, OP_GROUP_WRITE, group, random_below(4), random_below(4), 32'(random64())));
    endfunction

    function void read_group(int slice, int group, int word, int from_slice);
      send(slice, make_config(slice_port(slice), OP_GROUP_READ, group, word, from_slice, 32'(random64())));
    endfunction

    function void read_group_everywhere(int slice, int group);
      for (int s = 0; s < SLICES; s++)
        for (int w = 0; w < 4; w++) read_group(slice, group, w, s);
    endfunction

    function void write_record(int slice, int barrier, bit [31:0] value);
      send(slice, make_config(slice_port(slice), OP_RECORD_WRITE, barrier, random_below(4), random_below(4), value));
    endfunction

    function void read_record(int slice, int barrier, bit [31:0] mask = '1);
      bit [63:0] packet = make_config(slice_port(slice), OP_RECORD_READ, barrier, random_below(4), random_below(4),
                                      32'(random64()));
      if (mask != '1) model.read_mask[packet] = mask;
      send(slice, packet);
    endfunction

    function void write_child(int slice, int barrier, bit [63:0] bitmap);
      int port = slice_port(slice);
      send(slice, make_config(port, OP_STAGE, random_below(BARRIERS), 0, random_below(4), bitmap[31:0]));
      send(slice, make_config(port, OP_STAGE, random_below(BARRIERS), 1, random_below(4), bitmap[63:32]));
      send(slice, make_config(port, OP_CHILD_WRITE, barrier, random_below(4), random_below(4), 32'(random64())));
    endfunction

    function void read_child(int slice, int barrier, int word);
      send(slice, make_config(slice_port(slice), OP_CHILD_READ, barrier, word, random_below(4), 32'(random64())));
    endfunction

    function void read_errors(int slice, int bank);
      send(slice, make_config(slice_port(slice), OP_ERROR_READ, bank, random_below(4), random_below(4),
                              32'(random64())));
    endfunction

    function void read_all_errors();
      for (int b = 0; b < 4; b++) read_errors(random_below(SLICES), b);
    endfunction

    // A barrier whose group, record and child map are written through one slice.
    function void setup_barrier(int slice, int group, int barrier, bit [1:0] role, int parent,
                                int expected, int epoch, bit [63:0] children);
      write_group(slice, group, make_entry(random_ports(2), parent, role, barrier));
      write_child(slice, barrier, children);
      write_record(slice, barrier, make_record(0, expected, group, epoch, STATE_COUNT));
      read_group(slice, group, 2, slice);
    endfunction

    // waiting
    function bit sources_idle();
      for (int k = 0; k < SLICES; k++) begin
        if (stimulus[k].size() != 0) return 1'b0;
        if (generator[k] == GEN_HEADERS) return 1'b0;
        if (generator[k] == GEN_TOKENS && token_sent[k] < token_limit) return 1'b0;
      end
      return 1'b1;
    endfunction

    task settle(int limit = 3000);
      int calm = 0;
      int waited = 0;
      while (calm < 24) begin
        bit [3:0] unsettled = sources_idle() && !up_hold ? model.reads_unsettled() : '0;
        // a read of its own slice tells whether an unsure read was dropped
        for (int k = 0; k < SLICES; k++) if (unsettled[k]) read_errors(k, random_below(4));
        step();
        waited++;
        if (sources_idle() && model.quiet(vif.edges)) calm++;
        else calm = 0;
        if (waited > limit) begin
          bench_error($sformatf("nothing settles after %0d cycles", limit));
          for (int k = 0; k < SLICES; k++)
            if (stimulus[k].size() != 0)
              bench_error($sformatf("slice %0d still holds %0d descriptors, desc_ready %b", k, stimulus[k].size(),
                                    vif.desc_ready[k]));
          model.report_pending(8);
          finish_run();
        end
      end

      void'(model.close_reads(vif.edges));
    endtask

    task wait_sent(int slice, int limit = 2000);
      int waited = 0;
      while (stimulus[slice].size() != 0) begin
        step();
        if (++waited > limit) begin
          bench_error($sformatf("slice %0d takes no descriptor for %0d cycles", slice, limit));
          finish_run();
        end
      end
    endtask

    task wait_all_sent(int limit = 2000);
      for (int k = 0; k < SLICES; k++) wait_sent(k, limit);
    endtask

    task wait_outstanding(int index, int count, int limit);
      int waited = 0;
      while (outstanding[index] < count && waited < limit) begin
        step();
        waited++;
      end
    endtask

    task wait_releases(int slice, int limit, string what);
      int waited = 0;
      wait_all_sent();
      while (model.pending_releases(slice) != 0) begin
        step();
        if (++waited > limit) begin
          bench_error($sformatf("%s: release in slice %0d not replicated after %0d cycles", what, slice, limit));
          return;
        end
      end
    endtask

    task wait_tokens(int limit, string what);
      int waited = 0;
      wait_all_sent();
      while (model.tokens.size() != 0) begin
        step();
        if (++waited > limit) begin
          bench_error($sformatf("%s: up-tree token not sent after %0d cycles", what, limit));
          return;
        end
      end
    endtask

    // reset and start
    task apply_reset(int cycles);
      reset_drive = 1'b0;
      run(cycles);
      reset_drive = 1'b1;
      while (reset_phase) step();
    endtask

    task start();
      reset_crossbar();
      apply_reset(8);
    endtask

    // The final reads check every error counter after the traffic has stopped.
    task finish_checks();
      for (int i = 0; i < 256; i++) hold_return[i] = 1'b0;
      up_hold = 1'b0;
      settle();
      read_all_errors();
      settle();
      run(40);
      model.report_pending(8);
      $display("checked %0d headers, %0d copies, %0d tokens and releases at the engine, %0d completions, %0d up-tree tokens, %0d responses",
               model.headers_accepted, model.copies_matched, model.tokens_to_engine, model.completions,
               model.tokens_matched, model.responses_matched);
    endtask

    // tests

    task wait_accepted(int slice, longint previous, int limit = 400);
      int waited = 0;
      while (accepted_count[slice] == previous) begin
        step();
        if (++waited > limit) begin
          bench_error($sformatf("slice %0d takes no descriptor for %0d cycles", slice, limit));
          finish_run();
        end
      end
    endtask

    task wait_reads(int limit = 400);
      int waited = 0;
      while (!model.reads_quiet(vif.edges)) begin
        step();
        if (++waited > limit) begin
          bench_error($sformatf("read-back not answered after %0d cycles", limit));
          model.report_pending(4);
          finish_run();
        end
      end
    endtask

    function bit [127:0] plain_entry(bit [63:0] bitmap);
      return make_entry(bitmap, random_below(PORTS), ROLE_DISABLED, random_below(BARRIERS));
    endfunction

    // header latency with the queue empty
    task test_header_latency();
      int groups[4];
      int worst = 0;
      start();
      for (int k = 0; k < SLICES; k++) begin
        groups[k] = 16 + 3 * k;
        write_group(k, groups[k], plain_entry(random_ports(3)));
        read_group(k, groups[k], 0, k);
      end
      settle();

      for (int trial = 0; trial < 8; trial++) begin
        int k = trial % SLICES;
        longint previous = accepted_count[k];
        longint latency;
        first_copy_edge[k] = -1;
        send_header(k, groups[(trial + trial / SLICES) % SLICES]);
        wait_accepted(k, previous);
        while (first_copy_edge[k] < 0 && vif.edges < last_accept_edge[k] + 40) step();
        if (first_copy_edge[k] < 0) begin
          bench_error($sformatf("slice %0d gives no copy within 40 cycles", k));
          latency = 40;
        end else begin
          latency = first_copy_edge[k] - last_accept_edge[k];
        end
        if (latency > worst) worst = int'(latency);
        settle();
      end
      $display("FIGURE header_latency_cycles %0d", worst);
      if (worst > 6) bench_error($sformatf("header latency is %0d cycles, the limit is 6", worst));
      finish_checks();
    endtask

    // token latency with no other traffic
    task test_token_latency();
      int groups[4];
      int barriers[4];
      int parents[4];
      int epochs[4];
      int worst = 0;
      start();
      for (int b = 0; b < 4; b++) begin
        groups[b] = 24 + b;
        barriers[b] = 4 * (8 + 5 * b) + b;
        parents[b] = random_below(PORTS);
        epochs[b] = random_below(64);
        setup_barrier(b, groups[b], barriers[b], ROLE_INTERIOR, parents[b], 1, epochs[b], random_ports(2));
      end
      settle();

      for (int trial = 0; trial < 8; trial++) begin
        int k = trial % SLICES;
        int b = (trial + trial / SLICES) % 4;
        longint previous = accepted_count[k];
        longint latency;
        first_up_edge = -1;
        send_token(k, groups[b], epochs[b]);
        wait_accepted(k, previous);
        while (first_up_edge < 0 && vif.edges < last_accept_edge[k] + 40) step();
        if (first_up_edge < 0) begin
          bench_error($sformatf("no up-tree token within 40 cycles of a token to bank %0d", b));
          latency = 40;
        end else begin
          latency = first_up_edge - last_accept_edge[k];
        end
        if (latency > worst) worst = int'(latency);
        settle();
        send_release(parents[b], groups[b], epochs[b]);
        epochs[b] = (epochs[b] + 1) % 64;
        settle();
      end
      $display("FIGURE token_latency_cycles %0d", worst);
      if (worst > 10) bench_error($sformatf("token latency is %0d cycles, the limit is 10", worst));
      for (int b = 0; b < 4; b++) read_record(b, barriers[b]);
      finish_checks();
    endtask

    // sustained copies and tokens, then an idle window for power
    task test_workload();
      int window = 800;
      int barriers[16];
      longint copies_before;
      longint tokens_before;
      real busy_start;
      real busy_end;
      real idle_start;
      real idle_end;
      start();
      return_min = 1;
      return_max = 3;
      up_return_min = 1;
      up_return_max = 3;

      for (int g = 0; g < 32; g++) begin
        write_group(g % SLICES, 100 + g, plain_entry(random_ports(4)));
        header_groups.push_back(100 + g);
      end
      for (int j = 0; j < 16; j++) begin
        token_groups[j] = 200 + j;
        token_epochs[j] = random_below(64);
        barriers[j] = 4 * (16 + j) + 1;
        setup_barrier(j % SLICES, 200 + j, barriers[j], ROLE_ROOT, 0, 64, token_epochs[j], random_ports(2));
      end
      for (int k = 0; k < SLICES; k++) read_group(k, 100 + k, 0, k);
      settle();

      // every slice offered headers back to back
      for (int k = 0; k < SLICES; k++) generator[k] = GEN_HEADERS;
      run(250);
      busy_start = $realtime;
      copies_before = copies_seen;
      run(window);
      $display("FIGURE copy_rate_pct %0.2f", 100.0 * real'(copies_seen - copies_before) / (4.0 * window));
      for (int k = 0; k < SLICES; k++) generator[k] = NO_GENERATOR;
      settle(4000);

      // a barrier of all 64 ports, every slice offered a token every cycle
      token_limit = 16 * 64;
      for (int k = 0; k < SLICES; k++) begin
        token_sent[k] = 0;
        generator[k] = GEN_TOKENS;
      end
      run(64);
      tokens_before = tokens_taken;
      run(window);
      $display("FIGURE token_rate_pct %0.2f", 100.0 * real'(tokens_taken - tokens_before) / (4.0 * window));
      settle(2000);
      for (int k = 0; k < SLICES; k++) generator[k] = NO_GENERATOR;
      busy_end = $realtime;

      // nothing at all for at least 2 us
      idle_start = $realtime;
      run(int'(2000.0 / period_ns) + 16);
      idle_end = $realtime;
      $display("FIGURE busy_start_ns %0.3f", busy_start);
      $display("FIGURE busy_end_ns %0.3f", busy_end);
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", idle_end);

      for (int j = 0; j < 16; j++) read_record(j % SLICES, barriers[j]);
      finish_checks();
    endtask

    // Every output of every slice takes exactly its depth of copies while no credit comes back.
    task check_full_credit(int first_group, int rounds);
      int waited = 0;
      bit full = 1'b0;
      hold_return = '1;
      for (int r = 0; r < rounds; r++)
        for (int g = 0; g < 8; g++)
          for (int k = 0; k < SLICES; k++) send_header(k, first_group + g);
      while (!full && waited < 2500) begin
        step();
        waited++;
        full = 1'b1;
        for (int i = 0; i < 256; i++) if (outstanding[i] < CREDIT_DEPTH) full = 1'b0;
      end
      run(40);
      for (int i = 0; i < 256; i++)
        if (outstanding[i] != CREDIT_DEPTH)
          bench_error($sformatf("slice %0d port %0d took %0d copies with no credit back, not %0d", i / 64, i % 64,
                                outstanding[i], CREDIT_DEPTH));
      hold_return = '0;
      settle();
    endtask

    // reset in mid-traffic, the first cycle after it, and every credit back
    task test_reset();
      int order[64];
      int root_epoch = random_below(64);
      start();
      for (int i = 0; i < 64; i++) order[i] = i;
      for (int i = 63; i > 0; i--) begin
        int j = random_below(i + 1);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int g = 0; g < 8; g++) begin
        bit [63:0] bitmap = '0;
        for (int i = 0; i < 8; i++) bitmap[order[8 * g + i]] = 1'b1;
        write_group(g % SLICES, 300 + g, plain_entry(bitmap));
        header_groups.push_back(300 + g);
      end
      setup_barrier(0, 310, 12, ROLE_ROOT, 0, 4, root_epoch, random_ports(3));
      setup_barrier(1, 311, 17, ROLE_INTERIOR, 50, 2, random_below(64), random_ports(2));
      for (int k = 0; k < SLICES; k++) read_group(k, 300 + k, 0, k);
      settle();

      // two arrivals that the reset throws away
      send_token(2, 310, root_epoch);
      send_token(3, 310, root_epoch);
      settle();

      // reset under full traffic, with a header offered from the first reset cycle on
      return_min = 1;
      return_max = 8;
      for (int k = 0; k < SLICES; k++) generator[k] = GEN_HEADERS;
      run(200);
      reset_drive = 1'b0;
      run(1);
      for (int k = 0; k < SLICES; k++) begin
        generator[k] = NO_GENERATOR;
        stimulus[k].delete();
        send_header(k, 300 + 2 * k);
      end
      run(5);
      reset_drive = 1'b1;
      while (reset_phase) step();
      for (int k = 0; k < SLICES; k++)
        if (stimulus[k].size() != 0 || last_accept_edge[k] != ready_edge[k])
          bench_error($sformatf("slice %0d did not take the header offered in its first ready cycle", k));

      // what the reset keeps and what it clears
      read_record(0, 12);
      read_record(1, 17);
      for (int g = 0; g < 8; g++) begin
        read_group((g + 1) % SLICES, 300 + g, 0, g % SLICES);
        read_group((g + 2) % SLICES, 300 + g, 1, (g + 3) % SLICES);
      end
      read_all_errors();
      settle();

      // the count starts again from zero
      send_token(0, 310, root_epoch);
      send_token(1, 310, root_epoch);
      settle();
      send_token(2, 310, root_epoch);
      send_token(3, 310, root_epoch);
      settle();
      root_epoch = (root_epoch + 1) % 64;

      check_full_credit(300, 10);

      // a reset of one cycle, with tokens and headers in flight
      for (int k = 0; k < SLICES; k++) generator[k] = GEN_HEADERS;
      for (int c = 0; c < 100; c++) begin
        if (c % 7 == 0) send_token(c % SLICES, 310, root_epoch);
        if (c % 11 == 0) send_token(c % SLICES, 311, 0);
        step();
      end
      reset_drive = 1'b0;
      run(1);
      reset_drive = 1'b1;
      for (int k = 0; k < SLICES; k++) begin
        generator[k] = NO_GENERATOR;
        stimulus[k].delete();
      end
      while (reset_phase) step();
      model.forget_epoch(12);
      model.forget_epoch(17);
      read_record(2, 12);
      read_record(3, 17);
      settle();
      check_full_credit(300, 9);
      reset_after_completion();
      finish_checks();
    endtask

    function bit [127:0] random_entry();
      bit [63:0] bitmap = chance(8) ? 64'd0 : random_ports(random_range(1, 6));
      return make_entry(bitmap, random_below(PORTS), 2'(random_below(4)), random_below(BARRIERS), !chance(12),
                        1'(random_below(2)));
    endfunction

    // group rewrites under traffic, and record accesses during barrier traffic
    task test_config();
      int in_flight = 0;
      int streamed = 0;
      start();
      for (int g = 0; g < 8; g++) begin
        write_group(g % SLICES, 40 + g, plain_entry(random_ports(random_range(2, 4))));
        header_groups.push_back(40 + g);
      end
      for (int k = 0; k < SLICES; k++) read_group_everywhere(k, 40 + k);
      settle();

      // Slice k owns group 40 + k and rewrites it while every slice sends to it.
      for (int k = 0; k < SLICES; k++) begin
        gap_percent[k] = 75;
        generator[k] = GEN_HEADERS;
      end
      for (int round = 0; round < 12; round++) begin
        int k = round % SLICES;
        run(random_range(40, 90));
        write_group(k, 40 + k, random_entry());
        read_group_everywhere(k, 40 + k);
        read_group((k + 1) % SLICES, 40 + k, random_below(4), random_below(SLICES));
      end
      run(200);
      for (int k = 0; k < SLICES; k++) begin
        generator[k] = NO_GENERATOR;
        gap_percent[k] = 0;
      end
      settle();

      // a record write that arms a barrier while tokens of the old epoch are in flight
      write_group(0, 50, make_entry(random_ports(2), 7, ROLE_INTERIOR, 33));
      write_child(0, 33, random_ports(3));
      write_record(0, 33, make_record(0, 100, 50, 5, STATE_COUNT));
      read_group(0, 50, 2, 0);
      settle();
      for (int c = 0; c < 30; c++) begin
        for (int k = 1; k < SLICES; k++) begin
          if (chance(60)) begin
            send_token(k, 50, 5);
            in_flight++;
          end
        end
        step();
      end
      for (int k = 1; k < SLICES; k++) wait_sent(k);
      // each of these lands before the write (counted, then overwritten) or after it (an error)
      model.error_slack[1] = in_flight;
      write_record(0, 33, make_record(0, 3, 50, 9, STATE_COUNT));
      read_record(0, 33);
      settle();
      read_errors(2, 1);
      settle();
      for (int k = 1; k < SLICES; k++) send_token(k, 50, 9);
      settle();
      send_release(7, 50, 9);
      settle();
      read_record(3, 33);

      // record reads while tokens are counted
      write_group(1, 51, make_entry(random_ports(2), 9, ROLE_INTERIOR, 37));
      write_child(1, 37, random_ports(2));
      write_record(1, 37, make_record(0, 120, 51, 3, STATE_COUNT));
      read_group(1, 51, 2, 1);
      settle();
      for (int c = 0; c < 100; c++) begin
        for (int k = 1; k < SLICES; k++) begin
          if (chance(50) && streamed < 110) begin
            send_token(k, 51, 3);
            streamed++;
          end
        end
        if (c % 10 == 0) read_record(0, 37, ~FIELD_COUNT);
        step();
      end
      settle();
      read_record(0, 37);
      read_record(2, 33);
      settle();
      finish_checks();
    endtask

    // a starved output, and copies to one output in acceptance order
    task test_order();
      int starved = random_below(PORTS);
      bit [63:0] others = random_ports(3, 64'd1 << starved);
      bit [63:0] starved_bit = 64'd1 << starved;
      int lone[3];
      int found = 0;
      for (int p = 0; p < PORTS; p++) if (others[p]) lone[found++] = p;
      start();
      write_group(0, 60, plain_entry(starved_bit));
      write_group(1, 61, plain_entry(starved_bit | (64'd1 << lone[0])));
      write_group(2, 62, plain_entry(64'd1 << lone[0]));
      write_group(3, 63, plain_entry(starved_bit | (64'd1 << lone[1]) | (64'd1 << lone[2])));
      for (int k = 0; k < SLICES; k++) read_group(k, 60 + k, 0, k);
      settle();

      for (int k = 0; k < SLICES; k++) begin
        hold_return[64 * k + starved] = 1'b1;
        repeat (CREDIT_DEPTH) send_header(k, 60);
      end
      for (int k = 0; k < SLICES; k++) wait_outstanding(64 * k + starved, CREDIT_DEPTH, 300);
      for (int k = 0; k < SLICES; k++) repeat (30) send_header(k, 60 + random_below(4));
      run(80);

      // credits of the starved output come back one or two at a time
      for (int c = 0; c < 600; c++) begin
        for (int k = 0; k < SLICES; k++) if (chance(25)) allow_return[64 * k + starved]++;
        step();
      end
      for (int k = 0; k < SLICES; k++) hold_return[64 * k + starved] = 1'b0;
      settle();

      // two headers from one slice to one output, in both orders of their groups
      for (int trial = 0; trial < 8; trial++) begin
        int k = trial % SLICES;
        int port = random_below(PORTS);
        bit [63:0] wide = random_ports(2, 64'd1 << port) | (64'd1 << port);
        write_group(k, 64, plain_entry(64'd1 << port));
        write_group(k, 65, plain_entry(wide));
        read_group(k, 65, 0, k);
        settle();
        hold_return[64 * k + port] = 1'b1;
        repeat (CREDIT_DEPTH) send_header(k, 64);
        wait_outstanding(64 * k + port, CREDIT_DEPTH, 300);
        send_header(k, trial < 4 ? 65 : 64);
        send_header(k, trial < 4 ? 64 : 65);
        run(30);
        allow_return[64 * k + port] = 1;
        run(random_range(3, 20));
        allow_return[64 * k + port] = 1;
        run(20);
        hold_return[64 * k + port] = 1'b0;
        settle();
      end
      finish_checks();
    endtask

    // Gives back the credits of a held output one at a time, and each must carry the next copy in 'expected'.
    task credits_in_order(int slice, int port, bit [63:0] expected[$], string what);
      int index = 64 * slice + port;
      if (watched.size() != 0)
        bench_error($sformatf("%s: %0d copies to port %0d of slice %0d before any credit came back", what,
                              watched.size(), port, slice));
      foreach (expected[i]) begin
        int waited = 0;
        allow_return[index] = 1;
        while (watched.size() <= i && waited < 40) begin
          step();
          waited++;
        end
        if (watched.size() <= i) begin
          bench_error($sformatf("%s: no copy to port %0d of slice %0d after credit %0d", what, port, slice, i + 1));
          break;
        end
        if (watched[i] != expected[i]) begin
          string found = "not one of the trial";
          foreach (expected[j])
            if (expected[j] == watched[i]) found = $sformatf("number %0d in acceptance order", j + 1);
          bench_error($sformatf("%s: copy %0d to port %0d of slice %0d is %h (%s), not %h", what, i + 1, port, slice,
                                watched[i], found, expected[i]));
        end
        run(random_range(0, 6));
      end
      allow_return[index] = 0;
    endtask

    // Copies to one output leave in acceptance order when a younger header sits in a lower entry than an
    // older one. In each layout the short headers (S) take low entries and leave, the headers that wait for
    // the held output (W) stay above them, and later headers to that output take the freed entries. The
    // credits then come back one at a time.
    task test_age_order();
      string layouts[8] = '{"SW", "SSW", "SWSW", "SSSWW", "WSSW", "SWSWSW", "SW", "SSW"};
      int refills[8] = '{1, 2, 2, 3, 2, 3, 1, 2};
      int positions[6] = '{15, 15, 3, 22, 0, 9};
      int release_slices[6] = '{0, 1, 0, 2, 3, 0};
      start();

      for (int trial = 0; trial < 8; trial++) begin
        int slice = trial % SLICES;
        int port = 16 * ((trial + trial / SLICES) % SLICES) + random_below(16);
        bit [63:0] short_ports = random_ports(2, 64'd1 << port);
        int waiting = 0;
        int waited = 0;
        bit [63:0] expected[$];
        string what = $sformatf("layout %s then %0d", layouts[trial], refills[trial]);
        write_group(slice, 494, plain_entry(64'd1 << port));
        write_group(slice, 495, plain_entry(short_ports));
        write_group(slice, 496, plain_entry((64'd1 << port) | random_ports(1, 64'd1 << port)));
        read_group(slice, 496, 0, slice);
        settle();

        // no credit left on the output
        hold_return[64 * slice + port] = 1'b1;
        repeat (CREDIT_DEPTH) send_header(slice, 494);
        wait_outstanding(64 * slice + port, CREDIT_DEPTH, 300);
        run(10);
        if (outstanding[64 * slice + port] != CREDIT_DEPTH || model.pending_headers(slice) != 0)
          bench_error($sformatf("%s: slice %0d is not idle with port %0d out of credit", what, slice, port));

        // first wave back to back, then the short headers leave
        watch_index = 64 * slice + port;
        watched.delete();
        for (int i = 0; i < layouts[trial].len(); i++) begin
          if (layouts[trial][i] == "S") begin
            send_header(slice, 495);
          end else begin
            expected.push_back(new_header(slice, 494 + 2 * (waiting % 2)));
            send(slice, expected[$]);
            waiting++;
          end
        end
        wait_sent(slice);
        while (model.pending_headers(slice) != waiting && waited < 100) begin
          step();
          waited++;
        end
        if (model.pending_headers(slice) != waiting)
          bench_error($sformatf("%s: %0d headers of slice %0d still due, not the %0d waiting for port %0d", what,
                                model.pending_headers(slice), slice, waiting, port));

        // younger headers to the same output
        for (int i = 0; i < refills[trial]; i++) begin
          expected.push_back(new_header(slice, 494 + 2 * (i % 2)));
          send(slice, expected[$]);
        end
        wait_sent(slice);
        run(10);
        credits_in_order(slice, port, expected, what);
        watch_index = -1;
        hold_return[64 * slice + port] = 1'b0;
        settle();
      end

      // A release takes the kept entry while headers fill every other one. The header at 'position' shares
      // an output with the release and the rest wait for another, with both outputs out of credit. The
      // header is older, so its copy leaves first.
      for (int trial = 0; trial < 6; trial++) begin
        int slice = release_slices[trial];
        int source = (slice + 1) % SLICES;
        int held = random_port();
        int shared_port = random_port(64'd1 << held);
        int loaded = random_port((64'd1 << held) | (64'd1 << shared_port));
        int free_port = random_port((64'd1 << held) | (64'd1 << shared_port) | (64'd1 << loaded));
        int epoch = random_below(64);
        longint loaded_before;
        longint free_before;
        int waited = 0;
        bit [63:0] expected[$];
        string what = $sformatf("release behind the header at position %0d", positions[trial]);
        write_group(slice, 497, plain_entry(64'd1 << held));
        write_group(slice, 498, plain_entry(64'd1 << shared_port));
        write_group(slice, 499, plain_entry((64'd1 << held) | (64'd1 << loaded)));
        write_group(slice, 500, plain_entry((64'd1 << shared_port) | (64'd1 << loaded)));
        read_group(slice, 500, 0, slice);
        setup_barrier(source, 501, 4 * 230 + slice, ROLE_ROOT, 0, 1, epoch,
                      (64'd1 << shared_port) | (64'd1 << free_port));
        settle();

        hold_return[64 * slice + held] = 1'b1;
        hold_return[64 * slice + shared_port] = 1'b1;
        repeat (CREDIT_DEPTH) send_header(slice, 497);
        repeat (CREDIT_DEPTH) send_header(slice, 498);
        wait_outstanding(64 * slice + held, CREDIT_DEPTH, 300);
        wait_outstanding(64 * slice + shared_port, CREDIT_DEPTH, 300);
        run(10);
        if (model.pending_headers(slice) != 0)
          bench_error($sformatf("%s: slice %0d is not idle with both outputs out of credit", what, slice));

        // every entry but the kept one, each sending to 'loaded' as it loads
        watch_index = 64 * slice + shared_port;
        watched.delete();
        loaded_before = copies_to[64 * slice + loaded];
        for (int i = 0; i < ACTIVE_ENTRIES - 1; i++) begin
          if (i == positions[trial]) begin
            expected.push_back(new_header(slice, 500));
            send(slice, expected[$]);
          end else begin
            send_header(slice, 499);
          end
        end
        wait_sent(slice);
        while (copies_to[64 * slice + loaded] - loaded_before < ACTIVE_ENTRIES - 1 && waited < 100) begin
          step();
          waited++;
        end
        run(5);
        if (copies_to[64 * slice + loaded] - loaded_before != ACTIVE_ENTRIES - 1)
          bench_error($sformatf("%s: slice %0d loaded %0d headers, not %0d", what, slice,
                                copies_to[64 * slice + loaded] - loaded_before, ACTIVE_ENTRIES - 1));

        // the release loads and sends its port with credit at once
        free_before = copies_to[64 * slice + free_port];
        send_token(source, 501, epoch);
        expected.push_back({KIND_RELEASE, 6'd0, 9'd501, 6'(epoch), 41'd0});
        waited = 0;
        while (copies_to[64 * slice + free_port] == free_before && waited < 60) begin
          step();
          waited++;
        end
        if (copies_to[64 * slice + free_port] == free_before)
          bench_error($sformatf("%s: the release found no entry in slice %0d", what, slice));
        run(5);
        credits_in_order(slice, shared_port, expected, what);
        watch_index = -1;
        hold_return[64 * slice + held] = 1'b0;
        hold_return[64 * slice + shared_port] = 1'b0;
        settle();
      end
      for (int k = 0; k < SLICES; k++) read_record(k, 4 * 230 + k);
      finish_checks();
    endtask

    // credits arriving while the scheduler is idle, and a credit returned and spent in one cycle
    task test_credit();
      int ports[4];
      start();
      for (int k = 0; k < SLICES; k++) begin
        ports[k] = random_below(PORTS);
        write_group(k, 70 + k, plain_entry(64'd1 << ports[k]));
        write_group(k, 74 + k, plain_entry((64'd1 << ports[k]) | random_ports(2, 64'd1 << ports[k])));
        read_group(k, 74 + k, 0, k);
      end
      settle();

      // a reset, 20 idle cycles and one header
      apply_reset(8);
      run(20);
      for (int k = 0; k < SLICES; k++) send_header(k, 74 + k);
      settle();

      // bursts to one output, whose last credits come back after the entries are free
      return_min = 6;
      return_max = 14;
      for (int burst = 0; burst < 8; burst++) begin
        for (int k = 0; k < SLICES; k++) repeat (random_range(9, 16)) send_header(k, 70 + k);
        settle();
        run(random_range(0, 20));
      end
      return_min = 2;
      return_max = 6;

      // with returns held, each output takes exactly its depth
      for (int k = 0; k < SLICES; k++) begin
        hold_return[64 * k + ports[k]] = 1'b1;
        repeat (12) send_header(k, 70 + k);
      end
      for (int k = 0; k < SLICES; k++) wait_outstanding(64 * k + ports[k], CREDIT_DEPTH, 300);
      run(40);
      for (int k = 0; k < SLICES; k++)
        if (outstanding[64 * k + ports[k]] != CREDIT_DEPTH)
          bench_error($sformatf("slice %0d took %0d copies to port %0d with no credit back", k,
                                outstanding[64 * k + ports[k]], ports[k]));

      // one credit a cycle: a return and a copy meet on the output in most cycles
      same_cycle_count = 0;
      for (int k = 0; k < SLICES; k++) repeat (30) send_header(k, 70 + k);
      run(4);
      for (int c = 0; c < 30; c++) begin
        for (int k = 0; k < SLICES; k++) allow_return[64 * k + ports[k]] = 1;
        step();
      end
      for (int k = 0; k < SLICES; k++) allow_return[64 * k + ports[k]] = 0;
      run(40);
      for (int k = 0; k < SLICES; k++)
        if (outstanding[64 * k + ports[k]] != CREDIT_DEPTH)
          bench_error($sformatf("slice %0d: %0d copies to port %0d outstanding after credits met copies, not %0d",
                                k, outstanding[64 * k + ports[k]], ports[k], CREDIT_DEPTH));
      if (same_cycle_count < 40)
        bench_error($sformatf("a credit met a copy on its output in only %0d cycles", same_cycle_count));
      for (int k = 0; k < SLICES; k++) hold_return[64 * k + ports[k]] = 1'b0;
      settle();
      lone_last_copy();
      finish_checks();
    endtask

    // The last copy of a burst, taken when no other entry of the slice is busy, still spends its credit.
    // A header to port 24 waits behind 1 to 21 wide headers to the upper half of the ports, which have
    // credit and are served first, so no credit of a port near 24 comes back when it is sent.
    task lone_last_copy();
      int lone_port = 24;
      int wide[4];
      for (int g = 0; g < 4; g++) begin
        wide[g] = 79 + g;
        write_group(g, wide[g], plain_entry(random_ports(24, 64'hffff_ffff)));
        read_group(g, wide[g], 0, g);
      end
      write_group(0, 78, plain_entry(64'd1 << lone_port));
      read_group(0, 78, 0, 0);
      settle();

      for (int ahead = 1; ahead < ACTIVE_ENTRIES - 1; ahead += 4) begin
        for (int k = 0; k < SLICES; k++) begin
          for (int i = 0; i < ahead; i++) send_header(k, wide[i % 4]);
          send_header(k, 78);
        end
        settle();
      end

      // with returns held, port 24 of every slice takes exactly its depth
      for (int k = 0; k < SLICES; k++) begin
        hold_return[64 * k + lone_port] = 1'b1;
        repeat (CREDIT_DEPTH + 4) send_header(k, 78);
      end
      for (int k = 0; k < SLICES; k++) wait_outstanding(64 * k + lone_port, CREDIT_DEPTH, 300);
      run(40);
      for (int k = 0; k < SLICES; k++)
        if (outstanding[64 * k + lone_port] != CREDIT_DEPTH)
          bench_error($sformatf("slice %0d took %0d copies to port %0d with no credit back, not %0d", k,
                                outstanding[64 * k + lone_port], lone_port, CREDIT_DEPTH));
      for (int k = 0; k < SLICES; k++) hold_return[64 * k + lone_port] = 1'b0;
      settle();
    endtask

    // releases arriving while every entry is busy
    task test_entries();
      int starved[4];
      int epochs[4];
      start();
      for (int b = 0; b < 4; b++) begin
        starved[b] = random_below(PORTS);
        epochs[b] = random_below(64);
        write_group(b, 80 + b, plain_entry(64'd1 << starved[b]));
        setup_barrier(b, 84 + b, 4 * (40 + b) + b, ROLE_ROOT, 0, 1, epochs[b], random_ports(2, 64'd1 << starved[b]));
      end
      settle();

      // Banks 0 and 1 are starved while their tokens come through slices 2 and 3, then the other way.
      for (int half = 0; half < 2; half++) begin
        int blocked[2];
        blocked[0] = 2 * half;
        blocked[1] = 2 * half + 1;
        foreach (blocked[i]) begin
          hold_return[64 * blocked[i] + starved[blocked[i]]] = 1'b1;
          repeat (CREDIT_DEPTH + 40) send_header(blocked[i], 80 + blocked[i]);
        end
        run(150);
        for (int round = 0; round < 4; round++) begin
          foreach (blocked[i]) begin
            int b = blocked[i];
            send_token(b ^ 2, 84 + b, epochs[b]);
            epochs[b] = (epochs[b] + 1) % 64;
          end
          foreach (blocked[i]) wait_releases(blocked[i], 150, "every entry busy");
        end
        foreach (blocked[i]) hold_return[64 * blocked[i] + starved[blocked[i]]] = 1'b0;
        settle();

        // a release and a header meet at the last free entry
        for (int trial = 0; trial < 6; trial++) begin
          foreach (blocked[i]) begin
            hold_return[64 * blocked[i] + starved[blocked[i]]] = 1'b1;
            repeat (CREDIT_DEPTH + ACTIVE_ENTRIES - 4 + trial) send_header(blocked[i], 80 + blocked[i]);
          end
          run(CREDIT_DEPTH + 2 * trial);
          foreach (blocked[i]) begin
            int b = blocked[i];
            send_token(b ^ 2, 84 + b, epochs[b]);
            epochs[b] = (epochs[b] + 1) % 64;
            repeat (3) send_header(b, 80 + b);
          end
          foreach (blocked[i]) wait_releases(blocked[i], 200, "release at the last free entry");
          foreach (blocked[i]) hold_return[64 * blocked[i] + starved[blocked[i]]] = 1'b0;
          settle();
        end
      end
      for (int b = 0; b < 4; b++) read_record(b, 4 * (40 + b) + b);
      finish_checks();
    endtask

    // Releases with an empty child bitmap among releases with ports, queued on rel_ while every entry of
    // their slice is busy. Headers for a held output fill the entries, a release that also waits for it
    // takes the kept entry, and one to four more completions of the bank follow. The patterns give the
    // order of releases with ports (P) and without (E), and the number queued changes from round to round.
    task test_empty_release();
      string patterns[15] = '{"PEPP", "EPEP", "E", "PE", "EPP", "EEPP", "P", "PPE", "PEEP", "EP", "PPEP", "EEEP",
                              "EPEP", "PEPP", "EPPE"};
      int banks[15] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 2, 3};
      int held[4];
      int other[4];
      int extra[4];
      int epochs[4][5];
      start();
      return_min = 1;
      return_max = 3;
      for (int b = 0; b < 4; b++) begin
        held[b] = random_port();
        other[b] = random_port(64'd1 << held[b]);
        extra[b] = random_port((64'd1 << held[b]) | (64'd1 << other[b]));
        write_group(b, 470 + b, plain_entry((64'd1 << held[b]) | (64'd1 << other[b])));
        read_group(b, 470 + b, 0, b);
        for (int j = 0; j < 5; j++) begin
          epochs[b][j] = random_below(64);
          setup_barrier((b + 2) % SLICES, 474 + 5 * b + j, 4 * (220 + j) + b, ROLE_ROOT, 0, 1, epochs[b][j],
                        j == 0 ? (64'd1 << held[b]) | (64'd1 << extra[b]) : 64'd0);
        end
      end
      settle();

      foreach (patterns[r]) begin
        int b = banks[r];
        int source = (b + 2) % SLICES;
        int count = patterns[r].len();
        int with_ports = 0;
        int waited = 0;
        longint other_before = copies_to[64 * b + other[b]];
        longint extra_before = copies_to[64 * b + extra[b]];
        string what = $sformatf("releases %s in slice %0d", patterns[r], b);

        // child maps of the round, while every entry but the kept one takes a header for the held output
        for (int j = 1; j <= count; j++) begin
          bit [63:0] bitmap = '0;
          if (patterns[r][j - 1] == "P") begin
            bitmap = random_ports(random_range(1, 3));
            with_ports++;
          end
          write_child(source, 4 * (220 + j) + b, bitmap);
          read_child(source, 4 * (220 + j) + b, 0);
        end
        hold_return[64 * b + held[b]] = 1'b1;
        repeat (CREDIT_DEPTH + ACTIVE_ENTRIES - 1) send_header(b, 470 + b);
        wait_all_sent();
        wait_reads();
        while (copies_to[64 * b + other[b]] - other_before < CREDIT_DEPTH + ACTIVE_ENTRIES - 1 && waited < 200) begin
          step();
          waited++;
        end
        run(10);
        if (copies_to[64 * b + other[b]] - other_before != CREDIT_DEPTH + ACTIVE_ENTRIES - 1 ||
            outstanding[64 * b + held[b]] != CREDIT_DEPTH)
          bench_error($sformatf("%s: %0d headers loaded and %0d copies to the held port, not %0d and %0d", what,
                                copies_to[64 * b + other[b]] - other_before, outstanding[64 * b + held[b]],
                                CREDIT_DEPTH + ACTIVE_ENTRIES - 1, CREDIT_DEPTH));

        // the kept entry takes a release that waits for the held output too
        send_token(source, 474 + 5 * b, epochs[b][0]);
        epochs[b][0] = (epochs[b][0] + 1) % 64;
        waited = 0;
        while (copies_to[64 * b + extra[b]] == extra_before && waited < 60) begin
          step();
          waited++;
        end
        if (copies_to[64 * b + extra[b]] == extra_before)
          bench_error($sformatf("%s: the first release found no entry", what));

        // the rest wait on rel_, so none is replicated and none is owed
        for (int j = 1; j <= count; j++) begin
          send_token(source, 474 + 5 * b + j, epochs[b][j]);
          epochs[b][j] = (epochs[b][j] + 1) % 64;
        end
        wait_sent(source);
        run(30);
        foreach (model.jobs[b][i])
          if (model.jobs[b][i].is_release && model.jobs[b][i].barrier != 4 * 220 + b &&
              model.jobs[b][i].received != '0)
            bench_error($sformatf("%s: a release sent copies while every entry was busy", what));
        if (model.pending_releases(b) != with_ports + 1)
          bench_error($sformatf("%s: %0d releases due in slice %0d, not %0d", what, model.pending_releases(b), b,
                                with_ports + 1));
        for (int j = 0; j <= count; j++) read_record(source, 4 * (220 + j) + b);
        wait_all_sent();
        wait_reads();

        // the entries drain, and every release with ports gives exactly its copies
        hold_return[64 * b + held[b]] = 1'b0;
        wait_releases(b, 300, what);
        settle();
      end
      for (int b = 0; b < 4; b++)
        for (int j = 0; j < 5; j++) read_record(b, 4 * (220 + j) + b);
      finish_checks();
    endtask

    // completions owed for lack of up_ or rel_ credit
    task test_owed();
      int groups[13];
      int barriers[13];
      int parents[13];
      int epochs[13];
      int root_epochs[4];
      int child_port = random_below(PORTS);
      // Eight copies, every entry, the rel_ FIFO and a register or two on its way hold fewer releases
      // than this, so from here on rel_ can only owe.
      int owed_from = CREDIT_DEPTH + ACTIVE_ENTRIES + CHANNEL_DEPTH + 4;
      int owed_groups[$];
      int owed_barriers[$];
      int owed_epochs[$];
      start();
      for (int j = 0; j < 13; j++) begin
        groups[j] = 120 + j;
        barriers[j] = 4 * (60 + j) + j % 4;
        parents[j] = random_below(PORTS);
        epochs[j] = random_below(64);
        setup_barrier(j % SLICES, groups[j], barriers[j], ROLE_INTERIOR, parents[j], 1, epochs[j], random_ports(2));
      end
      for (int b = 0; b < 4; b++) begin
        root_epochs[b] = random_below(64);
        setup_barrier(b, 140 + b, 4 * 90 + b, ROLE_ROOT, 0, 1, root_epochs[b], random_ports(2));
      end
      settle();

      // eight completions use up the credit of up_, and the next ones are owed
      up_hold = 1'b1;
      for (int j = 0; j < 8; j++) send_token(random_below(SLICES), groups[j], epochs[j]);
      wait_tokens(300, "eight completions with credit");
      run(10);
      model.up_blocked = 1'b1;
      for (int j = 8; j < 12; j++) send_token(j % SLICES, groups[j], epochs[j]);
      run(60);

      // the banks go on
      for (int b = 0; b < 4; b++) begin
        send_token(random_below(SLICES), 140 + b, root_epochs[b]);
        root_epochs[b] = (root_epochs[b] + 1) % 64;
      end
      for (int b = 0; b < 4; b++) wait_releases(b, 150, "root completion while up_ has no credit");

      // requests that meet an owed record, a write that cancels one, and a write that owes one
      send_release(parents[8], groups[8], epochs[8]);
      send_token(1, groups[9], epochs[9]);
      write_record(2, barriers[10], make_record(0, 1, groups[10], epochs[10] + 1, STATE_COUNT));
      write_record(3, barriers[12], make_record(parents[12], 1, groups[12], epochs[12], STATE_OWED_UP));
      wait_all_sent();
      run(60);

      // credit returns and the owed completions leave
      model.up_blocked = 1'b0;
      up_hold = 1'b0;
      settle();
      epochs[10] = (epochs[10] + 1) % 64;
      read_all_errors();
      read_record(0, barriers[8]);
      read_record(1, barriers[10]);
      read_record(2, barriers[12]);
      read_record(3, barriers[11]);
      settle();
      foreach (parents[j]) begin
        if (j == 10) continue;
        send_release(parents[j], groups[j], epochs[j]);
        epochs[j] = (epochs[j] + 1) % 64;
      end
      settle();
      foreach (groups[j]) send_token(j % SLICES, groups[j], epochs[j]);
      settle();
      read_all_errors();
      settle();

      // releases fill the entries of slice 2 while its child output has no credit, then rel_ is owed
      for (int i = 0; i < owed_from + 4; i++) begin
        owed_groups.push_back(150 + i);
        owed_barriers.push_back(4 * (100 + i) + 2);
        owed_epochs.push_back(random_below(64));
        setup_barrier(i % SLICES, owed_groups[i], owed_barriers[i], ROLE_ROOT, 0, 1, owed_epochs[i],
                      64'd1 << child_port);
      end
      settle();
      hold_return[64 * 2 + child_port] = 1'b1;
      for (int i = 0; i < owed_from + 4; i++) begin
        int k = (i % 3 == 2) ? 3 : i % 3;
        if (i == owed_from) model.release_blocked[2] = 1'b1;
        send_token(k, owed_groups[i], owed_epochs[i]);
        wait_sent(k);
      end

      // the banks go on, up_ included
      for (int j = 0; j < 4; j++) send_token(j, groups[j], epochs[j]);
      wait_tokens(200, "interior completion while rel_ is owed");
      for (int j = 0; j < 4; j++) begin
        send_release(parents[j], groups[j], epochs[j]);
        epochs[j] = (epochs[j] + 1) % 64;
      end
      run(100);
      for (int i = owed_from; i < owed_from + 4; i++) read_record(i % 2, owed_barriers[i]);
      send_token(0, owed_groups[owed_from + 2], owed_epochs[owed_from + 2]);
      write_record(1, owed_barriers[owed_from + 1], make_record(0, 1, owed_groups[owed_from + 1],
                                                                owed_epochs[owed_from + 1] + 5, STATE_COUNT));
      wait_all_sent();
      wait_reads();
      run(40);

      // credit returns and every release leaves
      hold_return[64 * 2 + child_port] = 1'b0;
      model.release_blocked[2] = 1'b0;
      settle();
      for (int i = 0; i < owed_from; i += 3) read_record(i % 4, owed_barriers[i]);
      for (int i = owed_from; i < owed_from + 4; i++) read_record(3, owed_barriers[i]);
      settle();
      owed_token_pulses();
      owed_release_full_slice(3, 260);
      owed_release_full_slice(1, 290);
      finish_checks();
    endtask

    // An owed up-tree token leaves on one credit_up pulse, and of two owed at once one leaves per pulse.
    task owed_token_pulses();
      int groups[12];
      int barriers[12];
      int parents[12];
      int epochs[12];
      int root_epoch = random_below(64);
      for (int j = 0; j < 12; j++) begin
        groups[j] = 240 + j;
        barriers[j] = 4 * (80 + j) + j % 4;
        parents[j] = random_below(PORTS);
        epochs[j] = random_below(64);
        setup_barrier(j % SLICES, groups[j], barriers[j], ROLE_INTERIOR, parents[j], 2, epochs[j], random_ports(2));
      end
      setup_barrier(1, 252, 4 * 92 + 1, ROLE_ROOT, 0, 2, root_epoch, random_ports(2));
      settle();

      up_hold = 1'b1;
      up_allow = 0;
      for (int j = 0; j < 8; j++) begin
        send_token(j % SLICES, groups[j], epochs[j]);
        send_token((j + 1) % SLICES, groups[j], epochs[j]);
      end
      wait_tokens(300, "eight completions with credit");
      run(10);

      // one completion with no credit, while the other banks go on
      model.up_blocked = 1'b1;
      send_token(0, groups[8], epochs[8]);
      send_token(2, groups[8], epochs[8]);
      run(40);
      send_token(2, 252, root_epoch);
      send_token(3, 252, root_epoch);
      wait_releases(1, 150, "root completion while a token is owed");
      model.up_blocked = 1'b0;
      up_allow = 1;
      run(40);
      if (model.tokens.size() != 0) bench_error("the owed up-tree token did not leave on one credit_up pulse");

      // two banks complete in one cycle with one credit between them
      up_allow = 1;
      run(20);
      send_token(0, groups[10], epochs[10]);
      send_token(1, groups[10], epochs[10]);
      send_token(2, groups[11], epochs[11]);
      send_token(3, groups[11], epochs[11]);
      run(40);
      if (model.tokens.size() != 1)
        bench_error($sformatf("%0d of two completions met by one credit are still due, not one", model.tokens.size()));
      up_allow = 1;
      run(40);
      if (model.tokens.size() != 0) bench_error("the second owed up-tree token did not leave on the next pulse");
      up_hold = 1'b0;
      settle();
      read_record(0, barriers[8]);
      read_record(1, barriers[10]);
      read_record(2, barriers[11]);
      read_all_errors();
      settle();
    endtask

    // Releases owed because the slice that replicates them is full of headers for the same output. The
    // other three slices send the tokens, and the bank that owes must go on counting its own tokens.
    task owed_release_full_slice(int slice, int first_group);
      int sources[3];
      int child_port = random_below(PORTS);
      int groups[10];
      int barriers[10];
      int epochs[10];
      int other_bank = (slice + 1) % 4;
      int root_barrier = 4 * 150 + other_bank;
      int root_epoch = random_below(64);
      int inner_barrier = 4 * 151 + slice;
      int inner_epoch = random_below(64);
      int other = (child_port + 1 + random_below(PORTS - 1)) % PORTS;
      longint previous = copies_to[64 * slice + other];
      int found = 0;
      for (int k = 0; k < SLICES; k++) if (k != slice) sources[found++] = k;
      write_group(slice, first_group, plain_entry((64'd1 << child_port) | (64'd1 << other)));
      read_group(slice, first_group, 0, slice);
      for (int i = 0; i < 10; i++) begin
        groups[i] = first_group + 1 + i;
        barriers[i] = 4 * (110 + i) + slice;
        epochs[i] = random_below(64);
        setup_barrier(sources[i % 3], groups[i], barriers[i], ROLE_ROOT, 0, 2, epochs[i], 64'd1 << child_port);
      end
      setup_barrier(sources[0], first_group + 11, root_barrier, ROLE_ROOT, 0, 2, root_epoch, random_ports(2));
      setup_barrier(sources[1], first_group + 12, inner_barrier, ROLE_INTERIOR, random_below(PORTS), 2, inner_epoch,
                    random_ports(2));
      settle();

      hold_return[64 * slice + child_port] = 1'b1;
      repeat (CREDIT_DEPTH + 40) send_header(slice, first_group);
      run(120);
      if (copies_to[64 * slice + other] - previous != CREDIT_DEPTH + ACTIVE_ENTRIES - 1)
        bench_error($sformatf("slice %0d holds %0d waiting headers, not %0d, so releases find more than the kept entry",
                              slice, copies_to[64 * slice + other] - previous - CREDIT_DEPTH, ACTIVE_ENTRIES - 1));
      for (int i = 0; i < 10; i++) begin
        // The kept entry and the rel_ FIFO hold five releases, so from the ninth on rel_ can only owe.
        if (i == 8) model.release_blocked[slice] = 1'b1;
        send_token(sources[i % 3], groups[i], epochs[i]);
        send_token(sources[(i + 1) % 3], groups[i], epochs[i]);
        wait_sent(sources[i % 3]);
        wait_sent(sources[(i + 1) % 3]);
      end
      run(60);

      // tokens and headers are still taken, by this bank too
      repeat (4) send_header(slice, first_group);
      wait_sent(slice, 60);
      send_token(sources[1], first_group + 11, root_epoch);
      send_token(sources[2], first_group + 11, root_epoch);
      wait_releases(other_bank, 150, "root completion while rel_ owes");
      send_token(sources[0], first_group + 12, inner_epoch);
      send_token(sources[2], first_group + 12, inner_epoch);
      wait_tokens(60, $sformatf("interior completion in bank %0d while it owes releases", slice));
      read_record(sources[0], barriers[8]);
      read_record(sources[1], barriers[9]);
      // the reads must be accepted before the credits come back, because a drain
      // and a later read of the record may meet in any order
      wait_all_sent();
      wait_reads();

      hold_return[64 * slice + child_port] = 1'b0;
      model.release_blocked[slice] = 1'b0;
      settle();
      for (int i = 0; i < 10; i++) read_record(sources[i % 3], barriers[i]);
      read_record(sources[2], inner_barrier);
      read_all_errors();
      settle();
    endtask

    // Two tokens of one barrier from one slice, 1 to 5 cycles apart, with another barrier of the bank between.
    task token_spacing();
      int parent = random_below(PORTS);
      int epoch = random_below(64);
      int other_epoch = random_below(64);
      setup_barrier(2, 280, 4 * 130 + 2, ROLE_INTERIOR, parent, 2, epoch, random_ports(2));
      setup_barrier(2, 281, 4 * 131 + 2, ROLE_ROOT, 0, 100, other_epoch, random_ports(1));
      settle();
      for (int gap = 1; gap <= 5; gap++) begin
        longint previous = accepted_count[1];
        longint first;
        send_token(1, 280, epoch);
        wait_accepted(1, previous);
        first = last_accept_edge[1];
        if (gap >= 2) send_token(1, 281, other_epoch);
        run(gap - 1);
        send_token(1, 280, epoch);
        wait_sent(1);
        if (last_accept_edge[1] - first != gap)
          $display("note: two tokens taken %0d cycles apart, not %0d", last_accept_edge[1] - first, gap);
        settle();
        read_record(0, 4 * 130 + 2);
        read_errors(3, 2);
        settle();
        send_release(parent, 280, epoch);
        epoch = (epoch + 1) % 64;
        settle();
      end
      read_record(0, 4 * 131 + 2);
      settle();
    endtask

    // All four slices send tokens to one bank in the same cycle, split between two of its barriers (three
    // and one, or two and two), after a lone token from each slice in turn. Each token counts for its own
    // barrier only, so both barriers complete. Barrier 0 of each bank takes the lone tokens too.
    task token_splits();
      int expected[4] = '{1, 3, 2, 2};
      int epochs[4][4];
      for (int b = 0; b < 4; b++) begin
        for (int j = 0; j < 4; j++) begin
          epochs[b][j] = random_below(64);
          setup_barrier(j, 190 + 4 * b + j, 4 * (140 + 4 * b + j) + b, ROLE_ROOT, 0, expected[j], epochs[b][j],
                        random_ports(2));
        end
      end
      settle();

      for (int b = 0; b < 4; b++) begin
        for (int split = 0; split < 7; split++) begin
          for (int sender = 0; sender < SLICES; sender++) begin
            int target[4];
            send_token(sender, 190 + 4 * b, epochs[b][0]);
            epochs[b][0] = (epochs[b][0] + 1) % 64;
            wait_releases(b, 60, "lone token");

            // splits 0 to 3 leave slice 'split' alone, 4 to 6 pair slice 0 with slice 'split - 3'
            for (int k = 0; k < SLICES; k++) begin
              if (split < 4) target[k] = (k == split) ? 0 : 1;
              else target[k] = (k == 0 || k == split - 3) ? 2 : 3;
              send_token(k, 190 + 4 * b + target[k], epochs[b][target[k]]);
            end
            if (split < 4) begin
              epochs[b][0] = (epochs[b][0] + 1) % 64;
              epochs[b][1] = (epochs[b][1] + 1) % 64;
            end else begin
              epochs[b][2] = (epochs[b][2] + 1) % 64;
              epochs[b][3] = (epochs[b][3] + 1) % 64;
            end
            wait_releases(b, 60, $sformatf("split %0d of bank %0d after a lone token from slice %0d", split, b,
                                           sender));
            if (last_accept_edge[0] != last_accept_edge[1] || last_accept_edge[0] != last_accept_edge[2] ||
                last_accept_edge[0] != last_accept_edge[3])
              $display("note: the tokens of split %0d were not taken in one cycle", split);
          end
        end
      end
      read_all_errors();
      settle();
    endtask

    // Banks 0 to 3 complete at cycles t, t + 1, t + 2 and t + 2 from merged tokens, so bank 3 loses up_ to
    // bank 2 and owes its token. The pattern repeats after the releases, and the token must drain every time.
    task owed_again();
      int parents[4];
      int epochs[4];
      int order[4][3] = '{'{0, 2, 3}, '{0, 1, 3}, '{0, 1, 2}, '{1, 2, 3}};
      for (int b = 0; b < 4; b++) begin
        parents[b] = random_below(PORTS);
        epochs[b] = random_below(64);
        setup_barrier(b, 186 + b, 4 * (60 + b) + b, ROLE_INTERIOR, parents[b], 3, epochs[b], random_ports(2));
      end
      settle();
      for (int round = 0; round < 3; round++) begin
        for (int k = 0; k < SLICES; k++)
          for (int i = 0; i < 3; i++) send_token(k, 186 + order[k][i], epochs[order[k][i]]);
        wait_all_sent();
        wait_tokens(60, $sformatf("round %0d of completions at t, t + 1, t + 2 and t + 2", round));
        settle();
        for (int b = 0; b < 4; b++) begin
          send_release(parents[b], 186 + b, epochs[b]);
          epochs[b] = (epochs[b] + 1) % 64;
        end
        settle();
      end
    endtask

    // Interior barriers of the four banks complete in patterns of nearby cycles, and every owed token must drain.
    task owed_contention();
      int parents[4];
      int epochs[4];
      int offsets[4];
      for (int b = 0; b < 4; b++) begin
        parents[b] = random_below(PORTS);
        epochs[b] = random_below(64);
        setup_barrier(b, 182 + b, 4 * (56 + b) + b, ROLE_INTERIOR, parents[b], 1, epochs[b], random_ports(2));
      end
      settle();
      for (int pattern = 0; pattern < 12; pattern++) begin
        if (pattern == 0) offsets = '{0, 1, 2, 2};
        else for (int b = 0; b < 4; b++) offsets[b] = random_below(4);
        for (int t = 0; t < 4; t++) begin
          for (int b = 0; b < 4; b++) if (offsets[b] == t) send_token(b, 182 + b, epochs[b]);
          step();
        end
        wait_tokens(60, $sformatf("banks completing at cycles %0d %0d %0d %0d", offsets[0], offsets[1], offsets[2],
                                  offsets[3]));
        settle();
        for (int b = 0; b < 4; b++) begin
          send_release(parents[b], 182 + b, epochs[b]);
          epochs[b] = (epochs[b] + 1) % 64;
        end
        settle();
      end
    endtask

    // The release of an epoch completed before a reset is an error after it.
    task reset_after_completion();
      int epoch = random_below(64);
      setup_barrier(3, 312, 4 * 10 + 3, ROLE_INTERIOR, 51, 2, epoch, random_ports(2));
      settle();
      send_token(0, 312, epoch);
      send_token(1, 312, epoch);
      settle();
      apply_reset(8);
      send_release(51, 312, epoch);
      settle();
      read_record(2, 4 * 10 + 3);
      read_errors(2, 3);
      settle();
    endtask

    // a full queue with back-to-back descriptors
    task test_queue();
      int starved[4];
      int other[4];
      longint loaded;
      longint previous[4];
      longint taken[4];
      int epoch = random_below(64);
      int parent = random_below(PORTS);
      bit done[4];
      int waited = 0;
      start();
      for (int k = 0; k < SLICES; k++) begin
        starved[k] = random_below(PORTS);
        other[k] = (starved[k] + 1 + random_below(PORTS - 1)) % PORTS;
        write_group(k, 90 + k, plain_entry((64'd1 << starved[k]) | (64'd1 << other[k])));
        read_group(k, 90 + k, 0, k);
      end
      setup_barrier(0, 95, 4 * 70 + 1, ROLE_INTERIOR, parent, 100, epoch, random_ports(2));
      settle();

      for (int k = 0; k < SLICES; k++) begin
        hold_return[64 * k + starved[k]] = 1'b1;
        generator_group[k] = 90 + k;
        generator[k] = GEN_HEADERS;
        previous[k] = accepted_count[k];
        done[k] = 1'b0;
      end
      while (!(done[0] && done[1] && done[2] && done[3]) && waited < 800) begin
        step();
        waited++;
        for (int k = 0; k < SLICES; k++) begin
          if (!done[k] && vif.desc_ready[k] === 1'b0) begin
            done[k] = 1'b1;
            taken[k] = accepted_count[k] - previous[k];
            $display("slice %0d took %0d descriptors before desc_ready fell", k, taken[k]);
            if (taken[k] < CREDIT_DEPTH + ACTIVE_ENTRIES - 1 + 128)
              bench_error($sformatf("slice %0d took only %0d descriptors, not the %0d that copies, entries and queue hold",
                                    k, taken[k], CREDIT_DEPTH + ACTIVE_ENTRIES - 1 + 128));
          end
        end
      end
      if (!(done[0] && done[1] && done[2] && done[3])) bench_error("desc_ready never fell with the output starved");
      run(60);

      // Each header that a slice loads sends its copy to the other port. Every entry but the one kept for
      // releases takes a header, since a header waits in the queue only while it cannot go on.
      for (int k = 0; k < SLICES; k++) begin
        loaded = copies_to[64 * k + other[k]] - CREDIT_DEPTH;
        if (loaded != ACTIVE_ENTRIES - 1)
          bench_error($sformatf("slice %0d holds %0d waiting headers in its entries, not %0d", k, loaded,
                                ACTIVE_ENTRIES - 1));
      end

      // back-to-back descriptors of every kind while the queue drains slowly
      for (int k = 0; k < SLICES; k++) begin
        generator[k] = NO_GENERATOR;
        for (int i = 0; i < 60; i++) begin
          case (random_below(8))
            0: send_token(k, 95, epoch);
            1: read_group(k, 90 + k, random_below(4), random_below(SLICES));
            default: send_header(k, 90 + k);
          endcase
        end
      end
      for (int c = 0; c < 360; c++) begin
        if (c % 3 == 0) for (int k = 0; k < SLICES; k++) allow_return[64 * k + starved[k]]++;
        step();
      end
      for (int k = 0; k < SLICES; k++) begin
        hold_return[64 * k + starved[k]] = 1'b0;
        generator_group[k] = -1;
      end
      settle(4000);
      read_record(1, 4 * 70 + 1);
      finish_checks();
    endtask

    // merging, back-to-back tokens, epochs, interior and root, and errors
    task test_barrier();
      int root_epochs[4];
      int inner_epochs[4];
      int parents[4];
      int wide_epoch = 20;
      int bank1_epochs[4];
      start();
      for (int b = 0; b < 4; b++) begin
        root_epochs[b] = (b == 0) ? 62 : random_below(64);
        setup_barrier(b, 160 + b, 4 * (20 + b) + b, ROLE_ROOT, 0, 4, root_epochs[b], random_ports(3));
        parents[b] = random_below(PORTS);
        inner_epochs[b] = random_below(64);
        setup_barrier(b, 164 + b, 4 * (30 + b) + b, ROLE_INTERIOR, parents[b], 3, inner_epochs[b], random_ports(2));
        bank1_epochs[b] = random_below(64);
        setup_barrier(b, 175 + b, 4 * (53 + b) + 1, ROLE_ROOT, 0, 1, bank1_epochs[b], random_ports(1));
      end
      setup_barrier(0, 170, 4 * 50 + 3, ROLE_ROOT, 0, 8, wide_epoch, random_ports(2));
      setup_barrier(1, 171, 4 * 51 + 2, ROLE_ROOT, 0, 0, 7, random_ports(1));
      setup_barrier(2, 172, 4 * 52, ROLE_DISABLED, 0, 1, 0, random_ports(2));
      write_group(2, 173, make_entry(random_ports(2), 0, 2'd3, 4 * 52));
      write_group(2, 174, make_entry(random_ports(2), 0, ROLE_ROOT, 4 * 52, 1'b0));
      read_group(2, 174, 2, 2);
      settle();

      owed_again();

      // four slices, one barrier, one cycle: one update, one completion
      for (int round = 0; round < 10; round++) begin
        int b = (round < 4) ? 0 : round % 4;
        longint previous[4];
        for (int k = 0; k < SLICES; k++) begin
          previous[k] = accepted_count[k];
          send_token(k, 160 + b, root_epochs[b]);
        end
        for (int k = 0; k < SLICES; k++) wait_accepted(k, previous[k]);
        if (last_accept_edge[0] != last_accept_edge[1] || last_accept_edge[0] != last_accept_edge[2] ||
            last_accept_edge[0] != last_accept_edge[3])
          $display("note: the four tokens of round %0d were not taken in one cycle", round);
        root_epochs[b] = (root_epochs[b] + 1) % 64;
        wait_releases(b, 100, "four merged tokens");
        settle();
      end

      // back-to-back tokens from one slice, then two from every slice
      repeat (8) send_token(1, 170, wide_epoch);
      settle();
      wide_epoch++;
      for (int k = 0; k < SLICES; k++) repeat (2) send_token(k, 170, wide_epoch);
      settle();
      wide_epoch++;

      // four barriers of one bank in one cycle
      for (int k = 0; k < SLICES; k++) send_token(k, 175 + k, bank1_epochs[k]);
      settle();
      token_splits();

      owed_contention();

      // four banks complete in one cycle with credit to spare, so the three that lose up_ owe and then drain
      for (int round = 0; round < 3; round++) begin
          for (int step = 0; step < 3; step++)
            for (int k = 0; k < SLICES; k++) send_token(k, 164 + (k + step) % 4, inner_epochs[(k + step) % 4]);
        wait_all_sent();
        wait_tokens(60, "four interior completions in one cycle");
        settle();
        for (int b = 0; b < 4; b++) read_record(b, 4 * (30 + b) + b);
        settle();
        for (int b = 0; b < 4; b++) begin
          send_release(parents[b], 164 + b, inner_epochs[b]);
          inner_epochs[b] = (inner_epochs[b] + 1) % 64;
        end
        settle();
      end

      // interior nodes: up-tree token, tokens and releases that do not fit, then the release
      for (int round = 0; round < 2; round++) begin
        for (int b = 0; b < 4; b++) for (int i = 0; i < 3; i++) send_token((b + i) % SLICES, 164 + b, inner_epochs[b]);
        settle();
        for (int b = 0; b < 4; b++) begin
          send_token((b + 3) % SLICES, 164 + b, inner_epochs[b]);
          send_release(parents[b], 164 + b, inner_epochs[b] + 1);
        end
        settle();
        for (int b = 0; b < 4; b++) begin
          send_release(parents[b], 164 + b, inner_epochs[b]);
          inner_epochs[b] = (inner_epochs[b] + 1) % 64;
        end
        settle();
      end

      // errors, and tokens that the slices drop
      send_token(0, 161, root_epochs[1] + 5);
      send_token(1, 171, 7);
      send_release(random_below(PORTS), 162, root_epochs[2]);
      for (int k = 0; k < SLICES; k++) send_token(k, 172 + k % 3, 0);
      settle();

      // two epochs of one barrier in one cycle
      send_token(0, 163, root_epochs[3]);
      send_token(1, 163, root_epochs[3]);
      send_token(2, 163, root_epochs[3] + 5);
      send_token(3, 163, root_epochs[3] + 9);
      settle();
      send_token(2, 163, root_epochs[3]);
      send_token(3, 163, root_epochs[3]);
      settle();
      root_epochs[3] = (root_epochs[3] + 1) % 64;

      // records written in an owed state leave like owed completions
      write_group(0, 179, make_entry(random_ports(2), 45, ROLE_INTERIOR, 4 * 54));
      write_child(0, 4 * 54, random_ports(2));
      write_record(0, 4 * 54, make_record(45, 2, 179, 30, STATE_OWED_UP));
      write_group(1, 180, make_entry(random_ports(2), 0, ROLE_ROOT, 4 * 55 + 1));
      write_child(1, 4 * 55 + 1, random_ports(3));
      write_record(1, 4 * 55 + 1, make_record(0, 2, 180, 40, STATE_OWED_REL));
      settle();
      read_record(2, 4 * 54);
      read_record(3, 4 * 55 + 1);
      settle();
      send_release(45, 179, 30);
      for (int k = 0; k < 2; k++) send_token(k, 180, 41);
      settle();

      // read-back of everything touched
      for (int b = 0; b < 4; b++) begin
        read_record(random_below(SLICES), 4 * (20 + b) + b);
        read_record(random_below(SLICES), 4 * (30 + b) + b);
        read_record(random_below(SLICES), 4 * (53 + b) + 1);
        read_child(random_below(SLICES), 4 * (20 + b) + b, 0);
        read_child(random_below(SLICES), 4 * (20 + b) + b, 1);
        read_group(random_below(SLICES), 160 + b, random_below(4), random_below(SLICES));
      end
      read_record(0, 4 * 50 + 3);
      read_record(1, 4 * 51 + 2);
      read_record(2, 4 * 52);
      settle();

      // reserved operations give no response
      for (int op = 8; op < 16; op++)
        send(op % SLICES, make_config(slice_port(op % SLICES), 4'(op), random_below(BARRIERS), random_below(4),
                                      random_below(4), 32'(random64())));
      settle();
      token_spacing();
      finish_checks();
    endtask

    // random traffic of every kind, with barriers that follow the protocol
    task test_random();
      int agent_group[6];
      int agent_barrier[6];
      int agent_parent[6];
      int agent_expected[6];
      int agent_epoch[6];
      int agent_state[6];
      int agent_sent[6];
      int agent_target[6];
      longint agent_wake[6];
      bit [1:0] agent_role[6];
      longint hold_until[256];
      longint up_hold_until = 0;
      start();
      for (int g = 0; g < 24; g++) begin
        write_group(g % SLICES, 400 + g, random_entry());
        header_groups.push_back(400 + g);
      end
      for (int a = 0; a < 6; a++) begin
        agent_group[a] = 430 + a;
        agent_barrier[a] = 4 * (200 + 7 * a) + random_below(4);
        agent_role[a] = (a < 3) ? ROLE_ROOT : ROLE_INTERIOR;
        agent_parent[a] = random_below(PORTS);
        agent_expected[a] = random_range(1, 6);
        agent_epoch[a] = random_below(64);
        agent_state[a] = 0;
        agent_sent[a] = 0;
        agent_wake[a] = 0;
        setup_barrier(a % SLICES, agent_group[a], agent_barrier[a], agent_role[a], agent_parent[a],
                      agent_expected[a], agent_epoch[a], random_ports(random_range(1, 3)));
      end
      write_group(3, 440, make_entry(random_ports(1), 0, ROLE_ROOT, agent_barrier[0], 1'b0));
      for (int k = 0; k < SLICES; k++) read_group(k, 400 + k, 0, k);
      read_group(3, 440, 0, 3);
      settle();
      foreach (hold_until[i]) hold_until[i] = 0;
      return_min = 1;
      return_max = 12;

      for (int c = 0; c < 2500; c++) begin
        longint now = vif.edges;
        for (int k = 0; k < SLICES; k++) begin
          if (stimulus[k].size() < 3 && chance(30)) send_header(k, header_groups[random_below(header_groups.size())]);
          if (chance(1)) read_group(k, 400 + random_below(24), random_below(4), random_below(SLICES));
          if (chance(1)) read_child(k, agent_barrier[random_below(6)], random_below(2));
          if (chance(1)) read_record(k, agent_barrier[random_below(6)], FIELD_EXPECTED);
          if (random_below(1000) < 3) begin
            int g = 400 + 4 * random_below(6) + k;
            write_group(k, g, random_entry());
            read_group(k, g, random_below(4), random_below(SLICES));
          end
          if (random_below(1000) < 2) send_token(k, 440, random_below(64));
        end
        if (random_below(1000) < 5) begin
          int i = random_below(256);
          hold_return[i] = 1'b1;
          hold_until[i] = now + random_range(20, 120);
        end
        foreach (hold_until[i]) if (hold_return[i] && hold_until[i] <= now) hold_return[i] = 1'b0;
        if (!up_hold && random_below(1000) < 3) begin
          up_hold = 1'b1;
          up_hold_until = now + random_range(20, 80);
        end
        if (up_hold && up_hold_until <= now) up_hold = 1'b0;

        // barrier agents: tokens, wait for the completion, and at an interior node the release
        for (int a = 0; a < 6; a++) begin
          if (now < agent_wake[a]) continue;
          case (agent_state[a])
            0: begin
              if (agent_sent[a] == 0) agent_target[a] = model.handled[agent_barrier[a]] + 1;
              if (chance(20)) begin
                send_token(random_below(SLICES), agent_group[a], agent_epoch[a]);
                agent_sent[a]++;
              end
              if (chance(2)) send_token(random_below(SLICES), agent_group[a], agent_epoch[a] + 32);
              if (agent_sent[a] == agent_expected[a]) agent_state[a] = 1;
            end
            1: begin
              if (model.handled[agent_barrier[a]] >= agent_target[a] &&
                  !model.barrier_pending(agent_barrier[a])) begin
                agent_wake[a] = now + random_range(0, 30);
                if (agent_role[a] == ROLE_ROOT) begin
                  agent_epoch[a] = (agent_epoch[a] + 1) % 64;
                  agent_sent[a] = 0;
                  agent_state[a] = 0;
                end else begin
                  agent_state[a] = 2;
                end
              end
            end
            2: begin
              agent_target[a] = model.handled[agent_barrier[a]] + 1;
              send_release(agent_parent[a], agent_group[a], agent_epoch[a]);
              agent_state[a] = 3;
            end
            default: begin
              if (model.handled[agent_barrier[a]] >= agent_target[a] &&
                  !model.barrier_pending(agent_barrier[a])) begin
                agent_wake[a] = now + random_range(0, 30);
                agent_epoch[a] = (agent_epoch[a] + 1) % 64;
                agent_sent[a] = 0;
                agent_state[a] = 0;
              end
            end
          endcase
        end
        step();
      end

      for (int i = 0; i < 256; i++) hold_return[i] = 1'b0;
      up_hold = 1'b0;
      settle(4000);
      for (int a = 0; a < 6; a++) read_record(random_below(SLICES), agent_barrier[a]);
      for (int g = 0; g < 24; g++) read_group(random_below(SLICES), 400 + g, random_below(4), random_below(SLICES));
      settle();
      finish_checks();
    endtask

    // shared by the owed-token and read-back runs
    task up_credit_to(int target, int barrier);
      int waited = 0;
      up_hold = 1'b0;
      while ((up_view != UP_CREDIT_DEPTH || up_due.size() != 0) && waited < 200) begin
        step();
        waited++;
      end
      if (up_view != UP_CREDIT_DEPTH) bench_error($sformatf("up_ holds %0d credits after %0d cycles, not %0d",
                                                            up_view, waited, UP_CREDIT_DEPTH));
      up_hold = 1'b1;
      up_allow = 0;

      // no more than four reads at once, so that none can be dropped
      for (int used = 0; used < UP_CREDIT_DEPTH - target; used += RESPONSE_SLOTS) begin
        for (int i = used; i < UP_CREDIT_DEPTH - target && i < used + RESPONSE_SLOTS; i++)
          read_child(i % SLICES, barrier, i % 2);
        wait_all_sent();
        wait_reads();
      end
      run(8);
      if (up_view != target) bench_error($sformatf("up_ holds %0d credits, not %0d", up_view, target));
    endtask

    function bit token_due(int barrier);
      foreach (model.tokens[i]) if (model.tokens[i].barrier == barrier) return 1'b1;
      return 1'b0;
    endfunction

    // Interior barriers of all four banks complete on one edge while up_ has one credit or none. The
    // three or four owed tokens must each leave on a later credit_up pulse, and every barrier must
    // complete again after its release.
    task test_simultaneous();
      int groups[4];
      int barriers[4];
      int parents[4];
      int epochs[4];
      int credit_left[10] = '{1, 1, 0, 0, 0, 0, 0, 0, 0, 0};
      int pulse_at[10] = '{0, 0, 2, 6, 8, 9, 10, 12, 16, 40};
      int winners[4] = '{0, 0, 0, 0};
      start();
      for (int b = 0; b < 4; b++) begin
        groups[b] = 340 + b;
        barriers[b] = 4 * (160 + 3 * b) + b;
        parents[b] = random_below(PORTS);
        epochs[b] = random_below(64);
        setup_barrier(b, groups[b], barriers[b], ROLE_INTERIOR, parents[b], 1, epochs[b], random_ports(2));
      end
      settle();

      for (int trial = 0; trial < 10; trial++) begin
        longint previous[4];
        longint accepted;
        int winner = -1;
        int due;
        up_credit_to(credit_left[trial], barriers[trial % 4]);

        // four completions on one edge
        model.up_blocked = 1'b1;
        for (int k = 0; k < SLICES; k++) begin
          previous[k] = accepted_count[k];
          send_token(k, groups[k], epochs[k]);
        end
        for (int k = 0; k < SLICES; k++) wait_accepted(k, previous[k]);
        accepted = last_accept_edge[0];
        for (int k = 1; k < SLICES; k++)
          if (last_accept_edge[k] != accepted)
            bench_error($sformatf("trial %0d: the token of slice %0d was taken at edge %0d, not %0d", trial, k,
                                  last_accept_edge[k], accepted));

        // the one credit, either left over or returned at pulse_at cycles after the tokens
        if (credit_left[trial] == 0) begin
          while (vif.edges + 2 < accepted + pulse_at[trial]) step();
          if (model.tokens.size() != 4)
            bench_error($sformatf("trial %0d: %0d of four tokens due before any credit", trial, model.tokens.size()));
          up_allow = 1;
        end
        while (vif.edges < accepted + pulse_at[trial] + 40) step();
        model.up_blocked = 1'b0;
        if (model.tokens.size() != 3)
          bench_error($sformatf("trial %0d: %0d of four tokens still due after one credit, not 3", trial,
                                model.tokens.size()));
        for (int b = 0; b < 4; b++) if (!token_due(barriers[b])) winner = b;
        if (winner >= 0) winners[winner]++;
        $display("trial %0d: credit left %0d, pulse at +%0d, bank %0d took the credit", trial, credit_left[trial],
                 credit_left[trial] == 0 ? pulse_at[trial] : 0, winner);

        // the owed tokens leave one per pulse
        for (int i = 0; i < 3; i++) begin
          due = model.tokens.size();
          up_allow = 1;
          run(40);
          if (model.tokens.size() != due - 1)
            bench_error($sformatf("trial %0d: pulse %0d let %0d owed tokens out, not one", trial, i + 1,
                                  due - model.tokens.size()));
        end
        up_hold = 1'b0;
        settle();
        if (trial % 3 == 0) begin
          for (int b = 0; b < 4; b++) read_record((b + trial) % SLICES, barriers[b]);
          settle();
        end

        // releases from the parents, and the next epoch
        for (int b = 0; b < 4; b++) begin
          send_release(parents[b], groups[b], epochs[b]);
          epochs[b] = (epochs[b] + 1) % 64;
        end
        settle();
      end
      $display("credit taken by bank 0 to 3: %0d %0d %0d %0d times", winners[0], winners[1], winners[2], winners[3]);

      // every barrier completes once more with credit to spare
      for (int k = 0; k < SLICES; k++) send_token(k, groups[k], epochs[k]);
      wait_tokens(60, "four completions after the owed rounds");
      settle();
      for (int b = 0; b < 4; b++) read_record(b, barriers[b]);
      settle();
      for (int b = 0; b < 4; b++) begin
        send_release(parents[b], groups[b], epochs[b]);
        epochs[b] = (epochs[b] + 1) % 64;
      end
      settle();
      for (int b = 0; b < 4; b++) read_record((b + 1) % SLICES, barriers[b]);
      finish_checks();
    endtask

    function bit header_due(int slice, int group);
      foreach (model.jobs[slice][i])
        if (!model.jobs[slice][i].is_release && model.jobs[slice][i].group == group &&
            !model.job_may_be_done(model.jobs[slice][i]))
          return 1'b1;
      return 1'b0;
    endfunction

    // A slice with two free entries, one of them kept for releases, takes a header and two releases that
    // arrive back to back. The header is sent at a different cycle in each trial, since the exact meeting
    // cannot be forced from the ports. A second sweep sends three headers back to back instead of one.
    task test_release_race();
      int slice = 2;
      int source = 0;
      int race_base = 7;
      int starved = random_below(PORTS);
      int other = (starved + 1 + random_below(PORTS - 1)) % PORTS;
      bit [63:0] busy = (64'd1 << starved) | (64'd1 << other);
      int filler = CREDIT_DEPTH + ACTIVE_ENTRIES - 2;
      int barriers[2];
      int epochs[2];
      start();
      write_group(slice, 350, plain_entry(busy));
      write_group(slice, 351, plain_entry(random_ports(2, busy)));
      read_group(slice, 351, 0, slice);
      for (int i = 0; i < 2; i++) begin
        barriers[i] = 4 * (170 + i) + slice;
        epochs[i] = random_below(64);
        setup_barrier(source, 352 + i, barriers[i], ROLE_ROOT, 0, 1, epochs[i], random_ports(2, busy));
      end
      settle();

      for (int trial = 0; trial < 34; trial++) begin
        int offset = trial % 17 - 8;
        int burst = (trial < 17) ? 1 : 3;
        longint other_before = copies_to[64 * slice + other];
        longint starved_before = copies_to[64 * slice + starved];
        longint token_edges[$];
        longint header_edges[$];
        longint tokens_before = accepted_count[source];
        longint headers_before;
        int header_step = race_base + offset;
        int waited = 0;

        // all entries but two hold a header whose starved copy waits
        hold_return[64 * slice + starved] = 1'b1;
        repeat (filler) send_header(slice, 350);
        wait_sent(slice);
        while (copies_to[64 * slice + other] - other_before < filler && waited < 200) begin
          step();
          waited++;
        end
        run(10);
        if (copies_to[64 * slice + other] - other_before != filler ||
            copies_to[64 * slice + starved] - starved_before != CREDIT_DEPTH)
          bench_error($sformatf("offset %0d: slice %0d loaded %0d headers and sent %0d starved copies, not %0d and %0d",
                                offset, slice, copies_to[64 * slice + other] - other_before,
                                copies_to[64 * slice + starved] - starved_before, filler, CREDIT_DEPTH));

        // two root completions on consecutive cycles, and the header
        headers_before = accepted_count[slice];
        for (int c = (header_step < 0) ? header_step : 0;
             c <= header_step || header_edges.size() < burst || token_edges.size() < 2; c++) begin
          longint seen_tokens = accepted_count[source];
          longint seen_headers = accepted_count[slice];
          if (c == 0) begin
            send_token(source, 352, epochs[0]);
            send_token(source, 353, epochs[1]);
          end
          if (c == header_step) repeat (burst) send_header(slice, 351);
          step();
          if (accepted_count[source] != seen_tokens) token_edges.push_back(last_accept_edge[source]);
          if (accepted_count[slice] != seen_headers) header_edges.push_back(last_accept_edge[slice]);
          if (c > 400) begin
            bench_error($sformatf("offset %0d: the race descriptors were not taken", offset));
            break;
          end
        end
        wait_all_sent();
        if (token_edges.size() != 2 || token_edges[1] != token_edges[0] + 1)
          bench_error($sformatf("offset %0d: the two tokens were not taken on consecutive edges", offset));
        else if (trace || offset == -8 || offset == 8)
          $display("%0d header(s) at offset %0d: tokens taken at edges %0d and %0d, first header at %0d", burst,
                   offset, token_edges[0], token_edges[1], header_edges[0]);
        epochs[0] = (epochs[0] + 1) % 64;
        epochs[1] = (epochs[1] + 1) % 64;

        // the releases and the header go through while the starved copies still wait
        wait_releases(slice, 150, $sformatf("releases meeting a header at offset %0d", offset));
        waited = 0;
        while (header_due(slice, 351) && waited < 150) begin
          step();
          waited++;
        end
        if (header_due(slice, 351))
          bench_error($sformatf("offset %0d: %0d header(s) not replicated with two entries free", offset, burst));

        // drain before the next trial
        hold_return[64 * slice + starved] = 1'b0;
        settle();
        if (copies_to[64 * slice + starved] - starved_before != filler)
          bench_error($sformatf("offset %0d: %0d starved copies after the drain, not %0d", offset,
                                copies_to[64 * slice + starved] - starved_before, filler));
      end
      for (int i = 0; i < 2; i++) read_record(i, barriers[i]);
      finish_checks();
    endtask

    // Reads sent ahead of headers and group writes while up_ has no credit. Every slice listed in
    // 'through' sends its reads, then rewrites its own probe group so that it sends to 'ports[k]'.
    task readback_flood(int through[$], int reads_per_slice, int ports[4], int first_group, int bank, string what);
      bit [63:0] packets[4][$];
      bit answered[4][$];
      bit [63:0] probed[4];
      longint copies_before[4][4];
      int total = 0;
      int replies = 0;
      int waited = 0;
      int closed;
      bit done;
      int serial_read = 0;

      for (int k = 0; k < SLICES; k++) longest_ready_wait[k] = 0;
      foreach (through[t]) begin
        int k = through[t];
        int port = slice_port(k);
        for (int i = 0; i < reads_per_slice; i++) begin
          bit [63:0] packet;
          int n = serial_read++;
          case (i % 6)
            0, 3: packet = make_config(port, OP_GROUP_READ, first_group + n % 8, n % 4, (n / 4) % 4, 32'(random64()));
            1: packet = make_config(port, OP_RECORD_READ, readback_barrier(n % 4), n % 4, (n / 4) % 4, 32'(random64()));
            2: packet = make_config(port, OP_CHILD_READ, readback_barrier(n % 4), n % 4, (n / 4) % 4, 32'(random64()));
            4: packet = make_config(port, OP_ERROR_READ, n % 4, n % 4, (n / 4) % 4, 32'(random64()));
            default: packet = make_config(port, OP_GROUP_READ, first_group + (n + 3) % 8, (n + 1) % 4, n % 4,
                                          32'(random64()));
          endcase
          packets[k].push_back(packet);
          send(k, packet);
          total++;
        end

        // headers and a group write behind the reads
        for (int i = 0; i < 60; i++) send_header(k, first_group + (i + k) % 8);
        write_group(k, first_group + 8 + k, plain_entry(64'd1 << ports[k]));
        for (int i = 0; i < 80; i++) send_header(k, first_group + (i + 3 * k) % 8);
      end
      for (int k = 0; k < SLICES; k++)
        for (int j = 0; j < 4; j++) copies_before[k][j] = copies_to[64 * k + ports[j]];

      // desc_ready stays up and the headers go through, with no credit on up_
      wait_all_sent(1500);
      while (waited < 800) begin
        done = 1'b1;
        foreach (through[t]) if (model.pending_headers(through[t]) != 0) done = 1'b0;
        if (done) break;
        step();
        waited++;
      end
      if (!done) bench_error($sformatf("%s: headers behind the reads not replicated after %0d cycles", what, waited));
      for (int k = 0; k < SLICES; k++)
        if (longest_ready_wait[k] > 64)
          bench_error($sformatf("%s: desc_ready of slice %0d stayed low for %0d cycles", what, k,
                                longest_ready_wait[k]));

      // each rewritten group sends to its new port from every slice, probed every 16 cycles
      for (int k = 0; k < SLICES; k++) probed[k] = '0;
      waited = 0;
      do begin
        done = 1'b1;
        foreach (through[t]) begin
          int g = through[t];
          for (int k = 0; k < SLICES; k++) begin
            if (probed[k][g]) continue;
            if (copies_to[64 * k + ports[g]] != copies_before[k][g]) begin
              probed[k][g] = 1'b1;
              continue;
            end
            done = 1'b0;
            if (waited % 16 == 0) send_header(k, first_group + 8 + g);
          end
        end
        if (!done) begin
          step();
          waited++;
        end
      end while (!done && waited < 1000);
      if (!done) bench_error($sformatf("%s: a group write has not taken effect after %0d cycles", what, waited));
      wait_all_sent();
      if (up_view != 0 || model.unsure_reads() != total)
        bench_error($sformatf("%s: %0d of %0d reads answered while up_ had no credit", what,
                              total - model.unsure_reads(), total));

      // one credit for each slot, then every response that got a slot is out
      up_allow = RESPONSE_SLOTS;
      run(60);
      foreach (through[t]) begin
        int k = through[t];
        bit gap = 1'b0;
        string pattern = "";
        foreach (packets[k][i]) begin
          answered[k].push_back(!model.read_pending(packets[k][i]));
          pattern = {pattern, answered[k][i] ? "1" : "0"};
          if (answered[k][i]) replies++;
          if (answered[k][i] && gap)
            bench_error($sformatf("%s: read %0d of slice %0d answered after an earlier one was dropped", what, i, k));
          if (!answered[k][i]) gap = 1'b1;
        end
        $display("%s: reads of slice %0d answered %s", what, k, pattern);
      end
      if (replies != RESPONSE_SLOTS)
        bench_error($sformatf("%s: %0d of %0d reads answered, not %0d", what, replies, total, RESPONSE_SLOTS));
      if (up_view != 0) bench_error($sformatf("%s: up_ holds %0d credits after the responses, not 0", what, up_view));

      // the rest were dropped, and the counter says so
      closed = model.close_reads(vif.edges, 1'b1);
      if (closed != total - replies)
        bench_error($sformatf("%s: %0d reads left over, not %0d", what, closed, total - replies));
      read_errors(through[0], bank);
      up_allow = 1;
      wait_all_sent();
      wait_reads();
      $display("%s: %0d reads, %0d answered, dropped-read counter %0d, %0d dropped so far", what, total, replies,
               model.last_dropped_count, model.dropped_reads);
    endtask

    function int readback_barrier(int bank);
      return 4 * (180 + bank) + bank;
    endfunction

    // configuration reads while up_ has no credit
    task test_readback();
      int first_group = 360;
      int epochs[4];
      int ports[4];
      int back[4];
      int one[$];
      int all[$];
      bit [63:0] spread = random_ports(16);
      int found = 0;
      start();
      for (int p = 0; p < PORTS; p++) if (spread[p]) begin
        if (found < 8) write_group(found % SLICES, first_group + found, plain_entry(64'd1 << p));
        else if (found < 12) ports[found - 8] = p;
        else back[found - 12] = p;
        found++;
      end
      for (int k = 0; k < SLICES; k++) write_group(k, first_group + 8 + k, plain_entry(64'd1 << back[k]));
      for (int b = 0; b < 4; b++) begin
        epochs[b] = random_below(64);
        setup_barrier(b, first_group + 12 + b, readback_barrier(b), ROLE_ROOT, 0, 50, epochs[b], random_ports(2));
      end
      settle();

      // three errors in bank 1, for the low half of ERROR_READ
      repeat (3) send_token(random_below(SLICES), first_group + 13, epochs[1] + 7);
      settle();
      read_errors(2, 1);
      settle();

      // through one slice, then through all four
      up_credit_to(0, readback_barrier(0));
      one.push_back(1);
      readback_flood(one, 24, ports, first_group, 1, "one slice");
      if (model.last_dropped_count != 20)
        bench_error($sformatf("dropped-read counter %0d after one slice, not 20", model.last_dropped_count));
      for (int k = 0; k < SLICES; k++) all.push_back(k);
      readback_flood(all, 8, back, first_group, 1, "four slices");
      if (model.last_dropped_count != 48)
        bench_error($sformatf("dropped-read counter %0d after four slices, not 48", model.last_dropped_count));

      // credit back: reads answered again, and the tables hold what was written
      up_hold = 1'b0;
      settle();
      for (int k = 0; k < SLICES; k++) begin
        read_group(k, first_group + 8 + k, 0, (k + 1) % SLICES);
        read_record(k, readback_barrier(k));
      end
      read_all_errors();
      settle();

      // the counter is cleared by reset
      apply_reset(8);
      read_errors(0, 1);
      wait_all_sent();
      wait_reads();
      $display("dropped-read counter %0d after reset", model.last_dropped_count);
      if (model.last_dropped_count != 0)
        bench_error($sformatf("dropped-read counter %0d after reset, not 0", model.last_dropped_count));
      finish_checks();
    endtask

    // Copies that leave a slice from the given ports.
    function longint copies_from(int slice, int ports[4]);
      longint total = 0;
      foreach (ports[j]) total += copies_to[64 * slice + ports[j]];
      return total;
    endfunction

    task wait_parked(int parked, int limit, string what);
      int waited = 0;
      bit done = 1'b0;
      wait_all_sent();
      while (!done && waited < limit) begin
        step();
        waited++;
        done = 1'b1;
        for (int k = 0; k < SLICES; k++) if (model.pending_headers(k) != parked) done = 1'b0;
      end
      for (int k = 0; k < SLICES; k++)
        if (model.pending_headers(k) != parked)
          bench_error($sformatf("%s: slice %0d has %0d headers still due, not the %0d that wait", what, k,
                                model.pending_headers(k), parked));
    endtask

    // One output of every slice has no credit. Headers that wait for it stay in their entries, and headers to
    // other outputs must pass them. With 'spare' header entries left (all but the kept one and those holding
    // waiting headers), headers of one copy each pass at 'spare' every four cycles, one a cycle from four on,
    // and a lone header still gives its first copy within the latency limit. With no spare entry the queue
    // stops until a credit of the held output returns.
    task test_held_output();
      int held = random_port();
      int shared_port = random_port(64'd1 << held);
      int open_ports[4];
      bit [63:0] used = (64'd1 << held) | (64'd1 << shared_port);
      int window = 400;
      int parked = 0;
      longint shared_before[4];
      longint shared_sent = 0;
      longint open_before[4];
      start();
      return_min = 1;
      return_max = 3;
      foreach (open_ports[j]) begin
        open_ports[j] = random_port(used);
        used[open_ports[j]] = 1'b1;
      end
      write_group(0, 400, plain_entry(64'd1 << held));
      write_group(1, 401, plain_entry((64'd1 << held) | (64'd1 << shared_port)));
      foreach (open_ports[j]) write_group(j, 402 + j, plain_entry(64'd1 << open_ports[j]));
      read_group(0, 400, 0, 0);
      read_group(1, 401, 0, 1);
      for (int k = 0; k < SLICES; k++) read_group(k, 402 + k, 0, k);
      settle();

      // the held output's credits are spent
      for (int k = 0; k < SLICES; k++) begin
        hold_return[64 * k + held] = 1'b1;
        repeat (CREDIT_DEPTH) send_header(k, 400);
      end
      for (int k = 0; k < SLICES; k++) wait_outstanding(64 * k + held, CREDIT_DEPTH, 300);
      run(10);

      // Waiting headers fill all but four of the header entries. Half of them also go to a port with
      // credit, whose copies must leave.
      for (int k = 0; k < SLICES; k++) shared_before[k] = copies_to[64 * k + shared_port];
      for (int i = 0; i < ACTIVE_ENTRIES - 5; i++) begin
        for (int k = 0; k < SLICES; k++) send_header(k, 400 + i % 2);
        shared_sent += i % 2;
      end
      parked = ACTIVE_ENTRIES - 5;
      wait_parked(parked, 300, "waiting headers");
      for (int c = 0; c < 100; c++) begin
        bit done = 1'b1;
        for (int k = 0; k < SLICES; k++)
          if (copies_to[64 * k + shared_port] - shared_before[k] < shared_sent) done = 1'b0;
        if (done) break;
        step();
      end
      for (int k = 0; k < SLICES; k++)
        if (copies_to[64 * k + shared_port] - shared_before[k] != shared_sent)
          bench_error($sformatf("slice %0d sent %0d copies to port %0d beside the held output, not %0d", k,
                                copies_to[64 * k + shared_port] - shared_before[k], shared_port, shared_sent));

      // four spare header entries down to one
      for (int spare = 4; spare >= 1; spare--) begin
        longint counted[4];
        longint expected = spare >= 4 ? window : longint'(spare) * window / 4;

        // a lone header with the queue empty
        for (int k = 0; k < SLICES; k++) begin
          longint previous = accepted_count[k];
          longint latency;
          first_copy_edge[k] = -1;
          send_header(k, 402 + random_below(4));
          wait_accepted(k, previous);
          while (first_copy_edge[k] < 0 && vif.edges < last_accept_edge[k] + 40) step();
          latency = first_copy_edge[k] < 0 ? 40 : first_copy_edge[k] - last_accept_edge[k];
          if (latency > 6)
            bench_error($sformatf("slice %0d: header latency %0d cycles with %0d spare entries, the limit is 6", k,
                                  latency, spare));
          run(10);
        end

        // back-to-back headers to the open outputs
        header_groups.delete();
        foreach (open_ports[j]) header_groups.push_back(402 + j);
        for (int k = 0; k < SLICES; k++) generator[k] = GEN_HEADERS;
        run(100);
        for (int k = 0; k < SLICES; k++) counted[k] = copies_from(k, open_ports);
        run(window);
        for (int k = 0; k < SLICES; k++) begin
          longint copies = copies_from(k, open_ports) - counted[k];
          $display("slice %0d: %0d copies to open outputs in %0d cycles with %0d spare entries", k, copies, window,
                   spare);
          if (copies < expected - 2)
            bench_error($sformatf("slice %0d: %0d copies in %0d cycles with %0d spare entries, not %0d", k, copies,
                                  window, spare, expected));
        end
        for (int k = 0; k < SLICES; k++) generator[k] = NO_GENERATOR;
        wait_parked(parked, 800, "open outputs");

        // one more waiting header
        for (int k = 0; k < SLICES; k++) send_header(k, 400);
        parked++;
        wait_parked(parked, 100, "one more waiting header");
      end

      // no spare entry: a header to an open output waits for a credit of the held output
      for (int k = 0; k < SLICES; k++) begin
        open_before[k] = copies_from(k, open_ports);
        send_header(k, 402 + k);
      end
      run(60);
      for (int k = 0; k < SLICES; k++)
        if (copies_from(k, open_ports) != open_before[k])
          bench_error($sformatf("slice %0d passed a header with every header entry waiting", k));
      for (int k = 0; k < SLICES; k++) allow_return[64 * k + held] = 1;
      run(30);
      for (int k = 0; k < SLICES; k++)
        if (copies_from(k, open_ports) != open_before[k] + 1)
          bench_error($sformatf("slice %0d did not pass its header once a credit of the held output came back", k));

      for (int k = 0; k < SLICES; k++) hold_return[64 * k + held] = 1'b0;
      settle();
      finish_checks();
    endtask

    task main();
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      trace = $test$plusargs("trace");
      random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
      if (random_state == 0) random_state = 64'h1;
      // A run may name several tests, separated by commas, which follow each
      // other, each from a reset.
      begin
        int from = 0;
        for (int i = 0; i <= test_name.len(); i++) begin
          if (i == test_name.len() || test_name[i] == ",") begin
            tests.push_back(test_name.substr(from, i - 1));
            from = i + 1;
          end
        end
      end

      foreach (tests[t]) begin
        reset_crossbar();
        for (int i = 0; i < 256; i++) copies_to[i] = 0;
        for (int k = 0; k < SLICES; k++) first_copy_edge[k] = -1;
        first_up_edge = -1;
        case (tests[t])
          "workload": test_workload();
          "header_latency": test_header_latency();
          "token_latency": test_token_latency();
          "reset": test_reset();
          "config": test_config();
          "order": test_order();
          "age_order": test_age_order();
          "credit": test_credit();
          "entries": test_entries();
          "empty_release": test_empty_release();
          "owed": test_owed();
          "queue": test_queue();
          "barrier": test_barrier();
          "random": test_random();
          "simultaneous": test_simultaneous();
          "release_race": test_release_race();
          "readback": test_readback();
          "held_output": test_held_output();
          default: bench_error($sformatf("no test named %s", tests[t]));
        endcase
      end
      finish_run();
    endtask

  endclass

endpackage

module mre_tb;

  import mre_bench_pkg::*;
  import mre_model_pkg::*;

  logic clk = 1'b0;
  logic [35:0] scan_out;
  real period_ns = 1.25;
  mre_bench bench;

  mre_bench_if bench_if (.clk(clk));

  // The DUT's inputs are copied from the interface by a process of this module,
  // a quarter period after the class writes them at the falling edge. In the
  // sign-off command's simulator build, gates of a routed netlist that read
  // inputs written only through the virtual interface were computed once at
  // time 0 and never again.
  logic rst_n_drive = 1'b0;
  logic [3:0] desc_valid_drive = '0;
  logic [255:0] desc_data_drive = '0;
  logic [255:0] credit_return_drive = '0;
  logic credit_up_drive = 1'b0;

  always @(negedge clk) begin
    #(period_ns / 4.0);
    rst_n_drive = bench_if.rst_n;
    desc_valid_drive = bench_if.desc_valid;
    desc_data_drive = bench_if.desc_data;
    credit_return_drive = bench_if.credit_return;
    credit_up_drive = bench_if.credit_up;
  end

  mre_top dut (
    .clk           (clk),
    .rst_n         (rst_n_drive),
    .scan_en       (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid_drive),
    .desc_data     (desc_data_drive),
    .desc_ready    (bench_if.desc_ready),
    .credit_return (credit_return_drive),
    .copy_valid    (bench_if.copy_valid),
    .copy_data     (bench_if.copy_data),
    .up_valid      (bench_if.up_valid),
    .up_data       (bench_if.up_data),
    .credit_up     (credit_up_drive)
  );

  // clock and watchdog
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    bench_if.edges <= bench_if.edges + 1;
    if (bench_if.edges > EDGE_LIMIT) begin
      bench_error($sformatf("watchdog: no verdict after %0d cycles", EDGE_LIMIT));
      finish_run();
    end
  end

  initial begin
    bench = new();
    bench.vif = bench_if;
    bench.period_ns = period_ns;
    void'($value$plusargs("period_ns=%f", bench.period_ns));
    bench.main();
  end

endmodule
