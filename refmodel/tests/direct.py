COSINE = [16384, 15137, 11585, 6270, 0, -6270, -11585, -15137]
SINE = [0, 6270, 11585, 15137, 16384, 15137, 11585, 6270]
MARKER_BITS = [1, 1, 0, 0, 0, 0, 1, 1, 0, 1, 0, 1, 1, 0, 1, 0]


def cosine(k):
    return COSINE[k] if k < 8 else -COSINE[k - 8]


def sine(k):
    return SINE[k] if k < 8 else -SINE[k - 8]


def rq(accumulator, shift, width):
    if shift:
        accumulator = (accumulator + 2 ** (shift - 1)) // 2**shift
    low = -(2 ** (width - 1))
    high = 2 ** (width - 1) - 1
    result = min(max(accumulator, low), high)
    return result, result != accumulator


def dc_removal(samples, valid, enable):
    accumulator = 0
    stream = []
    for sample, sample_valid, removal in zip(samples, valid, enable):
        if not sample_valid:
            stream.append(0)
        elif not removal:
            stream.append(sample)
        else:
            full = sample - accumulator // 4096
            stream.append(min(max(full, -2048), 2047))
            accumulator += full
            assert -(2**27) <= accumulator < 2**27
    return stream, accumulator


def branch_values(stream, coefficients, frame):
    values = []
    saturated = False
    for p in range(16):
        accumulator = 0
        for k in range(8):
            n = 16 * (frame - k) + p
            accumulator += coefficients[16 * (7 - k) + p] * (stream[n] if n >= 0 else 0)
        value, clamped = rq(accumulator, 11, 18)
        values.append(value)
        saturated |= clamped
    return values, saturated


def subbands(values):
    result = []
    saturated = False
    for b in range(8):
        accumulator_i = sum(values[p] * cosine((b * p) % 16) for p in range(16))
        accumulator_q = -sum(values[p] * sine((b * p) % 16) for p in range(16))
        x_i, clamped_i = rq(accumulator_i, 19, 16)
        x_q, clamped_q = rq(accumulator_q, 19, 16)
        result.append((x_i, x_q))
        saturated |= clamped_i or clamped_q
    return result, saturated


def beam(subband_samples, valid, weights, shift):
    """``subband_samples[e]`` and ``weights[e]`` are (I, Q) pairs of one subband."""
    real = 0
    imaginary = 0
    for e in range(8):
        x_i, x_q = subband_samples[e] if valid[e] else (0, 0)
        w_i, w_q = weights[e]
        real += w_i * x_i - w_q * x_q
        imaginary += w_i * x_q + w_q * x_i
    beam_i, clamped_i = rq(real, 16 + shift, 12)
    beam_q, clamped_q = rq(imaginary, 16 + shift, 12)
    return beam_i, beam_q, clamped_i or clamped_q


def converter_sample_valid(intervals, index):
    if index < 0:
        return False
    return any(join <= index and (loss is None or index < loss) for join, loss in intervals)


def element_frame_valid(sample_valid, frame):
    return all(n >= 0 and sample_valid[n] for n in range(16 * frame - 112, 16 * frame + 16))


def bits_of(value, width):
    value &= 2**width - 1
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def crc32_bzip2(bits):
    register = 0xFFFFFFFF
    for bit in bits:
        top = (register >> 31) & 1
        register = (register << 1) & 0xFFFFFFFF
        if top != bit:
            register ^= 0x04C11DB7
    return register ^ 0xFFFFFFFF


def slot(fields, beams):
    """Eight lists of 96 slot bits.  ``beams[q][b]`` is (I, Q) of beam q, subband b."""
    status = (
        fields["idle"] << 15
        | fields["beam0_saturated"] << 9
        | fields["beam1_saturated"] << 8
        | fields["channel_saturated"] << 7
        | fields.get("switched", 0) << 5
        | fields.get("other_status", 0)
    )
    header = (
        MARKER_BITS
        + bits_of(fields["timestamp"], 48)
        + bits_of(fields["valid_mask"], 8)
        + bits_of(fields["bank"], 1)
        + bits_of(fields["pointing"][0], 7)
        + [0]
        + bits_of(fields["pointing"][1], 7)
        + bits_of(fields["shift"][0], 4)
        + bits_of(fields["shift"][1], 4)
        + bits_of(status, 16)
        + bits_of(fields.get("epoch", 0), 8)
        + [0] * 232
    )
    assert len(header) == 352
    payload = []
    for b in range(8):
        for q in range(2):
            payload += bits_of(beams[q][b][0], 12) + bits_of(beams[q][b][1], 12)
    header += bits_of(crc32_bzip2(payload + header), 32)

    # H[383 - i] is header[i]
    pairs = []
    for k in range(8):
        pairs.append(header[48 * k : 48 * k + 48] + payload[48 * k : 48 * k + 48])
    return pairs


def segment(converter_samples, intervals, delays, configs, weights_i, weights_q, dc_enable, frames, coefficients):
    """Slots of ``frames`` frames of one epoch, as lists of slot bits."""
    samples = 16 * frames
    streams = []
    sample_valid = []
    for e in range(8):
        converter = e // 4
        valid = [converter_sample_valid(intervals[converter], n - delays[e]) for n in range(samples)]
        raw = [converter_samples[e][n - delays[e]] if n - delays[e] >= 0 else 0 for n in range(samples)]
        stream, _ = dc_removal(raw, valid, [dc_enable] * samples)
        streams.append(stream)
        sample_valid.append(valid)

    slots = []
    for f in range(frames):
        bank, pointing, shift = configs[f]
        valid = [element_frame_valid(sample_valid[e], f) for e in range(8)]
        channel_saturated = False
        element_subbands = []
        for e in range(8):
            values, branch_saturated = branch_values(streams[e], coefficients, f)
            result, subband_saturated = subbands(values)
            element_subbands.append(result)
            if valid[e]:
                channel_saturated |= branch_saturated or subband_saturated
        beams = []
        beam_saturated = []
        for q in range(2):
            row = []
            saturated = False
            for b in range(8):
                weights = [
                    (int(weights_i[bank][q][pointing[q]][b][e]), int(weights_q[bank][q][pointing[q]][b][e]))
                    for e in range(8)
                ]
                beam_i, beam_q, clamped = beam([element_subbands[e][b] for e in range(8)], valid, weights, shift[q])
                row.append((beam_i, beam_q))
                saturated |= clamped
            beams.append(row)
            beam_saturated.append(saturated)
        fields = {
            "idle": 0,
            "timestamp": 16 * f,
            "valid_mask": sum(1 << e for e in range(8) if valid[e]),
            "bank": bank,
            "pointing": pointing,
            "shift": shift,
            "beam0_saturated": int(beam_saturated[0]),
            "beam1_saturated": int(beam_saturated[1]),
            "channel_saturated": int(channel_saturated),
        }
        slots.append(slot(fields, beams))
    return slots


# long lists are compared here because the unittest list diff takes minutes on them
def first_difference(actual, expected):
    actual = list(actual)
    expected = list(expected)
    for index, (left, right) in enumerate(zip(actual, expected)):
        if left != right:
            return f"index {index}: {left} != {right}"
    if len(actual) != len(expected):
        return f"lengths {len(actual)} != {len(expected)}"
    return None
