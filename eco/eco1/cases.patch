--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -137,9 +137,17 @@
         self._reset(RESET_CORE | RESET_CFG, 0.0, POWER_ON_NS)
         self.reads = []
         self.searches = []
+        self.range_checks = []
         self.default_channels = (Channel(), Channel())
         self.words = ([], [])
         self.delivered = [[], []]
+        self.sources = []                 # (first symbol, source of the noise of its words)
+
+    def continue_with(self, seed):
+        """Symbols from here on, and the noise of their words, come from a source of their own,
+        so that the words and results of the run up to here stay as they were."""
+        self.tx.rng = random.Random(seed)
+        self.sources.append((len(self.tx.symbols), random.Random(seed + 1)))
 
     # carrier words
 
@@ -150,18 +158,21 @@
         else:
             channel = self.tx.frames[frame]["channels"][carrier]
         rng = self.rng
+        for first, source in self.sources:
+            if index >= first:
+                rng = source
         first = frame is not None and index == self.tx.frames[frame]["start"]
         if kind == "pilot":
-            values = [self.llr(channel, (bits >> lane) & 1, True, lane) for lane in range(2)]
+            values = [self.llr(channel, (bits >> lane) & 1, True, lane, rng) for lane in range(2)]
             used = 2
         else:
             used = model.lanes_in_profile(profile)
-            values = [self.llr(channel, (bits >> lane) & 1, False, lane) for lane in range(used)]
+            values = [self.llr(channel, (bits >> lane) & 1, False, lane, rng) for lane in range(used)]
         for _ in range(used, model.LANES):
             values.append(rng.randrange(-32, 32) if self.junk else 0)
         return model.make_word(values, frame_start=first, pilot=kind == "pilot", profile=profile)
 
-    def llr(self, channel, bit, pilot, lane):
+    def llr(self, channel, bit, pilot, lane, rng):
         sign = 1 if bit else -1
         mode = channel.mode
         if mode == "zero":
@@ -174,7 +185,7 @@
             return sign * int(channel.amplitude)
         if pilot and mode == "nine_eleven":
             return sign * (9 if lane == 0 else 11)
-        value = round(channel.amplitude * sign + self.rng.gauss(0.0, channel.sigma))
+        value = round(channel.amplitude * sign + rng.gauss(0.0, channel.sigma))
         return max(-32, min(31, value))
 
     # traffic
@@ -402,6 +413,7 @@
         self._carrier_events()
         self._segments()
         self._check_searches()
+        self._check_ranges()
         last = max([self.control] + [entry[0] for entry in self.slots] +
                    [codeword.t_done for segment in self.segments for codeword in segment["model"].codewords])
         end = self.control_slot(last + margin, 0)
@@ -489,7 +501,7 @@
                    if event["op"] == OP_ACM and event["cycle"] >= start
                    and (end is None or event["cycle"] < end)]
             data = model.SegmentInput(start=start, end=end, cycles=cycles, words=words,
-                                      configs=configs, acm=acm)
+                                      configs=configs, acm=acm, read_parity=self._read_parity(reset))
             try:
                 segment = model.Segment(data)
             except model.ModelError as error:
@@ -498,6 +510,19 @@
                                   "symbols": symbols})
             previous = self.segments[-1]
 
+    def _read_parity(self, reset):
+        """Parity of the read-slot edges after a core reset whose release time is known.
+
+        The synchronizer releases the core at the second edge after the port rises, and the
+        read slot is first high in the cycle that ends at the fourth.
+        """
+        if reset["uncertain"]:
+            return None
+        edges = reset["release"] / CORE_NS + 0.5
+        if abs(edges - round(edges)) < 0.1:
+            return None
+        return cycle_at(reset["release"]) % 2
+
     def search_result(self, frame):
         """The model's search result for a frame, or None where the frame's epoch was abandoned."""
         start = self.frame_start(frame)
