from dataclasses import dataclass, fields, replace

import numpy as np

from .arithmetic import BEAM_WIDTH, BEAMS, SUBBANDS, TIMESTAMP_WIDTH, check_range, to_signed, to_unsigned

MARKER = 0xC35A
HEADER_BITS = 384
PAIRS = 8
SLOT_BITS = 96
HEADER_BITS_PER_PAIR = 48
CHECKED_BITS = 736

STATUS_BITS = {
    "idle": 15,
    "aligned_a": 14,
    "aligned_b": 13,
    "phase_alarm_a": 12,
    "phase_alarm_b": 11,
    "sync_mismatch": 10,
    "beam0_saturated": 9,
    "beam1_saturated": 8,
    "channel_saturated": 7,
    "activation_pending": 6,
    "switched": 5,
}
PREDICTED_STATUS = sum(1 << STATUS_BITS[name] for name in ("idle", "beam0_saturated", "beam1_saturated", "channel_saturated",
                                                           "switched"))
ASYNCHRONOUS_STATUS = sum(1 << bit for bit in STATUS_BITS.values()) & ~PREDICTED_STATUS


@dataclass(frozen=True)
class FrameHeader:
    timestamp: int = 0
    element_valid: int = 0
    bank: int = 0
    pointing: tuple = (0, 0)
    shift: tuple = (4, 4)
    epoch: int = 0
    idle: bool = False
    aligned_a: bool = False
    aligned_b: bool = False
    phase_alarm_a: bool = False
    phase_alarm_b: bool = False
    sync_mismatch: bool = False
    beam0_saturated: bool = False
    beam1_saturated: bool = False
    channel_saturated: bool = False
    activation_pending: bool = False
    switched: bool = False

    @property
    def status(self):
        return sum(1 << bit for name, bit in STATUS_BITS.items() if getattr(self, name))

    def with_status(self, status, mask=0xFFFF):
        """Copy with the status bits selected by ``mask`` taken from ``status``."""
        merged = (self.status & ~mask) | (status & mask)
        return replace(self, **{name: bool(merged >> bit & 1) for name, bit in STATUS_BITS.items()})


def _field(value, width, name):
    value = int(value)
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value} does not fit in {width} bits")
    return value


def header_bits(header):
    """Header ``H[383:0]`` as an integer, check code bits 31:0 left zero."""
    pointing = [int(value) for value in header.pointing]
    shift = [int(value) for value in header.shift]
    bits = MARKER << 368
    bits |= _field(header.timestamp, TIMESTAMP_WIDTH, "timestamp") << 320
    bits |= _field(header.element_valid, 8, "element valid mask") << 312
    bits |= _field(header.bank, 1, "bank") << 311
    bits |= _field(pointing[0], 7, "pointing of beam 0") << 304
    bits |= _field(pointing[1], 7, "pointing of beam 1") << 296
    bits |= _field(shift[0], 4, "shift of beam 0") << 292
    bits |= _field(shift[1], 4, "shift of beam 1") << 288
    bits |= header.status << 272
    bits |= _field(header.epoch, 8, "epoch count") << 264
    return bits


def payload_bits(beam_i, beam_q):
    """Payload as a 384-bit integer, subband 0 in the most significant 48 bits."""
    beam_i = np.asarray(beam_i, dtype=np.int64)
    beam_q = np.asarray(beam_q, dtype=np.int64)
    if beam_i.shape != (BEAMS, SUBBANDS) or beam_q.shape != (BEAMS, SUBBANDS):
        raise ValueError("beams must have shape [beam 2, subband 8]")
    check_range("beam sample", beam_i, BEAM_WIDTH)
    check_range("beam sample", beam_q, BEAM_WIDTH)
    bits = 0
    for subband in range(SUBBANDS):
        for value in (beam_i[0, subband], beam_q[0, subband], beam_i[1, subband], beam_q[1, subband]):
            bits = (bits << BEAM_WIDTH) | to_unsigned(value, BEAM_WIDTH)
    return bits


def _crc_table():
    table = []
    for byte in range(256):
        register = byte << 24
        for _ in range(8):
            register = ((register << 1) ^ 0x04C11DB7) if register & 0x80000000 else register << 1
            register &= 0xFFFFFFFF
        table.append(register)
    return table


_CRC_TABLE = _crc_table()


def crc32_bzip2(bits):
    """CRC-32/BZIP2 of ``bytes`` or of a sequence of 0/1 values, first bit first."""
    register = 0xFFFFFFFF
    if isinstance(bits, (bytes, bytearray)):
        for byte in bits:
            register = ((register << 8) & 0xFFFFFFFF) ^ _CRC_TABLE[(register >> 24) ^ byte]
        return register ^ 0xFFFFFFFF
    for bit in bits:
        feedback = (register >> 31) ^ (int(bit) & 1)
        register = (register << 1) & 0xFFFFFFFF
        if feedback:
            register ^= 0x04C11DB7
    return register ^ 0xFFFFFFFF


