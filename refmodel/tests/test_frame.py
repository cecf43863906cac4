import sys
import unittest
import zlib
from dataclasses import replace
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path[:0] = [str(HERE), str(HERE.parent)]

import direct  # noqa: E402
import ussuri_model as um  # noqa: E402


def reflect(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def random_frame(seed):
    random = np.random.Generator(np.random.PCG64(seed))
    header = um.FrameHeader(
        timestamp=int(random.integers(0, 2**48)),
        element_valid=int(random.integers(0, 256)),
        bank=int(random.integers(0, 2)),
        pointing=tuple(int(value) for value in random.integers(0, 128, size=2)),
        shift=tuple(int(value) for value in random.integers(0, 16, size=2)),
        epoch=int(random.integers(0, 256)),
        **{name: bool(random.integers(0, 2)) for name in um.STATUS_BITS},
    )
    beam_i = random.integers(-2048, 2048, size=(2, 8))
    beam_q = random.integers(-2048, 2048, size=(2, 8))
    return header, beam_i, beam_q


def direct_fields(header):
    other = header.status & um.ASYNCHRONOUS_STATUS
    return {
        "idle": int(header.idle),
        "timestamp": header.timestamp,
        "valid_mask": header.element_valid,
        "bank": header.bank,
        "pointing": header.pointing,
        "shift": header.shift,
        "beam0_saturated": int(header.beam0_saturated),
        "beam1_saturated": int(header.beam1_saturated),
        "channel_saturated": int(header.channel_saturated),
        "switched": int(header.switched),
        "epoch": header.epoch,
        "other_status": other,
    }


class CheckCode(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(um.crc32_bzip2(b"123456789"), 0xFC891918)

    def test_bit_sequence_matches_bytes(self):
        bits = [int(bit) for byte in b"123456789" for bit in format(byte, "08b")]
        self.assertEqual(um.crc32_bzip2(bits), 0xFC891918)

    def test_matches_reflected_zlib(self):
        data = bytes(np.random.Generator(np.random.PCG64(8)).integers(0, 256, size=92).tolist())
        reflected = bytes(reflect(byte, 8) for byte in data)
        self.assertEqual(um.crc32_bzip2(data), reflect(zlib.crc32(reflected), 32))


class Encoding(unittest.TestCase):
    def test_matches_direct_slot_bits(self):
        for seed in range(20):
            header, beam_i, beam_q = random_frame(seed)
            pairs = um.encode_frame(header, (beam_i, beam_q))
            beams = [[(int(beam_i[q, b]), int(beam_q[q, b])) for b in range(8)] for q in range(2)]
            expected = direct.slot(direct_fields(header), beams)
            actual = [bit for word in pairs for bit in um.slot_bits(word)]
            self.assertIsNone(direct.first_difference(actual, [bit for pair in expected for bit in pair]))

    def test_field_positions(self):
        header = um.FrameHeader(
            timestamp=0x123456789ABC, element_valid=0xA5, bank=1, pointing=(0x55, 0x2A), shift=(0x9, 0x6), idle=True
        )
        beam_i = np.array([[0x123, 0] + [0] * 6, [0] * 7 + [-1]])
        beam_q = np.array([[-0x800] + [0] * 7, [0] * 8])
        pairs = um.encode_frame(header, (beam_i, beam_q))
        self.assertEqual(pairs[0] >> 48, 0xC35A_1234_5678)
        self.assertEqual(pairs[1] >> 48, 0x9ABC_A5D5_2A96)
        self.assertEqual(pairs[2] >> 48, 0x8000_0000_0000)
        self.assertEqual(pairs[0] & (2**48 - 1), 0x123_800_000_000)
        self.assertEqual(pairs[7] & (2**48 - 1), 0x000_000_FFF_000)
        self.assertEqual(um.slot_bits(pairs[0])[:16], direct.MARKER_BITS)

    def test_round_trip(self):
        for seed in range(20):
            header, beam_i, beam_q = random_frame(seed)
            decoded = um.decode_frame(um.encode_frame(header, (beam_i, beam_q)))
            self.assertEqual(decoded.header, header)
            self.assertTrue((decoded.beam_i == beam_i).all() and (decoded.beam_q == beam_q).all())
            self.assertTrue(decoded.check_ok and decoded.marker_ok and decoded.reserved_zero)

    def test_every_flipped_bit_is_detected(self):
        header, beam_i, beam_q = random_frame(30)
        pairs = um.encode_frame(header, (beam_i, beam_q))
        for pair in range(8):
            for bit in range(96):
                corrupted = list(pairs)
                corrupted[pair] ^= 1 << bit
                decoded = um.decode_frame(corrupted)
                self.assertFalse(decoded.check_ok and decoded.marker_ok and decoded.reserved_zero, (pair, bit))

    def test_field_out_of_range_is_rejected(self):
        zero = np.zeros((2, 8), dtype=np.int64)
        for header in (um.FrameHeader(pointing=(128, 0)), um.FrameHeader(shift=(0, 16)), um.FrameHeader(timestamp=2**48)):
            with self.assertRaises(ValueError):
                um.encode_frame(header, (zero, zero))
        with self.assertRaises(ValueError):
            um.encode_frame(um.FrameHeader(), (zero + 2048, zero))

    def test_slot_bit_zero_is_most_significant(self):
        self.assertEqual(um.slot_bits(1 << 95)[0], 1)
        self.assertEqual(um.word_from_slot_bits([1] + [0] * 95), 1 << 95)


class IdleFrame(unittest.TestCase):
    def test_content(self):
        pairs = um.idle_frame(1, (17, 99), (3, 12))
        decoded = um.decode_frame(pairs)
        self.assertEqual(decoded.header, um.FrameHeader(bank=1, pointing=(17, 99), shift=(3, 12), idle=True))
        self.assertEqual(decoded.header.status, 0x8000)
        self.assertFalse(decoded.beam_i.any() or decoded.beam_q.any())
        self.assertTrue(decoded.check_ok and decoded.marker_ok and decoded.reserved_zero)
        beams = [[(0, 0)] * 8, [(0, 0)] * 8]
        fields = direct_fields(decoded.header)
        actual = [bit for word in pairs for bit in um.slot_bits(word)]
        expected = [bit for pair in direct.slot(fields, beams) for bit in pair]
        self.assertIsNone(direct.first_difference(actual, expected))


class Comparison(unittest.TestCase):
    def setUp(self):
        self.header, self.beam_i, self.beam_q = random_frame(40)
        self.header = replace(self.header, **{name: False for name in um.STATUS_BITS})

    def test_asynchronous_status_is_taken_from_observed_frame(self):
        observed = um.encode_frame(replace(self.header, aligned_a=True, activation_pending=True), (self.beam_i, self.beam_q))
        self.assertEqual(um.compare_frame(self.header, (self.beam_i, self.beam_q), observed), [])

    def test_predicted_status_difference_is_reported(self):
        observed = um.encode_frame(replace(self.header, channel_saturated=True), (self.beam_i, self.beam_q))
        differences = um.compare_frame(self.header, (self.beam_i, self.beam_q), observed)
        self.assertEqual(differences, ["channel_saturated: expected False, observed True"])

    def test_payload_difference_is_reported(self):
        beam_q = self.beam_q.copy()
        beam_q[1, 6] += 1 if beam_q[1, 6] < 2047 else -1
        observed = um.encode_frame(self.header, (self.beam_i, beam_q))
        differences = um.compare_frame(self.header, (self.beam_i, self.beam_q), observed)
        self.assertEqual(len(differences), 1)
        self.assertTrue(differences[0].startswith("beam_q[beam 1, subband 6]"))

    def test_bad_check_code_is_reported(self):
        observed = um.encode_frame(self.header, (self.beam_i, self.beam_q))
        observed[7] ^= 1 << 48
        self.assertTrue(any(item.startswith("check code") for item in um.compare_frame(self.header, (self.beam_i, self.beam_q), observed)))


if __name__ == "__main__":
    unittest.main()
