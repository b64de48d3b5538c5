#!/usr/bin/env python3
import sys
import time

import numpy as np

from nadir_model import (FRAME_WORDS, HEADER_FIRST, HELD_LAG_LIMIT, PAYLOAD_FIRST, BridgeExpired, ModelError,
                         Receiver, ReportSlot, Settings, code_rate, delay_valid_cycles, repetition)
from transmitter import Aperture, FarEnd, aligned_streams, lane_files, make_header

SKEWS = (0, 4, 12, 3)
REPETITION_CHANGES = (1, 1, 2, 4, 1, 4, 2, 1, 1)


class CurrentFrameReceiver(Receiver):
    def entry_frame(self, frame, step, depth_m):
        return frame


class SkipReleaseReceiver(Receiver):
    def delivers(self, frame):
        return frame > 0


def noiseless_run(depth_m, repetitions, receiver_class=Receiver, seed=7, skews=SKEWS, profiles=None, lane_resets=()):
    rng = np.random.default_rng(seed)
    headers = [make_header(frame, (3 * frame) % 8, count) for frame, count in enumerate(repetitions)]
    far_end = FarEnd(depth_m, headers, rng)
    profiles = profiles or [None] * len(skews)
    apertures = [Aperture(amplitude=100, background=20, sigma=0, skew=skew, profile=profile)
                 for skew, profile in zip(skews, profiles)]
    frames = len(repetitions)
    files, starts = lane_files(far_end, apertures, 10, frames * FRAME_WORDS + 64, rng)
    settings = Settings(depth_m=depth_m, llr_shift=8)
    result = receiver_class(settings).run(aligned_streams(files, starts, frames), skews, lane_resets=lane_resets)
    return far_end, result


def expected_cycles(far_end, count):
    bits = []
    starts = []
    rates = []
    frame = 0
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
    result = Receiver(settings).run(aligned_streams(files, starts, frames), SKEWS)
    assert (result.snr[:, 1:] == 96).all(), f"pilot figures {result.snr.tolist()}"
    assert (result.weights[:, 1] == 16).all() and (result.weights[:, 2:] == 24).all(), \
        f"weights {result.weights.tolist()}"

    # frame 0 is received on three lanes at the default weight, frame 1 on four, and measured
    # weights apply from frame 2, while each entry frame spans two received frames at M = 1
    starts = [index for index, cycle in enumerate(result.cycles) if cycle[0]]
    expected = [{2, -3, 3, -4}, {3, -4, 5, -6}, {5, -6}]
    for frame, values in enumerate(expected):
        seen = set(np.array([cycle[2] for cycle in result.cycles[starts[frame]:starts[frame + 1]]])
                   .reshape(-1).tolist())
        assert seen == values, f"frame {frame} LLR values {sorted(seen)}, not {sorted(values)}"


def check_delay(depth_m, expected, result):
    assert delay_valid_cycles(depth_m) == expected, f"formula gives {delay_valid_cycles(depth_m)}"
    assert result.frame_start_words, "no frame was delivered"
    for frame, lane_word in result.frame_start_words:
        delay = lane_word - (frame * FRAME_WORDS + PAYLOAD_FIRST + 1)
        assert delay == expected, f"M = {depth_m}, frame {frame}: D = {delay}, not {expected}"


def check_decode(far_end, result):
    assert len(result.frame_start_words) >= 4, "fewer than four frames delivered"
    first = result.frame_start_words[0][0]
    assert first == 0, f"first delivered frame {first}, not the release frame 0"
    errors = decode_errors(far_end, result)
    assert errors == 0, f"{errors} decode errors on a noiseless channel"


def check_entry_rule(depth_m, repetitions):
    far_end, result = noiseless_run(depth_m, repetitions, CurrentFrameReceiver)
    errors = decode_errors(far_end, result)
    assert errors > 0, "demapping with the current frame's repetition gave no error"


