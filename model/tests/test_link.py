"""Link pairing, retry-window timer, trigger and readout tests."""

import unittest

import context  # noqa: F401
from lrc_model import constants, frames, link, partition


class PackTest(unittest.TestCase):

    def test_two_rows_make_three_words(self):
        rows = [int("11" * 24, 16), int("22" * 24, 16)]
        rows[0] ^= 0xABC
        rows[1] ^= 0xDEF << 64
        words = link.pack_rows(rows)
        self.assertEqual(len(words), 3)
        self.assertEqual(words[0], rows[0] & ((1 << 128) - 1))
        self.assertEqual(words[1], (rows[0] >> 128) | ((rows[1] & ((1 << 64) - 1)) << 64))
        self.assertEqual(words[2], rows[1] >> 64)
        self.assertTrue(all(word < 1 << 128 for word in words))

    def test_odd_and_empty_captures(self):
        rows = [(1 << 192) - 1] * 3
        words = link.pack_rows(rows)
        self.assertEqual(len(words), 5)
        self.assertEqual(words[4], (1 << 64) - 1)
        self.assertEqual(link.pack_rows([]), [])
        beats = link.readout_beats(rows, 6)
        self.assertEqual([beat[1] for beat in beats], [False] * 4 + [True])
        self.assertEqual({beat[2] for beat in beats}, {6})


class TimerTest(unittest.TestCase):

    def setUp(self):
        self.timers = link.RetryTimers(2)

    def test_timely_and_late_replays(self):
        self.timers.nak(0, 1, 3, 99, 1000)
        self.assertEqual(self.timers.replay(5, 1, 3, 101, 1100, 4096), [])
        [outcome] = self.timers.replay(6, 1, 3, 100, 1000 + 4096, 4096)
        self.assertTrue(outcome.timely)
        self.timers.nak(7, 1, 3, 99, 1000)
        [outcome] = self.timers.replay(8, 1, 3, 100, 1000 + 4097, 4096)
        self.assertFalse(outcome.timely)

    def test_progress_fires_late(self):
        self.timers.nak(0, 0, 1, 7, 5000)
        self.assertEqual(self.timers.progress(1, 1, 20000, 4096), [])
        self.assertEqual(self.timers.progress(2, 0, 5000 + 4096, 4096), [])
        [outcome] = self.timers.progress(3, 0, 5000 + 4097, 4096)
        self.assertEqual((outcome.timely, outcome.lane, outcome.cause), (False, 1, "progress"))
        self.assertEqual(self.timers.replay(4, 0, 1, 8, 5001, 4096), [])

    def test_new_nak_restarts(self):
        self.timers.nak(0, 0, 3, 99, 1000)
        self.timers.nak(1, 0, 3, 100, 3000)
        self.assertEqual(self.timers.replay(2, 0, 3, 100, 3100, 4096), [])
        [outcome] = self.timers.replay(3, 0, 3, 101, 6000, 4096)
        self.assertTrue(outcome.timely)
        self.assertEqual(outcome.nak_time, 3000)

    def test_wrap(self):
        self.timers.nak(0, 0, 0, 4095, (1 << 18) - 100)
        self.assertEqual(self.timers.progress(1, 0, (1 << 18) - 200, 4096), [])
        [outcome] = self.timers.replay(2, 0, 0, 0, 50, 4096)
        self.assertTrue(outcome.timely)

    def test_stale_timer_outlives_the_next_change(self):
        self.timers.nak(1400, 0, 2, 40, 1282)
        self.timers.arm_change(1352, 1352)
        self.timers.arm_change(1379, 1379)
        [outcome] = self.timers.replay(1450, 0, 2, 41, 1293, 20000)
        self.assertTrue(outcome.timely)

    def test_nak_after_two_changes_clears_at_the_first(self):
        self.timers.arm_change(3497, 3497)
        self.timers.arm_change(3509, 3509)
        self.timers.nak(3520, 0, 5, 9, 3396)
        self.assertEqual(self.timers.progress(3521, 0, 3400, 7), [])
        self.assertEqual(self.timers.scan(3522, 7, 3522), [])
        [outcome] = self.timers.progress(3530, 0, 3440, 7)
        self.assertEqual((outcome.timely, outcome.lane, outcome.cause), (False, 5, "progress"))

    def test_stale_timer_drops_once_progress_passes_its_change(self):
        self.timers.arm_change(3497, 3497)
        self.timers.arm_change(3509, 3509)
        self.timers.nak(3520, 0, 5, 9, 3396)
        self.assertEqual(self.timers.progress(3530, 0, 3497, 20000), [])
        self.assertEqual(self.timers.timers, {})

    def test_nak_after_six_changes_clears_at_the_first(self):
        for cycle in (100, 200, 300, 400, 500, 600):
            self.timers.arm_change(cycle, cycle)
        self.timers.nak(700, 0, 1, 3, 50)
        self.assertEqual(self.timers.timers[(0, 1)].clear_time, 100)
        self.timers.nak(701, 0, 2, 7, 150)
        self.assertEqual(self.timers.timers[(0, 2)].clear_time, 200)
        [outcome] = self.timers.progress(710, 0, 80, 20)
        self.assertEqual((outcome.lane, outcome.timely, outcome.cause), (1, False, "progress"))
        self.assertEqual(list(self.timers.timers), [(0, 2)])

    def test_stale_timer_keeps_its_change(self):
        self.timers.nak(90, 1, 4, 3, 50)
        for cycle in (100, 200, 300, 400, 500, 600, 700, 800):
            self.timers.arm_change(cycle, cycle)
        self.assertEqual(self.timers.timers[(1, 4)].clear_time, 100)
        self.assertEqual(self.timers.replay(900, 1, 4, 4, 120, 20000), [])
        [outcome] = self.timers.replay(901, 1, 4, 4, 59, 20000)
        self.assertTrue(outcome.timely)

    def test_changes_are_kept_for_the_age_limit(self):
        self.timers.arm_change(100, 100)
        self.timers.arm_change(300, 300)
        self.timers.arm_change(100 + link.RetryTimers.AGE_LIMIT, 100 + link.RetryTimers.AGE_LIMIT)
        self.assertEqual([cycle for _, cycle in self.timers.changes], [100 + link.RetryTimers.AGE_LIMIT, 300])


