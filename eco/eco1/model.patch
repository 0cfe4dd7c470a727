--- a/model/sbc_model.py
+++ b/model/sbc_model.py
@@ -6,8 +6,13 @@
 other carrier delivered, except that a gap shorter than the absence limit takes
 no places. Cycle times only place events against symbols, and where an outcome
 would depend on them the model raises ModelError.
+
+The missing ranges are decided by the order of fade detections and read steps,
+so for them the model works out the edge of every read slot, exactly where the
+phase of the read slots is known, and the edge of every detection.
 """
 
+import bisect
 import math
 from dataclasses import dataclass, field
 
@@ -43,6 +48,9 @@
 
 MISSING = Missing()
 
+POINTERS = 2048
+DEPTH = 512
+
 
 # words
 
@@ -126,6 +134,140 @@
     return max(-511, min(511, value))
 
 
+# missing ranges
+
+def pointer_gap(low, high):
+    return (high - low) % POINTERS
+
+
+def inside(place, start, end):
+    return pointer_gap(start, place) < pointer_gap(start, end)
+
+
+class MissingRanges:
+    """The two missing range entries of one carrier, at 11-bit pointers.
+
+    Reads are taken in the order of the earliest edge at which each can fall. A
+    release keeps the window of edges of the read that made it, so that a fade
+    detected inside that window is known to depend on the order.
+    """
+
+    def __init__(self):
+        self.start = [0x600, 0]
+        self.end = [0, 0]
+        self.active = [True, False]
+        self.newest = 0
+        self.absent = False
+        self.released = [None, None]
+        self.early = [None, None]
+        self.last_read = None
+        self.decisions = []
+
+    def covers(self, place):
+        return any(self.active[entry] and inside(place, self.start[entry], self.end[entry])
+                   for entry in range(2))
+
+    def read(self, place, lo, hi, returning):
+        """A read step at a pointer, at an edge from lo to hi."""
+        self.last_read = (place % POINTERS, hi)
+        for entry in range(2):
+            if not self.active[entry] or pointer_gap(self.end[entry], place) >= POINTERS // 2:
+                continue
+            if entry == self.newest and self.absent:
+                # the carrier may already be back when the read falls late in its window
+                if returning and self.early[entry] is None:
+                    self.early[entry] = lo
+                continue
+            first = lo if self.early[entry] is None else self.early[entry]
+            self.active[entry] = False
+            self.released[entry] = (first, hi)
+            self.early[entry] = None
+
+    def state(self, entry, edge):
+        """free, busy or open (either) for a fade detected at an edge."""
+        if self.active[entry]:
+            return "open" if self.early[entry] is not None and self.early[entry] <= edge else "busy"
+        if self.released[entry] is None or self.released[entry][1] <= edge:
+            return "free"
+        return "open"
+
+    def detect(self, edge, old, new, starts):
+        """A fade detected at an edge moves the write pointer from old to new."""
+        old %= POINTERS
+        new %= POINTERS
+        newest = self.newest
+        same_cycle = any(not self.active[entry] and self.released[entry] == (edge, edge)
+                         for entry in range(2))
+        if self.active[newest] and self.end[newest] == old:
+            if self.state(newest, edge) != "busy":
+                raise ModelError(f"fade detected at edge {edge} meets the release of the range it extends")
+            self.end[newest] = new
+            self._bound(newest, edge)
+            outcome = "extend"
+        else:
+            states = [self.state(entry, edge) for entry in range(2)]
+            merge = self.active[0] and self.active[1]
+            if (merge and states != ["busy", "busy"]) or (not merge and "free" not in states):
+                raise ModelError(f"fade detected at edge {edge} meets the release of a missing range "
+                                 f"({states[0]}, {states[1]})")
+            if merge:
+                outcome = self._merge(edge, old, new, starts)
+            else:
+                other = 1 - newest
+                self._take(other if not self.active[other] else newest, edge, old, new)
+                outcome = "take"
+        self.decisions.append({"edge": edge, "outcome": outcome, "entry": self.newest,
+                               "same_cycle": same_cycle})
+        self.absent = True
+
+    def _take(self, entry, edge, old, new):
+        self.start[entry] = old
+        self.end[entry] = new
+        self.active[entry] = True
+        self.released[entry] = None
+        self.early[entry] = None
+        self.newest = entry
+        self._bound(entry, edge)
+
+    def _merge(self, edge, old, new, starts):
+        newest = self.newest
+        older = 1 - newest
+        recent = any(inside(place, self.end[newest], old) for place in starts)
+        between = any(inside(place, self.end[older], self.start[newest]) for place in starts)
+        outcome = "merge newest"
+        if recent and not between:
+            self.end[older] = self.end[newest]
+            self._bound(older, edge)
+            self.start[newest] = old
+            outcome = "merge entries"
+        self.end[newest] = new
+        self._bound(newest, edge)
+        return outcome
+
+    def grow(self, edge):
+        entry = self.newest
+        if pointer_gap(self.start[entry], self.end[entry]) == DEPTH:
+            self._drop(entry, (self.start[entry] + 1) % POINTERS, edge)
+        self.end[entry] = (self.end[entry] + 1) % POINTERS
+
+    def back(self):
+        self.absent = False
+
+    def _bound(self, entry, edge):
+        size = pointer_gap(self.start[entry], self.end[entry])
+        if size >= POINTERS // 2:
+            self._drop(entry, self.end[entry], edge)
+        elif size > DEPTH:
+            self._drop(entry, (self.end[entry] - DEPTH) % POINTERS, edge)
+
+    def _drop(self, entry, start, edge):
+        """Moves an entry's start up, where no read can meet the words it leaves."""
+        if self.last_read is not None and self.last_read[1] > edge and \
+                inside(self.last_read[0], self.start[entry], start):
+            raise ModelError(f"start of a missing range moves at edge {edge} past a word read then")
+        self.start[entry] = start
+
+
 # segment input
 
 @dataclass