def check_release_activation(result):
    active = result.active
    for lane, skew in enumerate(SKEWS):
        first = int(np.argmax(active[lane]))
        expected = HEADER_FIRST if skew - SKEWS[0] <= HELD_LAG_LIMIT else FRAME_WORDS
        assert first == expected, f"lane {lane} with lag {skew - SKEWS[0]} active from word {first}, not {expected}"
        assert active[lane, first:].all(), f"lane {lane} inactive after its activation"
    assert (result.weights[:, :2] == Settings().default_weight).all(), f"weights {result.weights.tolist()}"


def check_release_delivery(depth_m, repetitions):
    far_end, result = noiseless_run(depth_m, repetitions, SkipReleaseReceiver)
    assert decode_errors(far_end, result) > 0, "a model that skips the release frame gave no error"


def check_timing_dependent_lag():
    for lag in range(5, 10):
        try:
            noiseless_run(1, (1, 1), skews=(0, lag, 0, 0))
        except ModelError:
            continue
        raise AssertionError(f"a lag of {lag} words was accepted")


def check_reports(result):
    frames = result.snr.shape[1]
    assert result.report_frames == list(range(1, frames)), f"reports for frames {result.report_frames}"


def check_report_slot():
    slot = ReportSlot()
    slot.cycle(queued=(1, 0, 0xF))
    assert slot.held == 0x8F, "a report into an empty slot carries no lost flag"
    slot.cycle(queued=(1, 1, 0xE))
    assert slot.held == 0xDE, "a report that replaces a held one carries the lost flag"
    slot.cycle(queued=(1, 1, 0xC))
    assert slot.held == 0xDC, "a second replacement carries the lost flag"
    started = slot.cycle(queued=(1, 0, 0xF), start=True)
    assert started == 0xDC and slot.held == 0x8F, "a report queued as the held one starts loses nothing"
    slot.reset()
    slot.cycle(queued=(1, 0, 0xF))
    assert slot.held == 0x8F, "nothing carries over a reset"


def check_marker_drop():
    dark = lambda index: np.where(index >= 2 * FRAME_WORDS, 0.0, 1.0)
    far_end, result = noiseless_run(1, (1,) * 7, profiles=[None, None, dark, None])
    drop = 5 * FRAME_WORDS + PAYLOAD_FIRST
    active = result.active[2]
    assert active[drop - 1] and not active[drop:].any(), \
        f"lane 2 inactive from word {int(np.argmin(active[FRAME_WORDS:])) + FRAME_WORDS}, not {drop}"


# Lane 1, which lags by 4 words, is reset in frame 2 by a pulse at pos 17 and by resets of 19 to 188
# words from pos 45 to 55. After each of them the first marker that it receives whole is that of frame 3,
# so it rejoins there and is active from frame 4.
def check_lane_reset_in_marker(result):
    base = 2 * FRAME_WORDS
    receiver = Receiver(Settings(depth_m=1, llr_shift=8))
    spans = [(17, 17)] + [(first, first + length) for first in range(45, 56) for length in (19, 188)]
    for first, last in spans:
        active = receiver.activity(result.lane_matches, SKEWS, [(1, base + first, base + last)])[1]
        back = int(np.argmax(active[base + first:])) + base + first
        assert active[base + first - 1] and back == 4 * FRAME_WORDS and active[back:].all(), \
            f"reset over pos {first} to {last} of frame 2: lane 1 active again from word {back}, not {4 * FRAME_WORDS}"


# every lane is reset from pos 1000 of frame 3, for 2000 words (20 us) unless given
def fade_resets(length=2000, stagger=0, lanes=range(4)):
    first = 3 * FRAME_WORDS + 1000
    return [(lane, first + lane * stagger, first + lane * stagger + length - 1) for lane in lanes]


def compare_bridge(depth_m, lane_resets, skews=SKEWS):
    repetitions = (1,) * 8
    _, clean = noiseless_run(depth_m, repetitions, skews=skews)
    _, faded = noiseless_run(depth_m, repetitions, skews=skews, lane_resets=lane_resets)
    assert faded.frame_start_words == clean.frame_start_words, "frame starts moved across the bridge"
    assert len(faded.cycles) == len(clean.cycles), f"{len(faded.cycles)} output cycles, not {len(clean.cycles)}"
    erased = 0
    for index, (seen, expected) in enumerate(zip(faded.cycles, clean.cycles)):
        if seen[2] != expected[2]:
            assert not any(seen[2]), f"cycle {index} carries {seen[2]}, neither the clean LLRs nor erasures"
            erased += 1
    assert erased > 0, "the fade left no erased output cycle"
    return clean, faded


