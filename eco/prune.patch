--- a/rtl/mre_slice_entries.sv
+++ b/rtl/mre_slice_entries.sv
@@ -2,7 +2,9 @@
 // matrix, and the copy output register. A header that found a valid group with
 // ports, or a release from the top, is loaded into the lowest free entry as the
 // youngest. Every cycle the pick clears one port of the oldest entry that has a
-// port with credit, and an entry is free again once its bitmap is empty.
+// port with credit, and an entry is free again once its bitmap is empty. When
+// the group's prune bit is set, a header's own arriving port is left out of the
+// bitmap that it loads.
 module mre_slice_entries #(
   parameter int ENTRIES = mre_pkg::ACTIVE_ENTRIES
 ) (
@@ -53,6 +55,10 @@
   logic load_possible;
   logic [ENTRIES-1:0] prepare;
   logic [63:0] load_bitmap;
+  logic [5:0] arriving_port;
+  logic [7:0] prune_low;
+  logic [7:0] prune_high;
+  logic [63:0] header_bitmap;
   logic [63:0] load_desc;
   logic [63:0] port_select;
   logic [5:0] port;
@@ -100,9 +106,29 @@
 
   assign any_load = header_load | release_load;
 
+  // source pruning
+  // The mask sits after the read register and feeds only the bitmap data, so
+  // the macro-to-register path and the load decision keep their depth. The
+  // load decision still sees the unpruned bitmap: a header left with no port
+  // loads an empty bitmap, and that entry is free again at the next edge.
+  assign arriving_port = header_desc[DESC_PORT_LSB +: 6];
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      prune_low[i] = (arriving_port[2:0] == 3'(i));
+      prune_high[i] = header_entry[ENTRY_PRUNE_BIT] & (arriving_port[5:3] == 3'(i));
+    end
+  end
+
+  always_comb begin
+    for (int p = 0; p < 64; p++) begin
+      header_bitmap[p] = header_entry[p] & ~(prune_high[p / 8] & prune_low[p % 8]);
+    end
+  end
+
   always_comb begin
     if (header_load) begin
-      load_bitmap = header_entry[63:0];
+      load_bitmap = header_bitmap;
       load_desc = header_desc;
     end else begin
       load_bitmap = release_data[63:0];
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