@@ -153,6 +295,7 @@
     configs: list                    # ConfigArrival, in order
     acm: list = field(default_factory=list)   # (cycle, profile)
     read_slack: int = 14             # cycles of uncertainty on every read time
+    read_parity: object = None       # parity of the read-slot edges, or None where unknown
 
 
 @dataclass
@@ -300,6 +443,7 @@
             self.stored[carrier] = [self.stored[carrier][slot] for slot in kept]
             self.arrival[carrier] = [self.arrival[carrier][slot] for slot in kept]
         self.places = [len(self.stored[0]), len(self.stored[1])]
+        self._write_edges()
 
     def commanded_before(self, cycle):
         value = 3
@@ -321,6 +465,7 @@
         """Missing runs of each carrier, their detection and the absence status."""
         data = self.data
         self.fades = [[], []]
+        self.detections = [[], []]
         self.skipped = [set(), set()]
         for carrier in range(2):
             live = 1 - carrier
@@ -366,9 +511,75 @@
                     settle = data.cycles[carrier][following[0]] + 10 if following else math.inf
                     self.status[f"absent{carrier}"].set(back, settle, 0)
                 self.fades[carrier].append((first, last, detect))
+                self.detections[carrier].append(self._detection(carrier, first, last, limit))
                 for missing in range(first, last):
                     self.arrival[carrier][missing] = max(data.cycles[live][missing], detect) + 1
 
