#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases/, all of them or the runs named.

    python3 tests/gen_cases.py [NAME ...]

Every case comes from fixed seeds, so the files are the same on every run. A search result
that differs from the one a run expects is printed as a miss once the files are written, and the
script then exits with status 1.
"""

import itertools
import math
import os
import random
import re
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import sbc_model as model  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")

CORE_NS = 8.333
CFG_NS = 25.0
LAGS = model.LAGS
HALF = model.HALF


def rtl_lags():
    """LAGS as rtl/sbc.sv sets it, which the model's constant must equal."""
    with open(os.path.join(ROOT, "rtl", "sbc.sv")) as handle:
        found = re.findall(r"parameter\s+int\s+LAGS\s*=\s*(\d+)", handle.read())
    if len(found) != 1:
        raise SystemExit("rtl/sbc.sv: expected one LAGS parameter")
    return int(found[0])

# register map
ID, PARAMS, CONTROL, WEIGHT_OVERRIDE, COARSE_OFFSET = 0x00, 0x01, 0x02, 0x03, 0x04
STATUS, OFFSET, WEIGHTS, ESTIMATE0, ESTIMATE1, CORRELATION = 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D
OVERFLOW_COUNT, ABSENCE_COUNT, LOCK_LOSS_COUNT, PROFILE_MISMATCH_COUNT = 0x10, 0x11, 0x12, 0x13
ID_VALUE = 0x53424301
RW_RESET = {CONTROL: 0x00001000, WEIGHT_OVERRIDE: 0x00008080, COARSE_OFFSET: 0}
RW_MASK = {CONTROL: 0x0000FF01, WEIGHT_OVERRIDE: 0x0000FFFF, COARSE_OFFSET: 0x000003FF}
STATUS_ADDRESSES = [STATUS, OFFSET, WEIGHTS, ESTIMATE0, ESTIMATE1, CORRELATION,
                    ABSENCE_COUNT, LOCK_LOSS_COUNT, PROFILE_MISMATCH_COUNT]
ALL_ADDRESSES = [ID, PARAMS, CONTROL, WEIGHT_OVERRIDE, COARSE_OFFSET] + STATUS_ADDRESSES[:6] + \
    [OVERFLOW_COUNT] + STATUS_ADDRESSES[6:]

# event records
OP_WRITE, OP_READ, OP_READ_OVERFLOW, OP_RESET, OP_WRITE_RESET = 1, 2, 3, 4, 5
OP_CARRIER, OP_ACM, OP_READY, OP_RELEASE, OP_END = 6, 7, 8, 9, 0xFF
RESET_CORE, RESET_CFG, RESET_ACCESS, RESET_HOLD = 1, 2, 4, 8
READY_LOW, READY_HIGH, READY_RANDOM = 0, 1, 2
FLAG_DROPS, FLAG_FIGURE = 1, 2

ACCESS_CYCLES = 12          # one register access of the control process
SNAPSHOT_BEFORE = 80        # a status read returns a snapshot from this many cycles before
SNAPSHOT_AFTER = 16         # ... up to this many after the scheduled cycle
CONFIG_LATENCY = (0, 20, 60)
RESET_CONFIG_LATENCY = (0, 5, 100)    # sent first, ahead of any write that follows the release
STATUS_SETTLE = 160         # cycles after a reset release before a snapshot is certain
POWER_ON_NS = 100.0         # both resets are released here at the start of every run
BENCH_CORE_NS = 8.334       # the bench's core_clk period, its half rounded up to whole picoseconds

# array sizes of the testbench, which reads no more than these
BENCH_LIMITS = {"events.hex": 4096, "rx0.hex": 65536, "rx1.hex": 65536, "codeword_info.hex": 160,
                "segments.hex": 64}


def posedge_ns(cycle):
    return (cycle - 0.5) * CORE_NS


def copy_delay(cycle):
    """Delay after the cfg_clk edge that performs a write presented at core cycle cycle, such
    that a reset then falls in the core cycle in which the core's copy flag for that write's
    transfer is set, by the bench's own clocks.

    The bench presents the write at the first cfg_clk fall after the core edge and performs it
    at the rise after that. The request toggles two cfg_clk edges later, the core's synchronizer
    shows it at the second core edge after that, the copy flag is set at the third and the copy
    is made at the fourth.
    """
    def core_edge(number):
        return (number - 0.5) * BENCH_CORE_NS

    event = core_edge(cycle)
    presented = 17.5 + 25.0 * (math.floor((event - 17.5) / 25.0) + 1)
    if presented - event < 0.5:
        return None
    performed = presented + 12.5
    toggle = performed + 2 * CFG_NS
    first = math.floor(toggle / BENCH_CORE_NS + 0.5) + 1
    if core_edge(first) - toggle < 1.0 or core_edge(first) - toggle > BENCH_CORE_NS - 1.0:
        return None
    return (core_edge(first + 2) + core_edge(first + 3)) / 2 - performed


def cycle_at(time_ns):
    """Number of the last core posedge at or before a time."""
    return math.floor(time_ns / CORE_NS + 0.5)


@dataclass
class Channel:
    mode: str = "normal"
    amplitude: float = 9.0
    sigma: float = 3.0


class Transmitter:
    """Symbols as the modem sends them, shared by both carriers."""

    def __init__(self, rng):
        self.rng = rng
        self.symbols = []
        self.frames = []

    def preroll(self, count, profile=3):
        for _ in range(count):
            self.symbols.append((None, "data", profile, self.rng.getrandbits(10)))

    def frame(self, profile=3, codewords=1, channel0=None, channel1=None):
        number = len(self.frames)
        start = len(self.symbols)
        for _ in range(model.PILOTS):
            self.symbols.append((number, "pilot", profile, self.rng.getrandbits(2)))
        data = codewords * model.CODEWORD_LLRS // model.lanes_in_profile(profile)
        for _ in range(data):
            self.symbols.append((number, "data", profile, self.rng.getrandbits(10)))
        self.frames.append({"start": start, "profile": profile, "length": model.PILOTS + data,
                            "channels": (channel0 or Channel(), channel1 or Channel())})
        return start

    def tail(self, count):
        """Symbols after the last frame: the pilots of a frame that is never read to its end.

        Reads stop a few symbols into them, so no data symbol starts a codeword that
        never completes (such a codeword still takes a buffer or counts as dropped).
        """
        self.frame(3, codewords=0)
        self.preroll(max(count - model.PILOTS, 0))

    def frames_of(self, profiles, codewords=1, channel0=None, channel1=None):
        return [self.frame(profile, codewords, channel0, channel1) for profile in profiles]


