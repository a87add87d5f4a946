--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -300,11 +300,11 @@
 # runs
 
 def case_workload(seed):
-    """Sustained rate at a 256 B granule, list latency 128 cycles (DR-4)."""
+    """Sustained rate at a 256 B granule, list latency 140 cycles (DR-4)."""
     case = Case("workload", seed)
     case.op(OP_LIMIT, 0, 60000)
     case.label("workload")
-    case.memory_mode((128, 128))
+    case.memory_mode((140, 140))
     case.sink_mode(READY_FULL, latency=(40, 100))
     case.retire_mode(READY_FULL)
     commands = []
@@ -328,7 +328,7 @@
 
 def case_single_list(seed):
     """One requester with one list of 256 elements of 4 KB, at a 256 B and at a 4 KB granule, and at
-    256 B again with a second command queued behind it, at list latencies of 128 and 192 cycles. The
+    256 B again with a second command queued behind it, at list latencies of 140 and 210 cycles. The
     window runs from an eighth to seven eighths of the measured command's pieces. Last, one list of
     1,536 elements of 1 KB at a short list latency and without fold, so that neither the list read nor
     channel conflicts limit it."""
@@ -339,8 +339,8 @@
     # the SoC needs 1.6 subrequests a cycle at a 256 B granule, 4 per cycle being about 2.5 times its need
     runs = ((FIGURE_SINGLE_256, 0, ref.FOLD_RESET, 256, 4096, 128, 0, 1600),
             (FIGURE_SINGLE_4K, 4, ref.FOLD_RESET, 256, 4096, 128, 0, 0),
-            (FIGURE_SINGLE_QUEUED, 0, ref.FOLD_RESET, 256, 4096, 128, 32, 1600),
-            (FIGURE_SINGLE_QUEUED_192, 0, ref.FOLD_RESET, 256, 4096, 192, 32, 1600),
+            (FIGURE_SINGLE_QUEUED, 0, ref.FOLD_RESET, 256, 4096, 140, 32, 1600),
+            (FIGURE_SINGLE_QUEUED_192, 0, ref.FOLD_RESET, 256, 4096, 210, 32, 1600),
             (FIGURE_SINGLE_1K, 0, 0, 1536, 1024, 16, 0, 4000))
     for figure, granule, fold, elements, length, latency, queued, floor in runs:
         case.label("%d %dk %d %d" % (256 << granule, length // 1024, latency, queued))
