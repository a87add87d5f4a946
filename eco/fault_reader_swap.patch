deliberate test bug: the younger list reader is taken for the current one. The read-ahead count
is then taken from the wrong list and is always zero, so the older list gets every burst it can
use and the next command's list is read only once the older reader stops. Not for release.

--- a/rtl/sgs_fetch.sv
+++ b/rtl/sgs_fetch.sv
@@ -212,7 +212,7 @@
   logic both_valid;
 
   assign both_valid = &reader_valid_q;
-  assign current = both_valid ? older_q : reader_valid_q[1];
+  assign current = both_valid ? !older_q : reader_valid_q[1];
   assign next = !current;
 
   assign start_list = !both_valid && fetch_pending && !queue_zero_q[fetch_entry];