class Run:
    """One bench run: stimulus, events and the expected results."""

    def __init__(self, name, seed, phase=0, spacing=2, junk=False, flags=0):
        self.name = name
        self.rng = random.Random(seed)
        self.tx = Transmitter(self.rng)
        self.phase = phase
        self.spacing = spacing
        self.junk = junk
        self.flags = flags
        self.slots = []                   # [cycle0, cycle1, index0, index1]
        self.offsets = [0, 0]             # cycle of each carrier's word within its symbol period
        self.draw_cycle = None            # or a function of the carrier that draws that cycle
        self.cursor = [0, 0]
        self.now = 0
        self.events = []                  # dicts with cycle and fields
        self.control = 0                  # cycle at which the control process is free
        self.resets = []                  # dicts: kind, assert, release (ns)
        self.registers = dict(RW_RESET)
        self.sequence = 0
        self.writes = []                  # register file history, with resets
        self._reset(RESET_CORE | RESET_CFG, 0.0, POWER_ON_NS)
        self.reads = []
        self.searches = []
        self.pairings = []
        self.misses = []
        self.range_checks = []
        self.default_channels = (Channel(), Channel())
        self.words = ([], [])
        self.delivered = [[], []]
        self.sources = []                 # (first symbol, source of the noise of its words)

    def continue_with(self, seed):
        """Symbols from here on, and the noise of their words, come from a source of their own,
        so that the words and results of the run up to here stay as they were."""
        self.tx.rng = random.Random(seed)
        self.sources.append((len(self.tx.symbols), random.Random(seed + 1)))

    # carrier words

    def carrier_word(self, carrier, index):
        frame, kind, profile, bits = self.tx.symbols[index]
        if frame is None:
            channel = self.default_channels[carrier]
        else:
            channel = self.tx.frames[frame]["channels"][carrier]
        rng = self.rng
        for first, source in self.sources:
            if index >= first:
                rng = source
        first = frame is not None and index == self.tx.frames[frame]["start"]
        if kind == "pilot":
            values = [self.llr(channel, (bits >> lane) & 1, True, lane, rng) for lane in range(2)]
            used = 2
        else:
            used = model.lanes_in_profile(profile)
            values = [self.llr(channel, (bits >> lane) & 1, False, lane, rng) for lane in range(used)]
        for _ in range(used, model.LANES):
            values.append(rng.randrange(-32, 32) if self.junk else 0)
        return model.make_word(values, frame_start=first, pilot=kind == "pilot", profile=profile)

    def llr(self, channel, bit, pilot, lane, rng):
        sign = 1 if bit else -1
        mode = channel.mode
        if mode == "zero":
            return 0
        if mode == "deep":
            return sign
        if pilot and mode == "saturated":
            return -32
        if pilot and mode == "constant":
            return sign * int(channel.amplitude)
        if pilot and mode == "nine_eleven":
            return sign * (9 if lane == 0 else 11)
        value = round(channel.amplitude * sign + rng.gauss(0.0, channel.sigma))
        return max(-32, min(31, value))

    # traffic

    def set_cursors(self, index0, skew):
        """Carrier 0 sends symbol index0 next, carrier 1 runs skew symbols behind."""
        self.cursor = [index0, index0 - skew]

    def shift1(self, delta):
        """Carrier 1 falls delta symbols further behind (negative: catches up)."""
        self.cursor[1] -= delta

    def stream(self, count, fade0=(), fade1=()):
        fades = (fade0, fade1)
        for number in range(count):
            if self.draw_cycle is None:
                offsets = self.offsets
            else:
                offsets = [self.draw_cycle(carrier) for carrier in range(2)]
            cycle0 = self.now + offsets[0]
            cycle1 = self.now + self.phase + offsets[1]
            entry = [cycle0, cycle1, None, None]
            for carrier in range(2):
                faded = any(first <= number < last for first, last in fades[carrier])
                index = self.cursor[carrier]
                if index < 0:
                    raise ValueError("carrier cursor before the first symbol")
                if index >= len(self.tx.symbols):
                    raise ValueError("stream runs past the transmitted symbols")
                if not faded:
                    entry[2 + carrier] = index
                self.cursor[carrier] += 1
            self.slots.append(entry)
            self.now += self.spacing

    def stream_to(self, index0, **fades):
        """Stream until carrier 0 is about to send symbol index0."""
        self.stream(index0 - self.cursor[0], **fades)

    def fade(self, carrier, index, length):
        """Carrier stops before sending symbol index and misses length slots."""
        self.stream(index - self.cursor[carrier])
        fades = {"fade0": [(0, length)]} if carrier == 0 else {"fade1": [(0, length)]}
        self.stream(length, **fades)

    def pause(self, cycles):
        self.now += cycles

    def slot_cycle(self, carrier, index):
        """Cycle at which a carrier sends a symbol (the last time it does)."""
        found = None
        for entry in self.slots:
            if entry[2 + carrier] == index:
                found = entry[carrier]
        if found is None:
            raise ValueError(f"carrier {carrier} never sends symbol {index}")
        return found

    def frame_start(self, number):
        return self.tx.frames[number]["start"]

    def slot_of(self, carrier, index, after=0):
        for slot in range(after, len(self.slots)):
            if self.slots[slot][2 + carrier] == index:
                return slot
        raise ValueError(f"carrier {carrier} does not send symbol {index} after slot {after}")

    def read_cycle(self, index0, offset, after=0):
        """Estimated cycle of the read that pairs carrier 0's symbol index0 at an offset."""
        slot = self.slot_of(0, index0, after)
        other = min(slot + offset, len(self.slots) - 1)
        return max(self.slots[slot][0], self.slots[max(other, 0)][1]) + 2

    def frame_read(self, frame, offset, step=0, after=0):
        return self.read_cycle(self.frame_start(frame) + step, offset, after)

    # events

    def event(self, cycle, op, sub=0, arg=0, data=0, alt=0, mask=0, **extra):
        record = {"cycle": int(cycle), "op": op, "sub": sub, "arg": arg, "data": data,
                  "alt": alt, "mask": mask}
        record.update(extra)
        self.events.append(record)
        return record

    def control_slot(self, cycle, duration=ACCESS_CYCLES):
        start = max(int(cycle), self.control)
        self.control = start + duration
        return start

    def write(self, cycle, address, value):
        start = self.control_slot(cycle)
        self.event(start, OP_WRITE, sub=address, data=value & 0xFFFFFFFF)
        self._register_write(start, address, value)
        return start

    def _register_write(self, start, address, value):
        load = None
        if address == CONTROL:
            self.registers[CONTROL] = value & RW_MASK[CONTROL]
        elif address == WEIGHT_OVERRIDE:
            self.registers[WEIGHT_OVERRIDE] = value & RW_MASK[WEIGHT_OVERRIDE]
        elif address == COARSE_OFFSET:
            field = value & 0x3FF
            if field == 0x200:
                field = 0x201
            self.registers[COARSE_OFFSET] = field
            self.sequence = (self.sequence + 1) & 15
            load = (signed10(field), self.sequence)
        else:
            return
        self.writes.append({"cycle": start, "registers": dict(self.registers), "load": load,
                            "kind": "write"})

    def read(self, cycle, address, alternative=False):
        start = self.control_slot(cycle)
        record = self.event(start, OP_READ, sub=address, pending=True,
                            registers=dict(self.registers), alternative=alternative)
        self.reads.append(record)
        return start

    def read_all(self, cycle):
        start = None
        for address in ALL_ADDRESSES:
            if address == OVERFLOW_COUNT:
                begin = self.read_overflow(cycle)
            else:
                begin = self.read(cycle, address)
            start = begin if start is None else start
        return start

    def read_list(self, cycle, addresses, alternative=False):
        start = None
        for address in addresses:
            begin = self.read(cycle, address, alternative)
            start = begin if start is None else start
        return start

    def read_overflow(self, cycle):
        start = self.control_slot(cycle)
        self.event(start, OP_READ_OVERFLOW, sub=OVERFLOW_COUNT, mask=0xFFFF)
        return start

    def reset(self, cycle, kind, delay_ns=2.0, length_ns=50.0, access=None, hold=False, edge=0):
        """Reset at delay_ns after posedge cycle.

        access is (write, address, value), a list of them, or None. The first access is
        presented in the first cycle after the release, or performed at cfg_clk edge number
        edge after it, and each further one three edges after the one before.
        """
        accesses = [access] if isinstance(access, tuple) else list(access or [])
        duration = 2 if hold else int((delay_ns + length_ns) / CORE_NS) + 8
        duration += 2 * ACCESS_CYCLES * len(accesses) + 3 * edge
        start = self.control_slot(cycle, duration)
        sub = kind | (RESET_ACCESS if accesses else 0) | (RESET_HOLD if hold else 0)
        self.event(start, OP_RESET, sub=sub, arg=int(length_ns), data=int(delay_ns * 1000),
                   alt=edge | len(accesses) << 8)
        assert_ns = posedge_ns(start) + delay_ns
        if hold:
            self.held = (kind, assert_ns)
            if kind & RESET_CFG:
                raise ValueError("only the core reset can be held")
            return start
        self._reset(kind, assert_ns, assert_ns + length_ns)
        if accesses:
            self._follow(cycle_at(assert_ns + length_ns) + 4, accesses, kind, edge)
        return start

    def release(self, cycle, delay_ns=2.0, access=None):
        kind, assert_ns = self.held
        start = self.control_slot(cycle, 8 + (2 * ACCESS_CYCLES if access else 0))
        self.event(start, OP_RELEASE, sub=kind | (RESET_ACCESS if access else 0),
                   data=int(delay_ns * 1000), alt=1 << 8 if access else 0)
        release_ns = posedge_ns(start) + delay_ns
        self._reset(kind, assert_ns, release_ns)
        if access:
            self._follow(cycle_at(release_ns) + 4, [access], kind, 0)
        return start

    def _follow(self, cycle, accesses, kind, edge):
        at = self.events[-1]["cycle"]
        for number, (write, address, value) in enumerate(accesses):
            self.event(at, OP_WRITE if write else OP_READ,
                       sub=address, data=value, pending=not write, registers=dict(self.registers),
                       alternative=False, order=1 + number,
                       edge=edge + 3 * number if edge else None, reset=self.resets[-1])
            if write:
                self._register_write(cycle, address, value)
                self.events[-1]["registers"] = dict(self.registers)
            else:
                self.reads.append(self.events[-1])

    def reset_after(self, kind, delay_ns, length_ns=50.0):
        """A reset delay_ns after the release of the reset event just before it.

        The bench takes events in order, and one whose cycle has passed starts as soon as the
        one before it ends, here at that release.
        """
        before = self.events[-1]
        if before["op"] != OP_RESET or before["sub"] & (RESET_ACCESS | RESET_HOLD):
            raise ValueError("reset_after follows a reset event without accesses")
        release_ns = self.resets[-1]["release"]
        self.control = cycle_at(release_ns)
        start = self.control_slot(self.control, int((delay_ns + length_ns) / CORE_NS) + 8)
        self.event(start, OP_RESET, sub=kind, arg=int(length_ns), data=int(delay_ns * 1000))
        self._reset(kind, release_ns + delay_ns, release_ns + delay_ns + length_ns)
        return start

    def write_reset(self, cycle, address, value, kind, delay_ns, length_ns=50.0, copied=False):
        """A write, then a reset delay_ns after the edge that performs it.

        copied says that delay_ns comes from copy_delay, so that a configuration reset meets the
        transfer after the core has decided to copy it.
        """
        start = self.control_slot(cycle, int((CFG_NS + delay_ns + length_ns) / CORE_NS) + 12)
        self.event(start, OP_WRITE_RESET, sub=address, arg=int(length_ns), data=value,
                   alt=int(delay_ns * 1000), mask=kind)
        # the write is performed at the first cfg edge after the request, about two core cycles on
        performed_ns = posedge_ns(start) + CFG_NS * 0.75
        count = len(self.writes)
        self._register_write(start + 2, address, value)
        # The request toggles at the second cfg edge after the write and the core needs two
        # more of its own edges to see it, so a configuration reset by then loses the transfer.
        if kind & RESET_CFG and delay_ns <= 2 * CFG_NS + 2.0 and len(self.writes) > count:
            self.writes[-1]["lost"] = True
        # Up to the fourth core edge after the request toggles the core may or may not take it.
        elif kind & RESET_CFG and delay_ns <= 2 * CFG_NS + 4 * CORE_NS + 1.0 and not copied \
                and len(self.writes) > count and self.writes[-1]["load"] is not None:
            raise model.ModelError(f"{self.name}: configuration reset at {delay_ns} ns may or may "
                                   f"not cut a coarse load")
        self._reset(kind, performed_ns + delay_ns, performed_ns + delay_ns + length_ns,
                    uncertain=CFG_NS)
        return start

    def _reset(self, kind, assert_ns, release_ns, uncertain=0.0):
        self.resets.append({"kind": kind, "assert": assert_ns, "release": release_ns,
                            "uncertain": uncertain, "index": len(self.writes)})
        if kind & RESET_CFG:
            self.registers = dict(RW_RESET)
            self.sequence = 0
        self.writes.append({"cycle": cycle_at(release_ns) + 1, "registers": dict(self.registers),
                            "load": None, "kind": "reset", "reset": self.resets[-1]})

    def acm(self, cycle, profile):
        self.event(cycle, OP_ACM, sub=profile)

    def ready(self, cycle, mode, probability=0, seed=1):
        self.event(cycle, OP_READY, sub=mode, arg=probability, data=seed)

    # build

    def finish(self, margin=600):
        self.end_cycle = None
        self._carrier_events()
        self._segments()
        self._check_searches()
        self._check_ranges()
        self._check_pairings()
        last = max([self.control] + [entry[0] for entry in self.slots] +
                   [codeword.t_done for segment in self.segments for codeword in segment["model"].codewords])
        end = self.control_slot(last + margin, 0)
        self.event(end, OP_END)
        self.end_cycle = end
        self._expected_reads()
        self.events.sort(key=lambda record: (record["cycle"], record.get("order", 0)))

    def _carrier_events(self):
        for carrier in range(2):
            deliveries = [(entry[carrier], entry[2 + carrier]) for entry in self.slots
                          if entry[2 + carrier] is not None]
            words = []
            bursts = []
            for cycle, index in deliveries:
                words.append(self.carrier_word(carrier, index))
                if bursts and bursts[-1]["count"] >= 1:
                    burst = bursts[-1]
                    step = cycle - burst["last"]
                    if burst["count"] == 1 and step >= 2:
                        burst["spacing"] = step
                    if step == burst["spacing"]:
                        burst["count"] += 1
                        burst["last"] = cycle
                        continue
                bursts.append({"cycle": cycle, "count": 1, "spacing": 2, "last": cycle})
            for burst in bursts:
                if burst["spacing"] < 2:
                    raise ValueError("carrier words closer than two cycles")
                self.event(burst["cycle"], OP_CARRIER, sub=carrier, arg=burst["spacing"],
                           data=burst["count"], order=-1)
            self.words[carrier].extend(words)
            self.delivered[carrier] = [(cycle, word) for (cycle, _), word in zip(deliveries, words)]

    def _core_windows(self):
        """Core segments: (first taking cycle, reset assertion cycle or None, reset)."""
        core_resets = sorted((r for r in self.resets if r["kind"] & RESET_CORE),
                             key=lambda r: r["assert"])
        starts = []
        for reset in core_resets:
            release = reset["release"] + reset["uncertain"]
            starts.append((cycle_at(release) + 3, reset))
        windows = []
        for number, (start, reset) in enumerate(starts):
            end = None
            if number + 1 < len(starts):
                following = starts[number + 1][1]
                end = cycle_at(following["assert"] - following["uncertain"])
            windows.append((start, end, reset))
        return windows

    def _segments(self):
        self.segments = []
        previous = None
        # words whose symbol period has the other carrier's word at another cycle
        apart = [{entry[carrier] for entry in self.slots
                  if entry[2 + carrier] is not None and entry[0] != entry[1]} for carrier in range(2)]
        for number, (start, end, reset) in enumerate(self._core_windows()):
            if reset is not None:
                first = cycle_at(reset["assert"] - reset["uncertain"])
                for carrier in range(2):
                    for cycle, _ in self.delivered[carrier]:
                        if cycle in apart[carrier] and first - 1 <= cycle <= start + 2:
                            raise ValueError(f"{self.name}: carrier word at {cycle} meets the reset "
                                             f"window with the carriers out of phase")
            cycles = [[], []]
            words = [[], []]
            symbols = [[], []]
            lookup = [dict(self.delivered[0]), dict(self.delivered[1])]
            for entry in self.slots:
                inside = [entry[c] >= start and (end is None or entry[c] < end)
                          for c in range(2)]
                present = [entry[2 + c] is not None for c in range(2)]
                if not any(inside[c] and present[c] for c in range(2)):
                    continue
                if any(present[c] and not inside[c] for c in range(2)):
                    raise ValueError(f"{self.name}: slot at {entry[0]} split by a core reset")
                for carrier in range(2):
                    symbols[carrier].append(entry[2 + carrier])
                    if present[carrier]:
                        cycles[carrier].append(entry[carrier])
                        words[carrier].append(lookup[carrier][entry[carrier]])
                    else:
                        cycles[carrier].append(None)
                        words[carrier].append(None)
            configs = self._configs(start, end, reset, previous, number)
            acm = [(event["cycle"], event["sub"]) for event in self.events
                   if event["op"] == OP_ACM and event["cycle"] >= start
                   and (end is None or event["cycle"] < end)]
            data = model.SegmentInput(start=start, end=end, cycles=cycles, words=words,
                                      configs=configs, acm=acm, read_parity=self._read_parity(reset))
            try:
                segment = model.Segment(data)
            except model.ModelError as error:
                raise model.ModelError(f"{self.name} segment {number}: {error}") from None
            self.segments.append({"start": start, "end": end, "model": segment, "reset": reset,
                                  "symbols": symbols})
            previous = self.segments[-1]

    def _read_parity(self, reset):
        """Parity of the read-slot edges after a core reset whose release time is known.

        The synchronizer releases the core at the second edge after the port rises, and the
        read slot is first high in the cycle that ends at the fourth.
        """
        if reset["uncertain"]:
            return None
        edges = reset["release"] / CORE_NS + 0.5
        if abs(edges - round(edges)) < 0.1:
            return None
        return cycle_at(reset["release"]) % 2

    def search_result(self, frame):
        """The model's search result for a frame, or None where the frame's epoch was abandoned."""
        start = self.frame_start(frame)
        for segment in self.segments:
            found = segment["model"]
            for number, (step, t_read, p0, p1, framing) in enumerate(found.frame_starts):
                place = p0 if framing == 0 else p1
                slots = found.slot_at[framing]
                if 0 <= place < len(slots) and slots[place] is not None and \
                        segment["symbols"][framing][slots[place]] == start:
                    results = [result for result in found.epoch_results if result["frame"] == number + 1]
                    return results[0] if results else None
        raise ValueError(f"{self.name}: frame {frame} is never read")

    def expect_search(self, frame, lag=None):
        """The search of a frame must find lag in lock, or, with lag None, be out of lock."""
        self.searches.append((frame, lag))

    def _check_searches(self):
        for frame, lag in self.searches:
            result = self.search_result(frame)
            if result is None:
                raise ValueError(f"{self.name}: frame {frame} has no search result")
            if lag is None and result["locked"]:
                self.misses.append(f"{self.name}: frame {frame} is in lock at lag {result['lag']}, "
                                   f"expected out of lock")
            if lag is not None and (result["lag"], result["locked"]) != (lag, True):
                self.misses.append(f"{self.name}: frame {frame} found lag {result['lag']} "
                                   f"(lock {result['locked']}), expected lag {lag} in lock")

    def expect_pairing(self, low, high, lead=0):
        """Every read of carrier 0's symbols low to high - 1 must take carrier 1's word of the
        symbol lead later."""
        self.pairings.append((low, high, lead))

    def _check_pairings(self):
        for low, high, lead in self.pairings:
            reads = 0
            for segment in self.segments:
                found = segment["model"]
                for step in found.steps:
                    symbols = []
                    for carrier, place in ((0, step.p0), (1, step.p1)):
                        slots = found.slot_at[carrier]
                        slot = slots[place] if 0 <= place < len(slots) else None
                        symbols.append(None if slot is None else segment["symbols"][carrier][slot])
                    if symbols[0] is None or not low <= symbols[0] < high:
                        continue
                    reads += 1
                    if symbols[1] != symbols[0] + lead:
                        self.misses.append(f"{self.name}: the read at cycle {step.t} takes symbol "
                                           f"{symbols[0]} of carrier 0 with {symbols[1]} of carrier 1")
                        break
            if reads != high - low:
                self.misses.append(f"{self.name}: symbols {low} to {high - 1} take {reads} reads of "
                                   f"carrier 0, expected {high - low}")

    def expect_detection(self, carrier, index, outcome, entry=None, same_cycle=False):
        """The fade of a carrier from symbol index on must be recorded as outcome in its
        missing ranges (take, extend, merge newest or merge entries)."""
        self.range_checks.append((carrier, index, outcome, entry, same_cycle))

    def _check_ranges(self):
        for carrier, index, outcome, entry, same_cycle in self.range_checks:
            found = []
            for segment in self.segments:
                ranges = segment["model"].ranges[carrier]
                symbols = segment["symbols"][carrier]
                for fade in segment["model"].detections[carrier]:
                    if symbols[fade["first"] - 1] == index - 1:
                        found += [decision for decision in ranges.decisions
                                  if decision["edge"] == fade["edge"]]
            if len(found) != 1:
                raise ValueError(f"{self.name}: no detection of the carrier {carrier} fade at {index}")
            decision = found[0]
            if decision["outcome"] != outcome or decision["same_cycle"] != same_cycle or \
                    entry not in (None, decision["entry"]):
                raise ValueError(f"{self.name}: carrier {carrier} fade at {index} gives {decision}, "
                                 f"expected {outcome} (entry {entry}, same cycle {same_cycle})")

    def _history(self):
        return sorted(self.writes, key=lambda write: write["cycle"])

    def _tracked(self, previous):
        """The offset that the core keeps through the core reset that ends a segment."""
        end = previous["end"]
        loads = previous["model"].loads
        if not loads or loads[0][0].t_hi + 10 >= end:
            raise model.ModelError(f"{self.name}: core reset at {end} before the segment's first load")
        values = previous["model"].status["offset"].at(end - SNAPSHOT_BEFORE, end)
        if len(values) != 1:
            raise model.ModelError(f"{self.name}: tracked offset uncertain at the reset {end}")
        return values[0]

    def _ports_overlap(self, reset):
        """Whether both reset ports are low at one core_clk edge around a core reset, which
        loses the offset that the core keeps."""
        found = False
        for other in self.resets:
            if not other["kind"] & RESET_CFG:
                continue
            if other is reset:
                return True
            spread = reset["uncertain"] + other["uncertain"]
            low = max(reset["assert"], other["assert"])
            high = min(reset["release"], other["release"])
            if high - low - spread > CORE_NS + 1.0:
                found = True
                continue
            if high - low + spread < 0.0:
                continue
            if spread:
                raise model.ModelError(f"{self.name}: reset ports may overlap at {low:.1f} ns")
            edges = [posedge_ns(cycle) for cycle in range(cycle_at(low) - 1, cycle_at(high) + 2)]
            if any(abs(edge - low) < 0.5 or abs(edge - high) < 0.5 for edge in edges):
                raise model.ModelError(f"{self.name}: reset ports overlap near a core edge at {low:.1f} ns")
            found = found or any(low < edge < high for edge in edges)
        return found

    def _configs(self, start, end, reset, previous, number):
        """Configuration bundles that reach the core in one segment."""
        history = self._history()
        registers = dict(RW_RESET)
        sequence = 0
        last_coarse = None
        taken = set()
        for index, write in enumerate(history):
            # a configuration reset asserted before the core leaves reset precedes the bundle
            if write["kind"] == "reset" and write["reset"]["kind"] & RESET_CFG:
                if write["reset"]["assert"] > reset["release"] + reset["uncertain"]:
                    break
            elif write["cycle"] > start - 3:
                break
            taken.add(index)
            registers = write["registers"]
            if write["kind"] == "reset":
                if write["reset"]["kind"] & RESET_CFG:
                    sequence = 0
                    last_coarse = None
            elif write["load"] is not None:
                sequence = write["load"][1]
                last_coarse = write

        # offset of the load that follows the core reset
        if number == 0:
            offset = signed10(registers[COARSE_OFFSET]) if last_coarse else 0
        else:
            assert_cycle = cycle_at(reset["assert"] - reset["uncertain"])
            if last_coarse is not None and last_coarse["cycle"] >= assert_cycle - 3:
                offset = signed10(registers[COARSE_OFFSET])
            elif last_coarse is not None and last_coarse["cycle"] > assert_cycle - 200 \
                    and signed10(registers[COARSE_OFFSET]) != self._tracked(previous):
                raise model.ModelError(f"{self.name}: coarse write too close to the core reset")
            elif self._ports_overlap(reset):
                offset = signed10(registers[COARSE_OFFSET])
            else:
                offset = self._tracked(previous)
        lo, mid, hi = RESET_CONFIG_LATENCY
        first = self._bundle(start + mid, start + lo, start + hi, registers, (offset, sequence))

        # A configuration reset before the core has its bundle may drop it, and the core then
        # loads the same offset from the default bundle that follows that reset.
        for write in history:
            if write["kind"] != "reset" or not write["reset"]["kind"] & RESET_CFG:
                continue
            cut = write["reset"]
            if not reset["release"] < cut["assert"] <= posedge_ns(start + hi):
                continue
            if cut["kind"] & RESET_CORE or cut["uncertain"]:
                raise model.ModelError(f"{self.name}: reset at {cut['assert']:.1f} ns meets the "
                                       f"configuration after a core reset")
            default = self._bundle(0, 0, 0, RW_RESET, (offset, 0))
            if (first.override, first.w0, first.w1, first.limit, first.load) != \
                    (default.override, default.w0, default.w1, default.limit, default.load):
                raise model.ModelError(f"{self.name}: configuration reset at {cut['assert']:.1f} ns "
                                       f"leaves the load after the core reset open")
            first.t_hi = max(first.t_hi, write["cycle"] + hi)
        configs = [first]

        for index, write in enumerate(history):
            if index in taken or write["cycle"] <= start - 3 and write["kind"] != "reset":
                continue
            if end is not None and write["cycle"] >= end:
                break
            if write["kind"] == "reset":
                if write["reset"]["kind"] & RESET_CORE:
                    continue
                lo, mid, hi = RESET_CONFIG_LATENCY
            elif write.get("lost"):
                continue
            else:
                lo, mid, hi = CONFIG_LATENCY
            cycle = write["cycle"]
            estimate = cycle + mid
            if write["kind"] == "write":
                # a reset that follows at once cuts the transfer or lets it land first
                for other in self.resets:
                    if cycle - 4 <= cycle_at(other["assert"]) <= estimate:
                        estimate = min(estimate, cycle_at(other["release"]))
            configs.append(self._bundle(estimate, cycle + lo, cycle + hi, write["registers"],
                                        write["load"]))
        configs.sort(key=lambda config: config.t)
        return configs

    def _bundle(self, t, t_lo, t_hi, registers, load):
        control = registers[CONTROL]
        override = registers[WEIGHT_OVERRIDE]
        return model.ConfigArrival(t=t, t_lo=t_lo, t_hi=t_hi, override=bool(control & 1),
                                   w0=override & 0xFF, w1=(override >> 8) & 0xFF,
                                   limit=max((control >> 8) & 0xFF, 4), load=load)

    # expected register values

    def _segment_at(self, cycle):
        found = None
        for segment in self.segments:
            if segment["start"] - 3 <= cycle:
                found = segment
        return found

    def _expected_reads(self):
        for record in self.reads:
            address = record["sub"]
            cycle = record["cycle"]
            if address == ID:
                values = [ID_VALUE]
            elif address == PARAMS:
                values = [LAGS]
            elif address in RW_RESET:
                values = [record["registers"][address]]
            elif address in model.REGISTER_FIELDS and record.get("edge"):
                values = self._early_status(record, address)
            elif address in model.REGISTER_FIELDS:
                values = self._status_values(record, address, cycle)
            else:
                values = [0]
            images = [value if isinstance(value, tuple) else (value, 0xFFFFFFFF) for value in values]
            if len(images) > 2 or (len(images) == 2 and not record["alternative"]):
                raise model.ModelError(f"{self.name}: read of 0x{address:02x} at cycle {cycle} "
                                       f"is not certain: {images}")
            mask = images[0][1] & images[-1][1]
            record["data"] = images[0][0] & mask
            record["alt"] = images[-1][0] & mask
            record["arg"] = 1 if len(images) == 2 else 0
            record["mask"] = mask

    def _early_status(self, record, address):
        """A status read performed at a given cfg_clk edge after a reset port rises.

        Up to the edge that loads the first snapshot the read shows what the registers held
        before the reset (zero after a configuration reset). In the three edges after it the
        read shows that snapshot, taken in the first core cycles after the release, before
        any configuration can arrive.
        """
        reset = record["reset"]
        edge = record["edge"]
        asserted = cycle_at(reset["assert"])
        released = cycle_at(reset["release"])
        if edge <= model.SNAPSHOT_EDGE:
            if reset["kind"] & RESET_CFG:
                return [0]
            before = self._segment_at(asserted - 1)
            return model.status_register(before["model"], address, asserted - SNAPSHOT_BEFORE, asserted)
        if edge > model.SNAPSHOT_EDGE + 3:
            raise model.ModelError(f"{self.name}: read at edge {edge} after a reset may show a "
                                   f"later snapshot")
        if reset["kind"] & RESET_CORE:
            segment = self._segment_at(released + 20)
            start = segment["start"]
            return model.status_register(segment["model"], address, start - 20, start - 10)
        segment = self._segment_at(released)
        return model.status_register(segment["model"], address, released - SNAPSHOT_BEFORE,
                                     released + 10)

    def _status_values(self, record, address, cycle):
        for reset in self.resets:
            release = cycle_at(reset["release"])
            if cycle_at(reset["assert"]) - SNAPSHOT_AFTER - 10 <= cycle <= release + STATUS_SETTLE:
                raise model.ModelError(f"{self.name}: status read at {cycle} too close to a reset")
        segment = self._segment_at(cycle)
        if segment is None or cycle < segment["start"] + STATUS_SETTLE:
            raise model.ModelError(f"{self.name}: status read at {cycle} before the core settles")
        return model.status_register(segment["model"], address, cycle - SNAPSHOT_BEFORE,
                                     cycle + SNAPSHOT_AFTER)

    # files

    def codewords(self):
        result = []
        for number, segment in enumerate(self.segments):
            end = segment["end"]
            for codeword in segment["model"].codewords:
                required = end is None or codeword.t_done + model.CODEWORD_WORDS + 80 < end
                result.append((number, codeword, required))
        return result

    def first_word_cycles(self):
        """Cycle of each codeword's first word where the port is idle, else 0.

        The decoder must be ready all the run, and the codeword before must have left.
        """
        if any(event["op"] == OP_READY for event in self.events):
            return [0] * len(self.codewords())
        result = []
        previous = None
        for number, codeword, required in self.codewords():
            idle = previous is None or previous[0] != number or \
                previous[1].t_first + model.CODEWORD_WORDS + 8 < codeword.t_first
            result.append(codeword.t_first if codeword.timed and required and idle else 0)
            previous = (number, codeword)
        return result

    def write_files(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        for stale in os.listdir(folder):
            os.remove(os.path.join(folder, stale))
        header = f"// generated by tests/gen_cases.py, regenerate with: python3 tests/gen_cases.py {self.name}\n"
        events = []
        for record in self.events:
            value = (record["cycle"] << 128) | (record["op"] << 120) | (record["sub"] << 112)
            value |= (record["arg"] & 0xFFFF) << 96 | (record["data"] & 0xFFFFFFFF) << 64
            value |= (record["alt"] & 0xFFFFFFFF) << 32 | (record["mask"] & 0xFFFFFFFF)
            events.append(f"{value:040x}")
        codewords = self.codewords()
        segments = []
        first = 0
        for number, segment in enumerate(self.segments):
            members = [entry for entry in codewords if entry[0] == number]
            required = sum(1 for entry in members if entry[2])
            segments.append(f"{first:08x}{len(members):04x}{required:04x}")
            first += len(members)
        words = []
        info = []
        for (number, codeword, required), first in zip(codewords, self.first_word_cycles()):
            words.extend(f"{word:015x}" for word in codeword.words)
            info.append(f"{number:02x}{codeword.frame & 0xFFFFFF:06x}{first:08x}")
        meta = [len(events), len(self.words[0]), len(self.words[1]), len(codewords),
                len(self.segments), self.flags, self.end_cycle, LAGS]
        files = {
            "meta.hex": [f"{value:08x}" for value in meta],
            "events.hex": events,
            "rx0.hex": [f"{word:016x}" for word in self.words[0]],
            "rx1.hex": [f"{word:016x}" for word in self.words[1]],
            "codewords.hex": words,
            "codeword_info.hex": info,
            "segments.hex": segments,
        }
        for name, limit in BENCH_LIMITS.items():
            if len(files[name]) > limit:
                raise ValueError(f"{self.name}: {len(files[name])} lines of {name}, more than the "
                                 f"testbench holds ({limit})")
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header)
                handle.write("\n".join(lines) + ("\n" if lines else ""))
        return {name: len(lines) for name, lines in files.items()}


