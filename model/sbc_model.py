"""Reference model of the soft-bit combiner, bit-exact at symbol level.

Slot s is the s-th symbol time since the core reset, in which either carrier or
both delivered a word. Place p of a carrier is the place of its write pointer:
the slots of a carrier follow each other in its places, missing where only the
other carrier delivered, and a gap shorter than the absence limit takes its
places at the carrier's next word. Cycle times only place events against
symbols, and where an outcome would depend on them the model raises ModelError.

The missing ranges are decided by the order of fade detections and read steps,
so for them the model works out the edge of every read slot, exactly where the
phase of the read slots is known, and the edge of every detection.
"""

import bisect
import math
from dataclasses import dataclass, field

LAGS = 16
HALF = LAGS // 2
PILOTS = 64
EPOCH = PILOTS + LAGS
CODEWORD_LLRS = 1920
CODEWORD_WORDS = 192
Q_FLOOR = 1365
DEFAULT_LIMIT = 16
ALIGN_REACH = 2             # places a returning carrier's frame start may lie from its partner's
INTERVAL_LIMIT = 63         # cycles since a carrier's last word, saturating
OFFSET_LIMIT = 511          # largest offset magnitude
PERIOD_LIMIT = 31           # longest symbol period for which one-word gaps take their places
LANES = 10

# decoder port, idle with dec_ready high: cycles from the read of a codeword's last symbol to
# its first word, and one more when the read waits for the read slot
FIRST_WORD_CYCLES = 10

# status handshake: the cfg_clk edge, counted from the rise of either reset port, that loads
# the first snapshot after that reset
SNAPSHOT_EDGE = 6

UNDEF = None


class ModelError(Exception):
    """A scenario whose outcome the specification leaves open."""


class Missing:
    def __repr__(self):
        return "MISSING"


MISSING = Missing()

POINTERS = 2048
DEPTH = 512
# longest missing range: a read pointer stands at most 513 words behind its write pointer, the
# word in the input register included
RANGE_SPAN = DEPTH + 1


# words

def signed6(value):
    value &= 63
    return value - 64 if value & 32 else value


def lanes_of(word):
    return [signed6(word >> (6 * lane)) for lane in range(LANES)]


def make_word(lanes, frame_start=False, pilot=False, profile=3):
    word = 0
    for lane, value in enumerate(lanes):
        word |= (value & 63) << (6 * lane)
    word |= int(frame_start) << 60
    word |= int(pilot) << 61
    word |= (profile & 3) << 62
    return word


def tags_of(word):
    return bool((word >> 60) & 1), bool((word >> 61) & 1), (word >> 62) & 3


def lanes_in_profile(profile):
    return 4 + 2 * profile


def pack_codeword(llrs):
    words = []
    for index in range(CODEWORD_WORDS):
        word = 0
        for lane in range(LANES):
            word |= (llrs[10 * index + lane] & 63) << (6 * lane)
        words.append(word)
    return words


# arithmetic units

