Testbench, reference model and case generator of the DUPLICATES register, release 1.2

--- a/model/ctt_model.py
+++ b/model/ctt_model.py
@@ -63,6 +63,8 @@
 RING_ID_SLICE = 0x43540001
 TIMEOUT_RESET = 8
 TICK_PERIOD_RESET = 256
+REG_DUPLICATES = 2
+COUNT_LIMIT = 0xFFFF
 
 # ==========================================================================
 # Field packing
@@ -218,10 +220,25 @@
         self.free = deque(range(CONTEXTS))
         self.contexts = [None] * CONTEXTS
         self.scratch = 0
+        self.dup_capsules = 0
+        self.dup_completions = 0
 
     def contexts_in_use(self):
         return CONTEXTS - len(self.free)
 
+    def count_response(self, status):
+        if status == DUP_CAPSULE:
+            self.dup_capsules = min(self.dup_capsules + 1, COUNT_LIMIT)
+        elif status == DUP_COMPLETION:
+            self.dup_completions = min(self.dup_completions + 1, COUNT_LIMIT)
+
+    def duplicates(self):
+        return (self.dup_completions << 16) | self.dup_capsules
+
+    def clear_duplicates(self):
+        self.dup_capsules = 0
+        self.dup_completions = 0
+
     def _find(self, local_queue, cid, live):
         for position in candidates(local_queue, cid):
             entry = self.tags.get(position)
@@ -387,6 +404,8 @@
     def _respond(self, outputs, stream, cls, status, event, offset=0, source=None):
         word = response_word(status, event["queue"], event["cid"], offset)
         outputs.append(Output("rsp", word, stream=stream, cls=cls, source=source))
+        if cls < SLICES:
+            self.slices[cls].count_response(status)
 
     def _leave(self, outputs, leaving):
         for entry in leaving:
@@ -512,7 +531,7 @@
         if 1 <= node <= SLICES:
             slice_ = self.slices[node - 1]
             values = {0: RING_ID_SLICE + node - 1, 1: slice_.contexts_in_use(),
-                      3: slice_.scratch}
+                      REG_DUPLICATES: slice_.duplicates(), 3: slice_.scratch}
             return values.get(register, 0)
         return None
 
@@ -526,6 +545,8 @@
                 self.scratch = value & 0xFFFFFFFF
         elif 1 <= node <= SLICES and register == 3:
             self.slices[node - 1].scratch = value & 0xFFFFFFFF
+        elif 1 <= node <= SLICES and register == REG_DUPLICATES:
+            self.slices[node - 1].clear_duplicates()
 
     def clone(self):
         return copy.deepcopy(self)
@@ -562,6 +583,14 @@
         response_word(DUP_COMPLETION, 5, 0x1234)
     assert tracker.event(HOST, segment_word(5, 0x1234, 0, 4))[0].word == \
         response_word(UNKNOWN, 5, 0x1234)
+    assert tracker.ring_read(2, REG_DUPLICATES) == 0x0001_0001
+    tracker.ring_write(2, 1, 0)
+    assert tracker.ring_read(2, REG_DUPLICATES) == 0x0001_0001
+    tracker.ring_write(2, REG_DUPLICATES, 0x1234)
+    assert tracker.ring_read(2, REG_DUPLICATES) == 0
+    for _ in range(COUNT_LIMIT + 2):
+        tracker.slices[1].count_response(DUP_COMPLETION)
+    assert tracker.ring_read(2, REG_DUPLICATES) == COUNT_LIMIT << 16
     print("ctt_model self test passed")
 
 
--- a/model/scenario.py
+++ b/model/scenario.py
@@ -29,6 +29,7 @@
 OP_END = 0
 OP_EVENT = 1
 OP_BARRIER = 2
+OP_REPEAT = 3
 
 C_END = 0
 C_BARRIER = 1
@@ -50,6 +51,8 @@
 R_BARRIER = 2
 R_WAIT = 3
 R_WAIT_READY = 4
+R_ALIGN = 5
+R_SWEEP = 6
 
 RESET_CORE = 1
 RESET_RING = 2
@@ -131,10 +134,29 @@
         self.estimate += 1 + (gap or 0)
         return index
 
-    def net(self, word, gap=0, at=None, dep=None, auto=True):
+    def net(self, word, gap=0, at=None, dep=None, auto=True, repeat=1):
         """Offer a network event; dep is a host item that goes first."""
+        if repeat > 1:
+            assert gap == 0 and at is None and dep is None and auto
+            return self.net_group([word], repeat)
         return self._event(NET, word, gap, at, dep, auto)
 