@@ -529,6 +554,29 @@
                 raise ValueError(f"{self.name}: frame {frame} found lag {result['lag']} "
                                  f"(lock {result['locked']}), expected lag {lag} in lock")
 
+    def expect_detection(self, carrier, index, outcome, entry=None, same_cycle=False):
+        """The fade of a carrier from symbol index on must be recorded as outcome in its
+        missing ranges (take, extend, merge newest or merge entries)."""
+        self.range_checks.append((carrier, index, outcome, entry, same_cycle))
+
+    def _check_ranges(self):
+        for carrier, index, outcome, entry, same_cycle in self.range_checks:
+            found = []
+            for segment in self.segments:
+                ranges = segment["model"].ranges[carrier]
+                symbols = segment["symbols"][carrier]
+                for fade in segment["model"].detections[carrier]:
+                    if symbols[fade["first"] - 1] == index - 1:
+                        found += [decision for decision in ranges.decisions
+                                  if decision["edge"] == fade["edge"]]
+            if len(found) != 1:
+                raise ValueError(f"{self.name}: no detection of the carrier {carrier} fade at {index}")
+            decision = found[0]
+            if decision["outcome"] != outcome or decision["same_cycle"] != same_cycle or \
+                    entry not in (None, decision["entry"]):
+                raise ValueError(f"{self.name}: carrier {carrier} fade at {index} gives {decision}, "
+                                 f"expected {outcome} (entry {entry}, same cycle {same_cycle})")
+
     def _history(self):
         return sorted(self.writes, key=lambda write: write["cycle"])
 
@@ -983,9 +1031,192 @@
     for frame in range(1, len(plan)):
         run.read_list(run.frame_read(frame, skew, 340), checks)
     run.read_all(run.now + 1000)
+    leading_fades(run)
+    detections_between_reads(run)
+    older_kept_past_half_lap(run)
     return run
 
 