def combine(w0, w1, l0, l1):
    total = w0 * l0 + w1 * l1
    magnitude = min((abs(total) + 64) // 128, 31)
    return -magnitude if total < 0 else magnitude


def clamp_pilot(value):
    return -31 if value == -32 else value


def compute_weights(s1_0, s2_0, s1_1, s2_1, previous):
    if s1_0 == 0 and s1_1 == 0:
        return previous
    q0 = max(128 * s2_0 - s1_0 * s1_0, Q_FLOOR)
    q1 = max(128 * s2_1 - s1_1 * s1_1, Q_FLOOR)
    a = s1_0 * s1_0 * q1
    b = s1_1 * s1_1 * q0
    w0 = (512 * a + a + b) // (2 * (a + b))
    w1 = 256 - w0
    return min(w0, 255), min(w1, 255)


def peak_search(correlations):
    best = 0
    for lag in range(1, LAGS + 1):
        if correlations[lag] > correlations[best]:
            best = lag
        elif correlations[lag] == correlations[best]:
            if abs(lag - HALF) < abs(best - HALF):
                best = lag
    return best, correlations[best]


def in_lock(peak, s2_0, s2_1):
    return peak > 0 and 4 * peak * peak >= s2_0 * s2_1


def clamp_offset(value):
    return max(-OFFSET_LIMIT, min(OFFSET_LIMIT, value))


# missing ranges

def pointer_gap(low, high):
    return (high - low) % POINTERS


def inside(place, start, end):
    return pointer_gap(start, place) < pointer_gap(start, end)


class MissingRanges:
    """The two missing range entries of one carrier, at 11-bit pointers.

    Reads are taken in the order of the earliest edge at which each can fall. A
    release keeps the window of edges of the read that made it, so that a fade
    detected inside that window is known to depend on the order.
    """

    def __init__(self):
        self.start = [0x600, 0]
        self.end = [0, 0]
        self.active = [True, False]
        self.newest = 0
        self.absent = False
        self.released = [None, None]
        self.early = [None, None]
        self.last_read = None
        self.decisions = []

    def covers(self, place):
        return any(self.active[entry] and inside(place, self.start[entry], self.end[entry])
                   for entry in range(2))

    def read(self, place, lo, hi, returning):
        """A read step at a pointer, at an edge from lo to hi."""
        self.last_read = (place % POINTERS, hi)
        for entry in range(2):
            if not self.active[entry] or pointer_gap(self.end[entry], place) >= POINTERS // 2:
                continue
            if entry == self.newest and self.absent:
                # the carrier may already be back when the read falls late in its window
                if returning and self.early[entry] is None:
                    self.early[entry] = lo
                continue
            first = lo if self.early[entry] is None else self.early[entry]
            self.active[entry] = False
            self.released[entry] = (first, hi)
            self.early[entry] = None

    def state(self, entry, edge):
        """free, busy or open (either) for a fade detected at an edge."""
        if self.active[entry]:
            return "open" if self.early[entry] is not None and self.early[entry] <= edge else "busy"
        if self.released[entry] is None or self.released[entry][1] <= edge:
            return "free"
        return "open"

    def detect(self, edge, old, new, starts):
        """A fade detected at an edge moves the write pointer from old to new."""
        old %= POINTERS
        new %= POINTERS
        newest = self.newest
        same_cycle = any(not self.active[entry] and self.released[entry] == (edge, edge)
                         for entry in range(2))
        if self.active[newest] and self.end[newest] == old:
            if self.state(newest, edge) != "busy":
                raise ModelError(f"fade detected at edge {edge} meets the release of the range it extends")
            self.end[newest] = new
            self._bound(newest, edge)
            outcome = "extend"
        else:
            states = [self.state(entry, edge) for entry in range(2)]
            merge = self.active[0] and self.active[1]
            if (merge and states != ["busy", "busy"]) or (not merge and "free" not in states):
                raise ModelError(f"fade detected at edge {edge} meets the release of a missing range "
                                 f"({states[0]}, {states[1]})")
            if merge:
                outcome = self._merge(edge, old, new, starts)
            else:
                other = 1 - newest
                self._take(other if not self.active[other] else newest, edge, old, new)
                outcome = "take"
        self.decisions.append({"edge": edge, "outcome": outcome, "entry": self.newest,
                               "same_cycle": same_cycle})
        self.absent = True

    def _take(self, entry, edge, old, new):
        self.start[entry] = old
        self.end[entry] = new
        self.active[entry] = True
        self.released[entry] = None
        self.early[entry] = None
        self.newest = entry
        self._bound(entry, edge)

    def _merge(self, edge, old, new, starts):
        newest = self.newest
        older = 1 - newest
        recent = any(inside(place, self.end[newest], old) for place in starts)
        between = any(inside(place, self.end[older], self.start[newest]) for place in starts)
        outcome = "merge newest"
        if recent and not between:
            self.end[older] = self.end[newest]
            self._bound(older, edge)
            self.start[newest] = old
            outcome = "merge entries"
        self.end[newest] = new
        self._bound(newest, edge)
        return outcome

    def grow(self, edge):
        entry = self.newest
        if pointer_gap(self.start[entry], self.end[entry]) == RANGE_SPAN:
            self._drop(entry, (self.start[entry] + 1) % POINTERS, edge)
        self.end[entry] = (self.end[entry] + 1) % POINTERS

    def back(self):
        self.absent = False

    def _bound(self, entry, edge):
        size = pointer_gap(self.start[entry], self.end[entry])
        if size >= POINTERS // 2:
            self._drop(entry, self.end[entry], edge)
        elif size > RANGE_SPAN:
            self._drop(entry, (self.end[entry] - RANGE_SPAN) % POINTERS, edge)

    def _drop(self, entry, start, edge):
        """Moves an entry's start up, where no read can meet the words it leaves."""
        if self.last_read is not None and self.last_read[1] > edge and \
                inside(self.last_read[0], self.start[entry], start):
            raise ModelError(f"start of a missing range moves at edge {edge} past a word read then")
        self.start[entry] = start


# segment input

@dataclass
class ConfigArrival:
    """A configuration bundle as the core receives it.

    t_lo and t_hi bound the cycle of arrival, t the estimate used to place it.
    """
    t: int
    t_lo: int
    t_hi: int
    override: bool
    w0: int
    w1: int
    limit: int
    load: object = None      # None, or (offset, sequence)


@dataclass
class SegmentInput:
    start: int                       # cycle of the first edge that takes words
    end: object                      # cycle of the next core reset, or None
    cycles: list                     # per carrier, per slot: cycle or None
    words: list                      # per carrier, per slot: word or None
    configs: list                    # ConfigArrival, in order
    acm: list = field(default_factory=list)   # (cycle, profile)
    read_slack: int = 14             # cycles of uncertainty on every read time
    read_parity: object = None       # parity of the read-slot edges, or None where unknown


@dataclass
class Codeword:
    words: list
    frame: int
    t_done: int
    t_first: int = 0                 # first word on the port, estimate of an idle port
    timed: bool = False              # t_first is exact up to the read slot phase


@dataclass
class Change:
    t_lo: int
    t_hi: int
    value: object


class Timeline:
    """Values of one status field with the window in which each change lands."""

    def __init__(self, initial):
        self.initial = initial
        self.changes = []

    def set(self, t_lo, t_hi, value):
        self.changes.append(Change(t_lo, t_hi, value))

    def at(self, t_lo, t_hi):
        """The values the field can show to a snapshot taken in [t_lo, t_hi]."""
        value = self.initial
        possible = []
        for change in self.changes:
            if change.t_hi < t_lo:
                value = change.value
            elif change.t_lo <= t_hi:
                if not possible:
                    possible.append(value)
                possible.append(change.value)
                value = change.value
        if not possible:
            possible.append(value)
        unique = []
        for value in possible:
            if value not in unique:
                unique.append(value)
        return unique


STATUS_FIELDS = {
    "absent0": 0, "absent1": 0, "loss_of_lock": 0, "framing": 0,
    "commanded": 3, "profile0": UNDEF, "profile1": UNDEF, "load_sequence": 0,
    "offset": 0, "weights": (128, 128), "estimate0": (0, 0), "estimate1": (0, 0),
    "correlation": (0, 0), "absence_count0": 0, "absence_count1": 0,
    "lock_loss_count": 0, "mismatch0": 0, "mismatch1": 0,
}


@dataclass
class StepRecord:
    t: int
    p0: int
    p1: int
    critical: bool


class Segment:
    """One core segment: write sides, read side, bank, weights, lanes, packer."""

    def __init__(self, data: SegmentInput):
        self.data = data
        self.slots = len(data.cycles[0])
        # A read step that finds a place unwritten moves that carrier's write pointer, so the
        # write sides are worked out again until the reads that do so stay the same.
        follows = {}
        for _ in range(64):
            self.status = {name: Timeline(value) for name, value in STATUS_FIELDS.items()}
            self.codewords = []
            self.steps = []
            self.loads = []
            self.frame_starts = []
            self.epoch_results = []
            self.alignments = []
            self.frame_counter = 0
            self.follows = {}
            self._write_side(follows)
            self._read_side()
            if self.follows == follows:
                break
            follows = dict(self.follows)
        else:
            raise ModelError("reads that pass a write pointer do not settle")

    # configuration in force at a cycle

    def config_at(self, t):
        current = None
        for config in self.data.configs:
            if config.t <= t:
                current = config
        return current

    def check_config_clear(self, t, what, fields):
        for config in self.data.configs:
            if config.t_lo - 4 <= t <= config.t_hi + 4:
                previous = self.config_before(config)
                if previous is None:
                    continue
                if any(getattr(previous, name) != getattr(config, name) for name in fields):
                    raise ModelError(f"{what} at cycle {t} meets a configuration arrival "
                                     f"({config.t_lo}..{config.t_hi})")

    def config_before(self, config):
        index = self.data.configs.index(config)
        return self.data.configs[index - 1] if index > 0 else None

    # write side

    def _write_side(self, follows):
        data = self.data
        entries = [[None] * self.slots, [None] * self.slots]
        for carrier in range(2):
            register = [UNDEF] * LANES
            profile = UNDEF
            for slot in range(self.slots):
                word = data.words[carrier][slot]
                if word is None:
                    continue
                cycle = data.cycles[carrier][slot]
                frame_start, pilot, tag = tags_of(word)
                lanes = lanes_of(word)
                if pilot:
                    taken = range(2)
                elif profile is UNDEF:
                    taken = range(4)
                    for lane in range(4, LANES):
                        register[lane] = UNDEF
                else:
                    taken = range(lanes_in_profile(profile))
                for lane in taken:
                    register[lane] = lanes[lane]
                entries[carrier][slot] = (frame_start, pilot, tag, list(register))
                if frame_start:
                    profile = tag
                    self.status[f"profile{carrier}"].set(cycle, cycle, tag)
                    if tag != self.commanded_before(cycle):
                        self._count(f"mismatch{carrier}", cycle, cycle)
        self._commanded_timeline()
        self._pointers(entries, follows)

    def commanded_before(self, cycle):
        value = 3
        for when, profile in sorted(self.data.acm):
            if when < cycle:
                value = profile
        return value

    def _commanded_timeline(self):
        for when, profile in sorted(self.data.acm):
            self.status["commanded"].set(when, when, profile)

    def _count(self, name, t_lo, t_hi):
        timeline = self.status[name]
        value = timeline.changes[-1].value if timeline.changes else timeline.initial
        timeline.set(t_lo, t_hi, (value + 1) & 0xFFFF)

    def _limits_at(self, t):
        """Absence limits that may be in force at a cycle."""
        limits = set()
        current = self.config_at(t)
        limits.add(max(current.limit if current else DEFAULT_LIMIT, 4))
        for config in self.data.configs:
            if config.t_lo - 4 <= t <= config.t_hi + 4:
                limits.add(max(config.limit, 4))
                previous = self.config_before(config)
                limits.add(max(previous.limit if previous else DEFAULT_LIMIT, 4))
        return limits

    def _pointers(self, entries, follows):
        """Both write sides cycle by cycle: write pointers, absence, pointer relations and the
        places that each word takes.

        A cycle's values are formed from the registers at its start, and the registers take the
        new values at the edge that ends it. A read at that edge, read_at[(carrier, edge)], is
        given where a read step finds the carrier's place unwritten.
        """
        data = self.data
        word_at = [{}, {}]
        for carrier in range(2):
            for slot in range(self.slots):
                if data.words[carrier][slot] is not None:
                    word_at[carrier][data.cycles[carrier][slot]] = slot
        cycles = set()
        for carrier in range(2):
            for cycle in word_at[carrier]:
                cycles.update((cycle, cycle + 1))
        reads = {}
        for (carrier, first), (place, last) in follows.items():
            reads[(carrier, last)] = (place, first)
            cycles.add(last)
        triggers = [[], []]
        state = [{"w": 0, "silence": 0, "absent": False, "relation": 0, "armed": False, "due": False,
                  "related": False, "last": -1, "detect": None, "cycle": None, "period": 0, "settle": 0}
                 for _ in range(2)]
        placed = [{}, {}]
        passed = [[], []]
        self.range_events = [[], []]
        self.advances = [set(), set()]
        self.detections = [[], []]
        self.returns = [[], []]
        self.absences = [[], []]
        # edges at which a carrier's words were placed by timing alone
        self.timing_placements = [[], []]
        for t in sorted(cycles):
            before = [dict(item) for item in state]
            moves = [0, 0]
            for carrier in range(2):
                other = 1 - carrier
                old = before[carrier]
                new = state[carrier]
                rx = t in word_at[carrier]
                live = t in word_at[other]
                w = old["w"]
                relation = old["relation"]
                partner = before[other]["w"]
                trigger = False
                if not old["absent"] and not rx and live:
                    decisions = {old["silence"] + 1 >= limit for limit in self._limits_at(t)}
                    if len(decisions) > 1:
                        raise ModelError(f"carrier {carrier} absence at cycle {t} meets a change of the "
                                         f"absence limit")
                    trigger = decisions.pop()
                absence_pointer = partner + 1 - relation
                return_pointer = partner - relation
                # A place one ahead counts only on a relation sampled since the reset and the last
                # gap, and only for a word exactly two periods late once its period has held for as
                # many intervals as it has cycles, because a word that changes its cycle within
                # its symbol period shows the same relation. A word in the cycle after a sample
                # stays in place.
                interval = INTERVAL_LIMIT if old["cycle"] is None else min(t - old["cycle"], INTERVAL_LIMIT)
                timed = old["period"] != 0 and interval == 2 * old["period"]
                held = old["period"] != 0 and old["settle"] == 0
                gap = (return_pointer - w) % POINTERS
                ahead = not old["absent"] and not old["due"] and (
                    2 <= gap <= 511 or (gap == 1 and old["related"] and timed and held))
                own_pointer = return_pointer if ahead else w
                read = None
                if (carrier, t) in reads:
                    read, first = reads[(carrier, t)]
                    # a read at either edge of its window must leave the same places
                    if first < t and (any(first <= cycle <= t for cycle in word_at[carrier]) or
                                      any(first <= cycle for cycle in triggers[carrier]) or trigger):
                        raise ModelError(f"carrier {carrier} read of place {read} at edges {first}..{t} "
                                         f"meets a word or an absence")
                trail = read is not None and (read - w) % POINTERS < POINTERS // 2
                own_behind = read is not None and (read - own_pointer) % POINTERS < POINTERS // 2
                follow = trail and not old["absent"]
                word_pointer = read + 1 if own_behind else own_pointer

                if trigger:
                    following = absence_pointer
                elif rx:
                    following = word_pointer + 1
                elif follow:
                    following = read + 1
                elif old["absent"] and live:
                    following = w + 1
                else:
                    following = w
                new["w"] = following
                if trigger or (rx and ahead) or follow or (rx and own_behind):
                    self.timing_placements[carrier].append(t)
                if rx and own_behind:
                    moves[carrier] = read + 1 - own_pointer
                elif follow and not rx and not trigger:
                    moves[carrier] = read + 1 - w

                # missing ranges and absence
                if trigger:
                    triggers[carrier].append(t)
                    self.range_events[carrier].append((t, 1, (w, absence_pointer)))
                    self.detections[carrier].append({"first": old["last"] + 1, "edge": t, "kind": "fade"})
                    new["detect"] = t
                    self.status[f"absent{carrier}"].set(t - 6, t + 6, 1)
                    self._count(f"absence_count{carrier}", t - 6, t + 6)
                elif rx and ahead:
                    self.range_events[carrier].append((t, 1, (w, return_pointer)))
                    self.range_events[carrier].append((t, 3, None))
                    self.detections[carrier].append({"first": old["last"] + 1, "edge": t, "kind": "return"})
                    self.returns[carrier].append((t, w, return_pointer))
                elif old["absent"] and live and not rx:
                    self.range_events[carrier].append((t, 2, None))
                if rx and old["absent"]:
                    self.absences[carrier].append((old["detect"], t))
                    self.range_events[carrier].append((t, 3, None))
                    slot = word_at[carrier][t]
                    later = [s for s in range(slot, self.slots) if entries[carrier][s] is not None
                             and entries[carrier][s][0]]
                    settle = data.cycles[carrier][later[0]] + 10 if later else math.inf
                    self.status[f"absent{carrier}"].set(t, settle, 0)
                if rx or (old["absent"] and live):
                    self.advances[carrier].add(t)

                if rx:
                    new["silence"] = 0
                    new["absent"] = False
                    new["last"] = word_at[carrier][t]
                    new["cycle"] = t
                    if not (timed and ahead):
                        if interval == old["period"]:
                            new["settle"] = max(old["settle"] - 1, 0)
                        else:
                            new["period"] = interval if interval <= PERIOD_LIMIT else 0
                            new["settle"] = interval % (PERIOD_LIMIT + 1)
                    placed[carrier][word_pointer] = word_at[carrier][t]
                elif trigger:
                    new["absent"] = True
                elif live and not old["absent"] and old["silence"] != 255:
                    new["silence"] = old["silence"] + 1
                if live:
                    new["armed"] = False
                elif rx:
                    new["armed"] = True

                # pointer relation, completed a cycle after its sample
                if live or old["due"]:
                    if old["due"]:
                        new["related"] = True
                        new["relation"] = partner - w
                    new["due"] = live and (old["armed"] or rx)
                # After a gap of either carrier the word order may have changed, so a place one
                # ahead counts again only after the next sample: two live words since the last own
                # word (one in the same cycle counting), or a second own word without a live one.
                gap = rx and (old["silence"] + (1 if live else 0) >= 2 or (old["armed"] and not live))
                if old["absent"] or gap:
                    new["related"] = False
                for place in range(w, following):
                    passed[carrier].append((place, t + 1))

            # a forced read's pointer move goes to the other carrier's relation at its edge
            for carrier in range(2):
                state[carrier]["relation"] += moves[1 - carrier]

        for carrier in range(2):
            if state[carrier]["absent"]:
                self.absences[carrier].append((state[carrier]["detect"], math.inf))
        self.stored = [[], []]
        self.readable = [[], []]
        self.arrival = [[], []]
        self.delivered = [[], []]
        self.slot_at = [[], []]
        self.places = [state[0]["w"], state[1]["w"]]
        for carrier in range(2):
            readable = [math.inf] * self.places[carrier]
            for place, edge in passed[carrier]:
                if 0 <= place < len(readable) and readable[place] == math.inf:
                    readable[place] = edge
            self.readable[carrier] = readable
            self.arrival[carrier] = readable
            stored = [None] * self.places[carrier]
            slots = [None] * self.places[carrier]
            delivered = [None] * self.places[carrier]
            for place, slot in placed[carrier].items():
                if not 0 <= place < self.places[carrier]:
                    raise ModelError(f"carrier {carrier} word of slot {slot} placed outside its stream")
                stored[place] = entries[carrier][slot]
                slots[place] = slot
                delivered[place] = data.cycles[carrier][slot]
            self.stored[carrier] = stored
            self.slot_at[carrier] = slots
            self.delivered[carrier] = delivered
            if any(later < earlier for earlier, later in zip(readable, readable[1:])):
                raise ModelError(f"carrier {carrier} places are written out of order")
            self.triggers = triggers
            self.range_events[carrier].sort(key=lambda event: event[:2])

    def absent_at(self, carrier, edge):
        """Write-side absence as the read decision of an edge sees it."""
        return any(detect < edge <= back for detect, back in self.absences[carrier])

    def readable_at(self, carrier, place):
        if place < 0:
            return self.data.start
        if place >= self.places[carrier]:
            return math.inf
        return self.readable[carrier][place]

    def written(self, carrier, t):
        count = 0
        for place in range(self.places[carrier]):
            if self.arrival[carrier][place] - 1 <= t:
                count = place + 1
            else:
                break
        return count

    # read side

    def read_word(self, carrier, place):
        # a place below 0 holds an SRAM word from before the reset
        if place < 0:
            return MISSING
        if place >= self.places[carrier]:
            raise ModelError("read beyond the stream")
        entry = self.stored[carrier][place]
        if entry is None:
            return MISSING
        return entry

    def available(self, carrier, place):
        if place < 0:
            return self.data.start
        if place >= self.places[carrier]:
            return math.inf
        return self.arrival[carrier][place]

    def _read_side(self):
        data = self.data
        configs = list(data.configs)
        if not configs or configs[0].load is None:
            raise ModelError("a segment starts with a configuration that loads the offset")
        self.r0 = 0
        self.offset = 0
        # alignment moves of the read pointers, which leave the offset as it is
        self.shift = 0
        self.framing = 0
        self.read_absent = [False, False]
        self.read_profile = [UNDEF, UNDEF]
        self.in_frame = False
        self.epoch = None
        self.pending = None
        self.produced = (128, 128)
        self.computed = (128, 128)
        self.in_use = (128, 128)
        self.history = [[], []]
        self.llrs = []
        self.t_last = -math.inf
        self.frame_id = None
        self.sequence = 0
        self.ranges = [MissingRanges(), MissingRanges()]
        self.range_index = [0, 0]
        parities = [0, 1] if data.read_parity is None else [data.read_parity]
        self.windows = {parity: (-math.inf, -math.inf) for parity in parities}
        self.read_after = (data.start, data.start)
        config_index = 0
        t_ready = configs[0].t
        # Before the first load the read side only drains the buffers, which the model does not
        # follow, so the first configuration must arrive before either buffer fills.
        for carrier in range(2):
            if self.written(carrier, configs[0].t_hi) >= DEPTH:
                raise ModelError(f"carrier {carrier} fills its buffer before the first configuration "
                                 f"arrives")
        while True:
            p0 = self.r0
            p1 = self.r0 + self.offset + self.shift
            t_read = max(self.available(0, p0), self.available(1, p1), self.t_last + 2, t_ready)
            # configuration that arrives before this step
            if config_index < len(configs) and configs[config_index].t <= t_read:
                self._apply_config(configs[config_index])
                config_index += 1
                continue
            if t_read == math.inf:
                break
            if data.end is not None and t_read >= data.end + data.read_slack:
                break
            plan = self._plan(p0, p1)
            if plan is not None:
                t_read = max(t_read, min(plan[3][1], plan[4]))
                if config_index < len(configs) and configs[config_index].t <= t_read:
                    raise ModelError(f"configuration at {configs[config_index].t} meets a frame-start "
                                     f"alignment")
            self._step(t_read, plan)
        self._check_loads()

    def _plan(self, p0, p1):
        """The alignment of the next read step with its window of edges, or None."""
        align = self._alignment(p0, p1)
        if align is None:
            return None
        lone, action, carrier, place = align
        need = self.readable_at(carrier, place)
        if action == "wait" and carrier == lone:
            # no frame start is awaited from a carrier absent on the write side
            lo, hi = self._read_window(p0, p1, commit=False)
            absent = {self.absent_at(lone, edge) for edge in (lo, hi)}
            if len(absent) > 1:
                raise ModelError(f"frame-start alignment of carrier {lone} meets its absence at edges "
                                 f"{lo}..{hi}")
            if absent.pop():
                need = -math.inf
        lo, hi = self._read_window(p0, p1, need)
        if action == "wait":
            return lone, None, 0, (lo, hi), need
        if lo < need <= hi:
            raise ModelError(f"frame-start alignment of carrier {lone} at edges {lo}..{hi} meets the "
                             f"write of its frame start at {need}")
        if need > hi:
            return lone, None, 0, (lo, hi), need
        steps = place - (p0, p1)[lone] if action == "catch" else 1
        if action == "catch" and self.framing == lone and self.pending is not None and \
                self._frame_start_at(lone, (p0, p1)[lone]):
            return lone, None, 0, (lo, hi), need
        return lone, action, steps, (lo, hi), need

    def _apply_config(self, config):
        if config.load is None:
            return
        value, sequence = config.load
        value = clamp_offset(value)
        old = self.offset + self.shift

        # symbols that the old pairing may still read before the load lands (none before the
        # first configuration of a segment, because the core waits for it)
        bound = max(self.r0, min(self.written(0, config.t_hi), self.written(1, config.t_hi) - old))
        if not self.loads:
            bound = self.r0
        extra = bound - self.r0
        for carrier, lead in ((0, 0), (1, old)):
            for place in range(self.r0 + lead, bound + lead):
                word = self.read_word(carrier, place) if 0 <= place < self.places[carrier] else None
                if word not in (None, UNDEF, MISSING) and word[0]:
                    raise ModelError(f"offset load at {config.t_lo}..{config.t_hi} may meet a "
                                     f"frame start of carrier {carrier}")
        if self.epoch is not None and extra >= EPOCH - 1 - self.epoch["t"]:
            raise ModelError(f"offset load at {config.t_lo}..{config.t_hi} may meet the end of an epoch")
        if self.epoch is None and self.in_frame:
            profile = self.read_profile[self.framing]
            width = lanes_in_profile(profile) if profile is not UNDEF else LANES
            if len(self.llrs) + extra * width >= CODEWORD_LLRS:
                raise ModelError(f"offset load at {config.t_lo}..{config.t_hi} may meet a codeword end")

        # catch-up of the read pointers
        relation = value + self.shift

        def resume(t, r0):
            return max(r0, min(self.written(0, t), self.written(1, t) - relation))
        resume_lo = resume(config.t_lo, self.r0)
        resume_hi = resume(config.t_hi, bound)
        if any(resume_lo + lead < 0 <= resume_hi + lead for lead in (0, relation)):
            raise ModelError(f"offset load at {config.t_lo}..{config.t_hi} may or may not resume "
                             f"below place 0")
        self.r0 = resume(config.t, self.r0)
        self.offset = value

        # reads stop for the load's stages, and a skip that the model cannot place exactly
        # leaves the read times open by two cycles a symbol
        self.read_after = (config.t_lo + 1 - 2 * max(0, resume_hi - self.r0),
                           config.t_hi + 8 + 2 * max(0, self.r0 - resume_lo))
        self.loads.append((config, resume_lo, resume_hi, relation, len(self.steps)))
        self.status["offset"].set(config.t_lo, config.t_hi, value)
        self.status["load_sequence"].set(config.t_lo, config.t_hi, sequence)
        self.epoch = None
        self.pending = None
        # weights produced since the last frame start are dropped with the update
        self.produced = self.computed
        self.in_frame = False
        self.llrs = []

    def _timing_placed(self, carrier, window):
        """Whether the write side has placed words of the carrier by timing alone before the
        read slot, whose edge lies in window."""
        lo, hi = window
        if any(lo <= edge < hi for edge in self.timing_placements[carrier]):
            raise ModelError(f"carrier {carrier} is placed by timing at an edge in {lo}..{hi} of "
                             f"a frame-start alignment")
        return any(edge < lo for edge in self.timing_placements[carrier])

    def _frame_start_at(self, carrier, place):
        if not 0 <= place < self.places[carrier]:
            return False
        word = self.stored[carrier][place]
        return word is not None and word[0]

    def _alignment(self, p0, p1):
        """Frame-start alignment of a carrier absent on the read side while the other is not.

        Returns the aligned carrier, the action (catch: its read pointer moves onto its frame start
        that many places ahead; stall: it holds at its frame start; wait: the read waits), the
        carrier and place whose writing the read needs, and the place of a frame start found.
        """
        if self.read_absent[0] == self.read_absent[1]:
            return None
        lone = 0 if self.read_absent[0] else 1
        partner = 1 - lone
        places = (p0, p1)
        own, other = places[lone], places[partner]
        at_own = self._frame_start_at(lone, own)
        at_other = self._frame_start_at(partner, other)
        near_own = next((step for step in range(1, ALIGN_REACH + 1)
                         if self._frame_start_at(lone, own + step)), None)
        near_other = next((step for step in range(1, ALIGN_REACH + 1)
                           if self._frame_start_at(partner, other + step)), None)
        # a tracking update applied in this slot moves the absent carrier first, and the
        # frame starts are matched from its moved place
        moved = own
        if at_other and self.pending is not None and self.framing == partner:
            change = clamp_offset(self.offset + self.pending) - self.offset
            moved = own + change if lone == 1 else own - change
        at_moved = self._frame_start_at(lone, moved)
        near_moved = next((step for step in range(1, ALIGN_REACH + 1)
                           if self._frame_start_at(lone, moved + step)), None)
        if at_other and (at_moved or near_moved is not None):
            return lone, "catch", lone, moved + (near_moved or 0)
        if at_other and not at_own:
            return lone, "wait", lone, own + ALIGN_REACH
        if at_own and not at_other and near_other is not None:
            return lone, "stall", partner, other + near_other
        if at_own and not at_other:
            return lone, "wait", partner, other + ALIGN_REACH
        return None

    def _step(self, t_read, plan=None):
        critical = False
        framing = self.framing
        action = None
        if plan is not None:
            lone, action, steps = plan[:3]
            if action == "catch":
                # An update due in this slot sets the offset, and the catch, which already holds
                # the update's move, goes into the shift.
                pointer = self.r0 if framing == 0 else self.r0 + self.offset + self.shift
                peek = self.read_word(framing, pointer)
                relation = self.offset + self.shift
                if lone == 1:
                    relation += steps
                else:
                    self.r0 += steps
                    relation -= steps
                if self.pending is not None and peek not in (UNDEF, MISSING) and peek[0]:
                    target = clamp_offset(self.offset + self.pending)
                    if target != self.offset:
                        self.status["offset"].set(t_read - self.data.read_slack,
                                                  t_read + self.data.read_slack, target)
                    self.offset = target
                    self.pending = None
                # A carrier with no word placed by timing alone since the reset has no word off
                # its place, so the move takes out an error of the offset.
                candidate = relation - self.shift
                if not self._timing_placed(lone, plan[3]) and -OFFSET_LIMIT <= candidate <= OFFSET_LIMIT:
                    if self.pending is not None:
                        raise ModelError(f"alignment of carrier {lone} into the offset at {t_read} "
                                         f"meets a waiting tracking update")
                    if candidate != self.offset:
                        self.status["offset"].set(t_read - self.data.read_slack,
                                                  t_read + self.data.read_slack, candidate)
                    self.offset = candidate
                else:
                    self.shift = relation - self.offset
                self.alignments.append((t_read, lone, action, steps))
                critical = True
        # a pending update applies at the read of the framing carrier's frame start
        if self.pending is not None:
            pointer = self.r0 if framing == 0 else self.r0 + self.offset + self.shift
            peek = self.read_word(framing, pointer)
            if peek not in (UNDEF, MISSING) and peek[0]:
                new_offset = clamp_offset(self.offset + self.pending)
                if framing == 1:
                    self.r0 -= new_offset - self.offset
                self.offset = new_offset
                self.pending = None
                self.status["offset"].set(t_read - self.data.read_slack,
                                          t_read + self.data.read_slack, new_offset)
                critical = True
        p0 = self.r0
        p1 = self.r0 + self.offset + self.shift
        if plan is None:
            lo, hi = self._read_window(p0, p1)
        else:
            lo, hi = plan[3]
        for carrier in range(2):
            self._range_events(carrier, lo)
        words = [self._read_place(0, p0, lo, hi), self._read_place(1, p1, lo, hi)]
        if self.r0 + self.offset + self.shift != p1:
            raise ModelError("pointer relation lost")
        if action == "stall":
            words[plan[0]] = MISSING
            self.alignments.append((t_read, plan[0], action, 1))

        # zeroing of lanes and read-side presence
        seen = []
        for carrier in range(2):
            word = words[carrier]
            if word is UNDEF:
                seen.append(None)
                self.read_profile[carrier] = UNDEF
                continue
            if word is MISSING:
                # only a load or an update takes a pointer below place 0, so the first read there
                # follows it wherever it lands
                if not self.read_absent[carrier] and (p0, p1)[carrier] >= 0:
                    critical = True
                self.read_absent[carrier] = True
                seen.append(("missing", False, False, [0] * LANES))
                continue
            frame_start, pilot, tag, lanes = word
            lanes = list(lanes)
            if pilot:
                lanes = lanes[:2] + [0] * 8
            else:
                profile = self.read_profile[carrier]
                count = 4 if profile is UNDEF else lanes_in_profile(profile)
                for lane in range(count, LANES):
                    lanes[lane] = UNDEF if profile is UNDEF else 0
            if frame_start:
                self.read_profile[carrier] = tag
                if self.read_absent[carrier]:
                    critical = True
                self.read_absent[carrier] = False
                critical = True
            seen.append(("word", frame_start, pilot, lanes))

        # framing, from the carriers present in this symbol
        gone = self.read_absent
        if gone[0] and not gone[1]:
            framing = 1
        elif gone[1] and not gone[0]:
            framing = 0
        elif all(item is not None and item[1] for item in seen):
            framing = 0
        if seen[framing] is None:
            if self.in_frame or self.pending is not None:
                raise ModelError("framing word is undefined")
            kind = "discard"
        else:
            state, frame_start, pilot, lanes = seen[framing]
            if frame_start:
                kind = "start"
            elif pilot:
                kind = "pilot"
            else:
                kind = "data"
        if framing != self.framing:
            self.status["framing"].set(t_read - self.data.read_slack,
                                       t_read + self.data.read_slack, framing)
            critical = True
        self.framing = framing

        # frame start
        if kind == "start":
            self.in_frame = True
            self.t_frame = 0
            self.epoch = {"t": 0, "c": [0] * (LAGS + 1), "s1": [0, 0], "s2": [0, 0]}
            self.llrs = []
            config = self.config_at(t_read)
            self.check_config_clear(t_read, "frame start", ["override", "w0", "w1"])
            self.computed = self.produced
            if config is not None and config.override:
                weights = (config.w0, config.w1)
            else:
                weights = self.produced
            self.in_use = weights
            self.status["weights"].set(t_read - self.data.read_slack,
                                       t_read + self.data.read_slack, weights)
            self.frame_counter += 1
            self.frame_id = self.frame_counter
            self.frame_starts.append((len(self.steps), t_read, p0, p1, framing))
        elif self.in_frame:
            self.t_frame += 1

        # bank inputs
        for carrier in range(2):
            item = seen[carrier]
            if item is None:
                self.history[carrier].append(None)
            else:
                state, frame_start, pilot, lanes = item
                active = state == "word" and pilot
                self.history[carrier].append((active, clamp_pilot(lanes[0]), clamp_pilot(lanes[1])))
            if len(self.history[carrier]) > LAGS + 1:
                self.history[carrier].pop(0)
        if self.epoch is not None:
            critical |= self._accumulate(t_read)

        # lanes
        if kind == "data" and self.in_frame:
            if self.read_absent[0] != self.read_absent[1]:
                weights = (0, 255) if self.read_absent[0] else (255, 0)
            else:
                weights = self.in_use
            profile = self.read_profile[framing]
            if profile is UNDEF:
                raise ModelError("framing profile is undefined in a frame")
            for lane in range(lanes_in_profile(profile)):
                values = []
                for carrier in range(2):
                    item = seen[carrier]
                    if item is None or item[3][lane] is UNDEF:
                        raise ModelError(f"lane {lane} of carrier {carrier} is undefined")
                    values.append(item[3][lane])
                self.llrs.append(combine(weights[0], weights[1], values[0], values[1]))
            if len(self.llrs) >= CODEWORD_LLRS:
                words = pack_codeword(self.llrs[:CODEWORD_LLRS])
                self.llrs = self.llrs[CODEWORD_LLRS:]
                # the read time is exact only where both words are real and the read waits for
                # neither a backlog nor a configuration
                arrival = max(self.available(0, p0), self.available(1, p1))
                timed = all(item is not None and item[0] == "word" for item in seen) and t_read == arrival
                self.codewords.append(Codeword(words, self.frame_id, t_read + 7,
                                               t_read + FIRST_WORD_CYCLES, timed))
                critical = True

        if action == "stall":
            move = 1 if plan[0] == 0 else -1
            if not self._timing_placed(plan[0], plan[3]) and -OFFSET_LIMIT <= self.offset + move <= OFFSET_LIMIT:
                if self.pending is not None:
                    raise ModelError(f"alignment of carrier {plan[0]} into the offset at {t_read} "
                                     f"meets a waiting tracking update")
                self.offset += move
                self.status["offset"].set(t_read - self.data.read_slack,
                                          t_read + self.data.read_slack, self.offset)
            else:
                self.shift += move
            critical = True
        self.steps.append(StepRecord(t_read, p0, p1, critical))
        self.t_last = t_read
        if action != "stall" or plan[0] != 0:
            self.r0 += 1

    # exact read edges and missing ranges

    def _read_window(self, p0, p1, need=-math.inf, commit=True):
        """Earliest and latest edge of the read slot that reads places p0 and p1.

        Unless it is forced, the read also waits for the edge need.
        """
        edges = []
        windows = {}
        for parity, (lo, hi) in self.windows.items():
            lo = self._read_edge(p0, p1, max(lo + 2, self.read_after[0]), parity, need)
            hi = self._read_edge(p0, p1, max(hi + 2, self.read_after[1]), parity, need)
            windows[parity] = (lo, hi)
            edges += [lo, hi]
        if commit:
            self.windows = windows
        return min(edges), max(edges)

    def _read_edge(self, p0, p1, edge, parity, need=-math.inf):
        """First read-slot edge from edge on that reads the two places, forced reads included."""
        written = max(self.readable_at(0, p0), self.readable_at(1, p1), need)
        # a read is forced only once a carrier holds 512 unread words
        forced = min(self.readable_at(0, p0 + DEPTH - 1), self.readable_at(1, p1 + DEPTH - 1))
        if forced >= written:
            edge = max(edge, written)
        else:
            edge = max(edge, forced)
        if edge == math.inf:
            return edge
        edge += (edge - parity) % 2
        while edge < written:
            if self._forced(p0, p1, edge):
                return edge
            edge += 2
        return edge

    def _forced(self, p0, p1, edge):
        for carrier, place in ((0, p0), (1, p1)):
            if self.readable_at(carrier, place) > edge:
                continue
            distance = bisect.bisect_right(self.readable[carrier], edge) - place
            if DEPTH < distance < POINTERS // 2 or (distance == DEPTH and edge in self.advances[carrier]):
                return True
        return False

    def _range_events(self, carrier, edge):
        """Write-side events of a carrier before an edge, in order."""
        events = self.range_events[carrier]
        ranges = self.ranges[carrier]
        while self.range_index[carrier] < len(events) and events[self.range_index[carrier]][0] < edge:
            when, kind, value = events[self.range_index[carrier]]
            if kind == 1:
                ranges.detect(when, value[0], value[1], self._delivered_starts(carrier, when))
            elif kind == 2:
                ranges.grow(when)
            else:
                ranges.back()
            self.range_index[carrier] += 1

    def _delivered_starts(self, carrier, edge):
        """Places of the frame-start words that a carrier delivered in the last buffer lap before an edge.

        The block marks them with two flags as they arrive, whether or not the queue had room, so a frame
        start that the read side has passed still counts. Only the gaps of entries in force are tested,
        and these lie within a lap of the read pointer.
        """
        read = self.r0 if carrier == 0 else self.r0 + self.offset + self.shift
        place = max(read - DEPTH - 1, 0)
        starts = []
        while place < self.places[carrier]:
            delivered = self.delivered[carrier][place]
            if delivered is not None:
                if delivered >= edge:
                    break
                if self.stored[carrier][place][0]:
                    starts.append(place)
            place += 1
        return starts

    def _read_place(self, carrier, place, lo, hi):
        """The word that a read step finds at a place, and the releases that the read makes."""
        word = self.read_word(carrier, place)
        ranges = self.ranges[carrier]
        written = self.readable_at(carrier, place)
        passing = place >= 0 and written > lo and not (written == lo + 1 and lo in self.triggers[carrier])
        if passing and word is MISSING and self.absent_at(carrier, lo) and self.absent_at(carrier, hi):
            passing = False
        if passing:
            # The read passes the carrier's write pointer, which follows it, unless a fade
            # detected at that edge moves the pointer instead.
            if written <= hi:
                raise ModelError(f"carrier {carrier} place {place} may be read before it is written "
                                 f"({lo}..{hi})")
            self.follows[(carrier, lo)] = (place, hi)
        if word is MISSING:
            # A faded place becomes readable only through the detection or growth that puts it
            # into the newest range, so a read that may come first finds it missing either way.
            if place >= 0 and lo >= written and not ranges.covers(place):
                self._stale(carrier, place, lo)
        elif word is not UNDEF:
            if hi < written or ranges.covers(place):
                word = MISSING
            elif lo < written:
                raise ModelError(f"carrier {carrier} place {place} may be read before it is written")
        returning = False
        events = self.range_events[carrier]
        for index in range(self.range_index[carrier], len(events)):
            if events[index][0] >= hi:
                break
            returning |= events[index][1] == 3
        ranges.read(place, lo, hi, returning)
        return word

    def _stale(self, carrier, place, edge):
        raise ModelError(f"carrier {carrier} place {place} read at edge {edge} in no missing range: "
                         f"a stale word")

    def _accumulate(self, t_read):
        epoch = self.epoch
        current0 = self.history[0][-1 - HALF] if len(self.history[0]) > HALF else (False, 0, 0)
        for lag in range(LAGS + 1):
            other = self.history[1][-1 - lag] if len(self.history[1]) > lag else (False, 0, 0)
            if current0 is None or other is None:
                raise ModelError("undefined value reaches the correlator")
            if current0[0] and other[0]:
                epoch["c"][lag] += current0[1] * other[1] + current0[2] * other[2]
        for carrier in range(2):
            delayed = self.history[carrier][-1 - HALF] if len(self.history[carrier]) > HALF else (False, 0, 0)
            if delayed is None:
                raise ModelError("undefined value reaches an estimator")
            if delayed[0]:
                epoch["s1"][carrier] += abs(delayed[1]) + abs(delayed[2])
                epoch["s2"][carrier] += delayed[1] ** 2 + delayed[2] ** 2
        if epoch["t"] < EPOCH - 1:
            epoch["t"] += 1
            return False

        # end of epoch: search, lock test and weights
        self.epoch = None
        lag, peak = peak_search(epoch["c"])
        s1, s2 = epoch["s1"], epoch["s2"]
        locked = in_lock(peak, s2[0], s2[1])
        t_lo, t_hi = t_read - self.data.read_slack, t_read + 320 + self.data.read_slack
        self.status["estimate0"].set(t_lo, t_hi, (s1[0], s2[0]))
        self.status["estimate1"].set(t_lo, t_hi, (s1[1], s2[1]))
        self.status["correlation"].set(t_lo, t_hi, (peak, lag))
        self.status["loss_of_lock"].set(t_lo, t_hi, 0 if locked else 1)
        if not locked:
            self._count("lock_loss_count", t_lo, t_hi)
        self.pending = HALF - lag if locked else None
        self.produced = compute_weights(s1[0], s2[0], s1[1], s2[1], self.produced)
        self.epoch_results.append({
            "t": t_read, "frame": self.frame_id, "lag": lag, "peak": peak, "s1": list(s1),
            "s2": list(s2), "locked": locked, "weights": self.produced, "correlations": list(epoch["c"]),
        })
        return True

    def _check_loads(self):
        """Offset loads must land where the symbol they meet does not matter."""
        for config, resume_lo, resume_hi, relation, index in self.loads:
            near = [record for record in self.steps
                    if config.t_lo - self.data.read_slack <= record.t <= config.t_hi + self.data.read_slack]
            for record in near:
                if record.critical:
                    raise ModelError(f"offset load at {config.t_lo}..{config.t_hi} meets a "
                                     f"critical symbol at cycle {record.t}")
            # A load that lands while nothing is read or written resumes exactly at resume_hi,
            # so the symbol there may be a frame start and the next frame may follow at once.
            exact = resume_lo == resume_hi and not near
            last = resume_hi if exact else resume_hi + 1
            for carrier in range(2):
                lead = 0 if carrier == 0 else relation
                for place in range(resume_lo + lead, last + lead):
                    word = self.read_word(carrier, place) if 0 <= place < self.places[carrier] else None
                    if word not in (None, UNDEF, MISSING) and word[0]:
                        raise ModelError(f"offset load may skip a frame start of carrier {carrier}")
            following = [start for start in self.frame_starts if start[0] >= index]
            if following:
                step_index, t_start, p0, p1, framing = following[0]
                if not exact and p0 - resume_hi < LAGS + 2:
                    raise ModelError(f"offset load resumes {p0 - resume_hi} symbols before a frame start")


# status register images

def status_word(values):
    """STATUS image and the mask of its certain bits."""
    word = values["absent0"] | values["absent1"] << 1 | values["loss_of_lock"] << 2
    word |= values["framing"] << 3 | values["commanded"] << 4
    word |= (values["load_sequence"] & 15) << 12 | 1 << 16
    mask = 0xFFFFFFFF
    for carrier in range(2):
        profile = values[f"profile{carrier}"]
        if profile is UNDEF:
            mask &= ~(3 << (6 + 2 * carrier))
        else:
            word |= profile << (6 + 2 * carrier)
    return word, mask


def register_image(address, values):
    """Value of a status register from field values, with the mask of its certain bits."""
    if address == 0x08:
        return status_word(values)
    return register_value(address, values), 0xFFFFFFFF


def register_value(address, values):
    if address == 0x09:
        return values["offset"] & 0x3FF
    if address == 0x0A:
        return values["weights"][0] | values["weights"][1] << 8
    if address in (0x0B, 0x0C):
        s1, s2 = values["estimate0" if address == 0x0B else "estimate1"]
        return s1 | s2 << 12
    if address == 0x0D:
        peak, lag = values["correlation"]
        return (peak & 0x3FFFF) | lag << 18
    if address == 0x11:
        return values["absence_count0"] | values["absence_count1"] << 16
    if address == 0x12:
        return values["lock_loss_count"]
    if address == 0x13:
        return values["mismatch0"] | values["mismatch1"] << 16
    return None


REGISTER_FIELDS = {
    0x08: ["absent0", "absent1", "loss_of_lock", "framing", "commanded", "profile0",
           "profile1", "load_sequence"],
    0x09: ["offset"], 0x0A: ["weights"], 0x0B: ["estimate0"], 0x0C: ["estimate1"],
    0x0D: ["correlation"], 0x11: ["absence_count0", "absence_count1"],
    0x12: ["lock_loss_count"], 0x13: ["mismatch0", "mismatch1"],
}


def status_register(segment, address, t_lo, t_hi):
    """Possible values of a status register for a snapshot taken in [t_lo, t_hi]."""
    names = REGISTER_FIELDS[address]
    options = [{}]
    for name in names:
        possible = segment.status[name].at(t_lo, t_hi)
        options = [dict(option, **{name: value}) for option in options for value in possible]
    base = {name: timeline.initial for name, timeline in segment.status.items()}
    images = []
    for option in options:
        image = register_image(address, dict(base, **option))
        if image not in images:
            images.append(image)
    return images
