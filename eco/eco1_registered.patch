--- a/rtl/ssq_mem_arb.v
+++ b/rtl/ssq_mem_arb.v
@@ -55,13 +55,33 @@
   wire write_full = &write_used;
   wire write_empty = ~|write_used;
 
+  // WRITE FIRST, REGISTERED
+  // A read waits while a write entry in use, issued or not, lies in its 4 KB tile, since only the
+  // write response shows that the write has landed. Writes also go first once four of them wait.
+  // The offer is a flop, set to what the offer of the revision without it would be in the next
+  // cycle, so that no gate lies between flops and the offer. Only registers and the arbiter's
+  // own terms are read here, so that the revision is a local netlist edit.
+  wire        any_used = |write_used;
+  wire        four_waiting = &write_waiting;
+  wire        three_waiting = (write_waiting[0] & write_waiting[1] & (write_waiting[2] | write_waiting[3]))
+                            | (write_waiting[2] & write_waiting[3] & (write_waiting[0] | write_waiting[1]));
+  wire [19:0] head_tile = read_head ? read_entries[2*READ_BITS-1 -: 20] : read_entries[READ_BITS-1 -: 20];
+
+  wire [3:0] tile_match;
+
+  assign tile_match[0] = write_used[0] & (write_addrs[26 -: 20] == head_tile);
+  assign tile_match[1] = write_used[1] & (write_addrs[27+26 -: 20] == head_tile);
+  assign tile_match[2] = write_used[2] & (write_addrs[54+26 -: 20] == head_tile);
+  assign tile_match[3] = write_used[3] & (write_addrs[81+26 -: 20] == head_tile);
+
+  reg offer_read;                      // a read is offered this cycle, decided in the cycle before
+
   // CHOICE
-  // A pending read always goes first. The offer passes one kept buffer, the net that the
-  // write-first revision drives instead.
+  // A pending read goes first unless the rule above holds it. The offer passes one kept buffer.
   wire read_offer;
 
   ssq_hook_buf u_read_offer (
-    .a (~read_empty),
+    .a (offer_read),
     .y (read_offer)
   );
 
@@ -86,6 +106,23 @@
   wire write_take = issue_valid & serve_write & issue_ready;
   wire write_release = write_response;
 
+  // NEXT OFFER
+  // The compare is a cycle late after a write push, a change of head or a cycle with the read
+  // queue empty, so those cycles hold the next one while an entry is in use. A pop whose cycle
+  // releases the last entry holds the next cycle too, in which the manager takes no read.
+  wire head_hold = any_used & (read_empty | read_pop);
+  wire four_next = three_waiting & (write_push | four_waiting) & ~write_take;
+  wire write_first_next = (|tile_match) | write_push | head_hold | four_next;
+  wire read_pending_next = ~flush_reads & (read_push | read_count[1] | (read_count[0] & ~read_pop));
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      offer_read <= 1'b0;
+    end else begin
+      offer_read <= read_pending_next & ~write_first_next;
+    end
+  end
+
   // READ POINTERS
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