+    def _detection(self, carrier, first, last, limit):
+        """Edges of a fade's detection, of the live words that grow its range and of the return.
+
+        The silence count takes the live words after the carrier's last word. A pointer
+        relation sampled at a live word in a later cycle than that word makes the jump one
+        place shorter, and the range then reaches the return one live word later.
+        """
+        data = self.data
+        live = 1 - carrier
+        quiet = data.cycles[carrier][first - 1]
+        back = data.cycles[carrier][last] if last < self.slots else None
+        counted = [data.cycles[live][slot] for slot in range(first - 1, min(last + 1, self.slots))
+                   if data.words[live][slot] is not None and data.cycles[live][slot] > quiet
+                   and (back is None or data.cycles[live][slot] < back)]
+        paired = data.words[live][first - 1] is not None and data.cycles[live][first - 1] == quiet
+        detected = len(counted) >= limit
+        return {"first": first, "last": last, "limit": limit, "short": 0 if paired else 1,
+                "edge": counted[limit - 1] if detected else math.inf,
+                "growth": counted[limit:] if detected else [], "back": back}
+
+    def _write_edges(self):
+        """Edge at which a read slot first finds each place written, and the range events."""
+        data = self.data
+        self.delivered = [[], []]
+        self.readable = [[], []]
+        self.range_events = [[], []]
+        self.advances = [set(), set()]
+        for carrier in range(2):
+            kept = [slot for slot in range(self.slots) if slot not in self.skipped[carrier]]
+            place_of = {slot: place for place, slot in enumerate(kept)}
+            delivered = [data.cycles[carrier][slot] for slot in kept]
+            readable = [math.inf if edge is None else edge + 1 for edge in delivered]
+            events = []
+            for fade in self.detections[carrier]:
+                old = place_of[fade["first"]]
+                new = old + fade["limit"] - fade["short"]
+                if fade["back"] is not None and place_of[fade["last"]] != new + len(fade["growth"]):
+                    raise ModelError(f"carrier {carrier} fade at slot {fade['first']} does not end at "
+                                     f"its return")
+                if fade["edge"] == math.inf:
+                    continue
+                for place in range(old, min(new, len(readable))):
+                    readable[place] = fade["edge"] + 1
+                for number, edge in enumerate(fade["growth"]):
+                    if new + number < len(readable):
+                        readable[new + number] = edge + 1
+                events.append((fade["edge"], 1, (old, new)))
+                events.extend((edge, 2, None) for edge in fade["growth"])
+                if fade["back"] is not None:
+                    events.append((fade["back"], 3, None))
+                self.advances[carrier].update(fade["growth"])
+            if any(later < earlier for earlier, later in zip(readable, readable[1:])):
+                raise ModelError(f"carrier {carrier} places are written out of order")
+            self.advances[carrier].update(edge for edge in delivered if edge is not None)
+            self.delivered[carrier] = delivered
+            self.readable[carrier] = readable
+            self.range_events[carrier] = sorted(events, key=lambda event: event[:2])
+
+    def readable_at(self, carrier, place):
+        if place < 0:
+            return self.data.start
+        if place >= self.places[carrier]:
+            return math.inf
+        return self.readable[carrier][place]
+
     def written(self, carrier, t):
         count = 0
         for place in range(self.places[carrier]):
@@ -418,6 +629,11 @@
         self.t_last = -math.inf
         self.frame_id = None
         self.sequence = 0
+        self.ranges = [MissingRanges(), MissingRanges()]
+        self.range_index = [0, 0]
+        parities = [0, 1] if data.read_parity is None else [data.read_parity]
+        self.windows = {parity: (-math.inf, -math.inf) for parity in parities}
+        self.read_after = (data.start, data.start)
         config_index = 0
         t_ready = configs[0].t
         while True:
@@ -470,6 +686,11 @@
         resume_hi = resume(config.t_hi, bound)
         self.r0 = resume(config.t, self.r0)
         self.offset = value
+
+        # reads stop for the load's stages, and a skip that the model cannot place exactly
+        # leaves the read times open by two cycles a symbol
+        self.read_after = (config.t_lo + 1 - 2 * max(0, resume_hi - self.r0),
+                           config.t_hi + 8 + 2 * max(0, self.r0 - resume_lo))
         self.loads.append((config, resume_lo, resume_hi, value, len(self.steps)))
         self.status["offset"].set(config.t_lo, config.t_hi, value)
         self.status["load_sequence"].set(config.t_lo, config.t_hi, sequence)
@@ -498,7 +719,10 @@
                 critical = True
         p0 = self.r0
         p1 = self.r0 + self.offset
