#!/usr/bin/env python3
"""Checks of the reference model against figures worked by hand from the specification."""

import os
import re
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import sbc_model as model  # noqa: E402


def pilot_words(values, profile=3):
    """Pilot words with lane 0 and lane 1 values, the first one a frame start."""
    return [model.make_word([i, q] + [0] * 8, frame_start=number == 0, pilot=True, profile=profile)
            for number, (i, q) in enumerate(values)]


def data_words(count, value=5, profile=3):
    return [model.make_word([value] * 10, profile=profile) for _ in range(count)]


def segment(words0, words1, offset):
    """A segment with a word of each carrier in every slot, except where a word is None, and the
    offset loaded before the first word."""
    slots = len(words0)
    cycles = [100 + 2 * slot for slot in range(slots)]
    cycles0 = [cycle if word is not None else None for cycle, word in zip(cycles, words0)]
    cycles1 = [cycle if word is not None else None for cycle, word in zip(cycles, words1)]
    config = model.ConfigArrival(t=20, t_lo=10, t_hi=40, override=False, w0=128, w1=128,
                                 limit=16, load=(offset, 1))
    data = model.SegmentInput(start=10, end=None, cycles=[cycles0, cycles1],
                              words=[list(words0), list(words1)], configs=[config])
    return model.Segment(data)


def timed_segment(words, cycles, offset=0):
    """A segment with each carrier's words at the cycles given, the offset loaded before them."""
    config = model.ConfigArrival(t=20, t_lo=10, t_hi=40, override=False, w0=128, w1=128,
                                 limit=16, load=(offset, 1))
    data = model.SegmentInput(start=10, end=None, cycles=cycles, words=words, configs=[config])
    return model.Segment(data)


def returning(stream0, stream1, fade, cycles=(0, 0), gap=None):
    """Both carriers send every other cycle. Carrier 1 misses the slots of fade, and its words
    come cycles[0] cycles after carrier 0's before the fade and cycles[1] after it. gap is a run of
    slots that carrier 0 misses."""
    words = [[], []]
    times = [[], []]
    for slot in range(len(stream0)):
        missing = [gap is not None and gap[0] <= slot < gap[1], fade[0] <= slot < fade[1]]
        phase = [0, cycles[0] if slot < fade[0] else cycles[1]]
        for carrier, stream in ((0, stream0), (1, stream1)):
            words[carrier].append(None if missing[carrier] else stream[slot])
            times[carrier].append(None if missing[carrier] else 100 + 2 * slot + phase[carrier])
    return timed_segment(words, times)


def frame(pilots0, pilots1, data=192):
    return pilot_words(pilots0) + data_words(data), pilot_words(pilots1) + data_words(data)


def signs(count, seed):
    state = seed
    result = []
    for _ in range(count):
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        result.append((1 if state & 0x10000 else -1, 1 if state & 0x20000 else -1))
    return result


class Lanes(unittest.TestCase):

    def test_round_half_away_from_zero(self):
        self.assertEqual(model.combine(64, 0, 1, 0), 1)        # 64 / 128 = 0.5
        self.assertEqual(model.combine(64, 0, -1, 0), -1)
        self.assertEqual(model.combine(63, 0, 1, 0), 0)
        self.assertEqual(model.combine(63, 0, -1, 0), 0)
        self.assertEqual(model.combine(192, 64, 1, 0), 2)      # 1.5
        self.assertEqual(model.combine(192, 64, -1, 0), -2)

    def test_saturation(self):
        self.assertEqual(model.combine(128, 128, 31, 31), 31)
        self.assertEqual(model.combine(255, 255, -32, -32), -31)
        self.assertEqual(model.combine(255, 0, -32, 31), -31)   # 63.75 before the limit

    def test_packing(self):
        llrs = [(index % 61) - 30 for index in range(model.CODEWORD_LLRS)]
        words = model.pack_codeword(llrs)
        self.assertEqual(len(words), 192)
        self.assertEqual(model.signed6(words[7] >> 18), llrs[73])
        self.assertEqual(words[0] >> 60, 0)


class Weights(unittest.TestCase):

    def test_deep_fade(self):
        # carrier 0 at +/-1 in a deep fade, carrier 1 at magnitudes 9 and 11
        s1_0, s2_0 = 128, 128
        s1_1, s2_1 = 64 * 20, 64 * (81 + 121)
        self.assertEqual(model.compute_weights(s1_0, s2_0, s1_1, s2_1, (128, 128)), (27, 229))

    def test_deep_fade_against_wide_carrier(self):
        # the same fade against a carrier with S1 = 2,560 and D = 65,536
        s1_1 = 2560
        s2_1 = (65536 + s1_1 * s1_1) // 128
        self.assertEqual(128 * s2_1 - s1_1 * s1_1, 65536)
        self.assertEqual(model.compute_weights(128, 128, s1_1, s2_1, (128, 128)), (27, 229))

    def test_silent_carrier(self):
        self.assertEqual(model.compute_weights(0, 0, 1100, 11000, (4, 252)), (0, 255))
        self.assertEqual(model.compute_weights(1100, 11000, 0, 0, (4, 252)), (255, 0))

    def test_both_silent_keep_previous(self):
        self.assertEqual(model.compute_weights(0, 0, 0, 0, (4, 252)), (4, 252))

    def test_noise_free_carrier_gets_more(self):
        # carrier 1 at exactly +/-8: D = 0 and Q takes the floor
        w0, w1 = model.compute_weights(1170, 11600, 1024, 8192, (128, 128))
        self.assertGreater(w1, w0)
        self.assertEqual((w0, w1), (4, 252))

    def test_equal_carriers(self):
        self.assertEqual(model.compute_weights(1000, 9000, 1000, 9000, (1, 1)), (128, 128))


class Parameters(unittest.TestCase):

    def test_lags_match_rtl(self):
        path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "sbc.sv")
        with open(path) as handle:
            found = re.findall(r"parameter\s+int\s+LAGS\s*=\s*(\d+)", handle.read())
        self.assertEqual([int(value) for value in found], [model.LAGS])


class Search(unittest.TestCase):

    def test_tie_goes_to_centre(self):
        self.assertEqual(model.peak_search([0] * (model.LAGS + 1)), (model.HALF, 0))

    def test_tie_equal_distance_goes_low(self):
        values = [0] * (model.LAGS + 1)
        values[model.HALF - 2] = values[model.HALF + 2] = 50
        self.assertEqual(model.peak_search(values), (model.HALF - 2, 50))

    def test_lock_threshold(self):
        self.assertTrue(model.in_lock(50, 100, 100))     # 4 x 2500 = 10000
        self.assertFalse(model.in_lock(49, 100, 100))
        self.assertFalse(model.in_lock(0, 0, 0))


class Segments(unittest.TestCase):

    def tracking_case(self, error):
        pilots = signs(64, 7)
        first = [(11 * i, 11 * q) for i, q in pilots]
        words0, words1 = [], []
        for _ in range(3):
            frame0, frame1 = frame(first, first)
            words0 += frame0
            words1 += frame1
        skew = 40
        lead = data_words(60)
        stream0 = lead + words0 + data_words(60)
        stream1 = data_words(skew + error) + lead + words1 + data_words(60)
        stream0 = stream0 + data_words(len(stream1) - len(stream0))
        return segment(stream0, stream1[:len(stream0)], skew)

    def test_tracking_steps(self):
        # carrier 1 e symbols later than the offset: the peak lies at LAGS/2 - e (DR1, DR8)
        for error in (3, -3, model.HALF, -model.HALF):
            result = self.tracking_case(error).epoch_results[0]
            self.assertEqual(result["lag"], model.HALF - error)
            self.assertTrue(result["locked"])

    def test_move_beyond_window(self):
        # one symbol past LAGS/2 no lag aligns the pilots: out of lock, the offset holds
        for error in (model.HALF + 1, -model.HALF - 1):
            case = self.tracking_case(error)
            result = case.epoch_results[0]
            self.assertFalse(result["locked"])
            self.assertEqual([change.value for change in case.status["offset"].changes], [40])
            self.assertEqual(len(case.status["lock_loss_count"].changes), 3)

    def test_offset_applied_at_next_frame(self):
        case = self.tracking_case(3)
        offsets = [change.value for change in case.status["offset"].changes]
        self.assertEqual(offsets, [40, 43, 43])

    def test_saturated_pilots(self):
        # every pilot at -32 on both carriers: the centre lag holds 128 x 961 (DR9)
        saturated = [(-32, -32)] * 64
        words0, words1 = frame(saturated, saturated)
        tail = data_words(40)
        case = segment(data_words(30) + words0 + tail, data_words(30) + words1 + tail, 0)
        result = case.epoch_results[0]
        self.assertEqual((result["lag"], result["peak"]), (model.HALF, 123008))
        self.assertEqual(result["s1"], [3968, 3968])
        self.assertLess(result["s2"][0], 1 << 17)

    def test_short_gap_is_compensated(self):
        # five words and a single word of carrier 1 lost under a limit of 16 keep their places,
        # which read as missing, so the next frame finds it at LAGS/2 and no absence is counted
        pilots = [(11 * i, 11 * q) for i, q in signs(64, 7)]
        words0, words1 = frame(pilots, pilots)
        lead = data_words(60)
        tail = data_words(60)
        for length in (5, 1):
            stream1 = lead + words1 + tail
            stream1[20:20 + length] = [None] * length
            case = segment(lead + words0 + tail, stream1, 0)
            self.assertEqual(case.places, [len(stream1), len(stream1)])
            self.assertTrue(case.stored[0][60][0] and case.stored[1][60][0])
            self.assertEqual([case.read_word(1, place) for place in range(20, 20 + length)],
                             [model.MISSING] * length)
            result = case.epoch_results[0]
            self.assertEqual((result["lag"], result["locked"]), (model.HALF, True))
            self.assertEqual(case.status["absence_count1"].changes, [])
        self.assertEqual([event[1:] for event in case.range_events[1]], [(1, (20, 21)), (3, None)])

    def test_word_order_changes_take_no_place(self):
        # At a symbol period of 5 each word falls at a random cycle from 0 to 3, so the carriers
        # change their order in many periods. No word is two periods late, so none takes a
        # place ahead.
        state = 11
        cycles = [[], []]
        for slot in range(600):
            for carrier in range(2):
                state = (state * 1103515245 + 12345) & 0x7FFFFFFF
                cycles[carrier].append(100 + 5 * slot + (state >> 16) % 4)
        stream = data_words(600)
        case = timed_segment([stream, list(stream)], cycles)
        self.assertEqual(case.returns, [[], []])
        self.assertEqual(case.places, [600, 600])

    def test_drifting_word_takes_no_place(self):
        # At a period of 4 carrier 1's word stays at cycle 1 and carrier 0's falls at cycles 2,
        # 1, 0, 2, ... of successive periods, intervals of 3, 3 and 6. The interval of 6 takes no
        # place ahead, so it starts a new period, and the period of 3 never holds.
        stream = data_words(300)
        cycles = [[102 + 4 * slot - slot % 3 for slot in range(300)],
                  [101 + 4 * slot for slot in range(300)]]
        case = timed_segment([stream, list(stream)], cycles)
        self.assertEqual(case.returns, [[], []])
        self.assertEqual(case.places, [300, 300])
        self.assertEqual(case.timing_placements, [[], []])

    def test_one_word_gap_needs_a_held_period(self):
        # At a period of 5, carrier 0 at cycle 0 and carrier 1 at cycle 2. Carrier 1 misses slot
        # 4, after its period has repeated twice, and slot 40, after 30 repeats. Only the second
        # gap takes its place.
        stream = data_words(80)
        words = [list(stream), list(stream)]
        cycles = [[100 + 5 * slot for slot in range(80)], [102 + 5 * slot for slot in range(80)]]
        for slot in (4, 40):
            words[1][slot] = None
            cycles[1][slot] = None
        case = timed_segment(words, cycles)
        self.assertEqual([(before, after) for _, before, after in case.returns[1]], [(39, 40)])
        self.assertEqual(case.returns[0], [])
        self.assertEqual(case.places, [80, 79])

    def test_first_word_a_cycle_late_keeps_place_0(self):
        # carrier 1 sends each word a cycle after carrier 0's, so its first word finds carrier
        # 0's pointer at 1 with a relation of 0, a place one ahead. No relation has been sampled
        # since the reset, so the word takes place 0 and no place is skipped.
        stream = data_words(300)
        cycles = [[100 + 2 * slot + carrier for slot in range(300)] for carrier in range(2)]
        case = timed_segment([stream, list(stream)], cycles)
        self.assertEqual(case.places, [300, 300])
        self.assertEqual(case.returns, [[], []])
        self.assertEqual(case.slot_at[1][:2], [0, 1])

    def test_return_a_cycle_later_is_aligned_in_the_shift(self):
        # Carrier 1 sends a cycle before carrier 0, misses slots 204 to 223 and comes back a
        # cycle after carrier 0. Its pointer has followed carrier 0's word of slot 224, so that
        # slot's word lands on place 225. At the next frame start, place 296, carrier 1 is absent
        # on the read side and its frame start lies one place ahead: its read pointer moves onto
        # it, the shift becomes 1 and the offset stays 0.
        pilots = [(11 * i, 11 * q) for i, q in signs(64, 7)]
        stream = data_words(40) + frame(pilots, pilots)[0] * 3 + data_words(40)
        case = returning(stream, stream, (204, 224), cycles=(-1, 1))
        self.assertEqual((case.slot_at[1][225], case.read_word(1, 224)), (224, model.MISSING))
        self.assertEqual([alignment[1:] for alignment in case.alignments], [(1, "catch", 1)])
        self.assertEqual(case.frame_starts[1][2:4], (296, 297))
        self.assertEqual((case.offset, case.shift), (0, 1))
        self.assertEqual({change.value for change in case.status["offset"].changes}, {0})
        self.assertEqual([result["lag"] for result in case.epoch_results], [model.HALF] * 3)

    def test_return_from_the_same_cycle_is_aligned(self):
        # Carrier 1 sends in carrier 0's cycle, misses slots 204 to 223 and comes back a cycle
        # after carrier 0, so its first word lands a place late as above. Carrier 0 delivered
        # throughout and must keep its places, so that carrier 1 alone is absent on the read side
        # at the next frame start and is aligned there: every frame in lock at LAGS/2 and the
        # offset at 0.
        pilots = [(11 * i, 11 * q) for i, q in signs(64, 7)]
        stream = data_words(40) + frame(pilots, pilots)[0] * 3 + data_words(40)
        case = returning(stream, stream, (204, 224), cycles=(0, 1))
        self.assertEqual(case.slot_at[0][224:227], [224, 225, 226])
        self.assertEqual([result["lag"] for result in case.epoch_results], [model.HALF] * 3)
        self.assertEqual({change.value for change in case.status["offset"].changes}, {0})

    def test_update_and_catch_in_one_slot(self):
        # Carrier 1 runs a symbol ahead from slot 10, so frame 0 asks for an update of -1, and it
        # comes back from slots 204 to 223 a place late as above. In the slot of carrier 0's
        # frame start the update moves carrier 1's read pointer from 296 to 295, and the catch
        # moves it onto its frame start at 296. The offset takes the target, -1, and the shift
        # the rest of the relation, 0 - (-1) = 1.
        pilots = [(11 * i, 11 * q) for i, q in signs(64, 7)]
        stream = data_words(40) + frame(pilots, pilots)[0] * 3 + data_words(40)
        ahead = stream[:10] + stream[11:] + data_words(1)
        case = returning(stream, ahead, (204, 224), cycles=(-1, 1))
        self.assertEqual(case.frame_starts[1][2:5], (296, 296, 0))
        self.assertEqual((case.offset, case.shift), (-1, 1))
        self.assertEqual([result["lag"] for result in case.epoch_results],
                         [model.HALF + 1, model.HALF, model.HALF])

    def test_update_waits_for_the_carrier_that_framed(self):
        # Frame 0 asks for -1 as above. Carrier 1 misses slots 204 to 223 and returns in its own
        # cycle, and carrier 0 misses slots 234 to 238, so both are absent on the read side and
        # carrier 0 frames. The symbol that reads carrier 1's frame start at place 295 with
        # carrier 0's last data word is framed by carrier 1 and starts frame 1. In the next slot,
        # which reads carrier 0's frame start, the update waits, and carrier 1's read pointer
        # runs on to 296. The update applies at carrier 1's frame start of frame 2.
        pilots = [(11 * i, 11 * q) for i, q in signs(64, 7)]
        stream = data_words(40) + frame(pilots, pilots)[0] * 3 + data_words(40)
        ahead = stream[:10] + stream[11:] + data_words(1)
        case = returning(stream, ahead, (204, 224), gap=(234, 239))
        started = case.frame_starts[1]
        self.assertEqual(started[2:], (295, 295, 1))
        following = [(step.p0, step.p1) for step in case.steps if step.t > started[1]]
        self.assertEqual(following[0], (296, 296))
        self.assertEqual([change.value for change in case.status["offset"].changes], [0, -1])
        self.assertEqual(case.status["offset"].changes[1].t_lo,
                         case.frame_starts[2][1] - case.data.read_slack)

    def test_load_in_a_pause_keeps_the_frame_start(self):
        # both carriers pause before a frame start and the same offset is loaded in the pause:
        # nothing is backlogged on carrier 0, so the frame start is read and its frame kept
        pilots = [(11 * i, 11 * q) for i, q in signs(64, 5)]
        words0, words1 = frame(pilots, pilots)
        lead = data_words(60)
        stream0 = lead + words0 + data_words(40)
        stream1 = lead + words1 + data_words(40)
        cycles = [100 + 2 * slot + (400 if slot >= 60 else 0) for slot in range(len(stream0))]
        configs = [model.ConfigArrival(t=20, t_lo=10, t_hi=40, override=False, w0=128, w1=128,
                                       limit=16, load=(0, 1)),
                   model.ConfigArrival(t=300, t_lo=260, t_hi=340, override=False, w0=128, w1=128,
                                       limit=16, load=(0, 2))]
        data = model.SegmentInput(start=10, end=None, cycles=[cycles, list(cycles)],
                                  words=[stream0, stream1], configs=configs)
        case = model.Segment(data)
        self.assertEqual(case.loads[-1][1:3], (60, 60))
        self.assertEqual(len(case.codewords), 1)
        self.assertEqual(case.epoch_results[0]["lag"], model.HALF)

    def test_late_first_configuration_raises(self):
        # 600 words of each carrier before the first configuration can arrive: the read side
        # drains the buffers then, which the model does not follow
        words = data_words(600)
        cycles = [100 + 2 * slot for slot in range(600)]
        config = model.ConfigArrival(t=1400, t_lo=1380, t_hi=1420, override=False, w0=128, w1=128,
                                     limit=16, load=(0, 1))
        data = model.SegmentInput(start=10, end=None, cycles=[cycles, list(cycles)],
                                  words=[words, list(words)], configs=[config])
        with self.assertRaises(model.ModelError):
            model.Segment(data)

    def test_places_below_zero_read_missing(self):
        # At an offset of -70, carrier 1's places -70 to -1 hold words from before the reset.
        # They read as missing, so the first six data symbols take carrier 0 alone at weight
        # 255 (5 * 255 / 128 rounds to 10). Carrier 1's frame start at place 0 is read with
        # carrier 0's seventh data symbol and makes it present again (5 + 5).
        words0 = pilot_words([(9, 9)] * 64) + data_words(192)
        words1 = pilot_words([(5, 5)]) + data_words(255)
        case = segment(words0, words1, -70)
        self.assertIs(case.read_word(1, -1), model.MISSING)
        llrs = [model.signed6(word >> (6 * lane)) for word in case.codewords[0].words for lane in range(10)]
        self.assertEqual(llrs[:60], [10] * 60)
        self.assertEqual(llrs[60:62], [10, 10])
        self.assertEqual(llrs[62:70], [5] * 8)

    def test_alignment_after_a_load_moves_the_offset(self):
        # Carrier 1 runs 3 symbols ahead, so its frame start lies at place 57 and carrier 0's at
        # 60. Loads of -4 and -2 put carrier 1's first reads below place 0, so it is absent on
        # the read side at the frame start. At -4 its read pointer moves from 56 onto 57, and at
        # -2 it reaches 57 a slot early and holds. No word of carrier 1 was placed by timing,
        # so each move goes into the offset, which becomes -3, and the shift stays 0.
        pilots = [(11 * i, 11 * q) for i, q in signs(64, 7)]
        words0, words1 = frame(pilots, pilots)
        stream0 = data_words(60) + words0 + data_words(40)
        stream1 = (data_words(60) + words1 + data_words(40))[3:] + data_words(3)
        for load, action in ((-4, "catch"), (-2, "stall")):
            case = segment(stream0, stream1, load)
            self.assertEqual([alignment[1:] for alignment in case.alignments][:1], [(1, action, 1)])
            self.assertEqual((case.offset, case.shift), (-3, 0))
            self.assertEqual([change.value for change in case.status["offset"].changes], [load, -3])
            self.assertEqual(case.epoch_results[0]["lag"], model.HALF)

    def test_faded_carrier_holds_offset(self):
        # carrier 1 at zero LLRs: every accumulator is 0, out of lock (DR4)
        pilots = [(9 * i, 9 * q) for i, q in signs(64, 3)]
        words0, words1 = frame(pilots, [(0, 0)] * 64)
        tail = data_words(40)
        case = segment(data_words(30) + words0 + tail, data_words(30) + words1 + tail, 0)
        result = case.epoch_results[0]
        self.assertEqual((result["lag"], result["peak"], result["locked"]), (model.HALF, 0, False))
        self.assertEqual(result["weights"], (255, 0))


class Ranges(unittest.TestCase):
    """Missing range entries of one carrier, at a skew of 300 as in the design review."""

    def fresh(self):
        ranges = model.MissingRanges()
        ranges.read(0, 20, 20, False)            # the first read releases the reset entry
        return ranges

    def two_fades(self):
        ranges = self.fresh()
        ranges.detect(100, 1000, 1016, [])
        ranges.grow(102)
        ranges.grow(104)
        ranges.grow(106)
        ranges.grow(108)
        ranges.back()
        ranges.detect(500, 1200, 1216, [])
        for edge in range(502, 510, 2):
            ranges.grow(edge)
        ranges.back()
        return ranges

    def test_reset_entry(self):
        ranges = model.MissingRanges()
        self.assertTrue(ranges.covers(-1) and ranges.covers(0x600))
        self.assertFalse(ranges.covers(0) or ranges.covers(0x5FF))

    def test_second_fade_takes_the_other_entry(self):
        # 1000 to 1019 and 1200 to 1219 both read missing, where one range kept only the second
        ranges = self.two_fades()
        self.assertEqual((ranges.start, ranges.end, ranges.active), ([1200, 1000], [1220, 1020], [True, True]))
        self.assertEqual(ranges.newest, 0)
        self.assertTrue(all(ranges.covers(place) for place in list(range(1000, 1020)) + list(range(1200, 1220))))
        self.assertFalse(ranges.covers(1020) or ranges.covers(1199))

    def test_merge_with_the_newest(self):
        # frame start at 1100 between the entries: the newest and the new range merge (E5)
        ranges = self.two_fades()
        ranges.detect(700, 1300, 1316, [1100])
        self.assertEqual(ranges.decisions[-1]["outcome"], "merge newest")
        self.assertEqual((ranges.start[0], ranges.end[0]), (1200, 1316))
        self.assertTrue(ranges.covers(1250))
        self.assertFalse(ranges.covers(1100))

    def test_merge_of_the_entries(self):
        # frame start at 1250 after the newest and none between: the entries merge and the
        # newest takes the new range, so 1250 and its pilots stay in use (E5)
        ranges = self.two_fades()
        ranges.detect(700, 1300, 1316, [1250])
        self.assertEqual(ranges.decisions[-1]["outcome"], "merge entries")
        self.assertEqual((ranges.start, ranges.end), ([1300, 1000], [1316, 1220]))
        self.assertTrue(ranges.covers(1100))
        self.assertFalse(ranges.covers(1250))

    def test_release_in_the_cycle_of_a_detection(self):
        # entry 1 ends at 1020; its end is read at edge 700, the edge of the detection (E8)
        ranges = self.two_fades()
        ranges.read(1020, 700, 700, False)
        ranges.detect(700, 1300, 1316, [])
        self.assertEqual(ranges.decisions[-1], {"edge": 700, "outcome": "take", "entry": 1, "same_cycle": True})
        self.assertFalse(ranges.covers(1250))

    def test_release_after_the_detection(self):
        ranges = self.two_fades()
        ranges.detect(700, 1300, 1316, [])
        ranges.read(1020, 702, 702, False)
        self.assertEqual(ranges.decisions[-1]["outcome"], "merge newest")
        self.assertTrue(ranges.covers(1250))

    def test_release_on_either_side_raises(self):
        ranges = self.two_fades()
        ranges.read(1020, 699, 701, False)
        with self.assertRaises(model.ModelError):
            ranges.detect(700, 1300, 1316, [])

    def test_other_entry_released_while_absent(self):
        # the long second fade keeps growing, and the first range goes once its end is read (E2)
        ranges = self.two_fades()
        ranges.detect(600, 1230, 1246, [])
        ranges.read(1019, 610, 610, False)
        ranges.read(1020, 612, 612, False)
        self.assertEqual(ranges.active, [True, False])
        ranges.read(1246, 2000, 2000, False)
        self.assertEqual(ranges.active, [True, False])
        ranges.back()
        ranges.read(1247, 2002, 2002, False)
        self.assertEqual(ranges.active, [False, False])

    def test_long_fade_keeps_513_words(self):
        # 2,200 silent words: the range holds the last 513, the most that a read pointer can
        # stand behind its write pointer, and never wraps (E1)
        ranges = self.fresh()
        ranges.detect(100, 1000, 1016, [])
        for number in range(2184):
            ranges.grow(102 + 2 * number)
        self.assertEqual(ranges.end[1], (1000 + 2200) % 2048)
        self.assertEqual(model.pointer_gap(ranges.start[1], ranges.end[1]), 513)
        self.assertTrue(ranges.covers(3199) and ranges.covers(2687))
        self.assertFalse(ranges.covers(2686))

    def test_merged_start_within_513(self):
        # entries 500 words apart merge into the older one, which keeps only the last 513 words
        ranges = self.fresh()
        ranges.detect(100, 1000, 1400, [])
        ranges.back()
        ranges.detect(200, 1500, 1520, [])
        ranges.back()
        ranges.detect(300, 1600, 1616, [1550])
        self.assertEqual(ranges.decisions[-1]["outcome"], "merge entries")
        self.assertEqual((ranges.start[1], ranges.end[1]), (1520 - 513, 1520))

    def test_extended_start_within_513(self):
        # a jump that extends the newest range past 513 words moves its start to the end less 513
        ranges = self.fresh()
        ranges.detect(100, 1000, 1400, [])
        ranges.detect(200, 1400, 1600, [])
        self.assertEqual(ranges.decisions[-1]["outcome"], "extend")
        self.assertEqual((ranges.start[1], ranges.end[1]), (1600 - 513, 1600))


