import math
import sys
import unittest
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path[:0] = [str(HERE), str(HERE.parent)]

import direct  # noqa: E402
import ussuri_model as um  # noqa: E402


def generator(seed):
    return np.random.Generator(np.random.PCG64(seed))


class Requantization(unittest.TestCase):
    def check(self, accumulator, shift, width, value, clamped):
        result, flag = um.rq(np.array([accumulator]), shift, width)
        self.assertEqual((int(result[0]), bool(flag[0])), (value, clamped))

    def test_round_half_up(self):
        self.check(1024, 11, 18, 1, False)
        self.check(1023, 11, 18, 0, False)
        self.check(-1024, 11, 18, 0, False)
        self.check(-1025, 11, 18, -1, False)
        self.check(3 * 2**18, 19, 16, 2, False)

    def test_saturation_limits(self):
        self.check(131071 * 2048, 11, 18, 131071, False)
        self.check(131071 * 2048 + 1024, 11, 18, 131071, True)
        self.check(-131072 * 2048 - 1024, 11, 18, -131072, False)
        self.check(-131072 * 2048 - 1025, 11, 18, -131072, True)
        self.check(32767 * 2**19 + 2**18 - 1, 19, 16, 32767, False)
        self.check(32767 * 2**19 + 2**18, 19, 16, 32767, True)

    def test_zero_shift_adds_no_rounding(self):
        self.check(5, 0, 4, 5, False)
        self.check(8, 0, 4, 7, True)
        self.check(-9, 0, 4, -8, True)

    def test_matches_direct_formula(self):
        values = generator(1).integers(-(2**40), 2**40, size=2000)
        for shift, width in ((11, 18), (19, 16), (31, 12), (0, 12)):
            result, flags = um.rq(values, shift, width)
            expected = [direct.rq(int(value), shift, width) for value in values]
            self.assertIsNone(direct.first_difference(result.tolist(), [value for value, _ in expected]))
            self.assertIsNone(direct.first_difference(flags.tolist(), [flag for _, flag in expected]))


class Twiddles(unittest.TestCase):
    def test_table_is_rounded_sine_and_cosine(self):
        for k in range(16):
            self.assertEqual(um.TWIDDLE_COSINE[k], round(16384 * math.cos(2 * math.pi * k / 16)))
            self.assertEqual(um.TWIDDLE_SINE[k], round(16384 * math.sin(2 * math.pi * k / 16)))

    def test_table_matches_specification(self):
        self.assertEqual(um.TWIDDLE_COSINE.tolist(), [direct.cosine(k) for k in range(16)])
        self.assertEqual(um.TWIDDLE_SINE.tolist(), [direct.sine(k) for k in range(16)])


class DcRemoval(unittest.TestCase):
    def test_matches_direct_formula(self):
        random = generator(2)
        samples = random.integers(-2048, 2048, size=6000) // 3 + 700
        valid = random.random(6000) > 0.1
        enable = np.repeat(random.random(60) > 0.2, 100)
        y, accumulator = um.dc_remove(samples, valid, enable)
        expected, expected_accumulator = direct.dc_removal(samples.tolist(), valid.tolist(), enable.tolist())
        self.assertIsNone(direct.first_difference(y.tolist(), expected))
        self.assertEqual(accumulator, expected_accumulator)

    def test_constant_input_settles_to_zero(self):
        y, accumulator = um.dc_remove(np.full(80000, 1000), True, True)
        self.assertEqual(y[0], 1000)
        self.assertTrue((y[-1000:] == 0).all())
        self.assertEqual(accumulator >> 12, 1000)

    def test_output_saturates_to_12_bits(self):
        samples = np.concatenate([np.full(80000, 2047), [-2048]])
        y, accumulator = um.dc_remove(samples, True, True)
        self.assertEqual(y[-1], -2048)
        self.assertEqual(accumulator, um.dc_remove(samples[:-1], True, True)[1] - 2048 - 2047)

    def test_invalid_sample_is_zero_and_freezes_estimate(self):
        _, settled = um.dc_remove(np.full(20000, 500), True, True)
        y, accumulator = um.dc_remove(np.full(50, -300), False, True, acc0=settled)
        self.assertTrue((y == 0).all())
        self.assertEqual(accumulator, settled)

    def test_disabled_passes_samples_and_keeps_estimate(self):
        samples = np.arange(-100, 100)
        y, accumulator = um.dc_remove(samples, True, False, acc0=12345)
        self.assertIsNone(direct.first_difference(y.tolist(), samples.tolist()))
        self.assertEqual(accumulator, 12345)


