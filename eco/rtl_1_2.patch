diff -ru a/rtl/sgs_fetch_buffer.sv b/rtl/sgs_fetch_buffer.sv
--- a/rtl/sgs_fetch_buffer.sv
+++ b/rtl/sgs_fetch_buffer.sv
@@ -129,8 +129,19 @@
   end
 
   // slot state
-  // A slot is released when its command ends, or once it is closed (burst
-  // complete or cancelled) and every entry written to it has been read.
+  // A slot is released when its command ends, once it is closed (burst
+  // complete or cancelled) and every entry written to it has been read, or as
+  // its last entry is read. Only the final beat of a burst writes the last
+  // entry and closes the slot, so the slot is closed by then, and leaving the
+  // match one cycle early lets the next slot of the command go on at once.
+  logic [SLOTS-1:0] last_read;
+
+  always_comb begin
+    for (int s = 0; s < SLOTS; s++) begin
+      last_read[s] = load && oldest_slot == SLOT_WIDTH'(s) && &read_q[s][INDEX_WIDTH-1:0];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       busy_q <= '0;
@@ -141,7 +152,7 @@
           busy_q[s] <= 1'b1;
           open_q[s] <= !alloc_closed;
         end else begin
-          if ((drop_valid && tag_q[s] == drop_tag) || (!open_q[s] && read_q[s] == fill_q[s])) begin
+          if ((drop_valid && tag_q[s] == drop_tag) || (!open_q[s] && read_q[s] == fill_q[s]) || last_read[s]) begin
             busy_q[s] <= 1'b0;
           end
           if ((write_valid && write_final && write_slot == SLOT_WIDTH'(s))
