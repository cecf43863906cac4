from pathlib import Path

import numpy as np

from .arithmetic import (
    BANKS,
    BEAMS,
    BRANCHES,
    ELEMENTS,
    POINTINGS,
    PROTOTYPE_LENGTH,
    SAMPLE_WIDTH,
    SUBBANDS,
    WEIGHT_WIDTH,
    prototype_coefficients,
    signed_limits,
    to_unsigned,
)

SAMPLE_RATE = 100e6
ELEMENT_SPACING = 1.0


def quantize(values, width=SAMPLE_WIDTH):
    low, high = signed_limits(width)
    return np.clip(np.rint(values), low, high).astype(np.int64)


def subband_frequency(subband, offset=0.0):
    """Frequency in cycles per sample of subband ``subband``'s centre plus ``offset`` Hz."""
    return subband / BRANCHES + offset / SAMPLE_RATE


def pointing_delay(pointing, spacing=ELEMENT_SPACING):
    """Delay between neighbouring elements, in samples, for a plane wave from ``pointing``."""
    return spacing * (pointing - POINTINGS // 2) / (POINTINGS // 2)


def tone(samples, frequency, amplitude=2047.0, phase=0.0, delay=0.0, first_index=0):
    index = np.arange(first_index, first_index + samples, dtype=np.float64)
    return quantize(amplitude * np.cos(2 * np.pi * frequency * (index - delay) + phase))


def plane_wave(samples, frequency, pointing, amplitude=2047.0, phase=0.0, first_index=0, spacing=ELEMENT_SPACING):
    """Tone arriving from ``pointing`` on the uniform linear array, shape ``[element, sample]``."""
    delay = pointing_delay(pointing, spacing)
    return np.stack(
        [tone(samples, frequency, amplitude, phase, element * delay, first_index) for element in range(ELEMENTS)]
    )


def band_limited_noise(samples, seed, rms=400.0, low=0.0, high=0.5, elements=ELEMENTS):
    """Gaussian noise limited to ``low`` to ``high`` cycles per sample, shape ``[element, sample]``."""
    generator = np.random.Generator(np.random.PCG64(seed))
    white = generator.standard_normal((elements, samples))
    spectrum = np.fft.rfft(white, axis=1)
    frequency = np.fft.rfftfreq(samples)
    spectrum[:, (frequency < low) | (frequency > high)] = 0
    shaped = np.fft.irfft(spectrum, n=samples, axis=1)
    power = np.sqrt(np.mean(shaped**2, axis=1, keepdims=True))
    return quantize(shaped / np.where(power > 0, power, 1.0) * rms)


def ramp(samples, first_index=0, start=0, elements=ELEMENTS):
    """Counting pattern, sample ``n`` carries ``start + n`` modulo 4096 as a signed 12-bit value."""
    count = (start + np.arange(first_index, first_index + samples)) % (1 << SAMPLE_WIDTH)
    values = np.where(count >= 1 << (SAMPLE_WIDTH - 1), count - (1 << SAMPLE_WIDTH), count)
    return np.tile(values.astype(np.int64), (elements, 1))


def channel_overload(samples, frame, element, align_delay=0, first_index=0, coefficients=None):
    """Samples ``[element, sample]`` that drive bin 0 of ``element`` into saturation in ``frame``.

    The window of the frame carries full scale with the sign of the coefficient
    it meets, and every other sample is zero.  This holds with DC removal
    disabled, and with it enabled when the preceding samples are quiet.
    """
    if coefficients is None:
        coefficients = prototype_coefficients()
    values = np.zeros((ELEMENTS, samples), dtype=np.int64)
    for position, coefficient in enumerate(coefficients):
        column = BRANCHES * frame - (PROTOTYPE_LENGTH - BRANCHES) + position - align_delay - first_index
        if 0 <= column < samples:
            values[element, column] = 2047 if coefficient >= 0 else -2048
    return values


def steering_weights(amplitude=8192.0, spacing=ELEMENT_SPACING):
    """Quantized conjugate steering vectors, ``(weights_i, weights_q)`` of shape ``[pointing, subband, element]``.

    Subband ``b`` of element ``e`` under a plane wave from pointing ``p`` has
    phase ``-2 pi (b / 16) e delay(p)``, so the weight carries the opposite phase.
    """
    pointing = np.arange(POINTINGS)[:, None, None]
    subband = np.arange(SUBBANDS)[None, :, None]
    element = np.arange(ELEMENTS)[None, None, :]
    angle = 2 * np.pi * (subband / BRANCHES) * element * pointing_delay(pointing, spacing)
    return quantize(amplitude * np.cos(angle), WEIGHT_WIDTH), quantize(amplitude * np.sin(angle), WEIGHT_WIDTH)


def random_weights(seed, amplitude=None):
    """Uniform random weights, ``(weights_i, weights_q)`` of shape ``[bank, beam, pointing, subband, element]``."""
    low, high = signed_limits(WEIGHT_WIDTH)
    if amplitude is not None:
        low, high = -int(amplitude), int(amplitude)
    generator = np.random.Generator(np.random.PCG64(seed))
    shape = (BANKS, BEAMS, POINTINGS, SUBBANDS, ELEMENTS)
    return (
        generator.integers(low, high, size=shape, endpoint=True, dtype=np.int64),
        generator.integers(low, high, size=shape, endpoint=True, dtype=np.int64),
    )


def weight_table(seed, steering_banks=(0,), amplitude=8192.0, random_amplitude=None):
    """Full table: steering vectors in ``steering_banks`` for both beams, random weights elsewhere."""
    weights_i, weights_q = random_weights(seed, random_amplitude)
    steering_i, steering_q = steering_weights(amplitude)
    for bank in steering_banks:
        weights_i[bank, :] = steering_i
        weights_q[bank, :] = steering_q
    return weights_i, weights_q


def weight_words(weights_i, weights_q):
    """Weight writes as ``(WEIGHT_ADDRESS, WEIGHT_I, WEIGHT_Q)`` register values in address order."""
    writes = []
    for bank, beam, pointing, subband, element in np.ndindex(np.shape(weights_i)):
        address = element | subband << 3 | pointing << 6 | beam << 13 | bank << 14
        writes.append(
            (
                address,
                to_unsigned(weights_i[bank, beam, pointing, subband, element], WEIGHT_WIDTH),
                to_unsigned(weights_q[bank, beam, pointing, subband, element], WEIGHT_WIDTH),
            )
        )
    return writes


def write_memory(path, values, width):
    """Write values as two's complement hexadecimal, one per line, for ``$readmemh``."""
    digits = (width + 3) // 4
    lines = [f"{to_unsigned(value, width):0{digits}x}" for value in np.ravel(values)]
    Path(path).write_text("\n".join(lines) + "\n")