def signed10(field):
    field &= 0x3FF
    return field - 1024 if field & 0x200 else field


# runs

def workload():
    run = Run("workload", seed=101, phase=1, flags=FLAG_FIGURE)
    run.tx.preroll(700)
    run.tx.frames_of([3] * 6, codewords=3)
    run.tx.tail(120)
    run.write(180, COARSE_OFFSET, 37)
    run.now = 400
    run.set_cursors(400, 37)
    run.stream_to(len(run.tx.symbols) - 40)
    run.read_all(run.now + 600)
    return run


def partial():
    run = Run("partial", seed=202, phase=0, spacing=4)
    run.tx.preroll(700)
    run.tx.frames_of([0] * 4, codewords=1)
    run.tx.tail(120)
    run.acm(170, 0)
    run.write(180, COARSE_OFFSET, -20)
    run.now = 400
    run.set_cursors(300, -20)
    run.stream_to(len(run.tx.symbols) - 60)
    run.read_all(run.now + 600)
    return run


def idle():
    run = Run("idle", seed=303)
    run.read_all(200)
    cycle = run.control + 40
    for address, value in ((CONTROL, 0xFFFFFFFF), (WEIGHT_OVERRIDE, 0xFFFFFFFF),
                           (STATUS, 0xFFFFFFFF), (ID, 0), (0x05, 0xFFFFFFFF), (0x20, 0x12345678),
                           (0xFF, 0xFFFFFFFF), (OVERFLOW_COUNT, 0xFFFF)):
        run.write(cycle, address, value)
    for address in (CONTROL, WEIGHT_OVERRIDE, ID, STATUS, 0x05, 0x07, 0x0E, 0x20, 0xFF):
        run.read(cycle, address)
    run.write(run.control, COARSE_OFFSET, 0xFFFFFFFF)
    run.acm(run.control + 20, 1)
    run.read(run.control + 300, COARSE_OFFSET)
    run.read(run.control, OFFSET)
    run.read(run.control, STATUS)
    run.write(run.control + 100, COARSE_OFFSET, 0x200)
    run.read(run.control + 300, COARSE_OFFSET)
    run.read(run.control, OFFSET)
    run.read(run.control, STATUS)
    run.write(run.control + 100, CONTROL, 0x1000)
    run.write(run.control, WEIGHT_OVERRIDE, 0x8080)
    run.write(run.control, COARSE_OFFSET, 0)
    run.now = run.control + 3000
    run.read_all(run.now)
    return run