+    def net_group(self, words, repeat):
+        """Offer the network events of words in order, the whole group repeat times.
+
+        Each event of the group must give exactly one response, the same in
+        every round, so that the bench can expect the group's responses as
+        one repeated list.
+        """
+        assert 1 <= repeat < 1 << 19 and 1 <= len(words) < 1 << 12
+        self.net_items.append({"op": OP_REPEAT, "count": repeat, "length": len(words)})
+        group = (len(self.net_items), len(words), repeat)
+        for word in words:
+            index = self._event(NET, word, 0, None, None, True)
+            self.net_items[index]["group"] = group
+        self.estimate += (repeat - 1) * len(words)
+        return group[0]
+
     def host(self, word, gap=0, at=None, dep=None, auto=True):
         """Offer a host event; dep is a network item that goes first."""
         return self._event(HOST, word, gap, at, dep, auto)
@@ -143,14 +165,15 @@
     # Expectations
     # ======================================================================
 
-    def _record(self, outputs, race=0, mask=0):
+    def _record(self, outputs, race=0, mask=0, repeat=1):
         for out in outputs:
             base = {"phase": self.phase, "race": race, "mask": mask, "lossy": self.lossy}
             if out.kind == "rsp":
                 base.update(stream=out.stream, cls=out.cls,
                             source=NO_SOURCE if out.source is None else out.source,
-                            word=out.word)
+                            word=out.word, repeat=repeat, length=len(outputs))
                 self.rsp.append(base)
+                repeat = 1
             elif out.kind == "cpl":
                 base.update(latency=False,
                             source=NO_SOURCE if out.source is None else out.source,
@@ -162,12 +185,43 @@
                 base.update(word=out.word, **arm)
                 self.aborts.append(base)
 
+    def _rounds(self, model, stream, index):
+        """Outputs of an event, or of every round of the group it starts.
+
+        Returns None for a later member of a group, else the outputs of the
+        first round and the number of rounds.
+        """
+        item = (self.net_items if stream == NET else self.host_items)[index]
+        group = item.get("group")
+        if group is None:
+            return model.event(stream, item["data"], source=index, arm=item["arm"]), 1
+        first, length, repeat = group
+        if index != first:
+            return None
+        rounds = []
+        for _ in range(repeat):
+            outputs = []
+            for member in range(first, first + length):
+                outputs += model.event(NET, self.net_items[member]["data"], source=member,
+                                       arm=self.net_items[member]["arm"])
+            rounds.append(outputs)
+            if len(rounds) > 1:
+                assert [o.key() for o in outputs] == [o.key() for o in rounds[0]], \
+                    "%s: the rounds of a group differ" % self.name
+        assert len(rounds[0]) == length and all(o.kind == "rsp" for o in rounds[0]), \
+            "%s: every event of a group must give one response" % self.name
+        assert len({o.cls for o in rounds[0]}) == 1, \
+            "%s: the responses of a group must share one sequence" % self.name
+        return rounds[0], repeat
+
     def _run(self, model, order):
         responses = {}
         completions = {}
         for stream, index in order:
-            item = (self.net_items if stream == NET else self.host_items)[index]
-            outputs = model.event(stream, item["data"], source=index, arm=item["arm"])
+            result = self._rounds(model, stream, index)
+            if result is None:
+                continue
+            outputs = result[0]
             responses[(stream, index)] = tuple(o.key() for o in outputs if o.kind == "rsp")
             for out in outputs:
                 if out.kind == "cpl":
@@ -350,9 +404,14 @@
         responses, completions = self._run(self.model, events)
         # the recorded run again, now keeping the outputs
         self.model = reference.clone()
+        grouped = any("group" in (self.net_items if stream == NET else self.host_items)[index]
+                      for stream, index in events)
+        assert not grouped or all(stream == NET for stream, _ in events), \
+            "%s: a phase with repeated groups takes no host events" % self.name
         for stream, index in events:
-            item = (self.net_items if stream == NET else self.host_items)[index]
-            self._record(self.model.event(stream, item["data"], source=index, arm=item["arm"]))
+            result = self._rounds(self.model, stream, index)
+            if result is not None:
+                self._record(result[0], repeat=result[1])
         signature = self.model.signature()
         self._check_groups(reference, events, responses)
         for order in self._merges(events):
@@ -523,13 +582,19 @@
 
     def ring_frame(self, node, write, register, data=0, allowed=(STATUS_DONE,), expect=0,
                    other=0, mask=0xFFFFFFFF, either=False, cond=None, may_lose=False,
-                   reset=0, reset_tenths=0, status=STATUS_SENT):
+                   reset=0, reset_tenths=0, status=STATUS_SENT, bounded=False, pattern=None):
         command = (node << 5) | (write << 4) | register
         status_mask = 0
         for value in allowed:
             status_mask |= 1 << value