+def leading_fades(run):
+    """Fades of carrier 0 while it leads by 300 symbols, so that each missing range is read
+    300 symbols after it forms and a later fade finds it unread.
+
+    The core reset that starts the segment is placed exactly, and the carriers' words fall on
+    the edges that end read slots, so that a read that waits for carrier 1 is made at the
+    edge of carrier 1's next word and can meet a detection there.
+    """
+    skew = 300
+    run.continue_with(6061)
+    run.write(run.control + 40, COARSE_OFFSET, skew)
+    reset = run.reset(run.control + 300, RESET_CORE)
+    run.now = reset + 220
+    if run._read_parity(run.resets[-1]) != run.now % 2:
+        raise ValueError("fades: carrier words out of the read slots' phase")
+    base = len(run.tx.symbols)
+    run.tx.preroll(400)
+    first = len(run.tx.frames)
+    for codewords in [2] * 8 + [1, 1, 2] * 3 + [2] * 12:
+        run.tx.frame(3, codewords=codewords)
+    run.tx.tail(400)
+    run.set_cursors(base + 340, skew)
+    start = run.frame_start
+
+    # a second fade detected while the first range is unread
+    frame = start(first + 1)
+    run.fade(0, frame + 100, 20)
+    run.fade(0, frame + 200, 30)
+    run.expect_detection(0, frame + 200, "take")
+
+    # third fades with a frame start between the two ranges, then with one after the newest (E5)
+    frame = start(first + 3)
+    run.fade(0, frame - 100, 20)
+    run.fade(0, frame + 100, 20)
+    run.fade(0, frame + 180, 20)
+    run.expect_detection(0, frame + 180, "merge newest")
+    frame = start(first + 5)
+    run.fade(0, frame - 150, 20)
+    run.fade(0, frame - 60, 20)
+    run.fade(0, frame + 80, 20)
+    run.expect_detection(0, frame + 80, "merge entries")
+
+    # The first range ends at frame - 10, which is read when carrier 1 sends that symbol, in
+    # the slot of carrier 0's symbol frame + 291. A third fade from frame + 276 is detected in
+    # that slot, at its sixteenth word (E8). One slot earlier both ranges are in force, and the
+    # merge erases the next frame start, 256 symbols on.
+    for number, shift in enumerate((-1, 0, 1)):
+        frame = start(first + 8 + 3 * number)
+        run.fade(0, frame - 30, 20)
+        run.fade(0, frame + 100, 20)
+        run.fade(0, frame + 276 + shift, 20)
+        run.expect_detection(0, frame + 276 + shift, "merge newest" if shift < 0 else "take",
+                             same_cycle=shift == 0)
+
+    # an offset load lands while carrier 0 is absent in a second fade, with both ranges unread
+    frame = start(first + 17)
+    run.fade(0, frame + 100, 20)
+    run.fade(0, frame + 150, 150)
+
+    # a core reset while carrier 0 is absent in a second fade; it is back when the core restarts
+    frame = start(first + 19)
+    run.fade(0, frame + 100, 20)
+    run.fade(0, frame + 200, 44)
+    reset_cycle = run.now - 6
+
+    # A single fade after the reset takes entry 1, which must be released with entry 0 free
+    # (E3). Both are followed by more than 2,048 symbols, in which a range left in force would
+    # mark the same pointers missing again.
+    run.fade(0, start(first + 21) + 100, 40)
+    run.fade(1, start(first + 22) + 200, 30)
+    run.expect_detection(0, start(first + 21) + 100, "take", entry=1)
+    run.expect_detection(1, start(first + 22) + 200, "take", entry=1)
+    run.stream_to(len(run.tx.symbols) - 400 + skew + 30)
+
+    checks = [STATUS, ABSENCE_COUNT, ESTIMATE0, ESTIMATE1, CORRELATION]
+    for frame in (first + 3, first + 5):
+        run.read_list(run.frame_read(frame, skew, 340), checks)
+        run.read_list(run.frame_read(frame + 1, skew, 340), [WEIGHTS, LOCK_LOSS_COUNT])
+    for frame in (first + 10, first + 13, first + 16):
+        run.read_list(run.frame_read(frame, skew, 50), [ESTIMATE0, ESTIMATE1, CORRELATION])
+    run.write(run.frame_read(first + 16, skew, 360) - 30, COARSE_OFFSET, skew)
+    run.read_list(run.frame_read(first + 17, skew, 340), [OFFSET, STATUS, ABSENCE_COUNT, WEIGHTS])
+    if run.reset(reset_cycle, RESET_CORE) != reset_cycle:
+        raise ValueError("fades: register accesses run into the core reset")
+    run.read_list(run.control + STATUS_SETTLE + 20, [OFFSET, STATUS, ABSENCE_COUNT])
+    for frame in (first + 21, first + 23, first + 27):
+        run.read_list(run.frame_read(frame, skew, 340), [STATUS, ABSENCE_COUNT, WEIGHTS])
+    run.read_all(run.now + 1000)
+
+
+def detections_between_reads(run):
+    """A third fade of carrier 0 merged into the newest range, detected in a cycle without a read.
+
+    The carriers' words fall on the edges between read slots, the other phase from leading_fades,
+    so the merge takes the start formed for a cycle without a read step. The newest range starts
+    at pointer 608, with bit 10 clear, and the frame start 100 symbols before it is still unread
+    at the merge.
+    """
+    skew = 300
+    run.continue_with(6063)
+    run.write(run.control + 40, COARSE_OFFSET, skew)
+    reset = run.reset(run.control + 300, RESET_CORE)
+    run.now = reset + 221
+    if run._read_parity(run.resets[-1]) == run.now % 2:
+        raise ValueError("fades: carrier words in the read slots' phase")
+    base = len(run.tx.symbols)
+    run.tx.preroll(400)
+    first = len(run.tx.frames)
+    run.tx.frames_of([3] * 4, codewords=2)
+    run.tx.tail(400)
+    run.set_cursors(base + 340, skew)
+
+    frame = run.frame_start(first + 1)
+    if (frame + 100 - run.cursor[0]) & 0x400:
+        raise ValueError("fades: newest range starts above pointer 1023")
+    run.fade(0, frame - 100, 20)
+    run.fade(0, frame + 100, 20)
+    run.fade(0, frame + 180, 20)
+    run.expect_detection(0, frame + 180, "merge newest")
+    run.stream_to(len(run.tx.symbols) - 400 + skew + 30)
+
+    run.read_list(run.frame_read(first + 1, skew, 340), [STATUS, ESTIMATE0, ESTIMATE1, CORRELATION])
+    run.read_list(run.frame_read(first + 2, skew, 340), [WEIGHTS, LOCK_LOSS_COUNT])
+    run.read_all(run.now + 1000)
+
+
+def older_kept_past_half_lap(run):
+    """Two coarse loads carry carrier 1's read pointer more than half a lap past its older range
+    without a read, so that the newest range is released while the older stays in force.
+
+    Carrier 1 starts 120 words after carrier 0 and leads it by 380 symbols, and a fade of carrier 0
+    leaves both carriers with a backlog. While both carriers pause, the load of -511 skips carrier
+    0's backlog, which moves carrier 1's read pointer past the older end without a read, and the
+    load of +511 moves it 1,022 further. At the first read after that the newest end lies less than
+    half a lap behind the read pointer and the older end 1,031 words behind, which the 11-bit
+    compare takes for not yet reached. The next fade takes the newest entry with the older in
+    force, in a cycle without a read as in detections_between_reads. The load of -500 before it
+    gives carrier 1 a backlog again, so the fade after that merges with the newest range, because
+    frame starts lie between the two entries, and erases the unread frame start that follows the
+    newest range.
+    """
+    run.continue_with(6064)
+    run.write(run.control + 40, CONTROL, 128 << 8)
+    run.write(run.control, COARSE_OFFSET, -500)
+    reset = run.reset(run.control + 300, RESET_CORE)
+    run.now = reset + 221
+    if run._read_parity(run.resets[-1]) == run.now % 2:
+        raise ValueError("fades: carrier words in the read slots' phase")
+    base = len(run.tx.symbols)
+    run.tx.preroll(1600)
+    for codewords in [2, 12, 2, 2, 2, 2, 2]:
+        run.tx.frame(3, codewords=codewords)
+    run.tx.tail(600)
+    run.set_cursors(base + 100, -380)
+    run.stream(120, fade1=[(0, 120)])
+
+    # backlogs of 128 and 508, then the older and newest ranges of carrier 1, both unread
+    run.fade(0, base + 1700, 140)
+    run.fade(1, base + 3060, 130)
+    run.fade(1, base + 3310, 130)
+
+    # The reads drain carrier 0's backlog while the first load is under way, and the skip moves
+    # carrier 1's pointer the rest of the way. Both carriers stay silent until the second load.
+    run.stream_to(base + 3210)
+    run.write(run.now, COARSE_OFFSET, -511)
+    run.pause(150)
+    run.write(run.now, COARSE_OFFSET, 511)
+    run.pause(200)
+
+    # newest released at the first read, 512 symbols on; then both ranges unread again
+    run.stream_to(base + 4282)
+    run.write(run.now, COARSE_OFFSET, -500)
+    run.fade(1, base + 4700, 130)
+    run.fade(1, base + 4900, 130)
+    run.expect_detection(1, base + 4700, "take", entry=0)
+    run.expect_detection(1, base + 4900, "merge newest")
+    run.stream(1200)
+    run.read_all(run.now + 1000)
+
+
 def absent():
     run = Run("absent", seed=707, phase=1)
     skew = 40