class Polyphase(unittest.TestCase):
    def test_matches_direct_formula(self):
        stream = generator(3).integers(-2048, 2048, size=(16 * 24, 3))
        coefficients = um.prototype_coefficients().tolist()
        u, saturated = um.polyphase(stream)
        for e in range(3):
            for f in range(24):
                values, clamped = direct.branch_values(stream[:, e].tolist(), coefficients, f)
                self.assertEqual(u[f, :, e].tolist(), values)
                self.assertEqual(bool(saturated[f, e]), clamped)

    def test_oldest_sample_meets_first_coefficient(self):
        stream = np.zeros(16 * 10, dtype=np.int64)
        stream[16 * 2 + 5] = 1000
        u, _ = um.polyphase(stream)
        h = um.prototype_coefficients()
        for f in range(10):
            expected = [0] * 16
            k = f - 2
            if 0 <= k < 8:
                expected[5] = (h[16 * (7 - k) + 5] * 1000 + 1024) >> 11
            self.assertEqual(u[f].tolist(), expected)

    def test_saturation_flag(self):
        strong = np.full(128, 131071)
        for value, limit in ((2047, 131071), (-2048, -131072)):
            u, saturated = um.polyphase(np.full(16 * 9, value), coefficients=strong)
            self.assertEqual(u[8].tolist(), [limit] * 16)
            self.assertTrue(saturated[8])
            self.assertFalse(saturated[0])

    def test_saturation_of_one_branch_is_flagged(self):
        coefficients = np.zeros(128, dtype=np.int64)
        coefficients[9::16] = 131071
        u, saturated = um.polyphase(np.full(16 * 9, 2047), coefficients=coefficients)
        self.assertEqual(int(u[8, 9]), 131071)
        self.assertEqual(int(np.abs(np.delete(u[8], 9)).max()), 0)
        self.assertTrue(saturated[8])

    def test_prototype_cannot_saturate_branches(self):
        h = um.prototype_coefficients().reshape(8, 16)
        self.assertLess(int(np.abs(h).sum(axis=0).max()), 131072)


class RealDft(unittest.TestCase):
    def test_matches_direct_formula(self):
        u = generator(4).integers(-(2**17), 2**17, size=(40, 16, 2))
        u[:20] //= 4
        u[30:33] = 131071
        u[33:36, ::2] = -131072
        x_i, x_q, saturated = um.real_dft(u)
        seen_saturation = False
        for f in range(40):
            for e in range(2):
                expected, clamped = direct.subbands(u[f, :, e].tolist())
                self.assertEqual(list(zip(x_i[f, :, e].tolist(), x_q[f, :, e].tolist())), expected)
                self.assertEqual(bool(saturated[f, e]), clamped)
                seen_saturation |= clamped
        self.assertTrue(seen_saturation)

    def test_quadrature_saturation_is_flagged(self):
        u = np.zeros((1, 16, 1), dtype=np.int64)
        u[0, 1::4, 0] = -131072
        u[0, 3::4, 0] = 131071
        x_i, x_q, saturated = um.real_dft(u)
        self.assertEqual(int(x_q[0, 4, 0]), 32767)
        self.assertLess(int(np.abs(x_i).max()), 32767)
        self.assertTrue(saturated[0, 0])

    def test_bin_zero_quadrature_is_zero(self):
        _, x_q, _ = um.real_dft(generator(5).integers(-(2**17), 2**17, size=(100, 16, 8)))
        self.assertTrue((x_q[:, 0, :] == 0).all())

    def test_saturation_limits(self):
        x_i, _, saturated = um.real_dft(np.full((1, 16, 1), 65535))
        self.assertEqual(x_i[0, 0, 0], 32767)
        self.assertTrue(saturated[0, 0])
        x_i, _, saturated = um.real_dft(np.full((1, 16, 1), 65534))
        self.assertEqual(x_i[0, 0, 0], 32767)
        self.assertFalse(saturated[0, 0])
        x_i, _, saturated = um.real_dft(np.full((1, 16, 1), 131071))
        self.assertEqual(x_i[0, 0, 0], 32767)
        self.assertTrue(saturated[0, 0])
        x_i, _, saturated = um.real_dft(np.full((1, 16, 1), -131072))
        self.assertEqual(x_i[0, 0, 0], -32768)
        self.assertTrue(saturated[0, 0])


class Channelizer(unittest.TestCase):
    def channelize(self, samples):
        u, _ = um.polyphase(samples)
        return um.real_dft(u)

    def test_tone_at_subband_centre(self):
        for subband in range(1, 8):
            samples = um.tone(16 * 20, um.subband_frequency(subband), 2047, phase=0.3 * subband)
            x_i, x_q, saturated = self.channelize(samples)
            magnitude = np.hypot(x_i[10:], x_q[10:])
            self.assertTrue((abs(magnitude[:, subband] - 2**14) < 0.01 * 2**14).all(), subband)
            others = np.delete(magnitude, subband, axis=1)
            self.assertLess(others.max(), 20, subband)
            self.assertFalse(saturated.any())

    def test_tone_offset_moves_phase_by_frame(self):
        offset = 0.2e6
        samples = um.tone(16 * 40, um.subband_frequency(5, offset), 2047)
        x_i, x_q, _ = self.channelize(samples)
        phase = np.unwrap(np.angle(x_i[10:, 5] + 1j * x_q[10:, 5]))
        step = np.diff(phase).mean()
        self.assertAlmostEqual(step, 2 * np.pi * offset * 16 / 100e6, places=3)

    def test_full_scale_dc_reaches_bin_zero_limit(self):
        x_i, _, saturated = self.channelize(np.full(16 * 10, 2047))
        self.assertEqual(x_i[9, 0], 32752)
        self.assertFalse(saturated[9])
        x_i, _, saturated = self.channelize(np.full(16 * 10, -2048))
        self.assertEqual(x_i[9, 0], -32768)
        self.assertFalse(saturated[9])


