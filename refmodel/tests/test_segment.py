import sys
import time
import unittest
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path[:0] = [str(HERE), str(HERE.parent)]

import direct  # noqa: E402
import ussuri_model as um  # noqa: E402

FRAMES = 40
DELAYS = [0, 3, 3, 15, 1, 0, 7, 2]
VALIDITY = ([(0, 400), (450, None)], [(37, None)])


def stimulus():
    samples = FRAMES * 16
    signal = um.band_limited_noise(samples, seed=12, rms=300.0)
    signal = signal + um.plane_wave(samples, um.subband_frequency(2, 0.1e6), pointing=40, amplitude=1200.0)
    signal = signal + 300
    signal = signal + um.channel_overload(samples, 15, 5, align_delay=DELAYS[5])
    signal = signal + um.channel_overload(samples, 35, 2, align_delay=DELAYS[2])
    return um.quantize(signal)


def configs():
    random = np.random.Generator(np.random.PCG64(13))
    return [
        (int(random.integers(0, 2)), tuple(int(v) for v in random.integers(0, 128, 2)), tuple(int(v) for v in random.integers(0, 16, 2)))
        for _ in range(FRAMES)
    ]


class SegmentAgainstDirect(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.samples = stimulus()
        cls.configs = configs()
        cls.weights = um.weight_table(seed=14, random_amplitude=2**14)
        cls.coefficients = um.prototype_coefficients().tolist()

    def run_both(self, dc_enable):
        result = um.run_segment(self.samples, VALIDITY, DELAYS, self.configs, self.weights, dc_enable=dc_enable)
        expected = direct.segment(
            self.samples.tolist(), VALIDITY, DELAYS, self.configs, self.weights[0].tolist(),
            self.weights[1].tolist(), dc_enable, FRAMES, self.coefficients,
        )
        return result, expected

    def check_frames(self, result, expected):
        self.assertEqual(result.frames, FRAMES)
        for frame in range(FRAMES):
            actual = [bit for word in result.pairs[frame] for bit in um.slot_bits(word)]
            self.assertIsNone(direct.first_difference(actual, [bit for pair in expected[frame] for bit in pair]), frame)

    def test_dc_removal_enabled(self):
        result, expected = self.run_both(True)
        self.check_frames(result, expected)
        self.assertTrue(result.channel_saturated[15])
        self.assertFalse(result.channel_saturated[35])
        self.assertEqual(int(result.subband_i[35, 0, 2]), 32767)
        self.assertTrue(result.beam_saturated.any() and not result.beam_saturated.all())

    def test_dc_removal_disabled(self):
        result, expected = self.run_both(False)
        self.check_frames(result, expected)

    def test_header_fields(self):
        result, _ = self.run_both(True)
        for frame, header in enumerate(result.headers):
            self.assertEqual(header.timestamp, 16 * frame)
            self.assertEqual((header.bank, header.pointing, header.shift), self.configs[frame])
            self.assertFalse(header.idle)
        self.assertEqual([header.element_valid for header in result.headers[:7]], [0] * 7)

    def test_earlier_samples_are_ignored(self):
        earlier = np.full((8, 32), 1234)
        extended = np.concatenate([earlier, self.samples], axis=1)
        validity = (np.ones(32 + FRAMES * 16, dtype=bool), np.ones(32 + FRAMES * 16, dtype=bool))
        shifted = um.run_segment(extended, validity, DELAYS, self.configs, self.weights, first_index=-32)
        plain = um.run_segment(self.samples, (True, True), DELAYS, self.configs, self.weights)
        self.assertIsNone(direct.first_difference(shifted.pairs, plain.pairs))


class Validity(unittest.TestCase):
    def first_valid_frames(self, validity, delay, frames=200):
        sample_valid = um.element_sample_valid((validity, True), [delay] * 8, frames * 16)
        return um.window_valid(sample_valid)[:, 0]

    def test_valid_from_epoch(self):
        valid = self.first_valid_frames(True, 0)
        self.assertEqual(int(np.argmax(valid)), 7)
        self.assertTrue(valid[7:].all())

    def test_alignment_delay_postpones_first_valid_frame(self):
        self.assertEqual(int(np.argmax(self.first_valid_frames(True, 3))), 8)
        self.assertEqual(int(np.argmax(self.first_valid_frames(True, 15))), 8)

    def test_loss_and_join(self):
        valid = self.first_valid_frames([(0, 1000), (2000, None)], 2)
        self.assertTrue(valid[61])
        self.assertFalse(valid[62:132].any())
        valid = self.first_valid_frames([(0, 1000), (2000, None)], 5)
        self.assertFalse(valid[132])
        self.assertTrue(valid[133:].all())

    def test_converter_assignment(self):
        sample_valid = um.element_sample_valid((False, True), [0] * 8, 16 * 10)
        self.assertEqual(um.window_valid(sample_valid)[9].tolist(), [False] * 4 + [True] * 4)

    def test_matches_direct_rule(self):
        random = np.random.Generator(np.random.PCG64(15))
        samples = 16 * 60
        for _ in range(20):
            intervals = sorted(int(v) for v in random.integers(0, samples, 4))
            validity = [(intervals[0], intervals[1]), (intervals[2], intervals[3])]
            delays = random.integers(0, 16, 8)
            sample_valid = um.element_sample_valid((validity, validity[:1]), delays, samples)
            frame_valid = um.window_valid(sample_valid)
            for e in range(8):
                converter = validity if e < 4 else validity[:1]
                expected_samples = [direct.converter_sample_valid(converter, n - delays[e]) for n in range(samples)]
                self.assertIsNone(direct.first_difference(sample_valid[:, e].tolist(), expected_samples))
                expected_frames = [direct.element_frame_valid(expected_samples, f) for f in range(60)]
                self.assertIsNone(direct.first_difference(frame_valid[:, e].tolist(), expected_frames))


class Steering(unittest.TestCase):
    def test_beam_gain_at_own_pointing(self):
        weights = um.weight_table(seed=16)
        samples = um.plane_wave(16 * 30, um.subband_frequency(6), pointing=100)
        result = um.run_segment(samples, (True, True), [0] * 8, um.FrameConfig(0, (100, 20), (4, 4)), weights)
        on_target = np.hypot(result.beam_i[10:, 0, 6], result.beam_q[10:, 0, 6])
        off_target = np.hypot(result.beam_i[10:, 1, 6], result.beam_q[10:, 1, 6])
        self.assertTrue((abs(on_target - 1024) < 8).all())
        self.assertLess(off_target.max(), 256)


class Runtime(unittest.TestCase):
    def test_two_thousand_frames(self):
        samples = um.band_limited_noise(16 * 2000, seed=17)
        weights = um.weight_table(seed=18)
        start = time.perf_counter()
        result = um.run_segment(samples, ([(0, 9000), (12000, None)], True), list(range(8)), um.FrameConfig(1, (3, 4), (5, 6)), weights)
        elapsed = time.perf_counter() - start
        self.assertEqual(result.frames, 2000)
        self.assertLess(elapsed, 10.0)


class Stimulus(unittest.TestCase):
    def test_noise_is_deterministic(self):
        first = um.band_limited_noise(4096, seed=1, low=0.1, high=0.2)
        self.assertTrue((first == um.band_limited_noise(4096, seed=1, low=0.1, high=0.2)).all())
        self.assertFalse((first == um.band_limited_noise(4096, seed=2, low=0.1, high=0.2)).all())
        spectrum = np.abs(np.fft.rfft(first[0]))
        frequency = np.fft.rfftfreq(4096)
        inside = spectrum[(frequency > 0.11) & (frequency < 0.19)].mean()
        outside = spectrum[(frequency < 0.08) | (frequency > 0.22)].mean()
        self.assertGreater(inside, 100 * outside)

    def test_ramp_wraps_at_12_bits(self):
        values = um.ramp(4100)
        self.assertEqual(values[0, [0, 2047, 2048, 4095, 4096]].tolist(), [0, 2047, -2048, -1, 0])
        self.assertTrue((values == values[0]).all())

    def test_weight_words(self):
        weights_i = np.zeros((2, 2, 128, 8, 8), dtype=np.int64)
        weights_q = np.zeros_like(weights_i)
        weights_i[1, 0, 127, 7, 6] = -1
        weights_q[1, 0, 127, 7, 6] = -65536
        words = um.weight_words(weights_i, weights_q)
        self.assertEqual(len(words), 32768)
        self.assertEqual(words[0x5FFE], (0x5FFE, 0x1FFFF, 0x10000))

    def test_steering_weights_fit(self):
        weights_i, weights_q = um.steering_weights(amplitude=65535)
        self.assertEqual(weights_i.shape, (128, 8, 8))
        self.assertEqual((int(weights_i.max()), int(weights_q.max())), (65535, 65535))
        self.assertEqual(int(min(weights_i.min(), weights_q.min())), -65535)


class Arguments(unittest.TestCase):
    def test_rejects_short_configuration_list(self):
        weights = um.weight_table(seed=1)
        with self.assertRaisesRegex(ValueError, "5 frame configurations for 10 frames"):
            um.run_segment(np.zeros((8, 160)), (True, True), [0] * 8, [(0, (0, 0), (4, 4))] * 5, weights, frames=10)

    def test_rejects_sample_outside_12_bits(self):
        weights = um.weight_table(seed=1)
        samples = np.zeros((8, 176), dtype=np.int64)
        samples[3, 0] = 2048
        with self.assertRaises(ValueError):
            um.run_segment(samples, (True, True), [0] * 8, um.FrameConfig(), weights, first_index=-16)


if __name__ == "__main__":
    unittest.main()
