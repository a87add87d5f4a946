--- a/tb/bench_checks.py
+++ b/tb/bench_checks.py
@@ -31,12 +31,14 @@
     "single_rate": ("single_list", [], "single_rate", "subrequests per 1000 cycles"),
     "queued_192": ("single_list", [], "queued_192", "subrequests per 1000 cycles"),
     "figure_name": ("single_list", [], "figure_name", "unknown figure"),
+    "workload_floor": ("workload", [], "workload_floor", "expected at least 4001"),
+    "floor_1k": ("single_list", [], "floor_1k", "expected at least 4001"),
     "ahead_order": ("random", [], "ahead_order", "retired after"),
     "ahead_link": ("link_guard", [], "ahead_link", "retired after"),
     "ahead_end": ("link_guard", [], "ahead_end", "retire word"),
     "ahead_reset": ("reset_core", [], "ahead_reset", "retire word"),
     "overtaking": ("aligned", ["+overtake_limit=0"], None, "later elements"),
     "alternation": ("aligned", ["+break=alternation"], None, "in a row"),
     "cmd_ready": ("reset_core", ["+ready_bound=10"], None, "cmd_ready still low"),
     "hreadyout": ("reset_ahb", ["+break=hreadyout"], None, "just after hresetn"),
     "missing": ("errors", ["+cases=build/bench/nowhere"], None, "cannot read"),
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -320,7 +320,7 @@
     case.wait(1500)
     case.op(OP_MEASURE_START)
     case.op(OP_WAIT_SUBS, commands[40])
-    case.op(OP_MEASURE_STOP, FIGURE_WORKLOAD)
+    case.op(OP_MEASURE_STOP, FIGURE_WORKLOAD, 2400)
     case.drain()
     case.op(OP_CHECK_COUNTERS)
     return case
@@ -330,32 +330,42 @@
     """One requester with one list of 256 elements of 4 KB, at a 256 B and at a 4 KB granule, and at
     256 B again with a second command queued behind it, at list latencies of 128 and 192 cycles. The
     window runs from an eighth to seven eighths of the measured command's pieces. Last, one list of
-    1 KB elements at a short list latency and without fold, so that neither the list read nor channel
-    conflicts limit it."""
+    1,536 elements of 1 KB at a short list latency and without fold, so that neither the list read nor
+    channel conflicts limit it."""
     case = Case("single_list", seed)
     case.op(OP_LIMIT, 0, 40000)
     case.sink_mode(READY_FULL, latency=(40, 100))
     case.retire_mode(READY_FULL)
     # the SoC needs 1.6 subrequests a cycle at a 256 B granule, 4 per cycle being about 2.5 times its need
-    runs = ((FIGURE_SINGLE_256, 0, ref.FOLD_RESET, 4096, 128, 0, 1600),
-            (FIGURE_SINGLE_4K, 4, ref.FOLD_RESET, 4096, 128, 0, 0),
-            (FIGURE_SINGLE_QUEUED, 0, ref.FOLD_RESET, 4096, 128, 32, 1600),
-            (FIGURE_SINGLE_QUEUED_192, 0, ref.FOLD_RESET, 4096, 192, 32, 1600),
-            (FIGURE_SINGLE_1K, 0, 0, 1024, 16, 0, 0))
-    for figure, granule, fold, length, latency, queued, floor in runs:
+    runs = ((FIGURE_SINGLE_256, 0, ref.FOLD_RESET, 256, 4096, 128, 0, 1600),
+            (FIGURE_SINGLE_4K, 4, ref.FOLD_RESET, 256, 4096, 128, 0, 0),
+            (FIGURE_SINGLE_QUEUED, 0, ref.FOLD_RESET, 256, 4096, 128, 32, 1600),
+            (FIGURE_SINGLE_QUEUED_192, 0, ref.FOLD_RESET, 256, 4096, 192, 32, 1600),
+            (FIGURE_SINGLE_1K, 0, 0, 1536, 1024, 16, 0, 4000))
+    for figure, granule, fold, elements, length, latency, queued, floor in runs:
         case.label("%d %dk %d %d" % (256 << granule, length // 1024, latency, queued))
         case.memory_mode((latency, latency))
         case.configure(granule, fold)
         commands = []
-        for count in (256, queued):
+        lists = []
+        for count in (elements, queued):
             if count:
                 command_id = case.new_id()
-                words = [ref.encode_element(data_address(command_id, element), length,
+                # the element field holds 256, so each further 256 elements move 4 KB up
+                words = [ref.encode_element(data_address(command_id, element % 256, element // 256 * 4096), length,
                                             ref.TYPE_LAST if element + 1 == count else ref.TYPE_DATA)
                          for element in range(count)]
                 list_address, _ = case.place_segments([words], offset=0)
+                lists.append(list_address)
                 commands.append(case.command(list_address, count * length, 0, command_id))
         pieces = len(case.results[commands[0]].pieces)
+
+        # the 1 KB window must hold 1,024 elements and cross 4 KB pages of its list
+        if figure == FIGURE_SINGLE_1K:
+            window = elements * 7 // 8 - elements // 8
+            pages = (lists[0] + 16 * (elements * 7 // 8) >> 12) - (lists[0] + 16 * (elements // 8) >> 12)
+            assert window >= 1024 and pages >= 4, "1 KB window of %d elements over %d pages" % (window, pages)
+
         case.op(OP_WAIT_COUNT, commands[0], pieces // 8)
         case.op(OP_MEASURE_START)
         case.op(OP_WAIT_COUNT, commands[0], pieces * 7 // 8)
@@ -386,7 +396,7 @@
     case.wait(800)
     case.op(OP_MEASURE_START)
     case.op(OP_WAIT_SUBS, commands[40])
-    case.op(OP_MEASURE_STOP, FIGURE_ALIGNED, 3995)
+    case.op(OP_MEASURE_STOP, FIGURE_ALIGNED, 4000)
     case.drain()
 
     for channel in range(8):
@@ -1282,6 +1292,12 @@
     case.expected[case.marked[name]] ^= bits
 
 
+# The floor is raised past the peak of 4,000 by adding to it rather than replacing it, so that a
+# floor missing from the program stays below the figure and its check is reported as not caught.
+def raise_floor(case, figure, amount):
+    corrupt_program(case, OP_MEASURE_STOP, lambda word: word + amount, figure)
+
+
 def add_count(case, delta):
     command_id = first_command(case, lambda line: (line >> 128) & 0xFFFFFFFF >= 2)
     count = (case.expected[command_id] >> 128) & 0xFFFFFFFF
@@ -1307,6 +1323,8 @@
                                                                FIGURE_SINGLE_QUEUED_192)),
     "figure_name": ("single_list", lambda case: corrupt_program(case, OP_MEASURE_STOP, lambda word: word | (7 << 128),
                                                                 FIGURE_SINGLE_1K)),
+    "workload_floor": ("workload", lambda case: raise_floor(case, FIGURE_WORKLOAD, 1601)),
+    "floor_1k": ("single_list", lambda case: raise_floor(case, FIGURE_SINGLE_1K, 1)),
     "ahead_order": ("random", lambda case: flip_marked(case, "ahead_order", 1 << 64)),
     "ahead_link": ("link_guard", lambda case: flip_marked(case, "ahead_link", 1 << 64)),
     "ahead_end": ("link_guard", lambda case: flip_marked(case, "ahead_end", 1 << 36)),