-        words = [self.read_word(0, p0), self.read_word(1, p1)]
+        lo, hi = self._read_window(p0, p1)
+        for carrier in range(2):
+            self._range_events(carrier, lo)
+        words = [self._read_place(0, p0, lo, hi), self._read_place(1, p1, lo, hi)]
         if self.r0 + self.offset != p1:
             raise ModelError("pointer relation lost")
 
@@ -625,6 +849,107 @@
         self.t_last = t_read
         self.r0 += 1
 
+    # exact read edges and missing ranges
+
+    def _read_window(self, p0, p1):
+        """Earliest and latest edge of the read slot that reads places p0 and p1."""
+        edges = []
+        for parity, (lo, hi) in self.windows.items():
+            lo = self._read_edge(p0, p1, max(lo + 2, self.read_after[0]), parity)
+            hi = self._read_edge(p0, p1, max(hi + 2, self.read_after[1]), parity)
+            self.windows[parity] = (lo, hi)
+            edges += [lo, hi]
+        return min(edges), max(edges)
+
+    def _read_edge(self, p0, p1, edge, parity):
+        """First read-slot edge from edge on that reads the two places, forced reads included."""
+        written = max(self.readable_at(0, p0), self.readable_at(1, p1))
+        # a read is forced only once a carrier holds 512 unread words
+        forced = min(self.readable_at(0, p0 + DEPTH - 1), self.readable_at(1, p1 + DEPTH - 1))
+        if forced >= written:
+            edge = max(edge, written)
+        else:
+            edge = max(edge, forced)
+        if edge == math.inf:
+            return edge
+        edge += (edge - parity) % 2
+        while edge < written:
+            if self._forced(p0, p1, edge):
+                return edge
+            edge += 2
+        return edge
+
+    def _forced(self, p0, p1, edge):
+        for carrier, place in ((0, p0), (1, p1)):
+            if self.readable_at(carrier, place) > edge:
+                continue
+            distance = bisect.bisect_right(self.readable[carrier], edge) - place
+            if DEPTH < distance < POINTERS // 2 or (distance == DEPTH and edge in self.advances[carrier]):
+                return True
+        return False
+
+    def _range_events(self, carrier, edge):
+        """Write-side events of a carrier before an edge, in order."""
+        events = self.range_events[carrier]
+        ranges = self.ranges[carrier]
+        while self.range_index[carrier] < len(events) and events[self.range_index[carrier]][0] < edge:
+            when, kind, value = events[self.range_index[carrier]]
+            if kind == 1:
+                ranges.detect(when, value[0], value[1], self._delivered_starts(carrier, when))
+            elif kind == 2:
+                ranges.grow(when)
+            else:
+                ranges.back()
+            self.range_index[carrier] += 1
+
+    def _delivered_starts(self, carrier, edge):
+        """Places of the frame-start words that a carrier delivered in the last buffer lap before an edge.
+
+        The block marks them with two flags as they arrive, whether or not the queue had room, so a frame
+        start that the read side has passed still counts. Only the gaps of entries in force are tested,
+        and these lie within a lap of the read pointer.
+        """
+        read = self.r0 if carrier == 0 else self.r0 + self.offset
+        place = max(read - DEPTH - 1, 0)
+        starts = []
+        while place < self.places[carrier]:
+            delivered = self.delivered[carrier][place]
+            if delivered is not None:
+                if delivered >= edge:
+                    break
+                if self.stored[carrier][place][0]:
+                    starts.append(place)
+            place += 1
+        return starts
+
+    def _read_place(self, carrier, place, lo, hi):
+        """The word that a read step finds at a place, and the releases that the read makes."""
+        word = self.read_word(carrier, place)
+        ranges = self.ranges[carrier]
+        written = self.readable_at(carrier, place)
+        if word is MISSING:
+            # A faded place becomes readable only through the detection or growth that puts it
+            # into the newest range, so a read that may come first finds it missing either way.
+            if lo >= written and not ranges.covers(place):
+                self._stale(carrier, place, lo)
+        elif word is not UNDEF:
+            if hi < written or ranges.covers(place):
+                word = MISSING
+            elif lo < written:
+                raise ModelError(f"carrier {carrier} place {place} may be read before it is written")
+        returning = False
+        events = self.range_events[carrier]
+        for index in range(self.range_index[carrier], len(events)):
+            if events[index][0] >= hi:
+                break
+            returning |= events[index][1] == 3
+        ranges.read(place, lo, hi, returning)
+        return word
+
+    def _stale(self, carrier, place, edge):
+        raise ModelError(f"carrier {carrier} place {place} read at edge {edge} in no missing range: "
+                         f"a stale word")
+
     def _accumulate(self, t_read):
         epoch = self.epoch
         current0 = self.history[0][-1 - HALF] if len(self.history[0]) > HALF else (False, 0, 0)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -223,5 +223,146 @@
         self.assertEqual(result["weights"], (255, 0))
 
 