def tracking():
    run = Run("tracking", seed=404, phase=1)
    skew = 100

    # every move from -LAGS/2 to +LAGS/2 once, so that each lag is the peak of one frame
    sweep = sorted(range(-HALF, HALF + 1), key=lambda move: (abs(move), move))

    # moves of one and three symbols beyond the window, each undone before the next frame
    outside = [HALF + 1, -(HALF + 1), HALF + 3, -(HALF + 3)]

    run.tx.preroll(700)
    run.tx.frames_of([3] * 11, codewords=2)
    saturated = Channel("saturated")
    run.tx.frames_of([3] * 2, codewords=2, channel0=saturated, channel1=saturated)
    run.tx.frames_of([3], codewords=2)
    first = len(run.tx.frames)
    run.tx.frames_of([3] * len(sweep), codewords=2)
    run.tx.frames_of([3] * 2 * len(outside), codewords=2)
    run.tx.tail(300)
    run.now = 400
    run.set_cursors(400, skew)

    # carrier 1 moves before each frame of the sweep and of the part outside the window
    moves = sweep + [step for move in outside for step in (move, -move)]
    offsets = []
    current = skew
    tracked = skew
    for number, delta in enumerate(moves):
        run.stream_to(run.frame_start(first + number) - 20 + current)
        run.shift1(delta)
        current += delta
        offsets.append(tracked)
        if abs(current - tracked) <= HALF:
            tracked = current
    run.stream_to(len(run.tx.symbols) - 150)
    checks = [OFFSET, CORRELATION, STATUS, LOCK_LOSS_COUNT]

    # coarse offset 3 symbols short of the skew, so the first frame finds LAGS/2 - 3
    run.write(180, COARSE_OFFSET, skew - 3)
    run.read_list(run.frame_read(0, skew - 3, 340), checks)
    run.read_list(run.frame_read(1, skew, 340), checks)
    run.expect_search(0, HALF - 3)
    run.expect_search(1, HALF)

    # then 3 over, LAGS/2 short and LAGS/2 over, each loaded in the epoch of an aligned frame
    for frame, error in ((2, -3), (5, HALF), (8, -HALF)):
        run.write(run.frame_read(frame, skew, 30) - 20, COARSE_OFFSET, skew - error)
        run.read_list(run.frame_read(frame + 1, skew - error, 340), checks)
        run.read_list(run.frame_read(frame + 2, skew, 340), checks)
        run.expect_search(frame + 1, HALF - error)
        run.expect_search(frame + 2, HALF)

    # pilots at -32 on both carriers: the peak stays at the centre lag
    run.read_list(run.frame_read(11, skew, 340), [CORRELATION, ESTIMATE0, ESTIMATE1, OFFSET])
    run.read_list(run.frame_read(12, skew, 340), [WEIGHTS, CORRELATION, OFFSET])
    run.expect_search(11, HALF)
    run.expect_search(12, HALF)

    # each frame of the sweep finds its move at lag LAGS/2 - move
    for number, move in enumerate(sweep):
        run.read_list(run.frame_read(first + number, offsets[number], 340), [CORRELATION, OFFSET])
        run.expect_search(first + number, HALF - move)

    # A move beyond the window leaves no lag aligned, so the frame is out of lock and the offset
    # holds. Undone before the next frame, that frame is in lock at the centre lag again.
    for number in range(len(sweep), len(moves)):
        run.read_list(run.frame_read(first + number, offsets[number], 340), checks)
        run.expect_search(first + number, HALF if (number - len(sweep)) % 2 else None)
    run.read_all(run.now + 1200)
    return run


def skew_scenario(run, skew, phase, drift=0, reload=False):
    """One core segment at a skew; the coarse offset is written just before the core reset."""
    start = run.write_reset(run.now + 40, COARSE_OFFSET, skew, RESET_CORE, delay_ns=20.0)
    run.now = start + 220
    run.phase = phase
    base = len(run.tx.symbols)
    run.tx.preroll(600)
    frames = 4 if drift or reload else 2
    first = len(run.tx.frames)
    run.tx.frames_of([3] * frames, codewords=1)
    end = len(run.tx.symbols)
    run.tx.tail(600)
    lead = max(0, -skew) + LAGS + 40
    run.set_cursors(base + 600 - lead, skew)
    if drift:
        run.stream_to(run.frame_start(first + 2) - 50)
        run.shift1(drift)
    run.stream_to(end + max(skew + drift, 0) + 12)
    if reload:
        # the same offset again in mid-traffic, where the skip must leave the backlogs exact
        run.write(run.frame_read(first + 1, skew, 30) - 20, COARSE_OFFSET, skew)
    run.pause(200)
    run.read_list(run.now, [OFFSET, CORRELATION, STATUS, LOCK_LOSS_COUNT])
    run.now = run.control + 20


def paused_load(run, skew):
    """A coarse load while both carriers pause just before carrier 0's frame start.

    Nothing is read or written while the load lands, so the skip is exactly the backlog of
    carrier 0, which is zero, and the frame start is the first symbol read after it. An
    earlier load of the same value lands in traffic, so that this one follows a load that
    saw words arrive while it was applied.
    """
    start = run.write_reset(run.now + 40, COARSE_OFFSET, skew, RESET_CORE, delay_ns=20.0)
    run.now = start + 220
    run.phase = 0
    base = len(run.tx.symbols)
    run.tx.preroll(600)
    first = len(run.tx.frames)
    run.tx.frames_of([3] * 4, codewords=1)
    end = len(run.tx.symbols)
    run.tx.tail(600)
    run.set_cursors(base + 600 - (max(0, -skew) + LAGS + 40), skew)
    run.stream_to(run.frame_start(first + 2))
    paused = run.now
    run.pause(400)
    run.stream_to(end + max(skew, 0) + 12)
    run.write(run.frame_read(first + 1, skew, 30) - 20, COARSE_OFFSET, skew)
    run.write(paused + 60, COARSE_OFFSET, skew)
    run.pause(200)
    run.read_list(run.now, [OFFSET, CORRELATION, STATUS, LOCK_LOSS_COUNT])
    run.now = run.control + 20
    run.expect_search(first + 2, HALF)


def skew():
    run = Run("skew", seed=505)
    run.now = 200
    for skew, phase in ((511, 0), (511, 1), (511, -1), (-511, 0), (-511, 1), (-511, -1),
                        (1, 0), (1, 1), (-2, 0), (-2, 1)):
        skew_scenario(run, skew, phase, drift=-3 if skew == 1 else 0, reload=skew == -511)
    paused_load(run, -40)
    return run


def fades():
    run = Run("fades", seed=606, phase=0)
    skew = 40
    zero = Channel("zero")
    normal = Channel()
    plan = [
        (normal, normal), (normal, normal),
        (normal, zero), (normal, zero),              # carrier 1 fades to zero LLRs for two frames
        (normal, normal), (normal, normal),
        (zero, normal), (zero, normal),              # then carrier 0
        (normal, normal),
        (normal, Channel("constant", amplitude=8)),  # D = 0 with S1 > 0 on carrier 1
        (Channel("constant", amplitude=6), normal),  # and on carrier 0
        (zero, zero), (zero, zero),                  # both silent: the weights stay
        (Channel("deep"), Channel("nine_eleven")),   # deep fade: weights 27 and 229
        (normal, normal),
    ]
    run.tx.preroll(700)
    for channel0, channel1 in plan:
        run.tx.frame(3, codewords=1, channel0=channel0, channel1=channel1)
    run.tx.tail(200)
    run.write(180, COARSE_OFFSET, skew)
    run.now = 400
    run.set_cursors(700 - LAGS - 40, skew)
    run.stream_to(len(run.tx.symbols) - 200 + skew + 12)

    # An epoch's results may land up to 320 cycles after it, late in a frame of one codeword, so
    # each frame's results are read early in the next. WEIGHTS and OFFSET come last, clear of
    # the frame start that loads them.
    checks = [ESTIMATE0, ESTIMATE1, CORRELATION, STATUS, LOCK_LOSS_COUNT, WEIGHTS, OFFSET]
    for frame in range(1, len(plan)):
        run.read_list(run.frame_read(frame, skew, 32), checks)
    run.read_all(run.now + 1000)
    leading_fades(run)
    detections_between_reads(run)
    loads_past_both_ranges(run)
    loads_against_weights(run)
    gaps_and_returns(run)
    gaps_at_depth(run)
    fades_at_full_backlog(run)
    negative_load_after_reset(run)
    gaps_at_the_limit(run)
    returns_at_random_cycles(run)
    word_orders(run)
    drifting_words(run)
    return run


def leading_fades(run):
    """Fades of carrier 0 while it leads by 300 symbols, so that each missing range is read
    300 symbols after it forms and a later fade finds it unread.

    The core reset that starts the segment is placed exactly, and the carriers' words fall on
    the edges that end read slots, so that a read that waits for carrier 1 is made at the
    edge of carrier 1's next word and can meet a detection there.
    """
    skew = 300
    run.continue_with(6061)
    run.write(run.control + 40, COARSE_OFFSET, skew)
    reset = run.reset(run.control + 300, RESET_CORE)
    run.now = reset + 220
    if run._read_parity(run.resets[-1]) != run.now % 2:
        raise ValueError("fades: carrier words out of the read slots' phase")
    base = len(run.tx.symbols)
    run.tx.preroll(400)
    first = len(run.tx.frames)
    for codewords in [2] * 8 + [1, 1, 2] * 3 + [2] * 11:
        run.tx.frame(3, codewords=codewords)
    run.tx.tail(400)
    run.set_cursors(base + 340, skew)
    start = run.frame_start

    # a second fade detected while the first range is unread
    frame = start(first + 1)
    run.fade(0, frame + 100, 20)
    run.fade(0, frame + 200, 30)
    run.expect_detection(0, frame + 200, "take")

    # third fades with a frame start between the two ranges, then with one after the newest (E5)
    frame = start(first + 3)
    run.fade(0, frame - 100, 20)
    run.fade(0, frame + 100, 20)
    run.fade(0, frame + 180, 20)
    run.expect_detection(0, frame + 180, "merge newest")
    frame = start(first + 5)
    run.fade(0, frame - 150, 20)
    run.fade(0, frame - 60, 20)
    run.fade(0, frame + 80, 20)
    run.expect_detection(0, frame + 80, "merge entries")

    # The first range ends at frame - 10, which is read when carrier 1 sends that symbol, in
    # the slot of carrier 0's symbol frame + 291. A third fade from frame + 276 is detected in
    # that slot, at its sixteenth word (E8). One slot earlier both ranges are in force, and the
    # merge erases the next frame start, 256 symbols on.
    for number, shift in enumerate((-1, 0, 1)):
        frame = start(first + 8 + 3 * number)
        run.fade(0, frame - 30, 20)
        run.fade(0, frame + 100, 20)
        run.fade(0, frame + 276 + shift, 20)
        run.expect_detection(0, frame + 276 + shift, "merge newest" if shift < 0 else "take",
                             same_cycle=shift == 0)

    # an offset load lands while carrier 0 is absent in a second fade, with both ranges unread
    frame = start(first + 17)
    run.fade(0, frame + 100, 20)
    run.fade(0, frame + 150, 150)

    # a core reset while carrier 0 is absent in a second fade; it is back when the core restarts
    frame = start(first + 19)
    run.fade(0, frame + 100, 20)
    run.fade(0, frame + 200, 44)
    reset_cycle = run.now - 6

    # A single fade after the reset takes entry 1, which must be released with entry 0 free
    # (E3). Both are followed by more than 2,048 symbols, in which a range left in force would
    # mark the same pointers missing again.
    run.fade(0, start(first + 21) + 100, 40)
    run.fade(1, start(first + 22) + 200, 30)
    run.expect_detection(0, start(first + 21) + 100, "take", entry=1)
    run.expect_detection(1, start(first + 22) + 200, "take", entry=1)
    run.stream_to(len(run.tx.symbols) - 400 + skew + 30)

    checks = [STATUS, ABSENCE_COUNT, ESTIMATE0, ESTIMATE1, CORRELATION]
    for frame in (first + 3, first + 5):
        run.read_list(run.frame_read(frame, skew, 340), checks)
        run.read_list(run.frame_read(frame + 1, skew, 340), [WEIGHTS, LOCK_LOSS_COUNT])
    for frame in (first + 10, first + 13, first + 16):
        run.read_list(run.frame_read(frame, skew, 50), [ESTIMATE0, ESTIMATE1, CORRELATION])
    run.write(run.frame_read(first + 16, skew, 360) - 30, COARSE_OFFSET, skew)
    run.read_list(run.frame_read(first + 17, skew, 340), [OFFSET, STATUS, ABSENCE_COUNT, WEIGHTS])
    if run.reset(reset_cycle, RESET_CORE) != reset_cycle:
        raise ValueError("fades: register accesses run into the core reset")
    run.read_list(run.control + STATUS_SETTLE + 20, [OFFSET, STATUS, ABSENCE_COUNT])
    for frame in (first + 21, first + 23, first + 26):
        run.read_list(run.frame_read(frame, skew, 340), [STATUS, ABSENCE_COUNT, WEIGHTS])
    run.read_all(run.now + 1000)


def detections_between_reads(run):
    """A third fade of carrier 0 merged into the newest range, detected in a cycle without a read.

    The carriers' words fall on the edges between read slots, the other phase from leading_fades,
    so the merge takes the start formed for a cycle without a read step. The newest range starts
    at pointer 608, with bit 10 clear, and the frame start 100 symbols before it is still unread
    at the merge.
    """
    skew = 300
    run.continue_with(6063)
    run.write(run.control + 40, COARSE_OFFSET, skew)
    reset = run.reset(run.control + 300, RESET_CORE)
    run.now = reset + 221
    if run._read_parity(run.resets[-1]) == run.now % 2:
        raise ValueError("fades: carrier words in the read slots' phase")
    base = len(run.tx.symbols)
    run.tx.preroll(400)
    first = len(run.tx.frames)
    run.tx.frames_of([3] * 4, codewords=2)
    run.tx.tail(400)
    run.set_cursors(base + 340, skew)

    frame = run.frame_start(first + 1)
    if (frame + 100 - run.cursor[0]) & 0x400:
        raise ValueError("fades: newest range starts above pointer 1023")
    run.fade(0, frame - 100, 20)
    run.fade(0, frame + 100, 20)
    run.fade(0, frame + 180, 20)
    run.expect_detection(0, frame + 180, "merge newest")
    run.stream_to(len(run.tx.symbols) - 400 + skew + 30)

    run.read_list(run.frame_read(first + 1, skew, 340), [STATUS, ESTIMATE0, ESTIMATE1, CORRELATION])
    run.read_list(run.frame_read(first + 2, skew, 340), [WEIGHTS, LOCK_LOSS_COUNT])
    run.read_all(run.now + 1000)


