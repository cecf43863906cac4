import sys
import unittest
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path[:0] = [str(HERE.parent)]

import ussuri_model as um  # noqa: E402

DELAYS = [0, 3, 3, 15, 1, 0, 7, 2]
VALIDITY = ([(0, 400), (450, None)], [(37, None)])


def random_frame(rng, timestamp, bank=0, pointing=(5, 9), element_valid=0xFF):
    return um.PowerFrame(
        timestamp=timestamp,
        beam_i=rng.integers(-2048, 2048, (2, 8)),
        beam_q=rng.integers(-2048, 2048, (2, 8)),
        bank=bank,
        pointing=pointing,
        element_valid=element_valid,
    )


def direct_set(frames, period):
    integrators = [0] * 16
    for frame in frames:
        for beam in range(2):
            for subband in range(8):
                i = int(frame.beam_i[beam][subband])
                q = int(frame.beam_q[beam][subband])
                integrators[beam * 8 + subband] += i * i + q * q
    first = frames[0]
    return um.PowerSet(
        period=period,
        first_index=first.timestamp,
        bank_changed=any(frame.bank != first.bank for frame in frames),
        pointing_changed=any(tuple(frame.pointing) != tuple(first.pointing) for frame in frames),
        element_invalid=any(frame.element_valid != 0xFF for frame in frames),
        frames=len(frames),
        bank=first.bank,
        integrators=tuple(integrators),
    )


class RawTap(unittest.TestCase):
    def test_raw_is_the_stream_without_dc_removal(self):
        samples = 40 * 16
        signal = um.band_limited_noise(samples, seed=3, rms=500.0) + 200
        signal = um.quantize(signal)
        result = um.run_segment(signal, VALIDITY, DELAYS, um.FrameConfig(), um.weight_table(seed=1), dc_enable=False)
        raw, valid = um.raw_samples(signal, VALIDITY, DELAYS, samples)
        np.testing.assert_array_equal(raw, result.stream)
        np.testing.assert_array_equal(valid, result.sample_valid)

    def test_alignment_delay_and_invalid_samples(self):
        signal = um.ramp(100, start=1)
        raw, valid = um.raw_samples(signal, (True, [(0, 50), (60, None)]), DELAYS, 100)
        for element, delay in enumerate(DELAYS):
            self.assertFalse(valid[:delay, element].any())
            self.assertTrue((raw[:delay, element] == 0).all())
            self.assertEqual(raw[delay + 10, element], 11)
        # converter B is invalid from converter sample 50 to 59
        self.assertEqual(raw[50 + DELAYS[4], 4], 0)
        self.assertFalse(valid[59 + DELAYS[4], 4])
        self.assertTrue(valid[60 + DELAYS[4], 4])