+class Ranges(unittest.TestCase):
+    """Missing range entries of one carrier, at a skew of 300 as in the design review."""
+
+    def fresh(self):
+        ranges = model.MissingRanges()
+        ranges.read(0, 20, 20, False)            # the first read releases the reset entry
+        return ranges
+
+    def two_fades(self):
+        ranges = self.fresh()
+        ranges.detect(100, 1000, 1016, [])
+        ranges.grow(102)
+        ranges.grow(104)
+        ranges.grow(106)
+        ranges.grow(108)
+        ranges.back()
+        ranges.detect(500, 1200, 1216, [])
+        for edge in range(502, 510, 2):
+            ranges.grow(edge)
+        ranges.back()
+        return ranges
+
+    def test_reset_entry(self):
+        ranges = model.MissingRanges()
+        self.assertTrue(ranges.covers(-1) and ranges.covers(0x600))
+        self.assertFalse(ranges.covers(0) or ranges.covers(0x5FF))
+
+    def test_second_fade_takes_the_other_entry(self):
+        # 1000 to 1019 and 1200 to 1219 both read missing, where one range kept only the second
+        ranges = self.two_fades()
+        self.assertEqual((ranges.start, ranges.end, ranges.active), ([1200, 1000], [1220, 1020], [True, True]))
+        self.assertEqual(ranges.newest, 0)
+        self.assertTrue(all(ranges.covers(place) for place in list(range(1000, 1020)) + list(range(1200, 1220))))
+        self.assertFalse(ranges.covers(1020) or ranges.covers(1199))
+
+    def test_merge_with_the_newest(self):
+        # frame start at 1100 between the entries: the newest and the new range merge (E5)
+        ranges = self.two_fades()
+        ranges.detect(700, 1300, 1316, [1100])
+        self.assertEqual(ranges.decisions[-1]["outcome"], "merge newest")
+        self.assertEqual((ranges.start[0], ranges.end[0]), (1200, 1316))
+        self.assertTrue(ranges.covers(1250))
+        self.assertFalse(ranges.covers(1100))
+
+    def test_merge_of_the_entries(self):
+        # frame start at 1250 after the newest and none between: the entries merge and the
+        # newest takes the new range, so 1250 and its pilots stay in use (E5)
+        ranges = self.two_fades()
+        ranges.detect(700, 1300, 1316, [1250])
+        self.assertEqual(ranges.decisions[-1]["outcome"], "merge entries")
+        self.assertEqual((ranges.start, ranges.end), ([1300, 1000], [1316, 1220]))
+        self.assertTrue(ranges.covers(1100))
+        self.assertFalse(ranges.covers(1250))
+
+    def test_release_in_the_cycle_of_a_detection(self):
+        # entry 1 ends at 1020; its end is read at edge 700, the edge of the detection (E8)
+        ranges = self.two_fades()
+        ranges.read(1020, 700, 700, False)
+        ranges.detect(700, 1300, 1316, [])
+        self.assertEqual(ranges.decisions[-1], {"edge": 700, "outcome": "take", "entry": 1, "same_cycle": True})
+        self.assertFalse(ranges.covers(1250))
+
+    def test_release_after_the_detection(self):
+        ranges = self.two_fades()
+        ranges.detect(700, 1300, 1316, [])
+        ranges.read(1020, 702, 702, False)
+        self.assertEqual(ranges.decisions[-1]["outcome"], "merge newest")
+        self.assertTrue(ranges.covers(1250))
+
+    def test_release_on_either_side_raises(self):
+        ranges = self.two_fades()
+        ranges.read(1020, 699, 701, False)
+        with self.assertRaises(model.ModelError):
+            ranges.detect(700, 1300, 1316, [])
+
+    def test_other_entry_released_while_absent(self):
+        # the long second fade keeps growing, and the first range goes once its end is read (E2)
+        ranges = self.two_fades()
+        ranges.detect(600, 1230, 1246, [])
+        ranges.read(1019, 610, 610, False)
+        ranges.read(1020, 612, 612, False)
+        self.assertEqual(ranges.active, [True, False])
+        ranges.read(1246, 2000, 2000, False)
+        self.assertEqual(ranges.active, [True, False])
+        ranges.back()
+        ranges.read(1247, 2002, 2002, False)
+        self.assertEqual(ranges.active, [False, False])
+
+    def test_long_fade_keeps_512_words(self):
+        # 2,200 silent words: the range holds the last 512 and never wraps (E1)
+        ranges = self.fresh()
+        ranges.detect(100, 1000, 1016, [])
+        for number in range(2184):
+            ranges.grow(102 + 2 * number)
+        self.assertEqual(ranges.end[1], (1000 + 2200) % 2048)
+        self.assertEqual(model.pointer_gap(ranges.start[1], ranges.end[1]), 512)
+        self.assertTrue(ranges.covers(3199) and ranges.covers(2688))
+        self.assertFalse(ranges.covers(2687))
+
+    def test_merged_start_within_512(self):
+        # entries 500 words apart merge into the older one, which keeps only the last 512 words
+        ranges = self.fresh()
+        ranges.detect(100, 1000, 1400, [])
+        ranges.back()
+        ranges.detect(200, 1500, 1520, [])
+        ranges.back()
+        ranges.detect(300, 1600, 1616, [1550])
+        self.assertEqual(ranges.decisions[-1]["outcome"], "merge entries")
+        self.assertEqual((ranges.start[1], ranges.end[1]), (1520 - 512, 1520))
+
+
+class Detection(unittest.TestCase):
+
+    def fade(self, phase):
+        """Carrier 0 misses slots 100 to 119, carrier 1 delivers every slot, phase cycles later."""
+        slots = 200
+        words = data_words(slots)
+        cycles0 = [100 + 2 * slot if not 100 <= slot < 120 else None for slot in range(slots)]
+        cycles1 = [100 + 2 * slot + phase for slot in range(slots)]
+        words0 = [word if cycle is not None else None for word, cycle in zip(words, cycles0)]
+        config = model.ConfigArrival(t=20, t_lo=10, t_hi=40, override=False, w0=128, w1=128,
+                                     limit=16, load=(0, 1))
+        data = model.SegmentInput(start=10, end=None, cycles=[cycles0, cycles1], words=[words0, list(words)],
+                                  configs=[config], read_parity=0)
+        return model.Segment(data)
+
+    def test_words_in_one_cycle(self):
+        # the sixteenth live word after the last word of carrier 0 detects the fade
+        case = self.fade(0)
+        self.assertEqual(case.ranges[0].decisions[0]["edge"], 100 + 2 * 115)
+        self.assertEqual(case.range_events[0][0][2], (100, 116))
+
+    def test_live_word_a_cycle_later(self):
+        # carrier 1's word of slot 99 follows carrier 0's last word and is counted, and the
+        # relation sampled there makes the jump one place shorter
+        case = self.fade(1)
+        self.assertEqual(case.ranges[0].decisions[0]["edge"], 100 + 2 * 114 + 1)
+        self.assertEqual(case.range_events[0][0][2], (100, 115))
+        self.assertEqual(case.readable[0][119], 100 + 2 * 119 + 1 + 1)
+
+
 if __name__ == "__main__":
     unittest.main()