class Beamformer(unittest.TestCase):
    def setUp(self):
        random = generator(6)
        self.frames = 30
        self.x_i = random.integers(-(2**15), 2**15, size=(self.frames, 8, 8))
        self.x_q = random.integers(-(2**15), 2**15, size=(self.frames, 8, 8))
        self.weights_i, self.weights_q = um.random_weights(7)
        self.valid = random.random((self.frames, 8)) > 0.3
        self.bank = random.integers(0, 2, size=self.frames)
        self.pointing = random.integers(0, 128, size=(self.frames, 2))
        self.shift = random.integers(0, 16, size=(self.frames, 2))

    def test_matches_direct_formula(self):
        beam_i, beam_q, saturated = um.beamform(
            self.x_i, self.x_q, self.valid, self.weights_i, self.weights_q, self.bank, self.pointing, self.shift
        )
        seen_saturation = False
        for f in range(self.frames):
            for q in range(2):
                any_clamped = False
                for b in range(8):
                    bank, pointing = self.bank[f], self.pointing[f, q]
                    weights = [
                        (int(self.weights_i[bank, q, pointing, b, e]), int(self.weights_q[bank, q, pointing, b, e]))
                        for e in range(8)
                    ]
                    samples = [(int(self.x_i[f, b, e]), int(self.x_q[f, b, e])) for e in range(8)]
                    expected_i, expected_q, clamped = direct.beam(samples, self.valid[f], weights, int(self.shift[f, q]))
                    self.assertEqual((beam_i[f, q, b], beam_q[f, q, b]), (expected_i, expected_q))
                    any_clamped |= clamped
                self.assertEqual(bool(saturated[f, q]), any_clamped)
                seen_saturation |= any_clamped
        self.assertTrue(seen_saturation)

    def single(self, x_i, weight_i=2**15, shift=0):
        x = np.zeros((1, 8, 8), dtype=np.int64)
        x[0, 0, 0] = x_i
        weights_i = np.zeros((2, 2, 128, 8, 8), dtype=np.int64)
        weights_i[0, 0, 0, 0, 0] = weight_i
        zero = np.zeros_like(weights_i)
        beam_i, _, saturated = um.beamform(x, np.zeros_like(x), np.ones(8, bool), weights_i, zero, 0, (0, 0), (shift, shift))
        return int(beam_i[0, 0, 0]), bool(saturated[0, 0])

    def test_saturation_limits(self):
        self.assertEqual(self.single(4094), (2047, False))
        self.assertEqual(self.single(4095), (2047, True))
        self.assertEqual(self.single(-4096), (-2048, False))
        self.assertEqual(self.single(-4097), (-2048, False))
        self.assertEqual(self.single(-4098), (-2048, True))
        self.assertEqual(self.single(-32768, weight_i=-32768, shift=15), (1, False))
        self.assertEqual(self.single(-32768, weight_i=-32767, shift=15), (0, False))

    def test_invalid_element_is_muted(self):
        valid = np.ones(8, dtype=bool)
        valid[3] = False
        arguments = (self.weights_i, self.weights_q, 1, (5, 9), (2, 3))
        beam_i, beam_q, _ = um.beamform(self.x_i, self.x_q, valid, *arguments)
        zeroed_i = self.x_i.copy()
        zeroed_q = self.x_q.copy()
        zeroed_i[:, :, 3] = 0
        zeroed_q[:, :, 3] = 0
        expected_i, expected_q, _ = um.beamform(zeroed_i, zeroed_q, np.ones(8, bool), *arguments)
        self.assertTrue((beam_i == expected_i).all() and (beam_q == expected_q).all())
        unmuted_i, _, _ = um.beamform(self.x_i, self.x_q, np.ones(8, bool), *arguments)
        self.assertFalse((beam_i == unmuted_i).all())

    def test_all_invalid_gives_zero_beams(self):
        beam_i, beam_q, saturated = um.beamform(
            self.x_i, self.x_q, np.zeros(8, bool), self.weights_i, self.weights_q, 0, (0, 0), (0, 0)
        )
        self.assertFalse(beam_i.any() or beam_q.any() or saturated.any())

    def test_rejects_weight_outside_17_bits(self):
        weights_i = self.weights_i.copy()
        weights_i[1, 1, 1, 1, 1] = 2**16
        with self.assertRaises(ValueError):
            um.beamform(self.x_i, self.x_q, self.valid, weights_i, self.weights_q, 0, (0, 0), (0, 0))


if __name__ == "__main__":
    unittest.main()