class SnapshotWords(unittest.TestCase):
    def setUp(self):
        rng = np.random.default_rng(7)
        self.raw = rng.integers(-2048, 2048, (9000, 8))
        self.valid = rng.random((9000, 8)) > 0.1
        self.raw[~self.valid] = 0

    def test_start_rule(self):
        self.assertEqual(um.snapshot_start(0), 0)
        self.assertEqual(um.snapshot_start(-5), 0)
        self.assertEqual(um.snapshot_start(17), 24)
        self.assertEqual(um.snapshot_start(24), 24)
        self.assertEqual(um.snapshot_start(17, 1, 1001), 1008)
        self.assertEqual(um.snapshot_start(1017, 1, 1001), 1024)
        self.assertEqual(um.snapshot_start(3, 0, 1001), 8)

    def test_word_layout(self):
        self.assertEqual(um.snapshot_word(-1, True, 5, False), 0x00058FFF)
        self.assertEqual(um.snapshot_word(-2048, False, 2047, True), 0x87FF0800)

    def test_words_against_a_direct_loop(self):
        first = 1000
        words = um.snapshot_words(self.raw, self.valid, first)
        self.assertEqual(len(words), um.SNAPSHOT_WORDS)
        for word in (0, 1, 2047, 2048, 5000, 16383):
            element, pair = word >> 11, word & 2047
            even = first + 2 * pair
            expected = 0
            for half, index in enumerate((even, even + 1)):
                value = int(self.raw[index, element]) & 0xFFF if self.valid[index, element] else 0
                expected |= (value | int(self.valid[index, element]) << 15) << (16 * half)
            self.assertEqual(words[word], expected, word)

    def test_cut_capture_keeps_the_memory(self):
        before = um.snapshot_words(self.raw, self.valid, 0)
        after = um.snapshot_words(self.raw, self.valid, 4000, stored=80, memory=before)
        self.assertEqual(after[39], um.snapshot_words(self.raw, self.valid, 4000)[39])
        self.assertEqual(after[40:2048], before[40:2048])
        self.assertEqual(after[2048 + 40:4096], before[2048 + 40:4096])
        with self.assertRaises(ValueError):
            um.snapshot_words(self.raw, self.valid, 4000, stored=81)
        with self.assertRaises(ValueError):
            um.snapshot_words(self.raw, self.valid, 4001)

    def test_element_valid_status(self):
        valid = np.ones((5000, 8), dtype=bool)
        valid[4095, 3] = False
        valid[4096, 5] = False
        self.assertEqual(um.snapshot_element_valid(valid, 0), 0xF7)
        self.assertEqual(um.snapshot_element_valid(valid, 0, stored=4088), 0xFF)