def loads_past_both_ranges(run):
    """Two coarse loads carry carrier 1's read pointer past both of its missing ranges without a
    read.

    Carrier 1 leads by 500 symbols, so its read pointer stands 500 words behind its write pointer,
    and it misses 130 words twice before both carriers pause, the older range ending two places
    ahead of its read pointer. In the pause the loads of -511 and +511 move the read pointer 1,011
    places, which leaves the older end 1,009 places behind it, less than half a lap, so the first
    read after the pause releases both entries. The read waits until carrier 1 has written that far.
    The load of -500 then gives carrier 1 its backlog again, and three more fades take both entries
    and merge the third with the newest, because a frame start lies between the two entries.
    """
    lead = 500
    run.continue_with(6064)
    run.write(run.control + 40, CONTROL, 128 << 8)
    run.write(run.control, COARSE_OFFSET, -lead)
    reset = run.reset(run.control + 300, RESET_CORE)
    run.now = reset + 221
    if run._read_parity(run.resets[-1]) == run.now % 2:
        raise ValueError("fades: carrier words in the read slots' phase")
    base = len(run.tx.symbols)
    run.tx.preroll(600)
    for codewords in [2, 8, 2, 2, 2]:
        run.tx.frame(3, codewords=codewords)
    run.tx.tail(600)
    run.set_cursors(base + 600 - lead - LAGS - 40, -lead)

    # both ranges unread when the carriers pause
    run.fade(1, base + 1402, 130)
    run.fade(1, base + 1900, 130)
    run.stream_to(base + 1500)
    run.write(run.now, COARSE_OFFSET, -511)
    run.pause(150)
    run.write(run.now, COARSE_OFFSET, 511)
    run.pause(200)

    run.stream_to(base + 2700)
    run.write(run.now, COARSE_OFFSET, -lead)
    run.fade(1, base + 3350, 130)
    run.fade(1, base + 3560, 130)
    run.fade(1, base + 3720, 130)
    run.expect_detection(1, base + 3350, "take", entry=1)
    run.expect_detection(1, base + 3560, "take", entry=0)
    run.expect_detection(1, base + 3720, "merge newest")
    run.stream_to(len(run.tx.symbols) - 600 + 12)
    run.read_all(run.now + 1000)


def loads_against_weights(run):
    """Coarse loads swept across the end of the weight computation.

    Carrier 1 runs 6 symbols ahead of carrier 0. The frames are short ones of 64 pilots and 16
    data symbols, each followed by a pause of both carriers. The first frame is combined at the
    true offset and its weights are in use from the second, in whose pilots a load of the true
    offset + 2 lands. From then on every frame's search asks for an update of -2, carrier 1's
    constant pilot amplitude gives new weights, and a load of the same offset is written d
    cycles after the read of the epoch's last symbol, one value of d per frame. Each load must
    drop that update and those weights. A load reaches the core 11 to 14 cycles after its
    write and takes its last stage 4 cycles later, and the weight unit finishes 203 + LAGS
    cycles after that read, so one write of the band, 183 + LAGS to 188 + LAGS, puts the two
    in one cycle. The band is written twice, because the write's phase against cfg_clk drifts
    and can lengthen the transfer by a cfg_clk period within one pass. OFFSET and WEIGHTS are
    read in every next frame, and the last frame carries a codeword. The sweep starts at 14,
    because the model cannot place a load whose arrival window (the write and the 60 cycles
    after it) meets the epoch's last symbol or carrier 1's next frame-start word, read two
    symbols earlier.
    """
    skew = -6
    band = list(range(183 + LAGS, 189 + LAGS))
    sweep = [14, 100] + band + band + [340]
    amplitudes = [3, 5, 7, 9, 11, 4, 6, 8, 10, 12]
    run.continue_with(6080)
    run.write(run.control + 40, COARSE_OFFSET, skew)
    reset = run.reset(run.control + 300, RESET_CORE)
    run.now = reset + 220
    base = len(run.tx.symbols)
    run.tx.preroll(LAGS + 8)
    first = len(run.tx.frames)
    run.tx.frame(3, codewords=0, channel1=Channel("constant", amplitude=1))
    run.tx.preroll(model.EPOCH - model.PILOTS)
    run.tx.frame(3, codewords=0, channel1=Channel("constant", amplitude=2))
    for number in range(len(sweep)):
        amplitude = amplitudes[number % len(amplitudes)]
        run.tx.frame(3, codewords=0, channel1=Channel("constant", amplitude=amplitude))
        run.tx.preroll(model.EPOCH - model.PILOTS)
    run.tx.frame(3, codewords=1, channel1=Channel("constant", amplitude=2))
    run.tx.tail(100)
    run.set_cursors(base, skew)

    start = run.frame_start
    run.stream_to(start(first) + model.EPOCH)
    run.pause(400)
    run.stream_to(start(first + 1) + model.PILOTS)
    quiet = run.now
    run.pause(300)

    # The frames take an even number of cycles, one less than a whole number of cfg_clk
    # periods. The read slots then keep their phase and the band's writes theirs against
    # cfg_clk, so that each load reaches the core one cycle later against its epoch.
    period = run.spacing * model.EPOCH + 460
    while period % 2 or (period + 1) % round(CFG_NS / CORE_NS):
        period += 1
    for number in range(len(sweep)):
        run.stream_to(start(first + 2 + number) + model.EPOCH)
        run.pause(period - run.spacing * model.EPOCH)
    run.stream_to(len(run.tx.symbols) - 100 + 8)

    run.write(quiet + 20, COARSE_OFFSET, skew + 2)
    run.expect_search(first, HALF)
    for number, delay in enumerate(sweep):
        frame = first + 2 + number
        wanted = run.frame_read(frame, skew + 2, model.EPOCH - 1) + delay
        if run.write(wanted, COARSE_OFFSET, skew + 2) != wanted:
            raise ValueError("fades: a swept load is written late")
        run.read_list(run.frame_read(frame + 1, skew + 2, 20), [OFFSET, WEIGHTS])
        run.expect_search(frame, HALF + 2)
    run.expect_search(first + 2 + len(sweep), HALF + 2)



def framing_fades(run):
    """Fades of the framing carrier that start in its pilots or at its frame start, then carrier 1
    fading while carrier 0 is still absent on the read side after a fade of its own.

    Carrier 0 misses 100 words from pilot k of five frames, and from the first data symbol of a
    sixth as the control, with carrier 1 whole. The symbol that reads carrier 0's first missing
    word takes carrier 1's word as its framing word, so every codeword of those frames comes
    from carrier 1 alone. Then carrier 0 stops 100 symbols into the data of one frame and
    returns 50 symbols into the next, and carrier 1 stops 150 symbols into that frame's data
    for three frames. Carrier 0's next frame start must start a frame, and its three frames
    must come out whole. Frames carry one codeword, to keep the run within the bench's memory.
    """
    skew = 12
    run.continue_with(6065)
    run.write(max(run.control, run.now) + 200, CONTROL, 0x1000)
    run.write(run.control, COARSE_OFFSET, skew)
    reset = run.reset(run.control + 300, RESET_CORE)
    run.now = reset + 220
    base = len(run.tx.symbols)
    run.tx.preroll(400)
    first = len(run.tx.frames)
    run.tx.frames_of([3] * 13, codewords=1)
    run.tx.tail(400)
    run.set_cursors(base + 340, skew)
    start = run.frame_start

    for number, pilot in enumerate((0, 1, 10, 40, 63, model.PILOTS)):
        run.fade(0, start(first + 1 + number) + pilot, 100)

    frame = first + 7
    data = model.PILOTS
    run.fade(0, start(frame) + data + 100, start(frame + 1) - start(frame) - 50)
    run.fade(1, start(frame + 1) + data + 150, start(frame + 4) - start(frame + 1))
    run.stream_to(len(run.tx.symbols) - 400 + skew + 30)
    run.read_list(run.frame_read(frame + 3, skew, 200), [STATUS, WEIGHTS, OFFSET])
    run.read_all(run.now + 1000)



def gap_segment(run, seed, skew, frames, preroll, tail, control=0x1000):
    """A core segment of one-codeword frames at a skew, with the default absence limit and the
    offset loaded before it."""
    run.continue_with(seed)
    run.write(max(run.control, run.now) + 40, CONTROL, control)
    run.write(run.control, COARSE_OFFSET, skew)
    reset = run.reset(run.control + 300, RESET_CORE)
    run.now = reset + 220
    base = len(run.tx.symbols)
    run.tx.preroll(preroll)
    first = len(run.tx.frames)
    run.tx.frames_of([3] * frames, codewords=1)
    run.tx.tail(tail)
    run.set_cursors(base + preroll - max(0, -skew) - LAGS - 40, skew)
    return first



def gaps_and_returns(run):
    """Gaps shorter than the absence limit and fades longer than it, at a skew of -9, each in the
    data of a frame. Each returning carrier is combined with the matching symbols from its next
    frame start on.

    Gaps of 12 and 15 words lie beyond the correlator window, and 7 and 8 words of carrier 1 once
    a frame would walk a tracked offset down. Carrier 0 also misses single words, four in each of
    three frames, which take their places, so the tracked offset stays -9. A core reset follows,
    after which the offset sent must still be -9, where one-word gaps that took no place would have
    walked it 12 up and out of the correlator window. Then fades of 25 to 100 words after which the carrier's word comes at
    another cycle of its symbol period, first at full load, where it changes its order with the
    other carrier's word, then at a symbol period of 5 cycles. The returns land one place late
    or early and are aligned both ways.
    """
    skew = -9
    first = gap_segment(run, 6100, skew, 13, preroll=100, tail=100)
    start = run.frame_start

    def fade(frame, carrier, length, change=None):
        run.stream_to(start(frame) + 90 + (skew if carrier == 1 else 0))
        run.fade(carrier, run.cursor[carrier], length - 1)
        if change is not None:
            change()
        run.fade(carrier, run.cursor[carrier], 1)

    def single_gaps(frame, count):
        for number in range(count):
            run.stream_to(start(frame) + 150 + 6 * number)
            run.fade(0, run.cursor[0], 1)

    def other_cycle(carrier, cycle):
        def change():
            run.offsets[carrier] = cycle
        return change

    def slower():
        run.spacing = 5
        run.offsets[1] = 3

    fade(first + 1, 1, 12)
    single_gaps(first + 1, 4)
    fade(first + 2, 0, 15)
    single_gaps(first + 2, 4)
    fade(first + 3, 1, 7)
    single_gaps(first + 3, 4)
    fade(first + 4, 1, 8)
    run.stream_to(start(first + 5) + 100)
    reset_cycle = run.now - 6
    # both carriers pause over the reset and the load that follows it, so that the load's skip
    # is exact and carrier 1's read pointer starts below place 0 for certain
    run.pause(300)
    fade(first + 7, 1, 30, other_cycle(1, 1))
    fade(first + 8, 1, 60, other_cycle(1, 0))
    fade(first + 9, 1, 40, slower)
    fade(first + 10, 0, 100, other_cycle(0, 4))
    fade(first + 11, 0, 25, other_cycle(0, 0))
    run.stream_to(len(run.tx.symbols) - 100 + 30)
    for frame in range(first + 2, first + 5):
        run.read_list(run.frame_read(frame, skew, 240), [OFFSET, LOCK_LOSS_COUNT])
    if run.reset(reset_cycle, RESET_CORE) != reset_cycle:
        raise ValueError("fades: register accesses run into the core reset")
    run.read_list(run.frame_read(first + 6, skew, 240), [OFFSET, STATUS, LOCK_LOSS_COUNT])
    for frame in range(first + 8, first + 13):
        run.read_list(run.frame_read(frame, skew, 240), [OFFSET, LOCK_LOSS_COUNT])
    for frame in range(first + 1, first + 13):
        run.expect_search(frame, HALF)
    run.spacing = 2
    run.offsets = [0, 0]



def gaps_at_depth(run):
    """At a skew of 510 the lagging carrier misses 5 and 11 words while forced reads keep the
    leading carrier from overwriting: it is read again from its return and combined from its next
    frame start."""
    skew = 510
    first = gap_segment(run, 6101, skew, 2, preroll=600, tail=600)
    start = run.frame_start
    run.fade(1, start(first) + 100, 5)
    run.fade(1, start(first) + 180, 11)
    run.stream_to(len(run.tx.symbols) - 600 + skew + 12)
    run.pause(200)
    run.read_list(run.now, [STATUS, OFFSET, LOCK_LOSS_COUNT, ABSENCE_COUNT])
    run.now = run.control

