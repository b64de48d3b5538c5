import dataclasses

import numpy as np

from nadir_model import (BRANCHES, FRAME_WORDS, HEADER_COPIES, HEADER_FIRST, MARKER_END,
                         PATTERN, PAYLOAD_FIRST, PAYLOAD_STEPS, pack_words, repetition)

HISTORY_FRAMES = 5


def make_header(frame, rate, repetition_count):
    code = {1: 0, 2: 1, 4: 2}[repetition_count]
    return (frame % 8) << 5 | (rate & 7) << 2 | code


@dataclasses.dataclass
class Aperture:
    amplitude: float
    background: float
    sigma: float
    skew: int = 0
    profile: object = None
    marker_errors: dict = None

    def factor(self, words):
        index = np.arange(words)
        if self.profile is None:
            return np.ones(words)
        return np.asarray(self.profile(index), dtype=float)

    # marker_errors maps a frame to the pattern symbols sent wrong in it, each moved by 1 to 3
    def sent_symbols(self, symbols, rng):
        if not self.marker_errors:
            return symbols
        symbols = symbols.copy()
        for frame, indices in self.marker_errors.items():
            indices = np.asarray(indices)
            words = frame * FRAME_WORDS + indices // 2
            columns = indices % 2
            offsets = rng.integers(1, 4, size=len(indices))
            symbols[words, columns] = (symbols[words, columns] + offsets) % 4
        return symbols


class FarEnd:
    def __init__(self, depth_m, headers, rng):
        self.depth_m = depth_m
        self.headers = list(headers)
        self.rng = rng
        total = HISTORY_FRAMES + len(self.headers) + 1
        self.code_bits = rng.integers(0, 2, size=(total, PAYLOAD_STEPS, 8))
        self.entry_symbols = np.zeros((total, PAYLOAD_STEPS, 4), dtype=np.int64)
        for index in range(total):
            count = repetition(self.header(index - HISTORY_FRAMES))
            unique = 4 // count
            self.code_bits[index, :, 2 * unique:] = -1
            bits = self.code_bits[index, :, :2 * unique].reshape(PAYLOAD_STEPS, unique, 2)
            values = 2 * bits[..., 0] + bits[..., 1]
            self.entry_symbols[index] = np.repeat(values, count, axis=1)

    def header(self, frame):
        if frame < 0 or frame >= len(self.headers):
            return make_header(frame, 0, 1)
        return self.headers[frame]

    def entry_bits(self, frame):
        return self.code_bits[frame + HISTORY_FRAMES]

    def frame_symbols(self, frame):
        symbols = np.zeros((FRAME_WORDS, 2), dtype=np.int64)
        symbols[:MARKER_END + 1] = PATTERN.reshape(-1, 2)

        header = self.header(frame)
        for copy in range(HEADER_COPIES):
            word = HEADER_FIRST + 2 * copy
            symbols[word] = [(header >> 6) & 3, (header >> 4) & 3]
            symbols[word + 1] = [(header >> 2) & 3, header & 3]

        # branch j sends the word that entered 12jM steps earlier, with its own repetition
        step = np.arange(PAYLOAD_STEPS)
        entry = frame * PAYLOAD_STEPS + step - BRANCHES * (step % BRANCHES) * self.depth_m
        entry_frame = entry // PAYLOAD_STEPS
        entry_step = entry % PAYLOAD_STEPS
        if entry_frame.min() < -HISTORY_FRAMES:
            raise ValueError("interleaver history too short for this depth")
        pairs = self.entry_symbols[entry_frame + HISTORY_FRAMES, entry_step]
        symbols[PAYLOAD_FIRST:] = pairs.reshape(-1, 2)
        return symbols

    def symbol_stream(self, words):
        frames = -(-words // FRAME_WORDS)
        stream = np.concatenate([self.frame_symbols(frame) for frame in range(frames)])
        return stream[:words]


def slot_samples(symbols, amplitude, background, sigma, rng):
    words = len(symbols)
    pulses = np.zeros((words, 8))
    rows = np.arange(words)
    pulses[rows, symbols[:, 0]] = 1.0
    pulses[rows, 4 + symbols[:, 1]] = 1.0
    level = background + amplitude[:, None] * pulses
    if sigma > 0:
        level = level + rng.normal(0.0, sigma, size=level.shape)
    return np.clip(np.rint(level), 0, 255).astype(np.int64)


def lane_files(far_end, apertures, lead, file_words, rng):
    earliest = min(aperture.skew for aperture in apertures)
    starts = [lead + aperture.skew - earliest for aperture in apertures]
    symbols = far_end.symbol_stream(file_words)
    files = []
    for aperture, start in zip(apertures, starts):
        idle = slot_samples(np.zeros((start, 2), dtype=np.int64), np.zeros(start),
                            aperture.background, aperture.sigma, rng)
        length = file_words - start
        amplitude = aperture.amplitude * aperture.factor(length)
        sent = aperture.sent_symbols(symbols, rng)
        data = slot_samples(sent[:length], amplitude, aperture.background,
                            aperture.sigma, rng)
        files.append(pack_words(np.concatenate([idle, data])))
    return np.stack(files), starts


def aligned_streams(files, starts, frames):
    words = frames * FRAME_WORDS
    return np.stack([lane[start:start + words] for lane, start in zip(files, starts)])
