from dataclasses import dataclass

import numpy as np

from .arithmetic import BRANCHES, ELEMENTS, SAMPLE_WIDTH, check_range
from .datapath import beamform, dc_remove, polyphase, real_dft
from .frame import FrameHeader, encode_frame
from .validity import element_sample_valid, window_valid


@dataclass(frozen=True)
class FrameConfig:
    bank: int = 0
    pointing: tuple = (0, 0)
    shift: tuple = (4, 4)
    switched: bool = False


@dataclass
class SegmentResult:
    headers: list
    beam_i: np.ndarray
    beam_q: np.ndarray
    beam_saturated: np.ndarray
    pairs: list
    element_valid: np.ndarray
    sample_valid: np.ndarray
    stream: np.ndarray
    branches: np.ndarray
    subband_i: np.ndarray
    subband_q: np.ndarray
    channel_saturated: np.ndarray
    dc_accumulator: list

    @property
    def frames(self):
        return len(self.headers)

    def beams(self, frame):
        return self.beam_i[frame], self.beam_q[frame]


def _frame_configs(frame_config, frames):
    if isinstance(frame_config, FrameConfig):
        return [frame_config] * frames
    if isinstance(frame_config, tuple) and len(frame_config) == 3 and not isinstance(frame_config[0], (tuple, FrameConfig)):
        return [FrameConfig(frame_config[0], tuple(frame_config[1]), tuple(frame_config[2]))] * frames
    configs = [
        item if isinstance(item, FrameConfig) else FrameConfig(item[0], tuple(item[1]), tuple(item[2]))
        for item in frame_config
    ]
    if len(configs) < frames:
        raise ValueError(f"{len(configs)} frame configurations for {frames} frames")
    return configs[:frames]


def run_segment(
    converter_samples,
    converter_validity,
    align_delay,
    frame_config,
    weights,
    dc_enable=True,
    first_index=0,
    frames=None,
    epoch=0,
):
    converter_samples = np.asarray(converter_samples, dtype=np.int64)
    if converter_samples.ndim != 2 or converter_samples.shape[0] != ELEMENTS:
        raise ValueError("converter samples must have shape [element 8, sample]")
    check_range("converter sample", converter_samples, SAMPLE_WIDTH)
    if first_index > 0:
        raise ValueError("the converter samples must start at sample index 0 or before")
    if len(converter_validity) != 2:
        raise ValueError("give the validity of converters A and B")

    available = (first_index + converter_samples.shape[1]) // BRANCHES
    if frames is None:
        frames = available if isinstance(frame_config, (FrameConfig, tuple)) else min(available, len(frame_config))
    if frames > available:
        raise ValueError(f"{frames} frames need converter samples up to index {frames * BRANCHES - 1}")
    configs = _frame_configs(frame_config, frames)
    samples = frames * BRANCHES

    # alignment delay
    sample_valid = element_sample_valid(converter_validity, align_delay, samples, first_index)
    aligned = np.zeros((samples, ELEMENTS), dtype=np.int64)
    for element in range(ELEMENTS):
        delay = int(align_delay[element])
        source = np.arange(samples) - delay - first_index
        inside = source >= 0
        aligned[inside, element] = converter_samples[element, source[inside]]

    # dc removal
    enable = np.asarray(dc_enable, dtype=bool)
    if enable.ndim == 1:
        enable = enable[:samples]
    stream = np.zeros_like(aligned)
    accumulators = []
    for element in range(ELEMENTS):
        stream[:, element], accumulator = dc_remove(aligned[:, element], sample_valid[:, element], enable)
        accumulators.append(accumulator)

    # channelizer
    branches, branch_saturated = polyphase(stream)
    subband_i, subband_q, subband_saturated = real_dft(branches)
    element_valid = window_valid(sample_valid)
    channel_saturated = ((branch_saturated | subband_saturated) & element_valid).any(axis=1)

    # beams
    bank = np.array([config.bank for config in configs], dtype=np.int64)
    pointing = np.array([config.pointing for config in configs], dtype=np.int64).reshape(frames, 2)
    shift = np.array([config.shift for config in configs], dtype=np.int64).reshape(frames, 2)
    weights_i, weights_q = weights
    beam_i, beam_q, beam_saturated = beamform(
        subband_i, subband_q, element_valid, weights_i, weights_q, bank, pointing, shift
    )

    # frames
    headers = []
    pairs = []
    mask_weights = 1 << np.arange(ELEMENTS)
    for frame, config in enumerate(configs):
        header = FrameHeader(
            timestamp=frame * BRANCHES,
            element_valid=int((element_valid[frame] * mask_weights).sum()),
            bank=int(config.bank),
            pointing=tuple(int(value) for value in config.pointing),
            shift=tuple(int(value) for value in config.shift),
            epoch=int(epoch),
            switched=bool(config.switched),
            beam0_saturated=bool(beam_saturated[frame, 0]),
            beam1_saturated=bool(beam_saturated[frame, 1]),
            channel_saturated=bool(channel_saturated[frame]),
        )
        headers.append(header)
        pairs.append(encode_frame(header, (beam_i[frame], beam_q[frame])))

    return SegmentResult(
        headers=headers,
        beam_i=beam_i,
        beam_q=beam_q,
        beam_saturated=beam_saturated,
        pairs=pairs,
        element_valid=element_valid,
        sample_valid=sample_valid,
        stream=stream,
        branches=branches,
        subband_i=subband_i,
        subband_q=subband_q,
        channel_saturated=channel_saturated,
        dc_accumulator=accumulators,
    )
