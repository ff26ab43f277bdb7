diff --git a/model/bru_model.py b/model/bru_model.py
index de1fe92..fde28ee 100644
--- a/model/bru_model.py
+++ b/model/bru_model.py
@@ -12,8 +12,10 @@ REPORTS_NOT_LIVE = 5
 WRITES_DROPPED = 6
 REQUESTS_REFUSED = 7
 COUNTER_CLEAR = 8
+RECOVERY_CYCLES = 9
 
-COUNTERS = range(RECOVERIES, REQUESTS_REFUSED + 1)
+COUNTERS = (RECOVERIES, REPLACED, MISPREDICTS_DROPPED, REPORTS_NOT_LIVE, WRITES_DROPPED, REQUESTS_REFUSED,
+            RECOVERY_CYCLES)
 ALL_TAGS = (1 << NUM_TAGS) - 1
 LIMIT_MASK = 0x7F
 
@@ -290,6 +292,7 @@ class BruModel:
             REPORTS_NOT_LIVE: events.not_live,
             WRITES_DROPPED: int(events.write_dropped),
             REQUESTS_REFUSED: int(events.refused),
+            RECOVERY_CYCLES: int(self.in_progress()),
         }
         for address in COUNTERS:
             if counter_clear:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 4df4b6e..955e356 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -916,6 +916,7 @@ def replace(seed):
     rng = case.rng
     core.power_on()
     core.fill(18)
+    count = read_cycles(core)
     for selection in range(3, 12):
         ordered = eligible(core, 14)
         first = ordered[9]
@@ -925,6 +926,9 @@ def replace(seed):
         if selection == 2 and script[0][0][0] == script[0][1][0]:
             script[0][1] = ((script[0][0][0] + 1) % LINKS, second.tag, True)
         play(core, script, selection + 14)
+        # the first window counts up to the replacement's selection, and the replacement eight more
+        count += min(selection - 2, 8) + 8
+        assert read_cycles(core) == count, selection
     for chain in range(3):
         ordered = eligible(core, 16, keep=24)
         script = {}
@@ -936,6 +940,9 @@ def replace(seed):
                 link = (script[step][0][0] + 1 + rng.randrange(LINKS - 1)) % LINKS
                 script[step].append((link, younger.tag, True))
         play(core, script, 26, keep=24)
+        # eleven replacements in a row, then the last one's full window
+        count += 11 + 8
+        assert read_cycles(core, keep=24) == count, chain
     # an older mispredict on the other side of a wrap of the ROB index, one cycle later or in the same
     # cycle on a higher link
     for wrap, same_cycle in ((512, False), (0, False), (512, True), (0, True)):
@@ -953,11 +960,44 @@ def replace(seed):
         else:
             script = {0: [(rng.randrange(LINKS), younger.tag, True)], 1: [(rng.randrange(LINKS), older.tag, True)]}
         play(core, script, 16, keep=24)
+    link_seven_pairs(core)
     sweep(core)
     read_all(core, bru.COUNTERS)
     return case
 
 
+def link_seven_pairs(core):
+    """Mispredicts on link 7 and on each other link in one cycle, both with wrap bit 0, link 7 older or
+    younger; against links 0 and 6 also replacing a younger recovery in progress."""
+    case = core.case
+    rng = case.rng
+    core.resolve_all(per_cycle=4)
+    core.wait_recovery_end()
+    base = core.count + 20
+    base += (32 - base) % 1024
+    core.count = base
+    core.fill(10)
+    for other_link in range(LINKS - 1):
+        for seven_older in (True, False):
+            for in_window in ((False, True) if other_link in (0, 6) else (False,)):
+                ordered = eligible(core, 14, keep=24)
+                older, younger = ordered[3], ordered[8]
+                assert older.count % 1024 < younger.count % 1024 < 512
+                seven, other = (older, younger) if seven_older else (younger, older)
+                # the pair must be ordered the other way if link 7 read its wrap bit as 1
+                assert bru.older(seven.count % 1024 | 512, other.count % 1024) != seven_older
+                pair = [(7, seven.tag, True), (other_link, other.tag, True)]
+                offset = 3 if in_window else 0
+                script = {offset: pair}
+                if in_window:
+                    script[0] = [(rng.randrange(LINKS), ordered[12].tag, True)]
+                first = case.n
+                play(core, script, offset + 16, keep=24)
+                events = case.events[first + offset + 2]
+                assert events.selection == ("replace" if in_window else "start"), events.selection
+                assert events.candidate.tag == older.tag
+
+
 def same_rob(seed):
     case = Case("same_rob", seed)
     core = Core(case, latency=(200, 300))