def check_code(header_word, payload_word):
    """Check code over the payload and header bits ``H[383:32]``."""
    message = (payload_word << (HEADER_BITS - 32)) | (header_word >> 32)
    return crc32_bzip2(message.to_bytes(CHECKED_BITS // 8, "big"))


def encode_frame(header, beams):
    """Encode one frame into eight 96-bit pair words, slot bit 0 as the most significant bit."""
    beam_i, beam_q = beams
    payload = payload_bits(beam_i, beam_q)
    header_word = header_bits(header)
    header_word |= check_code(header_word, payload)

    pairs = []
    for pair in range(PAIRS):
        chunk = (header_word >> (HEADER_BITS - HEADER_BITS_PER_PAIR * (pair + 1))) & ((1 << HEADER_BITS_PER_PAIR) - 1)
        beam_chunk = (payload >> (HEADER_BITS - HEADER_BITS_PER_PAIR * (pair + 1))) & ((1 << HEADER_BITS_PER_PAIR) - 1)
        pairs.append((chunk << HEADER_BITS_PER_PAIR) | beam_chunk)
    return pairs


@dataclass(frozen=True)
class DecodedFrame:
    header: FrameHeader
    beam_i: np.ndarray
    beam_q: np.ndarray
    check_code: int
    check_ok: bool
    marker_ok: bool
    reserved_zero: bool


def decode_frame(pairs):
    pairs = [int(word) for word in pairs]
    if len(pairs) != PAIRS or any(not 0 <= word < (1 << SLOT_BITS) for word in pairs):
        raise ValueError("a frame is eight 96-bit pair words")
    header_word = 0
    payload = 0
    for word in pairs:
        header_word = (header_word << HEADER_BITS_PER_PAIR) | (word >> HEADER_BITS_PER_PAIR)
        payload = (payload << HEADER_BITS_PER_PAIR) | (word & ((1 << HEADER_BITS_PER_PAIR) - 1))

    beam_i = np.zeros((BEAMS, SUBBANDS), dtype=np.int64)
    beam_q = np.zeros((BEAMS, SUBBANDS), dtype=np.int64)
    for subband in range(SUBBANDS):
        group = payload >> (HEADER_BITS - HEADER_BITS_PER_PAIR * (subband + 1))
        beam_i[0, subband] = to_signed(group >> 36, BEAM_WIDTH)
        beam_q[0, subband] = to_signed(group >> 24, BEAM_WIDTH)
        beam_i[1, subband] = to_signed(group >> 12, BEAM_WIDTH)
        beam_q[1, subband] = to_signed(group, BEAM_WIDTH)

    status = header_word >> 272 & 0xFFFF
    header = FrameHeader(
        timestamp=header_word >> 320 & ((1 << TIMESTAMP_WIDTH) - 1),
        element_valid=header_word >> 312 & 0xFF,
        bank=header_word >> 311 & 1,
        pointing=(header_word >> 304 & 0x7F, header_word >> 296 & 0x7F),
        shift=(header_word >> 292 & 0xF, header_word >> 288 & 0xF),
        epoch=header_word >> 264 & 0xFF,
    ).with_status(status)

    received = header_word & 0xFFFFFFFF
    reserved = (header_word >> 303 & 1) | (header_word >> 32 & ((1 << 232) - 1)) | (status & 0x1F)
    return DecodedFrame(
        header=header,
        beam_i=beam_i,
        beam_q=beam_q,
        check_code=received,
        check_ok=received == check_code(header_word & ~0xFFFFFFFF, payload),
        marker_ok=header_word >> 368 == MARKER,
        reserved_zero=reserved == 0,
    )


def idle_frame(bank, pointings, shifts, epoch=0, **status):
    header = FrameHeader(bank=bank, pointing=tuple(pointings), shift=tuple(shifts), epoch=epoch, idle=True, **status)
    zero = np.zeros((BEAMS, SUBBANDS), dtype=np.int64)
    return encode_frame(header, (zero, zero))


def compare_frame(expected_header, expected_beams, observed_pairs):
    """Differences between an expected frame and eight observed pair words.

    The asynchronous status bits (14 to 10 and 6) are taken from the observed
    frame before the expected check code is formed, because the model cannot
    predict them.  An empty list means the frame matches.
    """
    observed = decode_frame(observed_pairs)
    expected_header = expected_header.with_status(observed.header.status, ASYNCHRONOUS_STATUS)
    expected_pairs = encode_frame(expected_header, expected_beams)
    expected = decode_frame(expected_pairs)

    differences = []
    if not observed.marker_ok:
        differences.append("marker")
    if not observed.reserved_zero:
        differences.append("reserved bits not zero")
    if not observed.check_ok:
        differences.append(f"check code {observed.check_code:08x} does not match the received bits")
    for item in fields(FrameHeader):
        if getattr(observed.header, item.name) != getattr(expected.header, item.name):
            differences.append(
                f"{item.name}: expected {getattr(expected.header, item.name)}, observed {getattr(observed.header, item.name)}"
            )
    for name in ("beam_i", "beam_q"):
        wrong = np.argwhere(getattr(observed, name) != getattr(expected, name))
        for beam, subband in wrong:
            differences.append(
                f"{name}[beam {beam}, subband {subband}]: expected {getattr(expected, name)[beam, subband]}, "
                f"observed {getattr(observed, name)[beam, subband]}"
            )
    if not differences and [int(word) for word in observed_pairs] != expected_pairs:
        differences.append("pair words differ")
    return differences


def slot_bits(word):
    """The 96 bits of one pair word in the order they are sent, slot bit 0 first."""
    return [(int(word) >> (SLOT_BITS - 1 - bit)) & 1 for bit in range(SLOT_BITS)]


def word_from_slot_bits(bits):
    word = 0
    for bit in bits:
        word = (word << 1) | (int(bit) & 1)
    return word