def fades_at_full_backlog(run):
    """Long fades of the leading carrier while it stands 513 words behind its write pointer.

    A compensated fade of the lagging carrier holds the reads until the leading carrier's
    backlog forces them, and at full load the backlog of 513 then stays. A later fade of the
    leading carrier grows its newest range past 512 words, so the range must keep 513 for its
    first word to read as missing. The backlog reaches 513 only with the words off the edges
    that end read slots. Carrier 0 leads at a skew of 511, then carrier 1 with an absence limit
    of 200 at a skew of 321, where the lagging carrier's fade is longer than the spare backlog.
    In frames of 256 symbols a stale read returns the word 512 places back, at the same place
    of its frame, so a stale frame-start word makes the faded carrier present again and its
    stale LLRs reach the codewords. The leading carrier stops once it has sent the last frame
    start, which saves the words that would never be read.
    """
    run.continue_with(6090)
    for skew, limit, lagging_miss, leading_miss in ((511, 16, 40, 700), (-321, 200, 240, 900)):
        run.write(run.control + 40, CONTROL, limit << 8)
        run.write(run.control, COARSE_OFFSET, skew)
        reset = run.reset(run.control + 300, RESET_CORE)
        parity = run._read_parity(run.resets[-1])
        if parity is None:
            raise ValueError("fades: read-slot phase unknown after the core reset")
        run.now = reset + 220 + (parity == (reset + 220) % 2)
        base = len(run.tx.symbols)
        run.tx.preroll(600)
        first = len(run.tx.frames)
        run.tx.frames_of([3] * 6, codewords=1)
        end = len(run.tx.symbols)
        run.tx.tail(600)
        run.set_cursors(base + 600 - max(0, -skew) - LAGS - 40, skew)
        lagging, leading = (1, 0) if skew > 0 else (0, 1)
        run.fade(lagging, run.frame_start(first) + 100, lagging_miss)
        run.fade(leading, run.cursor[leading] + 100, leading_miss)
        run.stream(end + 12 - run.cursor[leading])
        run.stream(abs(skew), **{f"fade{leading}": [(0, abs(skew))]})
        # the forced reads leave up to one absence limit of backlog on both carriers
        run.pause(400 + 2 * limit)
        run.read_list(run.now, [STATUS, ABSENCE_COUNT, OFFSET, LOCK_LOSS_COUNT])
        run.now = run.control
    run.write(run.control + 40, CONTROL, 0x1000)


def negative_load_after_reset(run):
    """A negative coarse load after a core reset whose first reads have passed pointer 0.

    Carrier 1 leads by 300 symbols and the offset after the reset is 0. The load of -300, written
    0.7 us after the release, puts carrier 1's read pointer about 250 places below 0, on SRAM
    words written before the reset, which must read as missing. Carrier 0 reads its frame start
    about 60 symbols after the load. Carrier 1's first words after the reset belong to that
    frame, which is sent at profile 0 because the model leaves lanes 4 to 9 of a carrier's
    words undefined until its first frame-start word.
    """
    run.continue_with(6091)
    skew = -300
    run.write(run.control + 40, COARSE_OFFSET, 0)
    run.reset(run.control + 300, RESET_CORE)
    release = cycle_at(run.resets[-1]["release"])
    run.now = release + 4
    base = len(run.tx.symbols)
    run.tx.preroll(412)
    run.tx.frames_of([0], codewords=1)
    end = len(run.tx.symbols)
    run.tx.tail(400)
    run.set_cursors(base + 300, skew)
    run.write(release + 84, COARSE_OFFSET, skew)
    run.stream(end + 12 - run.cursor[1])
    run.stream(-skew, fade1=[(0, -skew)])
    run.pause(200)
    run.read_list(run.now, [STATUS, OFFSET, ESTIMATE0, ESTIMATE1])
    run.now = run.control


def gaps_at_the_limit(run):
    """One-word gaps of carrier 1 while it leads by 508 symbols, and an update that waits for the
    frame start of the carrier that framed the symbol before.

    The coarse offset is -507, so the first frame's search asks for an update of -1. In its data
    carrier 1 misses six single words, which take their places, so OFFSET is not moved by them,
    where gaps that took no place would have needed -514 and left it at the limit of -511. Then
    carrier 1 misses 30 words and carrier 0, 30 symbols later, 14, so both are absent on the read
    side with carrier 0 framing. Carrier 1's next frame start is read one slot before carrier 0's
    and frames its symbol, so the update waits for carrier 1's frame start after that, and carrier
    1's read pointer runs on.

    Carrier 0 stays silent until shortly before carrier 1's first gap, and carrier 1 once it has
    sent the pilots of the last frame, which saves the words of the skew on both sides.
    """
    skew = -508
    run.continue_with(6102)
    run.write(max(run.control, run.now) + 40, CONTROL, 0x1000)
    run.write(run.control, COARSE_OFFSET, skew + 1)
    reset = run.reset(run.control + 300, RESET_CORE)
    run.now = reset + 220
    base = len(run.tx.symbols)
    run.tx.preroll(600)
    first = len(run.tx.frames)
    run.tx.frames_of([3] * 2, codewords=1)
    end = len(run.tx.symbols)
    run.tx.tail(600)
    start = run.frame_start
    run.set_cursors(base + 600 + skew - LAGS - 40, skew)

    data = start(first) + model.PILOTS
    quiet = data + LAGS + 30 + skew - 20 - run.cursor[0]
    run.stream(quiet, fade0=[(0, quiet)])
    for number in range(6):
        run.fade(1, data + LAGS + 30 + 8 * number, 1)
    run.fade(1, data + 100, 30)
    run.fade(0, data + 130, 14)

    run.stream(end + model.PILOTS - run.cursor[1])
    rest = end + 12 - run.cursor[0]
    run.stream(rest, fade1=[(0, rest)])
    run.read_list(run.frame_read(first + 1, skew, 200), [OFFSET, STATUS, LOCK_LOSS_COUNT])
    run.pause(200)
    run.read_list(run.now, [OFFSET, STATUS, CORRELATION, LOCK_LOSS_COUNT])
    run.now = run.control
    run.expect_search(first, HALF + 1)


def returns_at_random_cycles(run):
    """Fades of either carrier longer than the absence limit at a symbol period of 4 to 6 cycles,
    each carrier's word at a random cycle of its period and the faded carrier back at another.

    The return lands on the place that the timing gives, up to one off, and the alignment at the
    next frame start takes the difference into the alignment shift, so every frame after a return
    is in lock at the centre lag and OFFSET stays at the skew.
    """
    draw = random.Random(6109)
    skew = draw.randint(-30, 30)
    first = gap_segment(run, 6104, skew, 3, preroll=100, tail=100)
    start = run.frame_start
    run.spacing = draw.choice((4, 5, 6))
    run.offsets = [draw.randrange(run.spacing) for _ in range(2)]
    for frame in range(first, first + 3):
        carrier = draw.randrange(2)
        length = draw.randint(20, 120)
        cycle = draw.choice([cycle for cycle in range(run.spacing) if cycle != run.offsets[carrier]])
        run.stream_to(start(frame) + model.PILOTS + LAGS + 30 + (skew if carrier == 1 else 0))
        run.fade(carrier, run.cursor[carrier], length - 1)
        run.offsets[carrier] = cycle
        run.fade(carrier, run.cursor[carrier], 1)
    run.stream_to(len(run.tx.symbols) - 100 + 30)
    for frame in range(first + 1, first + 3):
        run.read_list(run.frame_read(frame, skew, 240), [OFFSET, LOCK_LOSS_COUNT])
        run.expect_search(frame, HALF)
    run.pause(200)
    run.read_list(run.now, [OFFSET, STATUS, LOCK_LOSS_COUNT])
    run.now = run.control
    run.spacing = 2
    run.offsets = [0, 0]


def word_orders(run):
    """Changes of the word order without a gap, at a skew of -8.

    At full load with both carriers' words in one cycle, both stop at a symbol boundary 20
    symbols before the first frame start for 180 cycles, COARSE_OFFSET is loaded with -16, an
    error of LAGS/2, and both restart with carrier 1's word a cycle after carrier 0's. The
    restarted words take no place ahead, so the frame finds the error at the edge of the
    window, in lock, its data pairs every symbol of carrier 0 with carrier 1's symbol 8 earlier,
    and tracking takes OFFSET back to -8 from the next frame start.

    In the first 64 data symbols of that frame each word falls at a random cycle of its symbol
    period, drawn for each symbol and carrier: cycle 1 or 2 at a period of 4, then any cycle
    from 0 to 4 at a period of 6, with a pause of 70 cycles at each change of the period. A word
    that falls after the other carrier's word of its period, where the one before fell before
    it, shows the pointer relation of a one-word gap, but it is never two periods late, so it
    takes no place. Then at full load with both carriers' words in one cycle, carrier 1 moves its
    word to the cycle after carrier 0's. LLRs are clean, carrier 1 has half the amplitude of
    carrier 0 and the override weights are 130 and 126.
    """
    skew = -8
    draw = random.Random(6110)
    clean = (Channel(amplitude=12.0, sigma=0.0), Channel(amplitude=6.0, sigma=0.0))
    run.default_channels = clean
    run.write(max(run.control, run.now) + 40, WEIGHT_OVERRIDE, 126 << 8 | 130)
    first = gap_segment(run, 6111, skew, 2, preroll=84, tail=100, control=0x1001)
    for frame in range(first, first + 3):
        run.tx.frames[frame]["channels"] = clean
    start = run.frame_start

    run.stream_to(start(first) - 20)
    paused = run.now
    run.pause(180)
    run.write(paused + 40, COARSE_OFFSET, skew - HALF)
    run.offsets = [0, 1]
    data = start(first) + model.PILOTS
    run.stream_to(data)

    for period, cycles in ((4, (1, 2)), (6, range(5))):
        run.pause(70)
        run.spacing = period
        run.draw_cycle = lambda carrier: draw.choice(cycles)
        run.stream(32)
    run.draw_cycle = None
    run.pause(70)
    run.spacing = 2
    run.offsets = [0, 0]
    run.stream_to(data + 120)
    run.offsets = [0, 1]
    run.stream_to(len(run.tx.symbols) - 100 + 30)

    run.expect_pairing(start(first), start(first) + 256, -HALF)
    run.expect_pairing(start(first + 1), start(first + 1) + 256)
    run.expect_search(first, 0)
    run.expect_search(first + 1, HALF)
    run.pause(200)
    run.read_list(run.now, [OFFSET, STATUS, LOCK_LOSS_COUNT, WEIGHTS])
    run.now = run.control
    run.write(run.control + 40, CONTROL, 0x1000)
    run.default_channels = (Channel(), Channel())
    run.offsets = [0, 0]


def drifting_words(run):
    """One carrier's word comes a cycle earlier each symbol and wraps, while the other carrier's
    word stays at cycle 1 of every symbol period.

    At a period of P cycles the drifting word falls at cycles P - 2 down to 0, so its intervals
    are P - 1, P - 2 times over, and 2(P - 1) at each wrap, where it passes the other carrier's
    word and shows the pointer relation of a one-word gap. Both carriers deliver every symbol, so
    no word may take a place ahead. Each case is a core segment at a skew of 18 with two frames
    of one codeword, clean LLRs and override weights of 130 and 126. Every read must pair the
    matching symbols, both frames are in lock at the centre lag, and OFFSET stays 18.
    """
    skew = 18
    clean = (Channel(amplitude=12.0, sigma=0.0), Channel(amplitude=6.0, sigma=0.0))
    run.default_channels = clean
    run.phase = 0
    for number, (period, drifting) in enumerate(((4, 0), (4, 1), (5, 0), (6, 1))):
        run.write(max(run.control, run.now) + 40, WEIGHT_OVERRIDE, 126 << 8 | 130)
        first = gap_segment(run, 6120 + number, skew, 2, preroll=100, tail=100, control=0x1001)
        for frame in range(first, first + 3):
            run.tx.frames[frame]["channels"] = clean
        start = run.frame_start

        drift = itertools.cycle(range(period - 2, -1, -1))
        run.spacing = period
        run.draw_cycle = lambda carrier, drift=drift, drifting=drifting: \
            next(drift) if carrier == drifting else 1
        run.stream_to(len(run.tx.symbols) - 100 + 30)
        run.draw_cycle = None
        run.spacing = 2

        run.expect_pairing(start(first), start(first + 2))
        run.expect_search(first, HALF)
        run.expect_search(first + 1, HALF)
        run.pause(200)
        run.read_list(run.now, [STATUS, OFFSET, LOCK_LOSS_COUNT])
        run.now = run.control
    run.write(run.control + 40, CONTROL, 0x1000)
    run.default_channels = (Channel(), Channel())


def reset_handshakes(run):
    """Resets of one domain that meet the transfers after a reset of the other.

    Carrier 1 runs 40 symbols behind, and the offset is 40. A configuration reset first meets a
    coarse write once the core has decided to copy it. Then each reset of the sweeps falls in a
    burst of 40 symbols without a frame start, and OFFSET and STATUS are read once both domains
    have settled, so that a lost load reads 0. A frame follows each part, so that the core is
    seen to combine. Last, both resets together drop the offset that the core keeps.
    """
    skew = 40
    run.continue_with(6070)
    run.phase = 0
    run.write(max(run.control, run.now) + 40, COARSE_OFFSET, skew)
    run.reset(run.control + 300, RESET_CORE)

    def frame():
        base = len(run.tx.symbols)
        run.tx.preroll(100)
        number = len(run.tx.frames)
        run.tx.frame(3, codewords=1)
        run.tx.preroll(skew + 40)
        if run.cursor[0] > base:
            raise ValueError("fades: traffic runs past the symbols set aside")
        run.now = max(run.now, run.control) + 20
        run.stream(run.frame_start(number) + 256 + skew + 20 - run.cursor[0])
        run.read_list(run.now + 150, [OFFSET, STATUS, CORRELATION])

    def burst(kind, delay, other):
        run.tx.preroll(40)
        run.now = max(run.now, run.control) + 20
        start = run.now
        run.stream(40)
        run.reset(start + 20, kind)
        if other:
            run.reset_after(other, delay)
        run.read_list(run.control + STATUS_SETTLE + 20, [OFFSET, STATUS])

    # A coarse write 20 out, then the right one, which a configuration reset meets once the
    # core has decided to copy it. The copy completes and the load lands, and the configuration
    # reset leaves the load sequence at 0 for the sweeps.
    run.write(run.control + 200, COARSE_OFFSET, skew + 20)
    cycle = run.control + 100
    while copy_delay(cycle) is None:
        cycle += 1
    run.write_reset(cycle, COARSE_OFFSET, skew, RESET_CFG, copy_delay(cycle), copied=True)
    run.read_list(run.control + STATUS_SETTLE + 20, [OFFSET, STATUS, COARSE_OFFSET])
    run.tx.preroll(skew)
    run.set_cursors(len(run.tx.symbols), skew)
    frame()

    # the configuration reset at each delay across the configuration sent after a core reset
    for number in range(17):
        burst(RESET_CORE, number * 9.2, RESET_CFG)

    # the core reset at each delay across the first snapshot after a configuration reset
    for number in range(6):
        burst(RESET_CFG, number * 30.0, RESET_CORE)
    frame()

    # both resets together, as at power-on, drop the kept offset, and the core loads 0
    burst(RESET_CORE | RESET_CFG, 0.0, 0)
    run.read_all(run.control + 200)


