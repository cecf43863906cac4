import numpy as np

from .arithmetic import BRANCHES, ELEMENTS, ELEMENTS_PER_CONVERTER, WINDOW_SAMPLES


def converter_of(element):
    return element // ELEMENTS_PER_CONVERTER


def converter_valid_samples(validity, samples, first_index=0):
    """Validity of converter samples ``first_index`` to ``first_index + samples - 1``.

    ``validity`` is True, False, one ``(join, loss)`` interval, a list of such
    intervals, or a boolean array with one entry per sample starting at
    ``first_index`` (entries past ``samples`` are ignored).  ``loss`` of None
    means the interval never ends.
    """
    index = np.arange(first_index, first_index + samples)
    if isinstance(validity, (bool, np.bool_)):
        valid = np.full(samples, bool(validity))
    elif isinstance(validity, np.ndarray):
        if validity.ndim != 1 or validity.size < samples:
            raise ValueError("a validity array needs one entry per converter sample")
        valid = validity[:samples].astype(bool)
    else:
        intervals = [validity] if isinstance(validity, tuple) else list(validity)
        valid = np.zeros(samples, dtype=bool)
        for join, loss in intervals:
            end = index[-1] + 1 if loss is None else loss
            valid |= (index >= join) & (index < end)
    valid &= index >= 0
    return valid


def element_sample_valid(converter_validity, align_delay, samples, first_index=0):
    """Per-sample validity ``[sample, element]`` of element samples 0 to ``samples - 1``."""
    converter_validity = list(converter_validity)
    length = samples - first_index
    converter_valid = [converter_valid_samples(validity, length, first_index) for validity in converter_validity]

    valid = np.zeros((samples, ELEMENTS), dtype=bool)
    index = np.arange(samples)
    for element in range(ELEMENTS):
        delay = int(align_delay[element])
        if not 0 <= delay <= 15:
            raise ValueError("alignment delay must be 0 to 15")
        source = index - delay
        inside = source >= 0
        valid[inside, element] = converter_valid[converter_of(element)][source[inside] - first_index]
    return valid


def window_valid(sample_valid):
    """Element validity ``[frame, element]``: all 128 samples of the frame's window valid."""
    sample_valid = np.asarray(sample_valid, dtype=bool)
    frames = sample_valid.shape[0] // BRANCHES
    invalid = np.concatenate(
        [np.ones((WINDOW_SAMPLES - BRANCHES, sample_valid.shape[1]), dtype=np.int64), (~sample_valid).astype(np.int64)]
    )
    running = np.concatenate([np.zeros((1, invalid.shape[1]), dtype=np.int64), np.cumsum(invalid, axis=0)])
    last = np.arange(frames) * BRANCHES + WINDOW_SAMPLES
    return (running[last] - running[last - WINDOW_SAMPLES]) == 0

