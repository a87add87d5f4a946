--- a/tb/sgs_tb.sv
+++ b/tb/sgs_tb.sv
@@ -1304,7 +1304,10 @@
             24'd1: $display("FIGURE aligned_subrequests_per_kcycle %0d", rate);
             24'd2: $display("FIGURE single_list_subrequests_per_kcycle_256 %0d", rate);
             24'd3: $display("FIGURE single_list_subrequests_per_kcycle_4k %0d", rate);
-            default: $display("FIGURE single_list_subrequests_per_kcycle_256_queued %0d", rate);
+            24'd4: $display("FIGURE single_list_subrequests_per_kcycle_256_queued %0d", rate);
+            24'd5: $display("FIGURE single_list_subrequests_per_kcycle_256_queued_192 %0d", rate);
+            24'd6: $display("FIGURE single_list_subrequests_per_kcycle_1k %0d", rate);
+            default: fail($sformatf("program word %0d: unknown figure %0d", pc, argument));
           endcase
           measuring = 1'b0;
           $display("%0d subrequests in %0d cycles, %0.2f list reads outstanding on average",
--- a/tb/bench_checks.py
+++ b/tb/bench_checks.py
@@ -29,6 +29,12 @@
     "latency": ("latency", ["+latency_limit=2"], None, "completion-to-retire latency"),
     "busy_latency": ("latency", ["+busy_bank_latency=12"], None, "with its bank busy"),
     "single_rate": ("single_list", [], "single_rate", "subrequests per 1000 cycles"),
+    "queued_192": ("single_list", [], "queued_192", "subrequests per 1000 cycles"),
+    "figure_name": ("single_list", [], "figure_name", "unknown figure"),
+    "ahead_order": ("random", [], "ahead_order", "retired after"),
+    "ahead_link": ("link_guard", [], "ahead_link", "retired after"),
+    "ahead_end": ("link_guard", [], "ahead_end", "retire word"),
+    "ahead_reset": ("reset_core", [], "ahead_reset", "retire word"),
     "overtaking": ("aligned", ["+overtake_limit=0"], None, "later elements"),
     "alternation": ("aligned", ["+break=alternation"], None, "in a row"),
     "cmd_ready": ("reset_core", ["+ready_bound=10"], None, "cmd_ready still low"),
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -61,6 +61,8 @@
 FIGURE_SINGLE_256 = 2
 FIGURE_SINGLE_4K = 3
 FIGURE_SINGLE_QUEUED = 4
+FIGURE_SINGLE_QUEUED_192 = 5
+FIGURE_SINGLE_1K = 6
 
 
 def data_address(command_id, element, offset=0, marker=ref.MARK_NORMAL):
@@ -80,6 +82,7 @@
         self.results = {}
         self.next_id = 1
         self.cursor = LIST_START
+        self.marked = {}
 
     # program
     def op(self, code, arg=0, data=0):
@@ -325,27 +328,33 @@
 
 def case_single_list(seed):
     """One requester with one list of 256 elements of 4 KB, at a 256 B and at a 4 KB granule, and at
-    256 B again with a second command queued behind it. The workload's list latency and the same kind
-    of window are used: from an eighth to seven eighths of the measured command's pieces."""
+    256 B again with a second command queued behind it, at list latencies of 128 and 192 cycles. The
+    window runs from an eighth to seven eighths of the measured command's pieces. Last, one list of
+    1 KB elements at a short list latency and without fold, so that neither the list read nor channel
+    conflicts limit it."""
     case = Case("single_list", seed)
-    case.op(OP_LIMIT, 0, 30000)
-    case.memory_mode((128, 128))
+    case.op(OP_LIMIT, 0, 40000)
     case.sink_mode(READY_FULL, latency=(40, 100))
     case.retire_mode(READY_FULL)
     # the SoC needs 1.6 subrequests a cycle at a 256 B granule, 4 per cycle being about 2.5 times its need
-    for granule, figure, queued, floor in ((0, FIGURE_SINGLE_256, 0, 1600), (4, FIGURE_SINGLE_4K, 0, 0),
-                                           (0, FIGURE_SINGLE_QUEUED, 32, 1600)):
-        case.label("single %d %d" % (256 << granule, queued))
-        case.configure(granule, ref.FOLD_RESET)
+    runs = ((FIGURE_SINGLE_256, 0, ref.FOLD_RESET, 4096, 128, 0, 1600),
+            (FIGURE_SINGLE_4K, 4, ref.FOLD_RESET, 4096, 128, 0, 0),
+            (FIGURE_SINGLE_QUEUED, 0, ref.FOLD_RESET, 4096, 128, 32, 1600),
+            (FIGURE_SINGLE_QUEUED_192, 0, ref.FOLD_RESET, 4096, 192, 32, 1600),
+            (FIGURE_SINGLE_1K, 0, 0, 1024, 16, 0, 0))
+    for figure, granule, fold, length, latency, queued, floor in runs:
+        case.label("%d %dk %d %d" % (256 << granule, length // 1024, latency, queued))
+        case.memory_mode((latency, latency))
+        case.configure(granule, fold)
         commands = []
         for count in (256, queued):
             if count:
                 command_id = case.new_id()
-                words = [ref.encode_element(data_address(command_id, element), 4096,
+                words = [ref.encode_element(data_address(command_id, element), length,
                                             ref.TYPE_LAST if element + 1 == count else ref.TYPE_DATA)
                          for element in range(count)]
                 list_address, _ = case.place_segments([words], offset=0)
-                commands.append(case.command(list_address, count * 4096, 0, command_id))
+                commands.append(case.command(list_address, count * length, 0, command_id))
         pieces = len(case.results[commands[0]].pieces)
         case.op(OP_WAIT_COUNT, commands[0], pieces // 8)
         case.op(OP_MEASURE_START)
@@ -563,6 +572,31 @@
         random_command(case, rng)
     case.drain()
     case.op(OP_CHECK_COUNTERS)
+
+    # Commands queued back to back, so that each list is read ahead behind the one before it. The
+    # totals end the lists inside an element, on an element boundary, at the last element or short
+    # of it, and elements of the same command that must not be used follow the last element.
+    case.label("ahead order")
+    case.configure(0, ref.FOLD_RESET)
+    case.memory_mode((80, 140))
+    case.sink_mode(READY_FULL, latency=(4, 40))
+    for index in range(20):
+        command_id = case.new_id()
+        count = rng.randint(9, 24)
+        lengths = [rng.randint(64, 2500) for _ in range(count)]
+        words = [ref.encode_element(data_address(command_id, element, rng.randrange(0, 1 << 12)), length,
+                                    ref.TYPE_LAST if element + 1 == count else ref.TYPE_DATA)
+                 for element, length in enumerate(lengths)]
+        words += [ref.encode_element(data_address(command_id, 200 + element), 512, ref.TYPE_DATA)
+                  for element in range(8)]
+        list_address, _ = case.place_segments(split_evenly(words, rng.choice((1, 2, 3))))
+        end = rng.randrange(count)
+        total = rng.choice((sum(lengths), sum(lengths[:end + 1]), sum(lengths[:end]) + rng.randint(1, lengths[end]),
+                            sum(lengths) + rng.randint(1, 3000)))
+        case.command(list_address, total, 1 + index % 2, command_id)
+        case.marked.setdefault("ahead_order", command_id)
+    case.drain()
+    case.op(OP_CHECK_COUNTERS)
     return case
 
 
@@ -648,6 +682,25 @@
     case.ahb_check(ref.REG_GRANULE, 3)
     case.ahb_check(ref.REG_CFG_STATUS, 1, 1)
     case.op(OP_CHECK_COUNTERS)
+
+    # core_rst_n while the next command's list is read ahead behind a long list: with its read
+    # address sent, while its beats arrive, and while its slot waits full
+    case.configure(0, ref.FOLD_RESET)
+    case.memory_mode((40, 40))
+    case.sink_mode(READY_FULL, latency=(4, 40))
+    case.retire_mode(READY_RANDOM, percent=70)
+    for delay in (0, 3, 8, 20, 38, 42, 46, 60, 120):
+        case.label("ahead reset %d" % delay)
+        case.simple([(4096, 0, ref.MARK_NORMAL)] * 32, requester=delay % 16)
+        case.simple([(1500, 0x40, ref.MARK_NORMAL)] * 12, requester=(delay + 1) % 16, segments=2)
+        case.op(OP_WAIT_ACCEPTED)
+        case.wait(delay)
+        case.reset_core(8)
+        first = case.simple([(2000, 0x80, ref.MARK_NORMAL)] * 10, requester=(delay + 2) % 16, segments=2)
+        case.marked.setdefault("ahead_reset", first)
+        traffic(case, rng, 3)
+        case.drain()
+        case.op(OP_CHECK_COUNTERS)
     return case
 
 
@@ -1054,7 +1107,7 @@
 def case_link_guard(seed):
     """Runs of elements that carry no bytes, links and zero-length data elements alike."""
     case = Case("link_guard", seed)
-    case.op(OP_LIMIT, 0, 16000)
+    case.op(OP_LIMIT, 0, 30000)
     case.sink_mode(READY_FULL, latency=(4, 20))
     case.memory_mode((4, 16))
     case.retire_mode(READY_FULL)
@@ -1104,9 +1157,107 @@
     case.simple([(700, 0x30, ref.MARK_NORMAL)], requester=5)
     case.drain()
     case.op(OP_CHECK_COUNTERS)
+
+    # Each list is read ahead behind a long one and meets a link while it holds its read-ahead
+    # slots. A short list that ends in its first burst follows it.
+    case.label("ahead link")
+    case.configure(0, ref.FOLD_RESET)
+    case.memory_mode((40, 60))
+    for before, skip, hops, page_end in ((0, 0, 1, False), (1, 1, 1, False), (5, 0, 2, False), (7, 1, 1, True),
+                                         (3, 0, 2, True), (2, 1, 3, False)):
+        case.simple([(4096, 0, ref.MARK_NORMAL)] * 32, requester=6)
+        command_id = case.new_id()
+        list_address, total = ahead_link_list(case, command_id, before, skip, hops, page_end)
+        case.command(list_address, total, 7, command_id)
+        case.marked.setdefault("ahead_link", command_id)
+        command_id = case.new_id()
+        case.command(ended_list(case, command_id, 2, 16), 3 * 1000, 7, command_id)
+    case.drain()
+
+    # The link ends a page, so the first burst is short and the reader still has room when the
+    # link takes effect.
+    for latency in (1, 2, 3, 4, 8):
+        case.memory_mode((latency, latency))
+        for before in range(4):
+            command_id = case.new_id()
+            case.command(ended_list(case, command_id, 0, 16), 1000, 7, command_id)
+            command_id = case.new_id()
+            list_address, total = ahead_link_list(case, command_id, before, before % 2, 1, False, True)
+            case.command(list_address, total, 7, command_id)
+    case.drain()
+    case.op(OP_CHECK_COUNTERS)
+
+    # Each command ends early in a long list while later bursts of that list are outstanding, with
+    # the next command queued behind it. A failing beat after the end must not count.
+    case.label("ahead end")
+    case.memory_mode((48, 64))
+    rng = case.random
+    for index, (end, mode, error) in enumerate(((0, "last", 1), (1, "total", None), (5, "inside", 2), (7, "last", 1),
+                                                (8, "total", 3), (12, "inside", None), (15, "short", 1),
+                                                (23, "last", 4))):
+        command_id = case.new_id()
+        lengths = [rng.randint(200, 3000) for _ in range(32)]
+        words = [ref.encode_element(data_address(command_id, element), length,
+                                    ref.TYPE_LAST if element == end and mode in ("last", "short") else ref.TYPE_DATA)
+                 for element, length in enumerate(lengths)]
+        list_address, _ = case.place_segments([words])
+        total = {"last": sum(lengths[:end + 1]), "total": sum(lengths[:end + 1]),
+                 "inside": sum(lengths[:end]) + lengths[end] // 2, "short": sum(lengths[:end + 1]) + 4096}[mode]
+        if error is not None:
+            case.memory.error_beats.add(((list_address + 16 * end) & ~31) + 32 * error)
+        case.command(list_address, total, 8 + index % 2, command_id)
+        case.marked.setdefault("ahead_end", command_id)
+    case.simple([(1000, 0x40, ref.MARK_NORMAL)] * 4, requester=8)
+    case.drain()
+    case.op(OP_CHECK_COUNTERS)
     return case
 
 
+def ahead_link_list(case, command_id, before, skip, hops, page_end, link_ends_page=False):
+    """A list whose first burst holds `before` data elements and a link. The link leads through
+    hops - 1 segments that hold only a link to a segment of three data elements, the third a last
+    element. Each link target lies skip elements into its beat, or with page_end in the last element
+    of a 4 KB page. With link_ends_page the first segment ends its page at the link. Elements of the
+    same command that must not be used fill each segment after its link or last element, and a
+    reserved element fills the skipped entry of a beat. Returns the list address and the total length."""
+    if link_ends_page:
+        region = case.allocate(0x1000 + 16 * 40)
+        starts = [((region >> 12) + 1 << 12) - 16 * (before + 1)]
+    else:
+        starts = [case.allocate(16 * 40)]
+    for _ in range(hops):
+        if page_end:
+            region = case.allocate(0x1000 + 16 * 40)
+            starts.append(((region >> 12) + 1 << 12) - 16)
+        else:
+            starts.append(case.allocate(16 * 40, 16 * skip))
+    lengths = []
+    for hop, start in enumerate(starts):
+        if start % 32:
+            case.memory.write_element(start - 16, ref.encode_element(0, 0, ref.TYPE_RESERVED))
+        count = before if hop == 0 else (3 if hop == hops else 0)
+        words = []
+        for index in range(count):
+            lengths.append(300 + 100 * len(lengths))
+            kind = ref.TYPE_LAST if hop == hops and index + 1 == count else ref.TYPE_DATA
+            words.append(ref.encode_element(data_address(command_id, len(lengths) - 1), lengths[-1], kind))
+        if hop < hops:
+            words.append(ref.encode_element(starts[hop + 1], case.random.getrandbits(32), ref.TYPE_LINK))
+        while len(words) < 40:
+            words.append(ref.encode_element(data_address(command_id, 100 + len(words)), 256, ref.TYPE_DATA))
+        for index, word in enumerate(words):
+            case.memory.write_element(start + 16 * index, word)
+    return starts[0], sum(lengths)
+
+
+def ended_list(case, command_id, last, count):
+    """A list of count data elements of 1000 bytes, of which the one at index last is a last element."""
+    words = [ref.encode_element(data_address(command_id, element), 1000,
+                                ref.TYPE_LAST if element == last else ref.TYPE_DATA) for element in range(count)]
+    list_address, _ = case.place_segments([words])
+    return list_address
+
+
 def first_command(case, test=lambda line: True):
     for command_id in sorted(case.expected):
         if test(case.expected[command_id]):
@@ -1114,9 +1265,9 @@
     raise ValueError("no command to corrupt in run %s" % case.name)
 
 
-def corrupt_program(case, code, change):
+def corrupt_program(case, code, change, argument=None):
     for index, word in enumerate(case.program):
-        if word >> 152 == code:
+        if word >> 152 == code and (argument is None or (word >> 128) & 0xFFFFFF == argument):
             case.program[index] = change(word)
             return
     raise ValueError("run %s has no operation %#x" % (case.name, code))
@@ -1127,6 +1278,10 @@
     case.expected[command_id] ^= bits
 
 
+def flip_marked(case, name, bits):
+    case.expected[case.marked[name]] ^= bits
+
+
 def add_count(case, delta):
     command_id = first_command(case, lambda line: (line >> 128) & 0xFFFFFFFF >= 2)
     count = (case.expected[command_id] >> 128) & 0xFFFFFFFF
@@ -1148,6 +1303,14 @@
     "register": ("errors", lambda case: corrupt_program(case, OP_AHB_CHECK, lambda word: word ^ 1)),
     "throughput": ("workload", lambda case: corrupt_program(case, OP_MEASURE_STOP, lambda word: word | 9999)),
     "single_rate": ("single_list", lambda case: corrupt_program(case, OP_MEASURE_STOP, lambda word: word | 9999)),
+    "queued_192": ("single_list", lambda case: corrupt_program(case, OP_MEASURE_STOP, lambda word: word | 9999,
+                                                               FIGURE_SINGLE_QUEUED_192)),
+    "figure_name": ("single_list", lambda case: corrupt_program(case, OP_MEASURE_STOP, lambda word: word | (7 << 128),
+                                                                FIGURE_SINGLE_1K)),
+    "ahead_order": ("random", lambda case: flip_marked(case, "ahead_order", 1 << 64)),
+    "ahead_link": ("link_guard", lambda case: flip_marked(case, "ahead_link", 1 << 64)),
+    "ahead_end": ("link_guard", lambda case: flip_marked(case, "ahead_end", 1 << 36)),
+    "ahead_reset": ("reset_core", lambda case: flip_marked(case, "ahead_reset", 1 << 33)),
     "stream": ("aligned", lambda case: corrupt_program(case, OP_EXPECT_STREAM, lambda word: word | 100000)),
     "waiting": ("retire_order", lambda case: corrupt_program(case, OP_EXPECT_WAITING,
                                                              lambda word: word & ~(0xFFFFFF << 128) | (1 << 128))),
