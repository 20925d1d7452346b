--- a/designs/mre_slice.json
+++ b/designs/mre_slice.json
@@ -1,19 +1,19 @@
 {
   "top": "mre_slice",
   "files": [
-    "rtl/mre_pkg.sv",
-    "rtl/mre_fifo.sv",
-    "rtl/mre_credit_counter.sv",
-    "rtl/mre_clock_gate.sv",
-    "rtl/mre_sram_256x128.sv",
-    "rtl/mre_rf_128x64.sv",
-    "rtl/mre_slice_channels.sv",
-    "rtl/mre_slice_credits.sv",
-    "rtl/mre_slice_entries.sv",
-    "rtl/mre_slice_lookup.sv",
-    "rtl/mre_slice_pick.sv",
-    "rtl/mre_slice_queue.sv",
-    "rtl/mre_slice.sv"
+    "build/prune/src/rtl/mre_pkg.sv",
+    "build/prune/src/rtl/mre_fifo.sv",
+    "build/prune/src/rtl/mre_credit_counter.sv",
+    "build/prune/src/rtl/mre_clock_gate.sv",
+    "build/prune/src/rtl/mre_sram_256x128.sv",
+    "build/prune/src/rtl/mre_rf_128x64.sv",
+    "build/prune/src/rtl/mre_slice_channels.sv",
+    "build/prune/src/rtl/mre_slice_credits.sv",
+    "build/prune/src/rtl/mre_slice_entries.sv",
+    "build/prune/src/rtl/mre_slice_lookup.sv",
+    "build/prune/src/rtl/mre_slice_pick.sv",
+    "build/prune/src/rtl/mre_slice_queue.sv",
+    "build/prune/src/rtl/mre_slice.sv"
   ],
   "inc": [],
   "clocks": [
@@ -29,7 +29,7 @@
     "sync": true
   },
   "spec": "doc/interface.rst",
-  "model": "tb/mre_model.sv",
+  "model": "build/prune/src/tb/mre_model.sv",
   "macros": [
     "fakeram_256x128",
     "fakeregfile_128x64"
@@ -46,14 +46,14 @@
   "bench": {
     "top": "mre_tb",
     "files": [
-      "rtl/mre_barrier_bank.sv",
-      "rtl/mre_config_decoder.sv",
-      "rtl/mre_sram_256x64.sv",
-      "rtl/mre_token_switch.sv",
-      "rtl/mre_up_output.sv",
-      "rtl/mre_top.sv",
-      "tb/mre_model.sv",
-      "tb/mre_tb.sv"
+      "build/prune/src/rtl/mre_barrier_bank.sv",
+      "build/prune/src/rtl/mre_config_decoder.sv",
+      "build/prune/src/rtl/mre_sram_256x64.sv",
+      "build/prune/src/rtl/mre_token_switch.sv",
+      "build/prune/src/rtl/mre_up_output.sv",
+      "build/prune/src/rtl/mre_top.sv",
+      "build/prune/src/tb/mre_model.sv",
+      "build/prune/src/tb/mre_tb.sv"
     ],
     "instance": "dut.u_slice0",
     "inc": [],
@@ -61,17 +61,17 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
+      "+test=workload +prune",
       "+test=header_latency",
       "+test=token_latency",
       "+test=reset",
-      "+test=config,readback",
-      "+test=order,age_order",
-      "+test=credit",
-      "+test=entries,release_race",
+      "+test=config,readback,prune_readback",
+      "+test=order,age_order,prune_toggle,prune_write_race",
+      "+test=credit,prune_edge_ports",
+      "+test=entries,release_race,prune_only_port",
       "+test=owed,simultaneous",
-      "+test=queue,held_output",
-      "+test=barrier,empty_release",
+      "+test=queue,held_output,prune_broadcast",
+      "+test=barrier,empty_release,prune_barrier",
       "+test=random +seed=1"
     ]
   },
--- a/designs/mre_top.json
+++ b/designs/mre_top.json
@@ -1,25 +1,25 @@
 {
   "top": "mre_top",
   "files": [
-    "rtl/mre_pkg.sv",
-    "rtl/mre_fifo.sv",
-    "rtl/mre_credit_counter.sv",
-    "rtl/mre_clock_gate.sv",
-    "rtl/mre_sram_256x128.sv",
-    "rtl/mre_rf_128x64.sv",
-    "rtl/mre_slice_channels.sv",
-    "rtl/mre_slice_credits.sv",
-    "rtl/mre_slice_entries.sv",
-    "rtl/mre_slice_lookup.sv",
-    "rtl/mre_slice_pick.sv",
-    "rtl/mre_slice_queue.sv",
-    "rtl/mre_slice.sv",
-    "rtl/mre_barrier_bank.sv",
-    "rtl/mre_config_decoder.sv",
-    "rtl/mre_sram_256x64.sv",
-    "rtl/mre_token_switch.sv",
-    "rtl/mre_up_output.sv",
-    "rtl/mre_top.sv"
+    "build/prune/src/rtl/mre_pkg.sv",
+    "build/prune/src/rtl/mre_fifo.sv",
+    "build/prune/src/rtl/mre_credit_counter.sv",
+    "build/prune/src/rtl/mre_clock_gate.sv",
+    "build/prune/src/rtl/mre_sram_256x128.sv",
+    "build/prune/src/rtl/mre_rf_128x64.sv",
+    "build/prune/src/rtl/mre_slice_channels.sv",
+    "build/prune/src/rtl/mre_slice_credits.sv",
+    "build/prune/src/rtl/mre_slice_entries.sv",
+    "build/prune/src/rtl/mre_slice_lookup.sv",
+    "build/prune/src/rtl/mre_slice_pick.sv",
+    "build/prune/src/rtl/mre_slice_queue.sv",
+    "build/prune/src/rtl/mre_slice.sv",
+    "build/prune/src/rtl/mre_barrier_bank.sv",
+    "build/prune/src/rtl/mre_config_decoder.sv",
+    "build/prune/src/rtl/mre_sram_256x64.sv",
+    "build/prune/src/rtl/mre_token_switch.sv",
+    "build/prune/src/rtl/mre_up_output.sv",
+    "build/prune/src/rtl/mre_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -35,7 +35,7 @@
     "sync": true
   },
   "spec": "doc/interface.rst",
-  "model": "tb/mre_model.sv",
+  "model": "build/prune/src/tb/mre_model.sv",
   "macros": [
     "mre_slice",
     "fakeram_256x128",
@@ -54,25 +54,25 @@
   "bench": {
     "top": "mre_tb",
     "files": [
-      "tb/mre_model.sv",
-      "tb/mre_tb.sv"
+      "build/prune/src/tb/mre_model.sv",
+      "build/prune/src/tb/mre_tb.sv"
     ],
     "inc": [],
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
+      "+test=workload +prune",
       "+test=header_latency",
       "+test=token_latency",
       "+test=reset",
-      "+test=config,readback",
-      "+test=order,age_order",
-      "+test=credit",
-      "+test=entries,release_race",
+      "+test=config,readback,prune_readback",
+      "+test=order,age_order,prune_toggle,prune_write_race",
+      "+test=credit,prune_edge_ports",
+      "+test=entries,release_race,prune_only_port",
       "+test=owed,simultaneous",
-      "+test=queue,held_output",
-      "+test=barrier,empty_release",
+      "+test=queue,held_output,prune_broadcast",
+      "+test=barrier,empty_release,prune_barrier",
       "+test=random +seed=1"
     ]
   },
--- a/rtl/mre_slice_lookup.sv
+++ b/rtl/mre_slice_lookup.sv
@@ -4,7 +4,9 @@
 // to headers in flight and the one kept for releases, a token needs a tok_
 // credit and a configuration packet a cfg_ credit. The two banks' read data
 // meet at the bank-select mux and land in one read register, which feeds the
-// load stage and the tbl_ read-back register.
+// load stage and the tbl_ read-back register. When a header's group entry has
+// its prune bit set, the header's arriving port is masked out of the bitmap on
+// its way into the read register.
 module mre_slice_lookup #(
   parameter int ENTRIES = mre_pkg::ACTIVE_ENTRIES
 ) (
@@ -77,6 +79,11 @@
   logic read_table_read;
   logic [63:0] read_desc;
   logic [127:0] read_entry;
+  (* keep *) logic [127:0] bank_entry;
+  logic [5:0] arriving_port;
+  (* keep *) logic [7:0] pass_low;
+  (* keep *) logic [7:0] header_high;
+  logic [7:0] pass_high;
 
   logic clock_enable;
   logic lookup_clock;
@@ -216,8 +223,8 @@
     end
   end
 
-  // The read register has its own gate so that nothing but the bank mux lies
-  // between the macro outputs and its inputs.
+  // The read register has its own gate so that nothing but the bank mux and
+  // the prune mask lies between the macro outputs and its inputs.
   mre_clock_gate u_read_gate (
     .clk_in(lookup_clock),
     .enable(address_valid),
@@ -225,8 +232,30 @@
     .clk_out(read_clock)
   );
 
+  assign bank_entry = address_bank ? bank_rdata[1] : bank_rdata[0];
+
+  // source pruning
+  // Only a header lookup is masked, so tokens, releases and tbl_ reads see the
+  // entry as stored. The port predecode comes from the descriptor register and
+  // settles early, so the prune bit passes two gate levels after the bank mux
+  // and each bitmap bit one. The mux output and the predecode are kept wires.
+  // Synthesis then leaves the base's mux as it is, and cannot fold the late
+  // prune bit into the predecode, which would put four gates behind the mux.
+  assign arriving_port = address_desc[DESC_PORT_LSB +: 6];
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      pass_low[i] = (arriving_port[2:0] != 3'(i));
+      header_high[i] = address_header & (arriving_port[5:3] == 3'(i));
+      pass_high[i] = ~(bank_entry[ENTRY_PRUNE_BIT] & header_high[i]);
+    end
+  end
+
   always_ff @(posedge read_clock) begin
-    read_entry <= address_bank ? bank_rdata[1] : bank_rdata[0];
+    read_entry[127:64] <= bank_entry[127:64];
+    for (int p = 0; p < 64; p++) begin
+      read_entry[p] <= bank_entry[p] & (pass_high[p / 8] | pass_low[p % 8]);
+    end
   end
 
   assign load_header = read_header;
--- a/tb/mre_model.sv
+++ b/tb/mre_model.sv
@@ -169,7 +169,7 @@
     int tokens_matched;
 
     function new();
-      prune_enabled = 1'b0;
+      prune_enabled = 1'b1;
       up_blocked = 1'b0;
       next_id = 0;
       dropped_reads = 0;
--- a/tb/mre_tb.sv
+++ b/tb/mre_tb.sv
@@ -64,6 +64,11 @@
     int token_epochs[16];
     int token_sent[4] = '{0, 0, 0, 0};
     int token_limit = 0;
+    bit prune_traffic = 1'b0;
+    bit [63:0] group_bitmap[int];
+    // ports that each header's copies went to, while a test asks for them
+    bit record_copy_ports = 1'b0;
+    bit [63:0] copy_ports[bit [63:0]];
 
     // crossbar side of the copies
     int credit_view[256];
@@ -192,9 +197,13 @@
       endcase
     endfunction
 
+    // With +prune, three headers in four arrive at the port that their group has in their slice.
     function bit [63:0] new_header(int slice, int group);
+      int port = slice_port(slice);
       serial++;
-      return make_header(slice_port(slice), group, {6'(random64()), 41'(serial)});
+      if (prune_traffic && group_bitmap.exists(group) && chance(75))
+        for (int p = 16 * slice; p < 16 * slice + 16; p++) if (group_bitmap[group][p]) port = p;
+      return make_header(port, group, {6'(random64()), 41'(serial)});
     endfunction
 
     function void cycle();
@@ -317,6 +326,8 @@
       if (index == watch_index) watched.push_back(descriptor);
       return_due[index].push_back(now + random_range(return_min, return_max));
       copies_seen++;
+      if (record_copy_ports)
+        copy_ports[descriptor] = (copy_ports.exists(descriptor) ? copy_ports[descriptor] : 64'd0) | (64'd1 << port);
       if (first_copy_edge[slice] < 0) first_copy_edge[slice] = now;
       if (trace) $display("%0d copy %0d %0d %h", now, slice, port, descriptor);
       model.copy(slice, port, descriptor, now);
@@ -666,8 +677,15 @@
       up_return_min = 1;
       up_return_max = 3;
 
+      // with +prune, pruned groups of one port in each slice
       for (int g = 0; g < 32; g++) begin
-        write_group(g % SLICES, 100 + g, plain_entry(random_ports(4)));
+        bit [63:0] bitmap = random_ports(4);
+        if (prune_traffic) begin
+          bitmap = '0;
+          for (int k = 0; k < SLICES; k++) bitmap[slice_port(k)] = 1'b1;
+          group_bitmap[100 + g] = bitmap;
+        end
+        write_group(g % SLICES, 100 + g, prune_traffic ? pruned_entry(bitmap) : plain_entry(bitmap));
         header_groups.push_back(100 + g);
       end
       for (int j = 0; j < 16; j++) begin
@@ -2726,10 +2744,382 @@
       finish_checks();
     endtask
 
+    // source pruning
+
+    function bit [127:0] pruned_entry(bit [63:0] bitmap, bit prune = 1'b1);
+      return make_entry(bitmap, random_below(PORTS), ROLE_DISABLED, random_below(BARRIERS), 1'b1, prune);
+    endfunction
+
+    // A header that arrives at the given port, through the slice that owns it.
+    function void send_header_from(int port, int group);
+      serial++;
+      send(port / 16, make_header(port, group, {6'(random64()), 41'(serial)}));
+    endfunction
+
+    function longint slice_copies(int slice);
+      longint total = 0;
+      for (int p = 0; p < PORTS; p++) total += copies_to[64 * slice + p];
+      return total;
+    endfunction
+
+    // Word 2 holds the prune bit. Reading it back from every slice fences the write, so every later
+    // header sees the new entry.
+    task write_group_fenced(int slice, int group, bit [127:0] entry);
+      write_group(slice, group, entry);
+      for (int s = 0; s < SLICES; s++) read_group(slice, group, 2, s);
+      settle();
+    endtask
+
+    // One header from one port, alone, and the copies its slice gives to that port and in all.
+    task expect_copies(int port, int group, int own, int total, string what);
+      int k = port / 16;
+      longint own_before = copies_to[64 * k + port];
+      longint total_before = slice_copies(k);
+      send_header_from(port, group);
+      settle();
+      if (copies_to[64 * k + port] - own_before != own || slice_copies(k) - total_before != total)
+        bench_error($sformatf("%s: header from port %0d to group %0d gave %0d copies, %0d to its own port, not %0d and %0d",
+                              what, port, group, slice_copies(k) - total_before, copies_to[64 * k + port] - own_before,
+                              total, own));
+    endtask
+
+    // the prune bit set and cleared again on one group, with headers from members and others
+    task test_prune_toggle();
+      int group = 130;
+      bit [63:0] bitmap = random_ports(6);
+      int members[$];
+      start();
+      for (int p = 0; p < PORTS; p++) if (bitmap[p]) members.push_back(p);
+      for (int round = 0; round < 6; round++) begin
+        bit prune = (round % 2 == 0);
+        string what = $sformatf("round %0d, prune %0d", round, prune);
+        write_group_fenced(round % SLICES, group, pruned_entry(bitmap, prune));
+        foreach (members[i]) expect_copies(members[i], group, prune ? 0 : 1, prune ? 5 : 6, what);
+        expect_copies(random_port(bitmap), group, 0, 6, what);
+
+        // every member at once, while the next write waits behind them
+        foreach (members[i]) send_header_from(members[i], group);
+        wait_all_sent();
+      end
+      settle();
+      finish_checks();
+    endtask
+
+    // The arriving port is the only port of the group: no copy, and no entry lost.
+    task test_prune_only_port();
+      int lone[4];
+      int held[4];
+      int other[4];
+      start();
+      for (int k = 0; k < SLICES; k++) begin
+        lone[k] = slice_port(k);
+        held[k] = random_port();
+        other[k] = random_port(64'd1 << held[k]);
+        write_group(k, 132 + k, pruned_entry(64'd1 << lone[k]));
+        write_group(k, 136 + k, pruned_entry((64'd1 << held[k]) | (64'd1 << other[k]), 1'b0));
+        read_group(k, 132 + k, 2, k);
+        read_group(k, 136 + k, 2, k);
+      end
+      settle();
+      for (int k = 0; k < SLICES; k++) expect_copies(lone[k], 132 + k, 0, 0, "alone");
+
+      // three times as many as there are entries, back to back
+      for (int k = 0; k < SLICES; k++) repeat (3 * ACTIVE_ENTRIES) send_header_from(lone[k], 132 + k);
+      wait_all_sent();
+      settle();
+      for (int k = 0; k < SLICES; k++)
+        if (copies_to[64 * k + lone[k]] != 0)
+          bench_error($sformatf("slice %0d sent %0d copies to port %0d, the only port of its pruned group", k,
+                                copies_to[64 * k + lone[k]], lone[k]));
+
+      // With the held output's returns stopped, every entry but the kept one takes a header, while
+      // pruned headers with nothing left come between them.
+      for (int k = 0; k < SLICES; k++) begin
+        hold_return[64 * k + held[k]] = 1'b1;
+        for (int i = 0; i < CREDIT_DEPTH + ACTIVE_ENTRIES - 1; i++) begin
+          if (i % 3 == 0) send_header_from(lone[k], 132 + k);
+          send_header(k, 136 + k);
+        end
+      end
+      wait_all_sent();
+      run(60);
+      for (int k = 0; k < SLICES; k++) begin
+        if (copies_to[64 * k + other[k]] != CREDIT_DEPTH + ACTIVE_ENTRIES - 1 ||
+            outstanding[64 * k + held[k]] != CREDIT_DEPTH)
+          bench_error($sformatf("slice %0d: %0d headers loaded and %0d copies to the held port, not %0d and %0d", k,
+                                copies_to[64 * k + other[k]], outstanding[64 * k + held[k]],
+                                CREDIT_DEPTH + ACTIVE_ENTRIES - 1, CREDIT_DEPTH));
+        hold_return[64 * k + held[k]] = 1'b0;
+      end
+      settle();
+      finish_checks();
+    endtask
+
+    // arriving ports at the ends of the slices and of the predecode groups
+    task test_prune_edge_ports();
+      int arriving[8] = '{0, 7, 8, 15, 16, 47, 48, 63};
+      bit [63:0] bitmap = '0;
+      int size;
+      start();
+      foreach (arriving[i]) bitmap[arriving[i]] = 1'b1;
+      bitmap |= (64'd1 << 1) | (64'd1 << 14) | (64'd1 << 17) | (64'd1 << 31) | (64'd1 << 32) | (64'd1 << 62);
+      size = $countones(bitmap);
+      write_group(0, 140, pruned_entry(bitmap));
+      write_group(1, 141, pruned_entry(bitmap, 1'b0));
+      read_group(0, 140, 2, 3);
+      read_group(1, 141, 2, 2);
+      settle();
+      foreach (arriving[i]) begin
+        expect_copies(arriving[i], 140, 0, size - 1, "prune set");
+        expect_copies(arriving[i], 141, 1, size, "prune clear");
+      end
+      expect_copies(40, 140, 0, size, "port outside the group");
+      foreach (arriving[i]) send_header_from(arriving[i], 140);
+      settle();
+      finish_checks();
+    endtask
+
+    // A group of all 64 ports with the prune bit: every port sends, and every port hears all the others.
+    task test_prune_broadcast();
+      longint earlier[256];
+      start();
+      write_group(2, 150, pruned_entry('1));
+      for (int k = 0; k < SLICES; k++) read_group(2, 150, 2, k);
+      settle();
+      expect_copies(63, 150, 0, 63, "one header");
+      for (int i = 0; i < 256; i++) earlier[i] = copies_to[i];
+      for (int p = 0; p < PORTS; p++) send_header_from(p, 150);
+      wait_all_sent();
+      settle(4000);
+      // a slice's own 16 ports hear 15 of its headers, the others all 16
+      for (int i = 0; i < 256; i++) begin
+        int expected = (i % 64) / 16 == i / 64 ? 15 : 16;
+        if (copies_to[i] - earlier[i] != expected)
+          bench_error($sformatf("slice %0d port %0d took %0d copies of the broadcast, not %0d", i / 64, i % 64,
+                                copies_to[i] - earlier[i], expected));
+      end
+      finish_checks();
+    endtask
+
+    // Groups of barriers beside pruned groups, in the other bank at the same address. Tokens and
+    // releases find the prune bit too and ignore it.
+    task test_prune_barrier();
+      int root_barrier = 4 * 70 + 2;
+      int inner_barrier = 4 * 71 + 3;
+      int parent = 45;
+      int root_epoch = random_below(64);
+      int inner_epoch = random_below(64);
+      int senders[4];
+      bit [63:0] root_children = '0;
+      bit [63:0] inner_children = 64'd1 << parent;
+      bit [63:0] members = '0;
+      longint earlier[256];
+      start();
+      for (int k = 0; k < SLICES; k++) begin
+        senders[k] = slice_port(k);
+        root_children[senders[k]] = 1'b1;
+        members[senders[k]] = 1'b1;
+      end
+      inner_children |= random_ports(2, inner_children);
+      members |= random_ports(2, members);
+
+      // 190 and 192 hold barriers, 191 and 193 are plain, all four pruned
+      write_group(0, 190, make_entry(members, 0, ROLE_ROOT, root_barrier, 1'b1, 1'b1));
+      write_child(0, root_barrier, root_children);
+      write_record(0, root_barrier, make_record(0, 4, 190, root_epoch, STATE_COUNT));
+      write_group(1, 192, make_entry(members, parent, ROLE_INTERIOR, inner_barrier, 1'b1, 1'b1));
+      write_child(1, inner_barrier, inner_children);
+      write_record(1, inner_barrier, make_record(0, 2, 192, inner_epoch, STATE_COUNT));
+      write_group(2, 191, pruned_entry(members));
+      write_group(3, 193, pruned_entry(members));
+      for (int k = 0; k < SLICES; k++) begin
+        read_group(k, 190 + k, 2, k);
+        read_group(k, 190 + k, 2, (k + 1) % SLICES);
+      end
+      settle();
+
+      for (int round = 0; round < 4; round++) begin
+        // Every member port sends a token, and a header to the pruned neighbour in the same cycle.
+        for (int k = 0; k < SLICES; k++) begin
+          send(k, make_token(senders[k], 190, root_epoch, 41'(random64())));
+          send_header_from(senders[k], 191 + 2 * (round % 2));
+        end
+        for (int i = 0; i < 256; i++) earlier[i] = copies_to[i];
+        wait_releases(root_barrier & 3, 200, "root barrier beside a pruned group");
+        settle();
+        root_epoch = (root_epoch + 1) % 64;
+        // The release goes to every child, the token senders among them. The releasing slice also
+        // replicates its own sender's header, to the other senders.
+        for (int k = 0; k < SLICES; k++) begin
+          int index = 64 * (root_barrier & 3) + senders[k];
+          int expected = (k == (root_barrier & 3)) ? 1 : 2;
+          if (copies_to[index] - earlier[index] != expected)
+            bench_error($sformatf("round %0d: slice %0d gave port %0d %0d copies, not %0d", round, root_barrier & 3,
+                                  senders[k], copies_to[index] - earlier[index], expected));
+        end
+
+        // An interior barrier completes upward, and the release comes down at the parent port, which
+        // is also a child: it is replicated there all the same.
+        send(0, make_token(senders[0], 192, inner_epoch, 41'(random64())));
+        send_header_from(senders[0], 190);
+        send(2, make_token(senders[2], 192, inner_epoch, 41'(random64())));
+        send_header_from(senders[2], 193);
+        wait_tokens(200, "interior barrier beside a pruned group");
+        settle();
+        for (int i = 0; i < 256; i++) earlier[i] = copies_to[i];
+        send_release(parent, 192, inner_epoch);
+        send_header_from(parent, 191);
+        wait_releases(inner_barrier & 3, 200, "release at the parent port");
+        settle();
+        inner_epoch = (inner_epoch + 1) % 64;
+        if (copies_to[64 * (inner_barrier & 3) + parent] - earlier[64 * (inner_barrier & 3) + parent] != 1)
+          bench_error($sformatf("round %0d: the release gave its arriving port %0d %0d copies, not 1", round, parent,
+                                copies_to[64 * (inner_barrier & 3) + parent] - earlier[64 * (inner_barrier & 3) + parent]));
+      end
+      read_record(0, root_barrier);
+      read_record(1, inner_barrier);
+      finish_checks();
+    endtask
+
+    // The prune bit is stored and read back as written, and the value read back is the one in use.
+    task test_prune_readback();
+      bit [63:0] bitmap = random_ports(4);
+      int member;
+      start();
+      for (int p = 0; p < PORTS; p++) if (bitmap[p]) member = p;
+      for (int round = 0; round < 4; round++) begin
+        for (int g = 0; g < 4; g++) begin
+          bit prune = ((round + g) % 2 == 0);
+          bit valid = (g != 3);
+          write_group(g, 154 + g, make_entry(bitmap, random_below(PORTS), 2'(random_below(4)), random_below(BARRIERS),
+                                             valid, prune));
+        end
+        for (int g = 0; g < 4; g++) read_group_everywhere((g + round) % SLICES, 154 + g);
+        settle();
+        for (int g = 0; g < 3; g++) begin
+          bit prune = ((round + g) % 2 == 0);
+          expect_copies(member, 154 + g, prune ? 0 : 1, prune ? 3 : 4, $sformatf("round %0d", round));
+        end
+        expect_copies(member, 157, 0, 0, "entry not valid");
+      end
+      finish_checks();
+    endtask
+
+    // A GROUP_WRITE through write_slice, and a train of headers from one port accepted back to back,
+    // the first of them first_offset cycles after the GROUP_WRITE. The accepting edges are taken as
+    // they happen, so the offsets are the ones the slices saw.
+    task race_write(int write_slice, int group, bit [127:0] entry, int port, int first_offset, int count,
+                    ref bit [63:0] train[$], ref longint accepted[$], output longint write_edge);
+      int slice = port / 16;
+      int lead = first_offset + 4;
+      int write_start = lead < 0 ? -lead : 0;
+      int train_start = lead < 0 ? 0 : lead;
+      longint write_before = accepted_count[write_slice];
+      longint train_before = accepted_count[slice];
+      int waited = 0;
+      train.delete();
+      accepted.delete();
+      write_edge = -1;
+      for (int i = 0; i < count; i++) begin
+        serial++;
+        train.push_back(make_header(port, group, {6'(random64()), 41'(serial)}));
+      end
+      while (write_edge < 0 || accepted.size() < count) begin
+        if (waited == write_start) write_group(write_slice, group, entry);
+        if (waited == train_start) foreach (train[i]) send(slice, train[i]);
+        step();
+        if (write_edge < 0 && accepted_count[write_slice] == write_before + 5)
+          write_edge = last_accept_edge[write_slice];
+        if (accepted_count[slice] > train_before + accepted.size()) accepted.push_back(last_accept_edge[slice]);
+        if (++waited > 400) begin
+          bench_error($sformatf("write race: slices %0d and %0d take no descriptor for 400 cycles", write_slice,
+                                slice));
+          finish_run();
+        end
+      end
+    endtask
+
+    // Headers from a member port in the cycles around a GROUP_WRITE that flips the group's prune bit
+    // and moves one port of its bitmap, so that the old entry, the new one and both mixes give four
+    // different sets of copies. Every header must give the old set or the new one. Headers of one
+    // slice accepted at consecutive edges are looked up in consecutive cycles while the slice has
+    // room, so an old result followed by a new one shows that the write landed between two lookups
+    // one cycle apart, while the first was still in its address or read stage.
+    task test_prune_write_race();
+      int group = 160;
+      int trials = 9;
+      int collisions = 0;
+      int flip_offset = 0;
+      start();
+      record_copy_ports = 1'b1;
+      for (int trial = 0; trial < trials; trial++) begin
+        // The first trial sweeps wide and finds where the write lands. The others sweep four
+        // cycles either side of that, setting and clearing the bit in turn.
+        int header_slice = trial % SLICES;
+        int write_slice = (header_slice + 1 + trial / SLICES) % SLICES;
+        int port = slice_port(header_slice);
+        int kept = random_port(64'd1 << port);
+        int moved = random_port((64'd1 << port) | (64'd1 << kept));
+        bit setting = (trial % 2 == 0);
+        bit [63:0] plain_bitmap = (64'd1 << port) | (64'd1 << kept);
+        bit [63:0] pruned_bitmap = (64'd1 << port) | (64'd1 << moved);
+        bit [127:0] old_entry = setting ? pruned_entry(plain_bitmap, 1'b0) : pruned_entry(pruned_bitmap);
+        bit [127:0] new_entry = setting ? pruned_entry(pruned_bitmap) : pruned_entry(plain_bitmap, 1'b0);
+        bit [63:0] old_copies = old_entry[63:0] & ~(old_entry[ENTRY_PRUNE_BIT] ? 64'd1 << port : 64'd0);
+        bit [63:0] new_copies = new_entry[63:0] & ~(new_entry[ENTRY_PRUNE_BIT] ? 64'd1 << port : 64'd0);
+        int first_offset = trial == 0 ? -4 : flip_offset - 4;
+        int count = trial == 0 ? 25 : 9;
+        bit [63:0] train[$];
+        longint accepted[$];
+        longint write_edge;
+        int last_old = -1;
+        string results = "";
+
+        write_group_fenced(random_below(SLICES), group, old_entry);
+        race_write(write_slice, group, new_entry, port, first_offset, count, train, accepted, write_edge);
+        for (int s = 0; s < SLICES; s++) read_group(write_slice, group, 2, s);
+        settle();
+
+        foreach (train[i]) begin
+          bit [63:0] got = copy_ports.exists(train[i]) ? copy_ports[train[i]] : 64'd0;
+          if (got == old_copies) begin
+            results = {results, "o"};
+            last_old = i;
+          end else if (got == new_copies) begin
+            results = {results, "n"};
+          end else begin
+            results = {results, "x"};
+            bench_error($sformatf("write race %0d: header from port %0d at offset %0d went to %h, not %h (old) or %h (new)",
+                                  trial, port, accepted[i] - write_edge, got, old_copies, new_copies));
+          end
+        end
+        $display("write race %0d: prune %0d to %0d, write through slice %0d, headers at offsets %0d to %0d: %s", trial,
+                 old_entry[ENTRY_PRUNE_BIT], new_entry[ENTRY_PRUNE_BIT], write_slice, accepted[0] - write_edge,
+                 accepted[$] - write_edge, results);
+
+        if (last_old >= 0 && last_old + 1 < count && results[last_old + 1] == "n" &&
+            accepted[last_old + 1] == accepted[last_old] + 1) begin
+          collisions++;
+          if (trial == 0) flip_offset = int'(accepted[last_old + 1] - write_edge);
+        end else if (trial == 0) begin
+          bench_error($sformatf("write race: the write did not land between two of %0d headers (%s)", count, results));
+          break;
+        end
+        copy_ports.delete();
+      end
+      record_copy_ports = 1'b0;
+      copy_ports.delete();
+      $display("write race: %0d of %0d writes landed between two headers looked up in consecutive cycles",
+               collisions, trials);
+      if (collisions == 0) bench_error("write race: no write met a header in its lookup");
+      finish_checks();
+    endtask
+
     task main();
       void'($value$plusargs("test=%s", test_name));
       void'($value$plusargs("seed=%d", seed));
       trace = $test$plusargs("trace");
+      prune_traffic = $test$plusargs("prune");
       random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
       if (random_state == 0) random_state = 64'h1;
       // A run may name several tests, separated by commas, which follow each
@@ -2768,6 +3158,13 @@
           "release_race": test_release_race();
           "readback": test_readback();
           "held_output": test_held_output();
+          "prune_toggle": test_prune_toggle();
+          "prune_only_port": test_prune_only_port();
+          "prune_edge_ports": test_prune_edge_ports();
+          "prune_broadcast": test_prune_broadcast();
+          "prune_barrier": test_prune_barrier();
+          "prune_readback": test_prune_readback();
+          "prune_write_race": test_prune_write_race();
           default: bench_error($sformatf("no test named %s", tests[t]));
         endcase
       end