def update_at_alignment(run):
    """A tracking update due in the slot that aligns a carrier absent on the read side.

    Carrier 1 catches up 4 symbols in the data of one frame, so the next frame's search asks for
    an update of -4, and carrier 0 then misses 3 words 40 symbols before the frame start after
    that. Carrier 0 is absent on the read side at that frame start and lies 4 places off. The
    update moves its read pointer in the slot of carrier 1's frame start, and the alignment is
    taken from the moved pointer, so that frame is combined aligned.
    """
    skew = 40
    run.continue_with(6066)
    run.write(max(run.control, run.now) + 40, CONTROL, 0x1000)
    run.write(run.control, COARSE_OFFSET, skew)
    reset = run.reset(run.control + 300, RESET_CORE)
    run.now = reset + 220
    base = len(run.tx.symbols)
    run.tx.preroll(100)
    first = len(run.tx.frames)
    run.tx.frames_of([3] * 5, codewords=1)
    run.tx.tail(200)
    run.set_cursors(base + 100 - LAGS - 40, skew)
    start = run.frame_start
    run.stream_to(start(first + 1) + 150)
    run.shift1(-4)
    run.fade(0, start(first + 3) - 40, 3)
    run.stream_to(len(run.tx.symbols) - 200 + skew + 12)
    run.read_list(run.frame_read(first + 3, skew - 4, 200), [OFFSET, LOCK_LOSS_COUNT])
    run.expect_search(first + 2, HALF + 4)
    run.expect_search(first + 3, HALF)
    run.read_all(run.now + 1000)


def leading_carrier1_long_fade(run):
    """Carrier 1 leads by 300 symbols and is silent for 2,300 words, more than four buffer laps,
    while carrier 0 frames.

    Its last words before the fade hold two frame starts and their pilots. Its newest range must
    follow its end at 513 words, so that no read of its places, 300 words behind, returns one of
    those words from the SRAM while the range outgrows the 11-bit compare.
    """
    skew = -300
    run.continue_with(6067)
    run.write(max(run.control, run.now) + 40, CONTROL, 0x1000)
    run.write(run.control, COARSE_OFFSET, skew)
    reset = run.reset(run.control + 300, RESET_CORE)
    run.now = reset + 220
    base = len(run.tx.symbols)
    run.tx.preroll(100)
    first = len(run.tx.frames)
    run.tx.frames_of([3] * 11, codewords=1)
    run.tx.tail(400)
    # carrier 1 starts at a frame start, so that its lanes are defined from its first word
    run.set_cursors(run.frame_start(first + 1) + skew, skew)
    run.fade(1, run.frame_start(first + 2) + 100, 2300)
    run.read_all(run.now + 1000)



def loads_off_the_skew(run):
    """COARSE_OFFSET written 1 or 2 off the skew of -181 before a core reset, so that the load
    that follows the reset lands before the carriers' first words.

    Both carriers then start at full load with their words in one cycle. Carrier 1 leads, and
    its first reads fall on places that it has not written since the reset, so it is absent on
    the read side until carrier 0's first frame start. A load of -182 or -183 leaves carrier 1's
    frame start 1 or 2 places ahead, and its read pointer moves onto it. A load of -180 reads
    carrier 1's frame start a slot early, and its read pointer holds for one slot. Carrier 1 has
    no word placed by timing, so each of these moves goes into the offset, and OFFSET reads -181
    in the frames that follow. After the case of -182 a core reset without a write sends the
    tracked -181, which the next frames keep.
    """
    skew = -181

    def frames(seed, reset):
        run.continue_with(seed)
        run.now = max(reset + 220, run.control)
        base = len(run.tx.symbols)
        run.tx.preroll(-skew + LAGS + 40)
        first = len(run.tx.frames)
        run.tx.frames_of([3, 3], codewords=1)
        end = len(run.tx.symbols)
        run.tx.tail(300)
        run.set_cursors(base, skew)
        start = run.frame_start
        run.stream_to(end + 12)
        run.read_list(run.frame_read(first + 1, skew, 200), [OFFSET, STATUS, LOCK_LOSS_COUNT])
        run.pause(200)
        run.read_list(run.now, [OFFSET, STATUS, CORRELATION, LOCK_LOSS_COUNT])
        run.now = run.control
        run.expect_pairing(start(first), start(first + 2))
        run.expect_search(first, HALF)
        run.expect_search(first + 1, HALF)

    for number, error in enumerate((-1, -2, 1)):
        run.write(max(run.control, run.now) + 40, CONTROL, 0x1000)
        run.write(run.control, COARSE_OFFSET, skew + error)
        frames(7081 + number, run.reset(run.control + 300, RESET_CORE))
        if error == -1:
            reset = run.reset(run.control + 300, RESET_CORE)
            run.read_list(run.control + STATUS_SETTLE + 20, [OFFSET, STATUS])
            frames(7091, reset)


def absent():
    run = Run("absent", seed=707, phase=1)
    skew = 40
    run.tx.preroll(700)
    run.tx.frames_of([3] * 14, codewords=2)
    run.tx.tail(200)
    run.write(180, COARSE_OFFSET, skew)
    run.now = 400
    run.set_cursors(700 - LAGS - 40, skew)
    fade_checks = [STATUS, ABSENCE_COUNT, OFFSET]
    checks = [STATUS, ABSENCE_COUNT, WEIGHTS, OFFSET, LOCK_LOSS_COUNT]

    # carrier 1 stops in mid-codeword and misses the next frame start
    run.fade(1, run.frame_start(1) + 250, 300)
    middle = run.slots[-150][0]
    run.read_list(middle, fade_checks)

    # carrier 0 stops in mid-codeword, carrier 1 frames, carrier 0 returns in the pilots
    run.fade(0, run.frame_start(5) + 300, 200)
    middle = run.slots[-60][0]
    run.read_list(middle, fade_checks)

    # repeated short fades of carrier 1
    for number in range(3):
        run.fade(1, run.frame_start(8) + 100 + 420 * number, 40)

    # fades just longer than an absence limit of 4 (written as 2) and of 40
    run.fade(1, run.frame_start(11) + 300, 8)
    run.fade(0, run.frame_start(12) + 200, 44)
    run.stream_to(len(run.tx.symbols) - 200 + skew + 12)
    for frame in (4, 7):
        run.read_list(run.frame_read(frame, skew, 340), checks)
    run.write(run.frame_read(11, skew, 150), CONTROL, 0x0200)
    run.read_list(run.control, [CONTROL])
    run.write(run.frame_read(12, skew, 100), CONTROL, 0x2800)
    run.write(run.frame_read(12, skew, 300), CONTROL, 0x1000)
    run.read_list(run.frame_read(13, skew, 340), checks)

    # Fades at offsets near the buffer depth: reads are forced while the fade is detected on the
    # late carrier, and the early one is read about 500 words behind its missing range. At -508
    # carrier 1 fades first and carrier 0 two frames later.
    for skew, carriers in ((508, [1]), (-508, [1, 0])):
        run.pause(300)
        start = run.write_reset(run.now, COARSE_OFFSET, skew, RESET_CORE, delay_ns=20.0)
        run.now = start + 220
        base = len(run.tx.symbols)
        run.tx.preroll(600)
        first = len(run.tx.frames)
        run.tx.frames_of([3] * (3 + len(carriers)), codewords=1)
        end = len(run.tx.symbols)
        run.tx.tail(600)
        lead = max(0, -skew) + LAGS + 40
        run.set_cursors(base + 600 - lead, skew)
        for number, carrier in enumerate(carriers):
            run.fade(carrier, run.frame_start(first + 1 + 2 * number) + 100, 60)
        run.stream_to(end + max(skew, 0) + 12)
        run.pause(200)
        run.read_list(run.now, [STATUS, ABSENCE_COUNT, OFFSET, LOCK_LOSS_COUNT])
        run.now = run.control

    # carrier 1 starts 20 words late under a limit of 40, which its first word makes up for, so its
    # pointer relation is 0 when it fades
    skew = 60
    run.write(run.now + 40, CONTROL, 0x2800)
    start = run.write_reset(run.control + 40, COARSE_OFFSET, skew, RESET_CORE, delay_ns=20.0)
    run.now = start + 220
    base = len(run.tx.symbols)
    run.tx.preroll(600)
    first = len(run.tx.frames)
    run.tx.frames_of([3] * 4, codewords=1)
    end = len(run.tx.symbols)
    run.tx.tail(600)
    run.set_cursors(base + 600 - LAGS - 40, skew)
    run.stream(20, fade1=[(0, 20)])
    run.fade(1, run.frame_start(first + 1) + 100, 60)
    run.stream_to(end + skew + 12)
    run.pause(200)
    run.read_list(run.now, [STATUS, ABSENCE_COUNT, OFFSET, LOCK_LOSS_COUNT, CONTROL])
    leading_bursts(run)
    framing_fades(run)
    reset_handshakes(run)
    update_at_alignment(run)
    leading_carrier1_long_fade(run)
    loads_off_the_skew(run)
    return run


def leading_bursts(run):
    """Repeated and long fades of the leading carrier, at a skew of 300 and at the buffer depth."""
    run.continue_with(7071)
    run.write(run.control + 40, CONTROL, 0x1000)

    # skew 300, with places counted from the first slot of the segment
    skew = 300
    start = run.write_reset(run.control + 40, COARSE_OFFSET, skew, RESET_CORE, delay_ns=20.0)
    run.now = start + 220
    base = len(run.tx.symbols)
    run.tx.preroll(600)
    run.tx.frames_of([3] * 22, codewords=2)
    end = len(run.tx.symbols)
    run.tx.tail(600)
    run.set_cursors(base + 600 - LAGS - 40, skew)
    origin = run.cursor[0]

    # 20 words silent in every 100 for 2,500 symbols (E1)
    for number in range(25):
        run.fade(0, origin + 360 + 100 * number, 20)

    # a short fade, then 2,000 silent words while the first range is read, then a third (E2)
    run.fade(0, origin + 3360, 40)
    run.fade(0, origin + 3450, 2000)
    run.fade(0, origin + 5550, 30)
    run.expect_detection(0, origin + 5550, "take")

    # the second range crosses a wrap of the 11-bit pointers, and a third fade merges it with
    # the new one
    run.fade(0, origin + 6096, 20)
    run.fade(0, origin + 6131, 30)
    run.fade(0, origin + 6196, 20)
    run.expect_detection(0, origin + 6131, "take")
    run.expect_detection(0, origin + 6196, "merge newest")

    # a fade of more than four buffer laps, whose range must stay within 513 words of its end
    run.fade(0, origin + 6956, 2200)
    run.fade(0, origin + 9256, 20)
    run.stream_to(end + skew + 12)
    run.pause(200)
    run.read_list(run.now, [STATUS, ABSENCE_COUNT, OFFSET, LOCK_LOSS_COUNT])

    # skews of +511 and -511: the leading carrier is read 511 words behind its fades, and the
    # long fade holds its range at 512 words while the read side stays up to 513 behind
    for skew, carrier in ((511, 0), (-511, 1)):
        run.now = run.control + 300
        start = run.write_reset(run.now, COARSE_OFFSET, skew, RESET_CORE, delay_ns=20.0)
        run.now = start + 220
        base = len(run.tx.symbols)
        run.tx.preroll(600)
        first = len(run.tx.frames)
        run.tx.frames_of([3] * 6, codewords=2)
        end = len(run.tx.symbols)
        run.tx.tail(600)
        run.set_cursors(base + 600 - max(0, -skew) - LAGS - 40, skew)
        frame = run.frame_start
        run.fade(carrier, frame(first + 1) + 100, 20)
        run.fade(carrier, frame(first + 1) + 200, 30)
        run.fade(carrier, frame(first + 2) + 100, 700)
        run.fade(carrier, frame(first + 2) + 810, 20)
        run.fade(carrier, frame(first + 2) + 900, 20)
        run.fade(1 - carrier, frame(first + 5) + 100, 40)
        run.expect_detection(carrier, frame(first + 2) + 100, "merge entries")
        run.expect_detection(carrier, frame(first + 2) + 810, "take")
        run.expect_detection(carrier, frame(first + 2) + 900, "merge entries")
        run.stream_to(end + max(skew, 0) + 12)
        run.pause(200)
        run.read_list(run.now, [STATUS, ABSENCE_COUNT, OFFSET, LOCK_LOSS_COUNT])


def profiles():
    run = Run("profiles", seed=808, phase=1, junk=True)
    skew = 300
    profiles = [3, 0, 1, 3, 2, 0, 3, 1, 2, 3, 0, 3]
    run.tx.preroll(700)
    run.tx.frames_of(profiles, codewords=1)
    run.tx.tail(400)
    run.write(180, COARSE_OFFSET, skew)
    run.now = 400
    run.set_cursors(400, skew)
    run.stream_to(len(run.tx.symbols) - 50)

    # commanded profile updates in every phase of the frame, on both carriers' frame starts
    phases = [(0, 0), (0, -1), (0, 1), (1, 0), (1, -1), (1, 1), (0, 128), (0, 200),
              (1, 60), (0, -2), (1, 2), (0, 300)]
    for frame, (carrier, delta) in enumerate(phases):
        if frame + 1 >= len(profiles):
            break
        cycle = run.slot_cycle(carrier, run.frame_start(frame)) + delta
        commanded = profiles[frame + 1] if frame % 3 else profiles[frame]
        run.acm(cycle, commanded)
    for frame in (2, 5, 8):
        length = run.tx.frames[frame]["length"]
        step = length - 80
        run.read_list(run.frame_read(frame, skew, step), [STATUS, PROFILE_MISMATCH_COUNT])
    run.read_all(run.now + 800)

    # A load of -440 in a profile 2 frame pairs carrier 0 with carrier 1 words 420 symbols older.
    # Carrier 1 then reads profile 0 data with its read profile of 2, which shows the lanes 4 to 7
    # that its input register held.
    skew = -20
    start = run.write_reset(run.control + 40, COARSE_OFFSET, skew, RESET_CORE, delay_ns=20.0)
    run.now = start + 220
    base = len(run.tx.symbols)
    run.tx.preroll(600)
    first = len(run.tx.frames)
    run.tx.frames_of([3, 0, 2, 3], codewords=1)
    end = len(run.tx.symbols)
    run.tx.tail(600)
    run.set_cursors(base + 600 - LAGS - 60, skew)
    run.stream_to(end + 12)
    run.write(run.frame_read(first + 2, skew, 30) - 20, COARSE_OFFSET, skew - 420)
    run.pause(200)
    run.read_list(run.now, [OFFSET, STATUS, CORRELATION, PROFILE_MISMATCH_COUNT])
    return run