def first_active(result):
    return [int(np.argmax(result.active[lane, FRAME_WORDS:])) + FRAME_WORDS for lane in range(4)]


# the lanes return for frame 4's marker, and lane 2, which lags by 12 words, joins after that release
def check_bridge_release(depth_m, stagger):
    clean, faded = compare_bridge(depth_m, fade_resets(stagger=stagger))
    assert faded.headers == clean.headers, "a header was lost although every frame has an active lane at pos 63"
    release = 4 * FRAME_WORDS + HEADER_FIRST
    after = [release, release, 5 * FRAME_WORDS, release]
    last_drop = 3 * FRAME_WORDS + 1000 + 3 * stagger
    assert not faded.active[:, last_drop:release].any(), "a lane is active in the bridge"
    starts = [int(np.argmax(faded.active[lane, last_drop:])) + last_drop for lane in range(4)]
    assert starts == after, f"lanes active again from {starts}, not {after}"


# a fade over frame 4's marker leaves frame 4 bridged: its header is kept and its entry frame erased
def check_bridged_frame():
    clean, faded = compare_bridge(1, fade_resets(length=6000))
    assert faded.headers[4] == faded.headers[3] != clean.headers[4], "the bridged frame's header was not kept"
    assert not faded.active[:, 4 * FRAME_WORDS:5 * FRAME_WORDS + HEADER_FIRST].any(), "a lane active in the bridge"


# lane 0 stays in reset for frame 4, so lane 1 takes the reference: lane 3 leads it by a word and is held,
# lane 2 lags it by 10 and joins later, and lane 0 joins against lane 1 at frame 5
def check_bridge_reference():
    skews = (0, 2, 12, 1)
    lane_resets = fade_resets(lanes=(1, 2, 3)) + [(0, 3 * FRAME_WORDS + 1000, 4 * FRAME_WORDS + 100)]
    _, faded = compare_bridge(1, lane_resets, skews)
    release = 4 * FRAME_WORDS + HEADER_FIRST
    after = [6 * FRAME_WORDS, release, 5 * FRAME_WORDS, release]
    starts = [int(np.argmax(faded.active[lane, 3 * FRAME_WORDS + 1000:])) + 3 * FRAME_WORDS + 1000
              for lane in range(4)]
    assert starts == after, f"lanes active again from {starts}, not {after}"


def check_bridge_limit():
    try:
        noiseless_run(1, (1,) * 8, lane_resets=fade_resets(length=3 * FRAME_WORDS))
    except BridgeExpired as error:
        assert error.word == 6 * FRAME_WORDS + 63, f"full search after word {error.word}"
        return
    raise AssertionError("a fade over three markers was bridged")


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
    checks.append(("activation at the release", lambda: check_release_activation(result_short)))
    checks.append(("release frame delivered", lambda: check_release_delivery(1, short)))
    checks.append(("lags of 5 to 9 words rejected", check_timing_dependent_lag))
    checks.append(("SNR reports only with a complete pilot", lambda: check_reports(result_short)))
    checks.append(("SNR report slot and its lost flag", check_report_slot))
    checks.append(("drop at pos 64 after four misses", check_marker_drop))
    checks.append(("lane reset in a marker", lambda: check_lane_reset_in_marker(result_short)))
    checks.append(("fade bridge at M = 46", lambda: check_bridge_release(46, 0)))
    checks.append(("fade bridge, lanes dropping in turn", lambda: check_bridge_release(1, 300)))
    checks.append(("bridged frame erased", check_bridged_frame))
    checks.append(("bridge released by another lane", check_bridge_reference))
    checks.append(("fade bridge limit", check_bridge_limit))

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