class TopTest(unittest.TestCase):

    def test_monitor_and_freeze_and_readout(self):
        top = link.Top()
        top.write(0x8000 | constants.ARM, 0b0001)
        top.write(0x8000 | constants.TRIG_OUT_SEL, 0x0001)
        top.write(0x0000 | constants.CAPTURE_POST, 0)
        top.write(0x5000 | constants.CAPTURE_POST, 0)
        sent = [frames.build_frame(0x0800, length=64) for _ in range(3)]
        codewords = frames.encode_frames(sent, marker_offset=None)
        pins = list(partition.schedule([codewords[0].beats]))
        for valid, start, data in pins:
            top.step([(valid, start, data)] + [None] * 7)
        for _ in range(120):
            top.step()
        verdict = top.partitions[0].events_named("verdict")[0]
        pulses = [event for event in top.events_named("trig_out") if event.fields["source"] == "verdict0"]
        self.assertEqual([event.cycle for event in pulses], [verdict.cycle + 3])

        top.write(0x8000 | constants.READOUT, (0 << 1) | 1)
        self.assertEqual(top.read(0x8000 | constants.READOUT_STATUS) >> 4, 1)
        top.write(0x8000 | constants.FREEZE, 1)
        self.assertTrue(top.partitions[0].capture.stopped)
        self.assertTrue(top.partitions[5].capture.stopped)
        self.assertEqual(top.partitions[4].capture.state, "stopping")
        self.assertEqual(top.read(0x8000 | constants.TRIG_STATUS) & 1, 1)
        top.write(0x8000 | constants.READOUT, 1)
        for _ in range(60):
            top.step()
        words = top.events_named("axis")
        self.assertEqual(len(words), 51)
        self.assertTrue(words[-1].fields["tlast"])
        # Partition 4 has not applied its link's arm request, so its readout is refused
        top.write(0x8000 | constants.READOUT, (4 << 1) | 1)
        self.assertEqual(top.read(0x8000 | constants.READOUT_STATUS), 1 << 4)

        # An unarmed partition's empty stopped capture ends the readout at once
        top.write(0x8000 | constants.READOUT, (5 << 1) | 1)
        self.assertEqual(len(top.events_named("axis")), 51)
        self.assertEqual(top.read(0x8000 | constants.READOUT_STATUS), 5 << 1)

    def test_register_decode(self):
        top = link.Top()
        self.assertEqual(top.read(0x8000), 72 | (8 << 8))
        self.assertEqual(top.read(0x3000) & 0xFF, 16)
        self.assertEqual(top.read(0x3100), 0)
        self.assertEqual(top.read(0x9000), 0)
        self.assertEqual(top.read(0x8000 | constants.RETRY_WINDOW), 4096)


if __name__ == "__main__":
    unittest.main()