+        if bounded:
+            # bounds and pattern
+            assert not (cond or either or reset)
+            if pattern is not None:
+                reset_tenths = pattern[0] | (pattern[1] << 4)
         self.ring_items.append({
             "op": R_FRAME, "lose": may_lose, "cond": cond is not None, "either": either,
+            "bounded": bounded,
             "command": command, "data": data & 0xFFFFFFFF, "status": status,
             "allowed": status_mask, "expect": expect & 0xFFFFFFFF, "other": other & 0xFFFFFFFF,
             "mask": mask, "ref": cond or 0, "reset": reset, "tenths": reset_tenths})
@@ -559,6 +624,18 @@
     def ring_wait_ready(self):
         self.ring_items.append({"op": R_WAIT_READY})
 
+    def ring_align(self, low_ps, high_ps):
+        """The ring list waits for a falling ring edge low_ps to high_ps after a
+        rising core edge."""
+        assert 0 <= low_ps <= high_ps < 1 << 16
+        self.ring_items.append({"op": R_ALIGN, "low": low_ps, "high": high_ps})
+        self.estimate += 1000
+
+    def ring_sweep(self, first, stride, count, offset):
+        """Pairs of frames (first + i * stride, the same + offset) of a clear sweep."""
+        self.ring_items.append({"op": R_SWEEP, "first": first, "stride": stride,
+                                "count": count, "offset": offset})
+
     def configure(self, timeout, period):
         """Write the timer registers and wait until every new arm uses them.
 
@@ -585,6 +662,9 @@
             if item["op"] == OP_BARRIER:
                 lines.append((OP_BARRIER << 124) | item["id"])
                 continue
+            if item["op"] == OP_REPEAT:
+                lines.append((OP_REPEAT << 124) | (item["length"] << 32) | item["count"])
+                continue
             dep = 0 if item["dep"] is None else item["dep"] + 1
             lines.append((OP_EVENT << 124) | (int(item["abs"]) << 123)
                          | (item["cycles"] << 112) | (dep << 96) | item["data"])
@@ -601,9 +681,15 @@
                 lines.append((R_WAIT << 188) | item["cycles"])
             elif op == R_WAIT_READY:
                 lines.append(R_WAIT_READY << 188)
+            elif op == R_ALIGN:
+                lines.append((R_ALIGN << 188) | (item["high"] << 16) | item["low"])
+            elif op == R_SWEEP:
+                lines.append((R_SWEEP << 188) | (item["offset"] << 48) | (item["stride"] << 32)
+                             | (item["first"] << 16) | item["count"])
             else:
                 lines.append((R_FRAME << 188) | (int(item["lose"]) << 187)
                              | (int(item["cond"]) << 186) | (int(item["either"]) << 185)
+                             | (int(item.get("bounded", False)) << 184)
                              | (item["command"] << 176) | (item["data"] << 144)
                              | (item["status"] << 136) | (item["allowed"] << 128)
                              | (item["expect"] << 96) | (item["other"] << 64)
@@ -615,9 +701,15 @@
     def _expect_lines(self):
         rsp = []
         for e in self.rsp:
+            repeat = e.get("repeat", 1)
+            group = 0
+            if repeat > 1:
+                assert not (e["race"] or e["lossy"])
+                group = e["length"]
             rsp.append((1 << 127) | (e["phase"] << 112) | (e["race"] << 100) | (e["mask"] << 96)
                        | (int(e["lossy"]) << 95) | (e["stream"] << 94) | (e["cls"] << 91)
-                       | (e["source"] << 75) | e["word"])
+                       | (e["source"] << 75) | ((repeat if repeat > 1 else 0) << 56)
+                       | (group << 44) | e["word"])
         cpl = []
         for e in self.cpl:
             cpl.append((1 << 191) | (e["phase"] << 176) | (e["race"] << 164) | (e["mask"] << 160)
@@ -659,7 +751,8 @@
                     handle.write("%0*x\n" % (digits, line))
 
     def summary(self):
-        events = sum(1 for i in self.net_items if i["op"] == OP_EVENT)
+        events = sum(i["group"][2] if "group" in i else 1
+                     for i in self.net_items if i["op"] == OP_EVENT)
         events_host = sum(1 for i in self.host_items if i["op"] == OP_EVENT)
         races = len({e["race"] for e in self.rsp + self.cpl + self.aborts if e["race"]})
         return ("%-12s network %5d  host %5d  responses %5d  completions %5d  aborts %5d  "
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,10 +14,11 @@
 
 from ctt_model import (g0, g1, candidates, capsule_word, segment_word, completion_word,
                        reserved_word, merge_segment, SEGMENTS, NET, HOST, CONTEXTS,
-                       REORDER_SLOTS)
+                       REORDER_SLOTS, DUP_CAPSULE, DUP_COMPLETION, UNKNOWN, INVALID,
+                       REG_DUPLICATES, COUNT_LIMIT)
 from scenario import (Scenario, OrderError, effective_timer, READY_LOW, READY_HIGH,
                       READY_RANDOM, RESET_CORE, RESET_RING, RESET_BOTH, STATUS_DONE,
-                      STATUS_NOT_READY, C_MEASURE, C_FIGURES)
+                      STATUS_NOT_READY, C_MEASURE, C_FIGURES, R_FRAME)
 
 LONG_TIMEOUT = 63
 LONG_PERIOD = 65535
@@ -1771,6 +1772,260 @@
 
 
 # ==========================================================================
+# duplicates: the DUPLICATES register of every slice
+# ==========================================================================
+
+# Clear sweep: window of the frames' falling ring edge after a rising core
+# edge, and the first and last offset of the duplicate capsule after the
+# barrier. The sweep fails if the cycle of the clear moves outside it.
+SWEEP_WINDOW_PS = (500, 540)
+SWEEP_FIRST = 15
+SWEEP_LAST = 24
+
+
+class Duplicates:
+    """Per slice, one live command with its completion in and its data still
+    out, and one finished command whose tag entry remains: the first answers
+    every capsule with DUP_CAPSULE, the second every completion with
+    DUP_COMPLETION."""
+
+    def __init__(self, sc, keys):
+        self.sc = sc
+        self.rng = sc.rng
+        self.live = []
+        self.done = []
+        for slice_number in range(4):
+            live = keys.take(slice_number)
+            done = keys.take(slice_number)
+            # the reorder entries of duplicate completions must not queue
+            # behind the live command's own entry
+            while done[0] == live[0]:
+                done = keys.take(slice_number)
+            self.live.append(live)
+            self.done.append(done)
+        self.open()
+
+    def open(self):
+        sc = self.sc
+        for slice_number in range(4):
+            live = self.live[slice_number]
+            done = self.done[slice_number]
+            sc.net(capsule_word(live[0], live[1], 1, 8))
+            sc.net(capsule_word(done[0], done[1], 0, 0))
+        sc.sync()
+        for slice_number in range(4):
+            sc.net(completion_for(self.live[slice_number], self.rng))
+            sc.net(completion_for(self.done[slice_number], self.rng))
+        sc.drain()
+
+    def capsule_word(self, slice_number):
+        live = self.live[slice_number]
+        return capsule_word(live[0], live[1], 1, 8, self.rng.randrange(1 << 52))
+
+    def completion_word(self, slice_number):
+        return completion_for(self.done[slice_number], self.rng)
+
+    def capsule(self, slice_number, **options):
+        return self.sc.net(self.capsule_word(slice_number), **options)
+
+    def completion(self, slice_number, **options):
+        return self.sc.net(self.completion_word(slice_number), **options)
+
+    def counts(self):
+        return [self.sc.model.slices[s].duplicates() for s in range(4)]
+
+    def read_all(self):
+        for node in range(1, 5):
+            self.sc.ring_read(node, REG_DUPLICATES)
+
+
+def duplicate_statuses(sc, first):
+    return [e["word"] >> 41 for e in sc.rsp[first:]]
+
+
+def build_duplicates():
+    sc = Scenario("duplicates", seed=23)
+    rng = sc.rng
+    keys = Keys(rng)
+    start(sc)
+    no_timeouts(sc)
+
+    # reset value
+    for node in range(1, 5):
+        sc.ring_read(node, REG_DUPLICATES)
+    sc.barrier()
+    dup = Duplicates(sc, keys)
+
+    # reads in traffic
+    for slices, rounds, reads in (((0, 1, 2, 3), 700, 4), ((1,), 1400, 10)):
+        first = len(sc.rsp)
+        low = dup.counts()
+        sc.barrier()
+        for number in range(rounds):
+            for slice_number in slices:
+                if number % 2 == 0:
+                    dup.capsule(slice_number)
+                else:
+                    dup.completion(slice_number)
+                if len(slices) > 1 and number % 8 == 3:
+                    stranger = keys.take(slice_number)
+                    live = dup.live[slice_number]
+                    sc.net(completion_for(stranger, rng))
+                    sc.host(segment_word(stranger[0], stranger[1], 0, 4))
+                    sc.host(segment_word(live[0], live[1], 6, 2))
+                    sc.net(segment_word(live[0], live[1], 0, 8))
+                    keys.release(stranger)
+        sc.apply()
+        statuses = set(duplicate_statuses(sc, first))
+        assert {DUP_CAPSULE, DUP_COMPLETION} <= statuses
+        assert statuses <= {DUP_CAPSULE, DUP_COMPLETION, UNKNOWN, INVALID}
+        high = dup.counts()
+        sc.ring_wait(3)
+        for _ in range(reads):
+            for slice_number in slices:
+                sc.ring_frame(slice_number + 1, 0, REG_DUPLICATES, expect=high[slice_number],
+                              other=low[slice_number], bounded=True, pattern=(1, 1))
+        sc.drain()
+        dup.read_all()
+        sc.barrier()
+
+    # writes to the other registers
+    for slice_number in range(4):
+        for _ in range(slice_number + 1):
+            dup.capsule(slice_number)
+        for _ in range(2 * slice_number + 3):
+            dup.completion(slice_number)
+    sc.drain()
+    for node in range(0, 5):
+        for register in range(16):
+            if node and register == REG_DUPLICATES:
+                continue
+            value = rng.randrange(1 << 32)
+            if node == 0 and register == 1:
+                value = LONG_TIMEOUT
+            if node == 0 and register == 2:
+                value = LONG_PERIOD
+            sc.ring_write(node, register, value)
+        dup.read_all()
+    for node in (3, 1):
+        sc.ring_write(node, REG_DUPLICATES, rng.randrange(1 << 32))
+        dup.read_all()
+    sc.barrier()
+
+    # counting after a clear
+    for slice_number in range(4):
+        dup.completion(slice_number)
+        dup.capsule(slice_number)
+    sc.drain()
+    dup.read_all()
+    sc.barrier()
+
+    # saturation of slice 3
+    # The reorder buffer frees the slots of refused completions at one in
+    # two cycles, so duplicate completions alternate with capsules.
+    sc.ring_write(4, REG_DUPLICATES, 0)
+    sc.barrier()
+    sc.net_group([dup.capsule_word(3), dup.completion_word(3)], COUNT_LIMIT - 1)
+    sc.apply()
+    sc.ring_wait(20)
+    for _ in range(8):
+        sc.ring_frame(4, 0, REG_DUPLICATES, expect=dup.counts()[3], other=0, bounded=True,
+                      pattern=(1, 1))
+    sc.drain(limit=4 * COUNT_LIMIT)
+    sc.ring_read(4, REG_DUPLICATES)
+    sc.barrier()
+    for kind in (dup.capsule, dup.completion):
+        for extra in (1, 3):
+            kind(3, repeat=extra)
+            sc.drain()
+            sc.ring_read(4, REG_DUPLICATES)
+            sc.barrier()
+    assert dup.counts()[3] == 0xFFFF_FFFF
+    sc.net_group([dup.capsule_word(3), dup.completion_word(3)], 20)
+    sc.drain()
+    dup.read_all()
+    sc.ring_write(4, REG_DUPLICATES, rng.randrange(1 << 32))
+    sc.ring_read(4, REG_DUPLICATES)
+    sc.barrier()
+    dup.completion(3)
+    sc.drain()
+    sc.ring_read(4, REG_DUPLICATES)
+    sc.barrier()
+
+    # clear against count
+    sc.ring_write(1, REG_DUPLICATES, 0)
+    sc.barrier()
+    pairs = []
+    for offset in range(SWEEP_FIRST, SWEEP_LAST + 1):
+        pair = []
+        for clear in (False, True):
+            start_item = len(sc.ring_items)
+            sc.barrier()
+            sc.ring_align(*SWEEP_WINDOW_PS)
+            sc.barrier()
+            dup.capsule(0, at=offset)
+            dup.completion(0, at=offset + 1)
+            if clear:
+                value = rng.randrange(1 << 32)
+                sc.ring_frame(1, 1, REG_DUPLICATES, data=value, expect=value)
+                sc.ring_wait(20)
+            pair.append(len(sc.ring_items) - start_item)
+            sc.ring_frame(1, 0, REG_DUPLICATES, expect=0x0001_0001, other=0, bounded=True)
+            sc.drain()
+            if not clear:
+                sc.ring_read(1, REG_DUPLICATES)
+            sc.ring_write(1, REG_DUPLICATES, 0)
+            sc.barrier()
+            pair.append(start_item)
+        pairs.append(pair)
+    first = pairs[0][1] + pairs[0][0]
+    stride = pairs[1][1] - pairs[0][1]
+    offset = pairs[0][3] + pairs[0][2] - first
+    for number, pair in enumerate(pairs):
+        assert pair[1] + pair[0] == first + number * stride
+        assert pair[3] + pair[2] == first + number * stride + offset
+        assert sc.ring_items[pair[1] + pair[0]]["op"] == R_FRAME
+    sc.ring_sweep(first, stride, len(pairs), offset)
+    sc.barrier()
+
+    # ring reset in traffic
+    sc.barrier()
+    for number in range(600):
+        slice_number = number % 4
+        if number % 8 < 4:
+            dup.capsule(slice_number)
+        else:
+            dup.completion(slice_number)
+    sc.apply()
+    sc.wait(200)
+    sc.reset(RESET_RING, length_ps=60_000)
+    sc.barrier()
+    sc.ring_wait(4)
+    sc.drain()
+    dup.read_all()
+    sc.barrier()
+
+    # core reset with counts held
+    assert all(dup.counts())
+    sc.reset(RESET_CORE)
+    sc.barrier()
+    sc.wait_ready()
+    sc.ring_wait_ready()
+    sc.barrier()
+    dup.read_all()
+    sc.barrier()
+    no_timeouts(sc)
+    dup.open()
+    dup.capsule(2)
+    dup.completion(2)
+    sc.drain()
+    dup.read_all()
+    sc.barrier()
+    sc.finish()
+    return sc
+
+
+# ==========================================================================
 # random: a mix of every event kind
 # ==========================================================================
 
@@ -1929,6 +2184,7 @@
     ("contention", build_contention),
     ("random_1", lambda: build_random(1)),
     ("random_2", lambda: build_random(2)),
+    ("duplicates", build_duplicates),
 ]
 
 
--- a/tb/ctt_tb.sv
+++ b/tb/ctt_tb.sv
@@ -32,6 +32,7 @@
 
   localparam int OP_EVENT   = 1;
   localparam int OP_BARRIER = 2;
+  localparam int OP_REPEAT  = 3;
 
   localparam int C_BARRIER     = 1;
   localparam int C_WAIT        = 2;
@@ -51,6 +52,8 @@
   localparam int R_BARRIER    = 2;
   localparam int R_WAIT       = 3;
   localparam int R_WAIT_READY = 4;
+  localparam int R_ALIGN      = 5;
+  localparam int R_SWEEP      = 6;
 
   // ========================================================================
   // Design ports
@@ -132,6 +135,8 @@
   int host_acc [STREAM_MAX];
 
   bit rsp_done   [RSP_MAX];
+  int rsp_left   [RSP_MAX];
+  int rsp_group  [RSP_MAX];
   int rsp_next   [RSP_MAX];
   bit cpl_done   [CPL_MAX];
   int cpl_next   [CPL_MAX];
@@ -347,6 +352,16 @@
   // an item is taken by a matching output
   function automatic void take(int kind, int i);
     int race;
+    if (kind == 0 && rsp_group[i] >= 0 && rsp_left[rsp_group[i]] > 1) begin
+      rsp_done[i] = 1'b1;
+      if (i + 1 >= RSP_MAX || rsp_group[i + 1] != rsp_group[i]) begin
+        rsp_left[rsp_group[i]]--;
+        for (int m = rsp_group[i]; m <= i; m++)
+          rsp_done[m] = 1'b0;
+        rsp_head[int'(rsp_mem[i][94]) * 6 + int'(rsp_mem[i][93:91])] = rsp_group[i];
+      end
+      return;
+    end
     race = item_race(kind, i);
     set_done(kind, i);
     if (race == 0) begin
@@ -448,6 +463,8 @@
     for (int i = 0; i < RSP_MAX; i++) begin
       rsp_mem[i] = '0;
       rsp_done[i] = 1'b0;
+      rsp_left[i] = 1;
+      rsp_group[i] = -1;
       rsp_next[i] = -1;
     end
     for (int i = 0; i < CPL_MAX; i++) begin
@@ -493,6 +510,12 @@
     rsp_count = 0;
     while (rsp_count < RSP_MAX && rsp_mem[rsp_count][127]) begin
       seq = int'(rsp_mem[rsp_count][94]) * 6 + int'(rsp_mem[rsp_count][93:91]);
+      // repeated groups
+      if (rsp_mem[rsp_count][74:56] != '0) begin
+        rsp_left[rsp_count] = int'(rsp_mem[rsp_count][74:56]);
+        for (int m = 0; m < int'(rsp_mem[rsp_count][55:44]) && rsp_count + m < RSP_MAX; m++)
+          rsp_group[rsp_count + m] = rsp_count;
+      end
       if (rsp_tail[seq] < 0)
         rsp_head[seq] = rsp_count;
       else
@@ -697,10 +720,10 @@
     int i;
     i = from;
     if (stream == 0) begin
-      while (i < STREAM_MAX && int'(net_mem[i][127:124]) == OP_EVENT)
+      while (i < STREAM_MAX && int'(net_mem[i][127:124]) inside {OP_EVENT, OP_REPEAT})
         i++;
     end else begin
-      while (i < STREAM_MAX && int'(host_mem[i][127:124]) == OP_EVENT)
+      while (i < STREAM_MAX && int'(host_mem[i][127:124]) inside {OP_EVENT, OP_REPEAT})
         i++;
     end
     return i;
@@ -1212,6 +1235,12 @@
 
   int net_base;
   int host_base;
+  int net_repeat;
+  int host_repeat;
+  int net_group;
+  int host_group;
+  int net_group_end;
+  int host_group_end;
   int net_last;
   int host_last;
 
@@ -1241,7 +1270,12 @@
     logic [127:0] item;
     if (net_taken) begin
       net_last = cycle - 1;
-      net_idx++;
+      if (net_repeat > 1 && net_idx == net_group_end) begin
+        net_repeat--;
+        net_idx = net_group_end - net_group + 1;
+      end else begin
+        net_idx++;
+      end
       net_taken = 1'b0;
     end
     net_valid = 1'b0;
@@ -1258,9 +1292,16 @@
           continue;
         end
         break;
+      end else if (int'(item[127:124]) == OP_REPEAT) begin
+        net_repeat = int'(item[31:0]);
+        net_group = int'(item[47:32]);
+        net_group_end = net_idx + net_group;
+        net_idx++;
+        continue;
       end else if (int'(item[127:124]) == OP_EVENT) begin
         if (net_skip || core_in_reset) begin
           if (net_skip) begin
+            net_repeat = 0;
             net_idx++;
             continue;
           end
@@ -1282,7 +1323,12 @@
     logic [127:0] item;
     if (host_taken) begin
       host_last = cycle - 1;
-      host_idx++;
+      if (host_repeat > 1 && host_idx == host_group_end) begin
+        host_repeat--;
+        host_idx = host_group_end - host_group + 1;
+      end else begin
+        host_idx++;
+      end
       host_taken = 1'b0;
     end
     host_valid = 1'b0;
@@ -1299,9 +1345,16 @@
           continue;
         end
         break;
+      end else if (int'(item[127:124]) == OP_REPEAT) begin
+        host_repeat = int'(item[31:0]);
+        host_group = int'(item[47:32]);
+        host_group_end = host_idx + host_group;
+        host_idx++;
+        continue;
       end else if (int'(item[127:124]) == OP_EVENT) begin
         if (host_skip || core_in_reset) begin
           if (host_skip) begin
+            host_repeat = 0;
             host_idx++;
             continue;
           end
@@ -1592,6 +1645,13 @@
   int         ring_wait;
   int         ring_sent_cycle;
   int         ring_status [RING_MAX];
+  logic [31:0] ring_data  [RING_MAX];
+  int         align_start;
+  int         edge_ps;
+  real        core_rise_time;
+
+  always @(posedge clk_core)
+    core_rise_time = $realtime;
 
   logic [7:0] rx_bytes [6];
 
@@ -1625,6 +1685,23 @@
               ring_idx++;
             else
               break;
+          end else if (op == R_ALIGN) begin
+            // The list goes on at a falling ring edge that lies within a
+            // window of picoseconds after a rising core edge. Frames sent
+            // in one window then cross into the core in the same cycle.
+            if (align_start < 0)
+              align_start = ring_cycle;
+            edge_ps = int'(($realtime - core_rise_time) * 1000.0);
+            if (ring_cycle - align_start >= 2 && edge_ps >= int'(item[15:0])
+                && edge_ps <= int'(item[31:16])) begin
+              align_start = -1;
+              ring_idx++;
+            end else begin
+              break;
+            end
+          end else if (op == R_SWEEP) begin
+            sweep_check(item);
+            ring_idx++;
           end else if (op == R_FRAME) begin
             ring_tx[0] = item[183:176];
             ring_tx[1] = item[151:144];
@@ -1715,6 +1792,7 @@
     status = int'(rx_bytes[5]);
     data = {rx_bytes[4], rx_bytes[3], rx_bytes[2], rx_bytes[1]};
     ring_status[index] = status;
+    ring_data[index] = data;
     seen_frames++;
     if (ring_cycle - ring_sent_cycle > ring_rtt_max && !ring_reset_hit)
       ring_rtt_max = ring_cycle - ring_sent_cycle;
@@ -1738,7 +1816,9 @@
         fail($sformatf("ring frame %0d: untaken frame data 0x%08h came back as 0x%08h", index,
                        item[175:144], data));
     end else if (status == 1) begin
-      if (item[186] && item[185] && ring_status[int'(item[31:16])] != 1) begin
+      if (item[184]) begin
+        range_check(index, item, data);
+      end else if (item[186] && item[185] && ring_status[int'(item[31:16])] != 1) begin
         // a write that was lost may have landed or not
         if ((data & mask) != (item[127:96] & mask) && (data & mask) != (item[95:64] & mask))
           fail($sformatf("ring frame %0d (command 0x%02h): data 0x%08h, expected 0x%08h or 0x%08h",
@@ -1759,6 +1839,84 @@
     end
   endtask
 
+  // bounded reads of two counts
+  function automatic bit pattern_prefix(int first, int second, int a, int b);
+    int rounds;
+    rounds = second / b;
+    if (second % b != 0)
+      return first == (rounds + 1) * a;
+    return first >= rounds * a && first <= rounds * a + a;
+  endfunction
+
+  task automatic range_check(int index, logic [191:0] item, logic [31:0] data);
+    logic [31:0] low;
+    logic [31:0] high;
+    int a;
+    int b;
+    low = item[95:64];
+    high = item[127:96];
+    a = int'(item[3:0]);
+    b = int'(item[7:4]);
+    if (data[15:0] < low[15:0] || data[15:0] > high[15:0]
+        || data[31:16] < low[31:16] || data[31:16] > high[31:16]) begin
+      fail($sformatf("ring frame %0d (command 0x%02h): data 0x%08h outside 0x%08h to 0x%08h",
+                     index, item[183:176], data, low, high));
+      return;
+    end
+    if (a != 0 && b != 0
+        && !pattern_prefix(int'(data[15:0] - low[15:0]), int'(data[31:16] - low[31:16]), a, b))
+      fail($sformatf("ring frame %0d (command 0x%02h): data 0x%08h is no prefix of %0d and %0d from 0x%08h",
+                     index, item[183:176], data, a, b, low));
+  endtask
+
+  // Clear against count: in the read of each pair a lone response counts
+  // if it came before the access, and in the read after the clear if it
+  // came after it. Exactly one pair of the sweep, not at either end, must
+  // lose its response, which then fell in the clear's own cycle.
+  task automatic sweep_check(logic [191:0] item);
+    int count;
+    int first;
+    int stride;
+    int offset;
+    int early;
+    int late;
+    int lost;
+    int lost_at;
+    int previous_early;
+    count = int'(item[15:0]);
+    first = int'(item[31:16]);
+    stride = int'(item[47:32]);
+    offset = int'(item[63:48]);
+    for (int half = 0; half < 2; half++) begin
+      lost = 0;
+      lost_at = -1;
+      previous_early = 1;
+      for (int i = 0; i < count; i++) begin
+        if (ring_status[first + i * stride] != 1 || ring_status[first + i * stride + offset] != 1) begin
+          fail($sformatf("sweep pair %0d: frames %0d and %0d not answered done", i,
+                         first + i * stride, first + i * stride + offset));
+          return;
+        end
+        early = int'(ring_data[first + i * stride][half * 16 +: 16]);
+        late = int'(ring_data[first + i * stride + offset][half * 16 +: 16]);
+        if (verbose)
+          $display("BENCH %s: sweep half %0d pair %0d: %0d before the access, %0d after the clear",
+                   test_name, half, i, early, late);
+        if (early + late > 1 || early > previous_early)
+          fail($sformatf("sweep half %0d pair %0d: %0d before the access and %0d after the clear",
+                         half, i, early, late));
+        previous_early = early;
+        if (early + late == 0) begin
+          lost++;
+          lost_at = i;
+        end
+      end
+      if (lost != 1 || lost_at == 0 || lost_at == count - 1)
+        fail($sformatf("sweep half %0d: %0d pairs lost their response (last at pair %0d of %0d), expected exactly one inside the sweep",
+                       half, lost, lost_at, count));
+    end
+  endtask
+
   // ring receiver, sampled just before each rising edge of clk_ring
   initial begin
     @(posedge clk_ring);
@@ -1828,6 +1986,12 @@
     ring_arrived = 1'b0;
     net_base = 0;
     host_base = 0;
+    net_repeat = 0;
+    host_repeat = 0;
+    net_group = 0;
+    host_group = 0;
+    net_group_end = -1;
+    host_group_end = -1;
     net_last = 0;
     host_last = 0;
     ctrl_idx = 0;
@@ -1888,8 +2052,11 @@
     seen_cpl = 0;
     seen_abort = 0;
     seen_frames = 0;
-    for (int i = 0; i < RING_MAX; i++)
+    for (int i = 0; i < RING_MAX; i++) begin
       ring_status[i] = -1;
+      ring_data[i] = '0;
+    end
+    align_start = -1;
 
     rst_core_n = 1'b0;
     rst_ring_n = 1'b0;