@@ -1062,9 +1293,79 @@
     run.stream_to(end + skew + 12)
     run.pause(200)
     run.read_list(run.now, [STATUS, ABSENCE_COUNT, OFFSET, LOCK_LOSS_COUNT, CONTROL])
+    leading_bursts(run)
     return run
 
 
+def leading_bursts(run):
+    """Repeated and long fades of the leading carrier, at a skew of 300 and at the buffer depth."""
+    run.continue_with(7071)
+    run.write(run.control + 40, CONTROL, 0x1000)
+
+    # skew 300, with places counted from the first slot of the segment
+    skew = 300
+    start = run.write_reset(run.control + 40, COARSE_OFFSET, skew, RESET_CORE, delay_ns=20.0)
+    run.now = start + 220
+    base = len(run.tx.symbols)
+    run.tx.preroll(600)
+    run.tx.frames_of([3] * 25, codewords=2)
+    end = len(run.tx.symbols)
+    run.tx.tail(600)
+    run.set_cursors(base + 600 - LAGS - 40, skew)
+    origin = run.cursor[0]
+
+    # the second range crosses pointer 2,048 and a third fade merges it with the new one
+    run.fade(0, origin + 2000, 20)
+    run.fade(0, origin + 2035, 30)
+    run.fade(0, origin + 2100, 20)
+    run.expect_detection(0, origin + 2035, "take")
+    run.expect_detection(0, origin + 2100, "merge newest")
+
+    # 20 words silent in every 100 for 2,500 symbols (E1)
+    for number in range(25):
+        run.fade(0, origin + 2600 + 100 * number, 20)
+
+    # a short fade, then 2,000 silent words while the first range is read, then a third (E2)
+    run.fade(0, origin + 5600, 40)
+    run.fade(0, origin + 5690, 2000)
+    run.fade(0, origin + 7790, 30)
+    run.expect_detection(0, origin + 7790, "take")
+
+    # a fade of more than four buffer laps, whose range must stay within 512 words of its end
+    run.fade(0, origin + 8300, 2200)
+    run.fade(0, origin + 10600, 20)
+    run.stream_to(end + skew + 12)
+    run.pause(200)
+    run.read_list(run.now, [STATUS, ABSENCE_COUNT, OFFSET, LOCK_LOSS_COUNT])
+
+    # skews of +511 and -511: the leading carrier is read 511 words behind its fades, and the
+    # long fade holds its range at 512 words while the read side stays up to 513 behind
+    for skew, carrier in ((511, 0), (-511, 1)):
+        run.now = run.control + 300
+        start = run.write_reset(run.now, COARSE_OFFSET, skew, RESET_CORE, delay_ns=20.0)
+        run.now = start + 220
+        base = len(run.tx.symbols)
+        run.tx.preroll(600)
+        first = len(run.tx.frames)
+        run.tx.frames_of([3] * 6, codewords=2)
+        end = len(run.tx.symbols)
+        run.tx.tail(600)
+        run.set_cursors(base + 600 - max(0, -skew) - LAGS - 40, skew)
+        frame = run.frame_start
+        run.fade(carrier, frame(first + 1) + 100, 20)
+        run.fade(carrier, frame(first + 1) + 200, 30)
+        run.fade(carrier, frame(first + 2) + 100, 700)
+        run.fade(carrier, frame(first + 2) + 810, 20)
+        run.fade(carrier, frame(first + 2) + 900, 20)
+        run.fade(1 - carrier, frame(first + 5) + 100, 40)
+        run.expect_detection(carrier, frame(first + 2) + 100, "merge entries")
+        run.expect_detection(carrier, frame(first + 2) + 810, "take")
+        run.expect_detection(carrier, frame(first + 2) + 900, "merge entries")
+        run.stream_to(end + max(skew, 0) + 12)
+        run.pause(200)
+        run.read_list(run.now, [STATUS, ABSENCE_COUNT, OFFSET, LOCK_LOSS_COUNT])
+
+
 def profiles():
     run = Run("profiles", seed=808, phase=1, junk=True)
     skew = 300