@@ -1050,11 +1090,40 @@ def predicted_access(case, request):
     return first_core_edge_after(reg_edge(request.start + 1)) + 1
 
 
+def wait_busy(core, request, keep=20):
+    """wait_op with takes and correct reports going on."""
+    case = core.case
+    while request.cycle is None or reg_edge(request.ack_last + 7) > core_edge(case.n):
+        core.busy(keep=keep)
+
+
+def recover_at(core, selection, keep=20, selection_kind="start"):
+    """Takes and correct reports up to a mispredict of a middle-aged branch, selected in the cycle given."""
+    case = core.case
+    while case.n < selection - 2:
+        core.busy(keep=keep)
+    assert case.n == selection - 2, "selection cycle %d already passed at %d" % (selection, case.n)
+    ready = core.ready()
+    assert len(ready) >= 3, "no branch to mispredict at %d" % case.n
+    branch = ready[len(ready) // 2]
+    branch.resolved = True
+    core.busy([core.report(case.rng.randrange(LINKS), branch.tag, True)], keep=keep)
+    core.busy(keep=keep)
+    events = core.busy(keep=keep)
+    assert events.selection == selection_kind and events.candidate.tag == branch.tag, (events.selection, selection)
+
+
+def read_cycles(core, keep=20):
+    request = core.case.csr(False, bru.RECOVERY_CYCLES, exact=True)
+    wait_busy(core, request, keep)
+    return request.value
+
+
 def core_reset(seed):
     case = Case("core_reset", seed)
     core = Core(case, long_share=0.1)
     core.power_on()
-    read_all(core, range(9))
+    read_all(core, range(10))
     traffic = Traffic(core, take=0.9, mispredict=0.15, replace=0.5, wrong_path=0.1,
                       not_live=0.05, older_needed=6, low=16, high=30)
     wait_op(core, case.csr(True, bru.TAG_LIMIT, NUM_TAGS - 1), traffic)
@@ -1065,7 +1134,7 @@ def core_reset(seed):
         traffic.cycle()
     reset_core(core, 3, traffic)
     first_cycle_access(core)
-    read_all(core, [2, 3, 4, 5, 6, 7, 1, 0])
+    read_all(core, [2, 3, 4, 5, 6, 7, 9, 1, 0])
     traffic.run(150)
 
     # one-cycle pulse while clears are in flight
@@ -1082,6 +1151,21 @@ def core_reset(seed):
     first_cycle_access(core, reports=8)
     traffic.run(120)
 
+    # reset in a recovery window, with a read of RECOVERY_CYCLES that waits for its end
+    request = case.csr(False, bru.RECOVERY_CYCLES, exact=True)
+    wait_op(core, request, traffic)
+    assert request.value
+    while core.model.since_selection != 3:
+        traffic.cycle()
+    request = case.csr(False, bru.RECOVERY_CYCLES, exact=True)
+    first = case.n + 18
+    assert case.n + 2 <= predicted_access(case, request) < first
+    reset_core(core, 16, traffic)
+    first_cycle_access(core)
+    wait_op(core, request, traffic)
+    assert request.cycle == first and request.value == 0
+    traffic.run(60)
+
     # one cycle in reset at each step of a recovery, from the cycle before the selection on
     for phase in range(-1, 6):
         traffic.run(40)
@@ -1106,7 +1190,7 @@ def core_reset(seed):
         core.cycle([core.report(5, tag, True)], take=True)
     core.resolve_all()
     core.wait_recovery_end()
-    read_all(core, [bru.RECOVERIES, bru.REQUESTS_REFUSED, bru.REPORTS_NOT_LIVE])
+    read_all(core, [bru.RECOVERIES, bru.REQUESTS_REFUSED, bru.REPORTS_NOT_LIVE, bru.RECOVERY_CYCLES])
     return case
 
 
@@ -1162,6 +1246,19 @@ def reg_reset_short(seed):
             traffic.cycle()
         case.set_reg_reset(request.ack_first + delay, request.ack_first + delay + 1)
         wait_op(core, request, traffic)
+
+    # recoveries before, across and after a reset leave RECOVERY_CYCLES counting, read in the first cycle
+    # after the reset in a fourth window
+    count = read_cycles(core)
+    start = case.reg_now() + 2
+    case.set_reg_reset(start, start + 3)
+    request = case.csr(False, bru.RECOVERY_CYCLES, start=start + 6, exact=True)
+    access = predicted_access(case, request)
+    fall = first_core_edge_after(reg_edge(start) + REG_PS // 2)
+    for selection in (fall - 4, fall + 8, fall + 20, access - 4):
+        recover_at(core, selection)
+    wait_busy(core, request)
+    assert request.cycle == access and request.value == count + 3 * 8 + 3
     core.resolve_all()
     core.wait_recovery_end()
     wait_op(core, case.csr(False, bru.RECOVERIES))
@@ -1314,12 +1411,12 @@ def registers(seed):
         wait_op(core, case.csr(True, address, 0xFFFFFFFE if address == bru.COUNTER_CLEAR else 0xFFFFFFFF))
     core.resolve_all()
     core.wait_recovery_end()
-    for address in range(2, 8):
+    for address in bru.COUNTERS:
         wait_op(core, case.csr(True, address, 0))
     wait_op(core, case.csr(True, bru.COUNTER_CLEAR, 0xFFFFFFFE))
     wait_op(core, case.csr(False, bru.RECOVERIES))
     wait_op(core, case.csr(True, bru.COUNTER_CLEAR, 1))
-    for address in range(2, 8):
+    for address in bru.COUNTERS:
         wait_op(core, case.csr(False, address))
 
     # a limit below the live count keeps those tags live and stops offers above it
@@ -1379,10 +1476,56 @@ def registers(seed):
     core.cycle([core.report(0, ordered[0].tag, True)], take=False)
     core.idle(16, take=True)
     wait_op(core, request)
+    recovery_window(core)
     sweep(core)
     return case
 
 
+def recovery_window(core):
+    """RECOVERY_CYCLES read, written and cleared in chosen cycles of recovery windows, with takes and reports
+    going on."""
+    case = core.case
+    eligible(core, 14)
+
+    # reads in the selection cycle, the first and last cycles of the window and the cycle after it
+    count = read_cycles(core)
+    for offset, added in ((0, 0), (1, 0), (8, 7), (9, 8)):
+        request = case.csr(False, bru.RECOVERY_CYCLES, start=case.reg_now() + 2, exact=True)
+        recover_at(core, predicted_access(case, request) - offset)
+        wait_busy(core, request)
+        assert request.value == count + added, (offset, request.value, count)
+        count += 8
+    assert read_cycles(core) == count
+
+    # reads in the first and last cycles of a replacement's window, with the replacement three cycles into
+    # the first
+    for offset, added in ((4, 3), (11, 10)):
+        request = case.csr(False, bru.RECOVERY_CYCLES, start=case.reg_now() + 2, exact=True)
+        selection = predicted_access(case, request) - offset
+        recover_at(core, selection)
+        recover_at(core, selection + 3, selection_kind="replace")
+        wait_busy(core, request)
+        assert request.value == count + added, (offset, request.value, count)
+        count += 3 + 8
+    assert read_cycles(core) == count
+
+    # a write in the window returns the count and leaves it, though bit 0 is set as for COUNTER_CLEAR
+    request = case.csr(True, bru.RECOVERY_CYCLES, 0xFFFFFFFF, start=case.reg_now() + 2, exact=True)
+    recover_at(core, predicted_access(case, request) - 3)
+    wait_busy(core, request)
+    assert request.value == count + 2
+    count += 8
+    assert read_cycles(core) == count
+
+    # clears in the last and a middle cycle of a window, then in the selection cycle and the cycle after
+    # the window, where no recovery is in progress
+    for offset, left in ((8, 0), (4, 4), (0, 8), (9, 0)):
+        request = case.csr(True, bru.COUNTER_CLEAR, 1, start=case.reg_now() + 2, exact=True)
+        recover_at(core, predicted_access(case, request) - offset)
+        wait_busy(core, request)
+        assert read_cycles(core) == left, offset
+
+
 def clear_reuse(seed):
     case = Case("clear_reuse", seed)
     core = Core(case, latency=(400, 500))
@@ -1564,7 +1707,7 @@ def blind_request(seed):
     traffic = Traffic(core, take=0.85, mispredict=0.2, replace=0.5, wrong_path=0.1,
                       not_live=0.05, low=8, high=50, duplicates=0.7, older_needed=3)
     addresses = [bru.LIVE_COUNT, bru.REPORTS_NOT_LIVE, bru.RECOVERIES, bru.REQUESTS_REFUSED, bru.TAG_LIMIT,
-                 bru.WRITES_DROPPED, bru.MISPREDICTS_DROPPED, bru.REPLACED]
+                 bru.WRITES_DROPPED, bru.MISPREDICTS_DROPPED, bru.REPLACED, bru.RECOVERY_CYCLES]
     for block in range(12):
         traffic.run(60)
         if block == 6:
