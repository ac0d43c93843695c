"""Partition event model tests."""

import random
import unittest

import context  # noqa: F401
from lrc_model import constants, frames, partition, rs


def line(frame_count=40, length=120, seed=0, **options):
    rng = random.Random(seed)
    sent = [frames.retry_frame(0, seq % 8, seq, length=rng.randrange(64, length + 64))
            for seq in range(frame_count)]
    options.setdefault("marker_offset", None)
    return sent, frames.encode_frames(sent, **options)


def beat_cycles(events):
    return [event.cycle for event in events if event.name == "verdict"]


class TimingTest(unittest.TestCase):

    def test_verdict_latency_at_every_p(self):
        _, codewords = line(20)
        for positions in range(16, 21):
            rng = random.Random(positions)
            dut = partition.Partition(chien_positions=positions)
            last_beats = []
            starts = []
            for cycle, (valid, start, data) in enumerate(
                    partition.schedule([cw.beats for cw in codewords], spacing=40, gap_chance=0.05,
                                       rng=rng, lead=3)):
                if valid and start:
                    starts.append(cycle)
                    count = 0
                if valid:
                    count += 1
                    if count == 34:
                        last_beats.append(cycle)
                dut.step(valid, start, data, arm=True)
            dut.drain(arm=True)
            verdicts = dut.events_named("verdict")
            latency = 38 + -(-544 // positions)
            self.assertEqual(dut.decode_latency, latency)
            self.assertEqual([event.cycle for event in verdicts], [cycle + latency for cycle in last_beats])
            self.assertEqual([event.fields["arrival_time"] for event in verdicts], starts)
            self.assertTrue(all(event.exact for event in verdicts))

    def test_back_to_back_hundred_codewords(self):
        rng = random.Random(100)
        codewords = frames.encode_line([], min_codewords=100, marker_offset=None)
        words = [rs.random_word_with_errors(rng, rng.randrange(16), cw.word)[0] for cw in codewords]
        dut = partition.Partition()
        partition.run(dut, [rs.beats(word) for word in words])
        verdicts = dut.events_named("verdict")
        self.assertEqual(len(verdicts), 100)
        self.assertEqual([event.cycle for event in verdicts], [34 * i + 33 + 72 for i in range(100)])
        self.assertEqual(dut.counters["CODEWORDS"], 100)
        self.assertFalse(any(event.fields["fail"] for event in verdicts))

    def test_time_wraps_at_18_bits(self):
        dut = partition.Partition()
        dut.idle((1 << 18) - 2)
        _, codewords = line(1)
        partition.run(dut, [codewords[0].beats])
        self.assertEqual(dut.events_named("verdict")[0].fields["arrival_time"], (1 << 18) - 2)


class FramingTest(unittest.TestCase):

    def test_early_start_abandons(self):
        _, codewords = line(30, length=900)
        beats = [cw.beats for cw in codewords[:4]]
        dut = partition.Partition()
        schedule = list(partition.schedule(beats))
        del schedule[34 + 20:34 + 34]
        for valid, start, data in schedule:
            dut.step(valid, start, data, arm=True)
        dut.drain(arm=True)
        self.assertEqual(dut.counters["FRAMING_ERRORS"], 1)
        self.assertEqual(dut.counters["CODEWORDS"], 3)
        self.assertEqual(len(dut.events_named("verdict")), 3)
        damaged = [e.fields["record"] for e in dut.events_named("frame") if not e.fields["record"].intact]
        self.assertEqual(len(damaged), 1)
        self.assertIn("abandoned", damaged[0].damage)

    def test_arm_applies_at_a_start_beat(self):
        _, codewords = line(10)
        beats = [cw.beats for cw in codewords[:3]]
        dut = partition.Partition()
        for cycle, (valid, start, data) in enumerate(partition.schedule(beats)):
            dut.step(valid, start, data, arm=cycle >= 10)
        dut.drain(arm=True)
        verdicts = dut.events_named("verdict")
        self.assertEqual([event.fields["arrival_time"] for event in verdicts], [34, 68])
        self.assertEqual(dut.events_named("armed")[0].cycle, 34)

    def test_unarmed_partition_counts_nothing(self):
        _, codewords = line(10)
        dut = partition.Partition()
        partition.run(dut, [cw.beats for cw in codewords], arm=False)
        self.assertEqual(dut.events, [])
        self.assertEqual(set(dut.counters.values()), {0})


class CounterTest(unittest.TestCase):

    def test_counts_of_a_mixed_line(self):
        rng = random.Random(12)
        sent, codewords = line(60, marker_indices={2})
        words = [cw.word for cw in codewords]
        words[1] = rs.random_word_with_errors(rng, 15, words[1])[0]
        words[4] = rs.single_syndrome_word(15, 9, words[4])
        dut = partition.Partition()
        partition.run(dut, [rs.beats(word) for word in words])
        counters = dut.counters
        self.assertEqual(counters["CODEWORDS"], len(words))
        self.assertEqual(counters["CORRECTED_SYMBOLS"], 15)
        self.assertEqual(counters["UNCORRECTABLE"], 1)
        self.assertEqual(counters["MARKER_CODEWORDS"], 1)
        records = [event.fields["record"] for event in dut.events_named("frame")]
        self.assertEqual(counters["FRAMES"], len(records))
        self.assertEqual(counters["DAMAGED_FRAMES"], sum(not r.intact for r in records))
        self.assertGreater(counters["DAMAGED_FRAMES"], 0)
        self.assertEqual(counters["OTHER_FRAMES"], 0)
        trig = [event.fields["bit"] for event in dut.events_named("trig_event")]
        self.assertEqual(trig.count(constants.TRIG_UNCORRECTABLE), 1)

    def test_other_frames_and_ack_out(self):
        sent = [frames.build_frame(0x0800, length=64), frames.retry_frame(frames.KIND_ACK, 3, 77),
                frames.retry_frame(frames.KIND_NAK, 4, 4095)]
        dut = partition.Partition()
        partition.run(dut, [cw.beats for cw in frames.encode_frames(sent, marker_offset=None)])
        self.assertEqual(dut.counters["OTHER_FRAMES"], 1)
        acks = [(e.fields["nak"], e.fields["lane"], e.fields["seq"]) for e in dut.events_named("ack_out")]
        self.assertEqual(acks, [(False, 3, 77), (True, 4, 4095)])
        self.assertEqual([e.fields["bit"] for e in dut.events_named("trig_event")], [constants.TRIG_NAK])

    def test_register_map(self):
        dut = partition.Partition(chien_positions=18)
        self.assertEqual(dut.read(constants.DIR_INFO), 18 | (69 << 8))
        self.assertEqual(dut.read(constants.RETRY_ETHERTYPE), 0x88B5)
        self.assertEqual(dut.read(constants.CAPTURE_POST), 128)
        self.assertEqual(dut.read(constants.LANE_SHARE + 3), 192 | (6 << 9))
        dut.write(0x15, 0xFFFFFFFF)
        self.assertEqual(dut.read(0x15), 0xFFFFFFFF)
        self.assertEqual(dut.read(0x20), 0)


class CaptureTest(unittest.TestCase):

    def test_freeze_post_rows_and_ring(self):
        _, codewords = line(200, length=400)
        beats = [cw.beats for cw in codewords[:12]]
        dut = partition.Partition()
        dut.write(constants.CAPTURE_POST, 40)
        pins = list(partition.schedule(beats)) + [(False, False, 0)] * 200
        for cycle, (valid, start, data) in enumerate(pins):
            if cycle == 450:
                dut.cap_freeze()
            dut.step(valid, start, data, arm=True)
        rows = dut.capture.rows
        self.assertTrue(dut.capture.stopped)
        self.assertEqual(len(rows), 256)
        marked = [i for i, row in enumerate(rows) if (row >> (160 + 27)) & 1]
        self.assertEqual(marked, [256 - 40])

        written = [event.fields["row"] & ~(1 << (160 + 27)) for event in dut.events_named("capture_row")]
        first = written.index(rows[216] & ~(1 << (160 + 27)))
        self.assertEqual(partition.expected_capture(written, first, 40), rows)

        tag = rows[0] >> 160
        self.assertEqual(tag >> 28, 0)
        beat = (tag >> 18) & 0x3F
        self.assertEqual((tag >> 24) & 1, int(beat == 0))

    def test_freeze_with_zero_post_stops_at_once(self):
        _, codewords = line(10)
        dut = partition.Partition()
        dut.write(constants.CAPTURE_POST, 0)
        partition.run(dut, [codewords[0].beats])
        dut.cap_freeze()
        self.assertTrue(dut.capture.stopped)
        self.assertEqual(dut.capture.row_count, 34)
        self.assertFalse(any((row >> 187) & 1 for row in dut.capture.rows))

    def test_uncorrectable_rows_carry_raw_beats(self):
        _, codewords = line(10)
        word = rs.single_syndrome_word(15, 3, codewords[0].word)
        dut = partition.Partition()
        partition.run(dut, [rs.beats(word)])
        rows = dut.capture.rows
        self.assertEqual([row & ((1 << 160) - 1) for row in rows], rs.beats(word))
        self.assertTrue(all((row >> 185) & 1 for row in rows))


class ArmTest(unittest.TestCase):

    def test_disarm_keeps_counting_accepted_codewords(self):
        _, codewords = line(30)
        beats = [cw.beats for cw in codewords[:4]]
        dut = partition.Partition()
        pins = list(partition.schedule(beats)) + [(True, True, codewords[4].beats[0])]
        pins += [(False, False, 0)] * 200
        for cycle, (valid, start, data) in enumerate(pins):
            dut.step(valid, start, data, arm=cycle < 4 * 34)
        self.assertFalse(dut.armed)
        self.assertEqual(dut.counters["CODEWORDS"], 4)
        # Rows leave from verdict + 1 on, so only beats leaving before cycle 136 are kept
        self.assertEqual(len(dut.capture.rows), 136 - (33 + 72 + 1))

    def test_disarm_lets_the_last_frames_reach_the_tracker(self):
        class Recorder:
            def __init__(self):
                self.frames = []

            def arm(self, shares):
                pass

            def apply_frame(self, record):
                self.frames.append(record)
                return []

            def apply_damage(self):
                return []

            def apply_ack(self, nak, lane, seq, time):
                return []

        _, codewords = line(30)
        beats = [cw.beats for cw in codewords[:4]]
        dut = partition.Partition(tracker_factory=Recorder)
        pins = list(partition.schedule(beats)) + [(True, True, codewords[4].beats[0])]
        pins += [(False, False, 0)] * 200
        for cycle, (valid, start, data) in enumerate(pins):
            dut.step(valid, start, data, arm=cycle < 4 * 34)
        dut.drain()
        ended = dut.events_named("frame")
        self.assertGreater(max(event.cycle for event in ended), 4 * 34 + dut.decode_latency)
        self.assertEqual(len(dut.tracker.frames), len(ended))

    def test_accepted_beats_are_kept_as_runs(self):
        _, codewords = line(30)
        dut = partition.Partition()
        pins = list(partition.schedule([codewords[0].beats], lead=10))
        pins += [(True, False, 0)] * 5 + [(False, False, 0)] * 20
        pins += list(partition.schedule([codewords[1].beats], gap_chance=0.2, rng=random.Random(3)))
        for valid, start, data in pins:
            dut.step(valid, start, data, arm=True)
        self.assertEqual(list(dut.beat_runs)[0], [10, 43])
        self.assertTrue(dut.carried_beat(0, 11))
        self.assertFalse(dut.carried_beat(44, 69))
        self.assertTrue(dut.carried_beat(44, 70))
        self.assertFalse(dut.carried_beat(0, 10))

    def test_copy_stays_on_a_period_with_replies(self):
        class Lanes:
            def arm(self, shares):
                pass

            def apply_frame(self, record):
                return []

            def apply_damage(self):
                return []

        _, codewords = line(30)
        dut = partition.Partition(tracker_factory=Lanes)
        beats = codewords[0].beats
        pins = [(True, True, beats[0], True)] + [(True, False, beat, True) for beat in beats[1:]]
        for arm, at in ((False, 100), (True, 200), (False, 300), (True, 400)):
            pins += [(False, False, 0, arm)] * (at - len(pins))
            pins += [(True, True, beats[0], arm)] + [(True, False, beat, arm) for beat in beats[1:]]
        pins += [(False, False, 0, True)] * 300

        # Opposite beats in the first armed period only keep the copy there,
        # and one in the second moves it
        for beats_at, bounds in (((10, 11), (0, 100)), ((10, 11, 250), (200, 300))):
            other = partition.Partition()
            dut = partition.Partition(tracker_factory=Lanes)
            dut.opposite = other
            for cycle, (valid, start, data, arm) in enumerate(pins):
                dut.step(valid, start, data, arm=arm)
                other.step(cycle in beats_at, cycle in beats_at[::2], beats[0], arm=True)
            self.assertEqual((dut.prior_from[1], dut.prior_until[1]), bounds)
            self.assertEqual(dut._prior_reply_taken(20, dut.cycle), bounds[0] == 0)

    def test_arming_discards_a_stopped_capture(self):
        _, codewords = line(30)
        dut = partition.Partition()
        dut.write(constants.CAPTURE_POST, 0)
        partition.run(dut, [codewords[0].beats])
        dut.cap_freeze()
        self.assertTrue(dut.capture.stopped)
        dut.step(True, True, codewords[1].beats[0], arm=False)
        self.assertTrue(dut.capture.stopped)
        dut.step(True, True, codewords[1].beats[0], arm=True)
        self.assertFalse(dut.capture.stopped)
        self.assertEqual(dut.capture.row_count, 0)

    def test_uncorrectable_codeword_between_frames_is_damage(self):
        codewords = frames.encode_line([], min_codewords=3, marker_offset=None)
        words = [cw.word for cw in codewords]
        words[1] = rs.single_syndrome_word(15, 1, words[1])
        dut = partition.Partition()
        partition.run(dut, [rs.beats(word) for word in words])
        self.assertEqual(len(dut.events_named("damage_seen")), 1)
        self.assertEqual(dut.events_named("frame"), [])


if __name__ == "__main__":
    unittest.main()
