#!/usr/bin/env python3
import sys
import time

import numpy as np

from nadir_model import (FRAME_WORDS, PAYLOAD_FIRST, Receiver, Settings, code_rate,
                         delay_valid_cycles, repetition)
from transmitter import Aperture, FarEnd, aligned_streams, lane_files, make_header

SKEWS = (0, 5, 12, 3)
REPETITION_CHANGES = (1, 1, 2, 4, 1, 4, 2, 1, 1)


class CurrentFrameReceiver(Receiver):
    def entry_frame(self, frame, step, depth_m):
        return frame


def noiseless_run(depth_m, repetitions, receiver_class=Receiver, seed=7):
    rng = np.random.default_rng(seed)
    headers = [make_header(frame, (3 * frame) % 8, count) for frame, count in enumerate(repetitions)]
    far_end = FarEnd(depth_m, headers, rng)
    apertures = [Aperture(amplitude=100, background=20, sigma=0, skew=skew) for skew in SKEWS]
    frames = len(repetitions)
    files, starts = lane_files(far_end, apertures, 10, frames * FRAME_WORDS + 64, rng)
    settings = Settings(depth_m=depth_m, llr_shift=8)
    result = receiver_class(settings).run(aligned_streams(files, starts, frames))
    return far_end, result


def expected_cycles(far_end, count):
    bits = []
    starts = []
    rates = []
    frame = 1
    while len(bits) < count:
        assert frame < len(far_end.headers), "more output cycles than the far end sent"
        entry = far_end.entry_bits(frame)
        header = far_end.header(frame)
        repeat = repetition(header)
        first = len(bits)
        for step in range(0, len(entry), 2 if repeat == 4 else 1):
            if repeat == 1:
                bits += [entry[step, 0:4], entry[step, 4:8]]
            elif repeat == 2:
                bits.append(entry[step, 0:4])
            else:
                bits.append(np.concatenate([entry[step, 0:2], entry[step + 1, 0:2]]))
        starts.append(first)
        rates += [code_rate(header)] * (len(bits) - first)
        frame += 1
    return np.array(bits[:count]), starts, rates[:count]


def decode_errors(far_end, result):
    cycles = result.cycles
    llrs = np.array([cycle[2] for cycle in cycles])
    bits, starts, rates = expected_cycles(far_end, len(cycles))
    errors = int(np.count_nonzero((llrs < 0).astype(int) != bits))
    marked = [index for index, cycle in enumerate(cycles) if cycle[0]]
    errors += len(set(marked) ^ set(index for index in starts if index < len(cycles)))
    errors += sum(1 for cycle, rate in zip(cycles, rates) if cycle[1] != rate)
    return errors


def check_gain_loop(settings):
    samples = np.full((9, 8), 64, dtype=np.int64)
    active = np.ones(9, dtype=bool)
    active[6] = False
    corrected = Receiver(settings).gain_loop(samples, active)
    peaks = corrected.max(axis=1).tolist()
    expected = [64, 64, 64, 65, 66, 67, 64, 64, 64]
    assert peaks == expected, f"corrected peaks {peaks}"


def check_pilot_weight(gain_target):
    rng = np.random.default_rng(3)
    frames = 4
    headers = [make_header(frame, 5, 1) for frame in range(frames)]
    far_end = FarEnd(1, headers, rng)
    apertures = [Aperture(amplitude=30, background=20, sigma=0, skew=skew) for skew in SKEWS]
    files, starts = lane_files(far_end, apertures, 10, frames * FRAME_WORDS + 64, rng)
    settings = Settings(depth_m=1, llr_shift=9, gain_target=gain_target)
    result = Receiver(settings).run(aligned_streams(files, starts, frames))
    assert (result.snr[:, 1:] == 96).all(), f"pilot figures {result.snr.tolist()}"
    assert (result.weights[:, 1] == 16).all() and (result.weights[:, 2:] == 24).all(), \
        f"weights {result.weights.tolist()}"
    values = set(np.array([cycle[2] for cycle in result.cycles]).reshape(-1).tolist())
    assert values == {3, -4, 5, -6}, f"LLR values {sorted(values)}"


def check_delay(depth_m, expected, result):
    assert delay_valid_cycles(depth_m) == expected, f"formula gives {delay_valid_cycles(depth_m)}"
    assert result.frame_start_words, "no frame was delivered"
    for frame, lane_word in result.frame_start_words:
        delay = lane_word - (frame * FRAME_WORDS + PAYLOAD_FIRST + 1)
        assert delay == expected, f"M = {depth_m}, frame {frame}: D = {delay}, not {expected}"


def check_decode(far_end, result):
    assert len(result.frame_start_words) >= 4, "fewer than four frames delivered"
    errors = decode_errors(far_end, result)
    assert errors == 0, f"{errors} decode errors on a noiseless channel"


def check_entry_rule(depth_m, repetitions):
    far_end, result = noiseless_run(depth_m, repetitions, CurrentFrameReceiver)
    errors = decode_errors(far_end, result)
    assert errors > 0, "demapping with the current frame's repetition gave no error"


def main():
    checks = []
    short = (1, 2, 4, 1, 4, 2, 1, 1)
    far_short, result_short = noiseless_run(1, short)
    far_long, result_long = noiseless_run(46, REPETITION_CHANGES)

    checks.append(("gain loop lag and hold", lambda: check_gain_loop(Settings())))
    checks.append(("pilot figure, weights and LLR shift", lambda: check_pilot_weight(50)))
    checks.append(("delay at M = 1", lambda: check_delay(1, 288, result_short)))
    checks.append(("delay at M = 46", lambda: check_delay(46, 12360, result_long)))
    checks.append(("noiseless decode at M = 1", lambda: check_decode(far_short, result_short)))
    checks.append(("noiseless decode at M = 46", lambda: check_decode(far_long, result_long)))
    checks.append(("entry frame repetition rule", lambda: check_entry_rule(46, REPETITION_CHANGES)))

    passed = failed = 0
    for name, check in checks:
        start = time.time()
        try:
            check()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
            continue
        passed += 1
        print(f"ok   {name} ({time.time() - start:.1f} s)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
