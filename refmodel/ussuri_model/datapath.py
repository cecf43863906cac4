import numpy as np

from .arithmetic import (
    BEAM_SHIFT_BASE,
    BEAM_WIDTH,
    BEAMS,
    BRANCH_WIDTH,
    BRANCHES,
    DC_SHIFT,
    DFT_SHIFT,
    FILTER_SHIFT,
    POINTINGS,
    SAMPLE_WIDTH,
    SUBBAND_WIDTH,
    SUBBANDS,
    TAPS,
    TWIDDLE_COSINE,
    TWIDDLE_SINE,
    WEIGHT_WIDTH,
    check_range,
    prototype_coefficients,
    rq,
)


def _per_sample(flag, length, name):
    flag = np.asarray(flag, dtype=bool)
    if flag.ndim == 0:
        return np.full(length, bool(flag))
    if flag.shape != (length,):
        raise ValueError(f"{name} must be a scalar or have one entry per sample")
    return flag


def dc_remove(x, valid, enable, acc0=0):
    x = np.asarray(x, dtype=np.int64)
    if x.ndim != 1:
        raise ValueError("dc_remove takes the samples of one element")
    check_range("converter sample", x, SAMPLE_WIDTH)
    valid = _per_sample(valid, x.size, "valid")
    enable = _per_sample(enable, x.size, "enable")

    y = [0] * x.size
    accumulator = int(acc0)
    for n, (sample, sample_valid, removal) in enumerate(zip(x.tolist(), valid.tolist(), enable.tolist())):
        if not sample_valid:
            continue
        if not removal:
            y[n] = sample
            continue
        full = sample - (accumulator >> DC_SHIFT)
        y[n] = -2048 if full < -2048 else 2047 if full > 2047 else full
        accumulator += full
    return np.array(y, dtype=np.int64), accumulator


def polyphase(y, coefficients=None):
    y = np.asarray(y, dtype=np.int64)
    single = y.ndim == 1
    if single:
        y = y[:, None]
    if y.shape[0] % BRANCHES:
        raise ValueError("the stream must hold whole frames of 16 samples")
    check_range("element stream", y, SAMPLE_WIDTH)
    if coefficients is None:
        coefficients = prototype_coefficients()
    coefficients = np.asarray(coefficients, dtype=np.int64)

    frames = y.shape[0] // BRANCHES
    history = np.zeros(((TAPS - 1) * BRANCHES, y.shape[1]), dtype=np.int64)
    blocks = np.concatenate([history, y]).reshape(frames + TAPS - 1, BRANCHES, y.shape[1])

    # block f + 7 - k holds y[16(f-k) + p], which meets h[16(7-k) + p]
    taps = coefficients.reshape(TAPS, BRANCHES)
    accumulator = np.zeros((frames, BRANCHES, y.shape[1]), dtype=np.int64)
    for k in range(TAPS):
        accumulator += taps[TAPS - 1 - k][None, :, None] * blocks[TAPS - 1 - k : TAPS - 1 - k + frames]

    u, clamped = rq(accumulator, FILTER_SHIFT, BRANCH_WIDTH)
    saturated = clamped.any(axis=1)
    if single:
        return u[:, :, 0], saturated[:, 0]
    return u, saturated


def real_dft(u):
    u = np.asarray(u, dtype=np.int64)
    single = u.ndim == 2
    if single:
        u = u[:, :, None]
    check_range("branch value", u, BRANCH_WIDTH)

    index = (np.arange(SUBBANDS)[:, None] * np.arange(BRANCHES)[None, :]) % BRANCHES
    cosine = TWIDDLE_COSINE[index]
    sine = TWIDDLE_SINE[index]
    accumulator_i = np.einsum("bp,fpe->fbe", cosine, u)
    accumulator_q = -np.einsum("bp,fpe->fbe", sine, u)

    x_i, clamped_i = rq(accumulator_i, DFT_SHIFT, SUBBAND_WIDTH)
    x_q, clamped_q = rq(accumulator_q, DFT_SHIFT, SUBBAND_WIDTH)
    saturated = (clamped_i | clamped_q).any(axis=1)
    if single:
        return x_i[:, :, 0], x_q[:, :, 0], saturated[:, 0]
    return x_i, x_q, saturated


def _per_frame(value, frames, shape, name):
    value = np.asarray(value, dtype=np.int64)
    if value.shape == shape:
        return np.broadcast_to(value, (frames,) + shape)
    if value.shape != (frames,) + shape:
        raise ValueError(f"{name} must have shape {shape} or {(frames,) + shape}")
    return value


def beamform(x_i, x_q, element_valid, weights_i, weights_q, bank, pointing, shift):
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    frames = x_i.shape[0]
    check_range("subband", x_i, SUBBAND_WIDTH)
    check_range("subband", x_q, SUBBAND_WIDTH)
    weights_i = np.asarray(weights_i, dtype=np.int64)
    weights_q = np.asarray(weights_q, dtype=np.int64)
    check_range("weight", weights_i, WEIGHT_WIDTH)
    check_range("weight", weights_q, WEIGHT_WIDTH)

    element_valid = _per_frame(np.asarray(element_valid, dtype=bool), frames, (x_i.shape[2],), "element_valid")
    bank = _per_frame(bank, frames, (), "bank")
    pointing = _per_frame(pointing, frames, (BEAMS,), "pointing")
    shift = _per_frame(shift, frames, (BEAMS,), "shift")
    if bank.min(initial=0) < 0 or bank.max(initial=0) > 1:
        raise ValueError("bank must be 0 or 1")
    if pointing.min(initial=0) < 0 or pointing.max(initial=0) >= POINTINGS:
        raise ValueError("pointing must be 0 to 127")
    if shift.min(initial=0) < 0 or shift.max(initial=0) > 15:
        raise ValueError("shift must be 0 to 15")

    muted_i = np.where(element_valid[:, None, :], x_i, 0)
    muted_q = np.where(element_valid[:, None, :], x_q, 0)

    beam = np.arange(BEAMS)[None, :]
    selected_i = weights_i[bank[:, None], beam, pointing]
    selected_q = weights_q[bank[:, None], beam, pointing]

    real = np.einsum("fqbe,fbe->fqb", selected_i, muted_i) - np.einsum("fqbe,fbe->fqb", selected_q, muted_q)
    imaginary = np.einsum("fqbe,fbe->fqb", selected_i, muted_q) + np.einsum("fqbe,fbe->fqb", selected_q, muted_i)

    beam_i = np.empty_like(real)
    beam_q = np.empty_like(imaginary)
    saturated = np.zeros((frames, BEAMS), dtype=bool)
    for frame_shift in np.unique(shift):
        for q in range(BEAMS):
            rows = shift[:, q] == frame_shift
            total_shift = BEAM_SHIFT_BASE + int(frame_shift)
            beam_i[rows, q], clamped_i = rq(real[rows, q], total_shift, BEAM_WIDTH)
            beam_q[rows, q], clamped_q = rq(imaginary[rows, q], total_shift, BEAM_WIDTH)
            saturated[rows, q] = (clamped_i | clamped_q).any(axis=1)
    return beam_i, beam_q, saturated