class PowerSets(unittest.TestCase):
    def setUp(self):
        self.rng = np.random.default_rng(11)

    def test_periods_against_direct_grouping(self):
        for period_frames in (1, 3, 7):
            frames = [random_frame(self.rng, 16 * f) for f in range(30)]
            sets = um.power_sets(frames, frames=period_frames)
            groups = [frames[start:start + period_frames] for start in range(0, 30, period_frames)]
            complete = [group for group in groups if len(group) == period_frames]
            self.assertEqual(sets, [direct_set(group, index + 1) for index, group in enumerate(complete)])

    def test_zero_is_taken_as_one(self):
        frames = [random_frame(self.rng, 16 * f) for f in range(4)]
        self.assertEqual(len(um.power_sets(frames, frames=0)), 4)

    def test_new_epoch_ends_the_period_early(self):
        first = [random_frame(self.rng, 16 * f) for f in range(5)]
        stale = [random_frame(self.rng, 16 * f) for f in (5, 6)]
        second = [random_frame(self.rng, 16 * f) for f in range(4)]
        sets = um.power_sets(first + [um.EpochStart()] + stale + second, frames=4)
        self.assertEqual(sets, [direct_set(first[:4], 1), direct_set(first[4:], 2), direct_set(second, 3)])
        sets = um.power_sets(first + [um.ArrayReset()] + second, frames=3, first_period=9)
        self.assertEqual([item.frames for item in sets], [3, 2, 3])
        self.assertEqual(sets[0].period, 9)

    def test_frames_wait_for_the_first_frame_of_an_epoch(self):
        frames = [random_frame(self.rng, 16 * f) for f in (3, 4, 0, 1)]
        self.assertEqual(um.power_sets(frames, frames=1), [direct_set([frames[2]], 1), direct_set([frames[3]], 2)])

    def test_write_takes_effect_after_the_third_frame(self):
        frames = [random_frame(self.rng, 16 * f) for f in range(40)]
        events = frames[:10] + [um.FramesWrite(7)] + frames[10:]
        sets = um.power_sets(events, frames=4)
        # periods of 4 up to frame 11, the write ends one after frame 12, then multiples of 7
        expected = [frames[0:4], frames[4:8], frames[8:12], frames[12:13], frames[13:14], frames[14:21],
                    frames[21:28], frames[28:35]]
        self.assertEqual(sets, [direct_set(group, index + 1) for index, group in enumerate(expected)])

    def test_a_later_write_restarts_the_count(self):
        frames = [random_frame(self.rng, 16 * f) for f in range(20)]
        events = frames[:2] + [um.FramesWrite(100)] + frames[2:4] + [um.FramesWrite(5)] + frames[4:]
        sets = um.power_sets(events, frames=100)
        self.assertEqual([(item.first_index // 16, item.frames) for item in sets], [(0, 7), (7, 3), (10, 5), (15, 5)])

    def test_write_pending_at_a_new_epoch(self):
        frames = [random_frame(self.rng, 16 * f) for f in range(6)]
        events = frames[:2] + [um.FramesWrite(2), um.EpochStart()] + frames
        sets = um.power_sets(events, frames=50)
        self.assertEqual([(item.first_index // 16, item.frames) for item in sets], [(0, 2), (0, 2), (2, 2), (4, 2)])

    def test_flags(self):
        frames = [random_frame(self.rng, 0, bank=1, pointing=(3, 4)),
                  random_frame(self.rng, 16, bank=0, pointing=(3, 4)),
                  random_frame(self.rng, 32, bank=1, pointing=(3, 4)),
                  random_frame(self.rng, 48, bank=1, pointing=(3, 5)),
                  random_frame(self.rng, 64, bank=1, pointing=(3, 4), element_valid=0x7F),
                  random_frame(self.rng, 80, bank=1, pointing=(3, 4))]
        sets = um.power_sets(frames, frames=2)
        self.assertEqual([(item.bank_changed, item.pointing_changed, item.element_invalid, item.bank) for item in sets],
                         [(True, False, False, 1), (False, True, False, 1), (False, False, True, 1)])

    def test_words_and_the_largest_value(self):
        loud = um.PowerFrame(timestamp=0, beam_i=np.full((2, 8), -2048), beam_q=np.full((2, 8), -2048))
        frames = [um.PowerFrame(16 * f, loud.beam_i, loud.beam_q) for f in range(65535)]
        result = um.power_sets(frames, frames=65535)[0]
        self.assertEqual(result.integrators[0], 65535 * 2**23)
        self.assertLess(result.integrators[0], 2**39)
        words = result.words()
        self.assertEqual(len(words), um.POWER_WORDS)
        self.assertEqual(words[:5], [1, 0, 0, 65535, 0])
        self.assertEqual(words[5], (65535 * 2**23) & 0xFFFFFFFF)
        self.assertEqual(words[6], (65535 * 2**23) >> 32)
        flagged = um.PowerSet(3, 0x123456789ABC, True, False, True, 9, 1, tuple(range(16)))
        self.assertEqual(flagged.words()[:5], [3, 0x56789ABC, 0x51234, 9, 1])
        self.assertEqual(flagged.words()[-2:], [15, 0])

    def test_frames_of_a_segment(self):
        samples = 20 * 16
        signal = um.plane_wave(samples, um.subband_frequency(3), pointing=40, amplitude=1500.0)
        configs = [(f % 2, (40, 90), (4, 4)) for f in range(20)]
        result = um.run_segment(signal, (True, True), [0] * 8, configs, um.weight_table(seed=2, steering_banks=(0, 1)))
        frames = um.power_frames(result)
        self.assertEqual([frame.timestamp for frame in frames], [16 * f for f in range(20)])
        self.assertEqual([frame.bank for frame in frames], [f % 2 for f in range(20)])
        np.testing.assert_array_equal(frames[12].beam_i, result.beam_i[12])
        sets = um.power_sets(frames, frames=10)
        self.assertEqual(sets, [direct_set(frames[:10], 1), direct_set(frames[10:], 2)])
        self.assertTrue(sets[0].element_invalid and sets[0].bank_changed)
        self.assertFalse(sets[1].element_invalid)


if __name__ == "__main__":
    unittest.main()
