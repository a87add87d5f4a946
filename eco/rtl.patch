diff -ru a/rtl/sgs_fetch.sv b/rtl/sgs_fetch.sv
--- a/rtl/sgs_fetch.sv
+++ b/rtl/sgs_fetch.sv
@@ -49,10 +49,14 @@
   localparam int BUFFER_SLOT_WIDTH = $clog2(BUFFER_SLOTS);
   localparam int ENTRY_WIDTH = 2 + 1 + 32 + LOCAL_ADDR_WIDTH;
 
-  // The next command's list may hold at most NEXT_SLOTS buffer slots while an
-  // older list is still being read, so the older list always keeps the others
-  // and the classifier can never wait on a list that has no room.
+  // The next command's list may hold one buffer slot while an older list is
+  // still being read, and a second one once the classifier's command has less
+  // than TAIL_BYTES left. A long list so keeps three slots, while near its end
+  // the second slot hides the command boundary and keeps the older reader from
+  // reading past a list end that it has not seen yet. The older list always
+  // keeps two slots, so the classifier can never wait on a list without room.
   localparam int NEXT_SLOTS = 2;
+  localparam int TAIL_BYTES = 65536;
 
   localparam logic [1:0] KIND_DATA = 2'd0;
   localparam logic [1:0] KIND_LAST = 2'd1;
@@ -378,8 +382,16 @@
     end
   end
 
+  logic class_active;
+  logic [31:0] class_remain;
+  logic class_tail;
+  logic [2:0] next_limit;
+
+  assign class_tail = class_active && class_remain < 32'(TAIL_BYTES);
+  assign next_limit = class_tail ? 3'(NEXT_SLOTS) : 3'd1;
+
   assign room = !arvalid_q && burst_count_q != 3'(BURSTS) && slot_free;
-  assign next_first = both_valid && reader_ready[next] && ahead_count < 3'(NEXT_SLOTS);
+  assign next_first = both_valid && reader_ready[next] && ahead_count < next_limit;
   assign issue_reader = next_first ? next : current;
   assign issue = room && (next_first || reader_ready[current]);
 
@@ -529,7 +541,6 @@
   end
 
   // element buffer: one slot of eight entries a burst
-  logic class_active;
   logic [QUEUE_POINTER_WIDTH-1:0] class_tag;
   logic head_valid;
   logic [ENTRY_WIDTH-1:0] head_data;
@@ -596,6 +607,7 @@
     .class_status    (class_status),
     .active          (class_active),
     .active_tag      (class_tag),
+    .active_remain   (class_remain),
     .end_valid       (end_valid),
     .end_tag         (end_tag),
     .busy            (classify_busy)
diff -ru a/rtl/sgs_fetch_classify.sv b/rtl/sgs_fetch_classify.sv
--- a/rtl/sgs_fetch_classify.sv
+++ b/rtl/sgs_fetch_classify.sv
@@ -29,6 +29,7 @@
 
   output logic                        active,
   output logic [3:0]                  active_tag,
+  output logic [31:0]                 active_remain,
   output logic                        end_valid,
   output logic [3:0]                  end_tag,
   output logic                        busy
@@ -185,6 +186,7 @@
 
   assign active = active_q;
   assign active_tag = tag_q;
+  assign active_remain = remain_q;
   assign end_valid = end_valid_q;
   assign end_tag = end_tag_q;
   assign busy = active_q || out_valid_q || end_valid_q;