class Detection(unittest.TestCase):

    def fade(self, phase, limit=16, length=20, slots=200):
        """Carrier 0 misses length slots from slot 100, carrier 1 delivers every slot, phase cycles later."""
        words = data_words(slots)
        cycles0 = [100 + 2 * slot if not 100 <= slot < 100 + length else None for slot in range(slots)]
        cycles1 = [100 + 2 * slot + phase for slot in range(slots)]
        words0 = [word if cycle is not None else None for word, cycle in zip(words, cycles0)]
        config = model.ConfigArrival(t=20, t_lo=10, t_hi=40, override=False, w0=128, w1=128,
                                     limit=limit, load=(0, 1))
        data = model.SegmentInput(start=10, end=None, cycles=[cycles0, cycles1], words=[words0, list(words)],
                                  configs=[config], read_parity=0)
        return model.Segment(data)

    def test_words_in_one_cycle(self):
        # the sixteenth live word after the last word of carrier 0 detects the fade
        case = self.fade(0)
        self.assertEqual(case.ranges[0].decisions[0]["edge"], 100 + 2 * 115)
        self.assertEqual(case.range_events[0][0][2], (100, 116))

    def test_live_word_a_cycle_later(self):
        # carrier 1's word of slot 99 follows carrier 0's last word and is counted, and the
        # relation sampled there makes the jump one place shorter
        case = self.fade(1)
        self.assertEqual(case.ranges[0].decisions[0]["edge"], 100 + 2 * 114 + 1)
        self.assertEqual(case.range_events[0][0][2], (100, 115))
        self.assertEqual(case.readable[0][119], 100 + 2 * 119 + 1 + 1)

    def test_fresh_range_at_the_largest_limit(self):
        # A fade takes at most as many words as the absence limit, 255, so the start of a fresh
        # range is never moved to its end less 513.
        for phase, size in ((0, 255), (1, 254)):
            case = self.fade(phase, limit=255, length=300, slots=600)
            self.assertEqual(case.ranges[0].decisions[0]["outcome"], "take")
            self.assertEqual(case.range_events[0][0][2], (100, 100 + size))


if __name__ == "__main__":
    unittest.main()
