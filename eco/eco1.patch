--- a/rtl/ssq_mem_arb.v
+++ b/rtl/ssq_mem_arb.v
@@ -55,13 +55,48 @@
   wire write_full = &write_used;
   wire write_empty = ~|write_used;
 
+  // WRITE FIRST
+  // A read waits while a write entry in use, issued or not, lies in its 4 KB tile, since only the
+  // write response shows that the write has landed. Writes also go first once four of them wait.
+  // Only registers are read here, not the decodes above, so that the revision is a local netlist
+  // edit.
+  wire        read_pending = |read_count;
+  wire        any_used = |write_used;
+  wire        four_waiting = &(write_used & ~write_issued);
+  wire        write_arrives = wr_req_valid & (~&write_used | write_response);
+  wire [19:0] head_tile = read_head ? read_entries[2*READ_BITS-1 -: 20] : read_entries[READ_BITS-1 -: 20];
+
+  wire [3:0] tile_match;
+
+  assign tile_match[0] = write_used[0] & (write_addrs[26 -: 20] == head_tile);
+  assign tile_match[1] = write_used[1] & (write_addrs[27+26 -: 20] == head_tile);
+  assign tile_match[2] = write_used[2] & (write_addrs[54+26 -: 20] == head_tile);
+  assign tile_match[3] = write_used[3] & (write_addrs[81+26 -: 20] == head_tile);
+
+  // The compare is registered to keep it off the issue path. It is a cycle late only after a
+  // write push or a change of head, so the hold also covers those cycles while an entry is in use.
+  reg tile_hold;                       // head's tile in use, or the compare may be stale
+  reg previous_head;                   // read_head a cycle ago
+
+  wire head_moved = (read_head != previous_head) & any_used;
+  wire write_first = four_waiting | tile_hold | head_moved;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tile_hold <= 1'b0;
+      previous_head <= 1'b0;
+    end else begin
+      tile_hold <= (|tile_match) | write_arrives | (~read_pending & any_used);
+      previous_head <= read_head;
+    end
+  end
+
   // CHOICE
-  // A pending read always goes first. The offer passes one kept buffer, the net that the
-  // write-first revision drives instead.
+  // A pending read goes first unless the rule above holds it. The offer passes one kept buffer.
   wire read_offer;
 
   ssq_hook_buf u_read_offer (
-    .a (~read_empty),
+    .a (read_pending & ~write_first),
     .y (read_offer)
   );
 