def overflow():
    run = Run("overflow", seed=909, phase=0, flags=FLAG_DROPS)
    skew = 10
    run.tx.preroll(700)
    run.tx.frames_of([3] * 9, codewords=3)
    run.tx.tail(100)
    run.write(180, COARSE_OFFSET, skew)
    run.now = 400
    run.set_cursors(400, skew)
    run.stream_to(len(run.tx.symbols) - 60)

    # the decoder stops long enough to fill both buffers, then reads at random
    first = run.frame_read(1, skew, 100)
    run.ready(first, READY_LOW)
    run.ready(first + 3000, READY_RANDOM, probability=150, seed=11)
    run.ready(first + 5000, READY_RANDOM, probability=100, seed=12)
    run.ready(first + 7000, READY_LOW)
    run.ready(first + 7400, READY_RANDOM, probability=200, seed=13)
    run.ready(first + 9000, READY_RANDOM, probability=40, seed=14)
    run.ready(first + 10000, READY_HIGH)
    run.read_list(run.now + 1500, [OFFSET, STATUS, LOCK_LOSS_COUNT])
    run.read_overflow(run.control)
    return run


def resets():
    run = Run("resets", seed=1010, phase=0)
    skew = 100
    run.tx.preroll(700)
    run.tx.frames_of([3] * 18, codewords=2)
    run.tx.tail(300)
    run.write(180, COARSE_OFFSET, skew)
    run.now = 400
    run.set_cursors(400, skew)

    # the skew drifts by 6 symbols a frame for three frames, 18 in all, and each carrier fades
    for frame in (1, 2, 3):
        if frame == 1:
            run.fade(1, run.frame_start(frame) - 200, 40)
        if frame == 2:
            run.fade(0, run.frame_start(frame) - 150, 30)
            run.fade(1, run.frame_start(frame) + 20, 25)
        run.stream_to(run.frame_start(frame) - 20 + skew)
        run.shift1(6)
    run.stream_to(len(run.tx.symbols) - 150)
    drifted = skew + 18
    run.read_list(run.frame_read(4, drifted, 340), [OFFSET, STATUS])

    # core reset alone in mid-traffic, a read in the first cfg cycle after it
    run.reset(run.frame_read(5, drifted, 290), RESET_CORE, delay_ns=3.0, length_ns=50.0,
              access=(False, COARSE_OFFSET, 0))
    run.read_list(run.control + STATUS_SETTLE + 20, [OFFSET, STATUS, WEIGHTS])
    run.read_list(run.frame_read(7, drifted, 340), [OFFSET, WEIGHTS, CORRELATION, LOCK_LOSS_COUNT])

    # configuration reset alone, the override written in the first cfg cycle after it
    run.reset(run.frame_read(8, drifted, 150), RESET_CFG, delay_ns=6.0, length_ns=50.0,
              access=(True, CONTROL, 0x1001))
    run.write(run.control + 12, WEIGHT_OVERRIDE, 0x40C0)
    run.read_list(run.control + STATUS_SETTLE,
                  [CONTROL, WEIGHT_OVERRIDE, COARSE_OFFSET, OFFSET, STATUS])
    run.read_list(run.frame_read(9, drifted, 340), [WEIGHTS, OFFSET])

    # core reset after the configuration reset: the tracked offset is sent again
    run.reset(run.frame_read(10, drifted, 290), RESET_CORE, delay_ns=4.5, length_ns=60.0,
              access=(True, WEIGHT_OVERRIDE, 0x6A96))
    run.read_list(run.control + STATUS_SETTLE + 20, [OFFSET, STATUS])
    run.read_list(run.frame_read(12, drifted, 340), [WEIGHTS, OFFSET, CORRELATION])

    # core reset with a coarse offset 3 short written in the first cfg cycle after it
    run.reset(run.frame_read(13, drifted, 290), RESET_CORE, delay_ns=1.0, length_ns=50.0,
              access=(True, COARSE_OFFSET, drifted - 3))
    run.read_list(run.control + STATUS_SETTLE + 20, [OFFSET, STATUS])
    run.read_list(run.frame_read(15, drifted, 340), [OFFSET, CORRELATION, LOCK_LOSS_COUNT])
    run.read_all(run.now + 1200)
    return run


RESET_READS = [ID, PARAMS, CONTROL, WEIGHT_OVERRIDE, COARSE_OFFSET, STATUS, OFFSET, WEIGHTS,
               ESTIMATE0, ESTIMATE1, CORRELATION, ABSENCE_COUNT, LOCK_LOSS_COUNT,
               PROFILE_MISMATCH_COUNT]


def reset_cross():
    run = Run("reset_cross", seed=1111, phase=0)
    skew = 60
    frames = 120
    run.tx.preroll(700)
    run.tx.frames_of([3] * frames, codewords=1)
    run.tx.tail(200)
    run.write(180, COARSE_OFFSET, skew)
    run.now = 400
    run.set_cursors(400, skew)
    run.stream_to(len(run.tx.symbols) - 100)
    steps = [index * 9.2 for index in range(14)]
    frame = 1

    def override(frame, value):
        run.write(run.frame_read(frame, skew, 120), CONTROL, 0x1001)
        run.write(run.control, WEIGHT_OVERRIDE, value)

    def read_back(cycle):
        run.read_list(cycle, RESET_READS, alternative=True)

    # configuration reset in each cycle of a configuration transfer
    for number, delay in enumerate(steps):
        override(frame, 0x3000 + 0x0B * number + 0x40)
        run.write_reset(run.frame_read(frame + 1, skew, 20), WEIGHT_OVERRIDE,
                        0x2000 + 0x0D * number + 0x50, RESET_CFG, delay)
        read_back(run.control + STATUS_SETTLE + 40)
        frame += 2

    # a coarse write whose request has just toggled when a configuration reset cuts it never loads
    for delay in (2 * CFG_NS + 1.0, 2 * CFG_NS + 1.5):
        run.write_reset(run.frame_read(frame, skew, 150), COARSE_OFFSET, skew, RESET_CFG, delay)
        read_back(run.control + STATUS_SETTLE + 40)
        frame += 2

    # core reset in each cycle of a configuration transfer, override on
    override(frame, 0x5A5A)
    frame += 1
    for number, delay in enumerate(steps):
        run.write_reset(run.frame_read(frame, skew, 100), WEIGHT_OVERRIDE,
                        0x4000 + 0x13 * number + 0x20, RESET_CORE, delay)
        read_back(run.control + STATUS_SETTLE + 20)
        frame += 2

    # both resets together in each cycle of a configuration transfer; the offset is loaded again
    for number, delay in enumerate(steps[::2]):
        run.write_reset(run.frame_read(frame, skew, 100), WEIGHT_OVERRIDE, 0x7000 + number,
                        RESET_CORE | RESET_CFG, delay)
        run.write(run.control, COARSE_OFFSET, skew)
        read_back(run.control + STATUS_SETTLE + 20)
        frame += 2

    # resets in each cycle of the status transfers, which run all the time
    for number in range(8):
        delay = 2.0 + number * 7.3
        override(frame, 0x6000 + number)
        run.reset(run.frame_read(frame + 1, skew, 20), RESET_CFG, delay_ns=delay)
        read_back(run.control + STATUS_SETTLE + 40)
        frame += 2
    for number in range(8):
        delay = 2.0 + number * 7.3
        run.reset(run.frame_read(frame, skew, 100), RESET_CORE, delay_ns=delay)
        read_back(run.control + STATUS_SETTLE + 20)
        frame += 2
    for number in range(4):
        delay = 3.0 + number * 14.1
        run.reset(run.frame_read(frame, skew, 100), RESET_CORE | RESET_CFG, delay_ns=delay,
                  access=(True, COARSE_OFFSET, skew))
        read_back(run.control + STATUS_SETTLE + 20)
        frame += 2
    if frame > frames - 2:
        raise ValueError("reset_cross needs more frames")
    run.read_all(run.now + 1000)
    return run


def registers():
    run = Run("registers", seed=1212, phase=0)
    skew = -100
    run.tx.preroll(700)
    amplitudes = [8, 10, 12, 9, 11, 8, 13, 10, 9, 12, 11, 10, 8, 12]
    for amplitude in amplitudes:
        # equal noise-free pilot amplitudes on both carriers keep the weights at 128 and 128
        channel = Channel("constant", amplitude=amplitude)
        run.tx.frame(0, codewords=1, channel0=channel, channel1=channel)
    run.tx.tail(200)
    run.write(180, COARSE_OFFSET, skew)
    run.now = 400
    run.set_cursors(run.frame_start(0) - 250, skew)

    # the skew moves by 3 in frame 4, and frame 5 finds it
    run.stream_to(run.frame_start(5) - 60)
    run.shift1(3)
    run.stream_to(len(run.tx.symbols) - 100)
    drifted = skew + 3

    # two writes of one register in consecutive transfers, the second stays
    run.write(run.frame_read(1, skew, 200), CONTROL, 0x1001)
    run.write(run.control, WEIGHT_OVERRIDE, 0x1234)
    run.write(run.control, WEIGHT_OVERRIDE, 0x5678)
    run.read_list(run.frame_read(2, skew, 300), [WEIGHT_OVERRIDE, WEIGHTS])

    # a read of the estimates while the core updates them returns one snapshot, old or new
    run.read_list(run.frame_read(3, skew, 60), [ESTIMATE0, ESTIMATE1, CORRELATION], alternative=True)
    run.read_list(run.frame_read(3, skew, 90), [ESTIMATE0, ESTIMATE1, CORRELATION], alternative=True)
    run.read_list(run.frame_read(3, skew, 150), [ESTIMATE0, ESTIMATE1, CORRELATION], alternative=True)

    # the override goes off in mid-frame, the weights change at the next frame start
    run.write(run.frame_read(3, skew, 300), CONTROL, 0x1000)
    run.read_list(run.control + 100, [WEIGHTS])
    run.read_list(run.frame_read(4, skew, 300), [WEIGHTS])

    # frame 5 finds the move of 3; a coarse load after its search wins over the update
    run.write(run.frame_read(5, skew, 300), COARSE_OFFSET, drifted)
    run.read_list(run.frame_read(6, drifted, 300), [OFFSET, CORRELATION, STATUS])

    # a coarse write while a configuration transfer is in flight: one load follows it
    run.write(run.frame_read(7, drifted, 30) - 30, CONTROL, 0x1400)
    run.write(run.control, COARSE_OFFSET, drifted - 5)
    run.read_list(run.frame_read(8, drifted - 5, 300), [OFFSET, CORRELATION, STATUS, CONTROL])

    # a coarse load of +500 stalls the reads, the correct one drains the backlog again
    run.write(run.frame_read(9, drifted, 30) - 20, COARSE_OFFSET, 500)
    run.write(run.control + 600, COARSE_OFFSET, drifted)
    run.read_list(run.frame_read(10, drifted, 300), [OFFSET, STATUS, CORRELATION])

    # several coarse writes while the core is held in reset give one load, of the last
    run.reset(run.frame_read(11, drifted, 200), RESET_CORE, delay_ns=2.0, hold=True)
    run.write(run.control + 4, COARSE_OFFSET, 200)
    run.write(run.control, COARSE_OFFSET, -300)
    run.write(run.control, COARSE_OFFSET, drifted)
    run.release(run.control + 4)
    run.read_list(run.control + STATUS_SETTLE + 20, [OFFSET, STATUS, COARSE_OFFSET])

    # a request in the first cycle after a configuration reset
    run.reset(run.frame_read(12, drifted, 200), RESET_CFG, delay_ns=9.0, length_ns=75.0,
              access=(False, PARAMS, 0))
    run.read_all(run.now + 1000)

    # The configuration reset returns the load sequence to 0, so the load that follows the core
    # reset changes OFFSET bit 6 and nothing else in the status.
    run.write(run.control + 100, COARSE_OFFSET, 64)
    run.reset(run.control + 300, RESET_CFG)
    run.reset(run.control + STATUS_SETTLE + 60, RESET_CORE)
    run.read_list(run.control + STATUS_SETTLE + 20, [OFFSET, STATUS])

    # status reads on either side of the edge that loads the first snapshot after a reset
    edge = model.SNAPSHOT_EDGE
    run.reset(run.control + STATUS_SETTLE + 60, RESET_CFG, edge=edge,
              access=[(False, STATUS, 0), (False, STATUS, 0)])
    run.reset(run.control + STATUS_SETTLE + 60, RESET_CORE, edge=edge - 2,
              access=[(False, STATUS, 0), (False, OFFSET, 0)])
    run.read_list(run.control + STATUS_SETTLE + 20, [OFFSET, STATUS])
    return run


RUNS = {
    "workload": workload,
    "partial": partial,
    "idle": idle,
    "tracking": tracking,
    "skew": skew,
    "fades": fades,
    "absent": absent,
    "profiles": profiles,
    "overflow": overflow,
    "resets": resets,
    "reset_cross": reset_cross,
    "registers": registers,
}


def main(names):
    if rtl_lags() != LAGS:
        raise SystemExit(f"model LAGS {LAGS} differs from rtl/sbc.sv LAGS {rtl_lags()}")
    os.makedirs(CASES, exist_ok=True)
    total = 0
    misses = []
    for name in names or list(RUNS):
        run = RUNS[name]()
        run.finish()
        counts = run.write_files()
        misses += run.misses
        size = sum(os.path.getsize(os.path.join(CASES, name, f)) for f in os.listdir(os.path.join(CASES, name)))
        total += size
        codewords = counts["codeword_info.hex"]
        print(f"{name:12s} cycles {run.end_cycle:7d}  codewords {codewords:4d}  "
              f"words {counts['rx0.hex']:6d}/{counts['rx1.hex']:6d}  events {counts['events.hex']:5d}  "
              f"{size / 1024:7.1f} KiB")
    print(f"total {total / 1024:.1f} KiB")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv[1:])
