#!/usr/bin/env python3
import dataclasses
import math
import pathlib
import sys

import numpy as np

from nadir_model import (FRAME_WORDS, HEADER_FIRST, HELD_LAG_LIMIT, LANES, LATE_JOIN_LAG, MARKER_END,
                         PATTERN, PATTERN_LENGTH, PAYLOAD_FIRST, PAYLOAD_STEPS, Receiver, Settings,
                         delay_valid_cycles, expect_line, hard_symbols, unpack_words)
from transmitter import Aperture, FarEnd, aligned_streams, lane_files, make_header

CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
SEED = 20250
LEAD_WORDS = 10
TAIL_WORDS = 32
APERTURE_LEVELS = [(56, 24, 20), (40, 30, 22), (64, 20, 18), (48, 28, 20)]
FRAME_LOCK_MISSES = (9, 12, 13, 14)

# front-end lane resets during fades, (lane, first word, last word) counted from pos 0 of frame 0:
# every lane for 20 us from pos 1000 of frame 8 of clean, the lanes one after another from pos 1000 of
# its frame 11, every lane for 14,500 words (3.5 frames) from pos 1000 of frame 12 of fade, and from
# pos 1000 of its frame 17 lanes 1 and 3 for 2,000 words and lanes 0 and 2 for 6,000
SHORT_FADE = tuple((lane, 8 * FRAME_WORDS + 1000, 8 * FRAME_WORDS + 2999) for lane in range(LANES))
STAGGERED_FADE = tuple((lane, 11 * FRAME_WORDS + 1000 + 300 * lane, 11 * FRAME_WORDS + 2999 + 300 * lane)
                       for lane in range(LANES))
LONG_FADE = tuple((lane, 12 * FRAME_WORDS + 1000, 12 * FRAME_WORDS + 15499) for lane in range(LANES))
SPLIT_FADE = tuple((lane, 17 * FRAME_WORDS + 1000, 17 * FRAME_WORDS + 999 + (2000 if lane % 2 else 6000))
                   for lane in range(LANES))

# An aperture goes dark this many words before its lane's reset, so that the cycle at which the reset
# drops the lane does not change the combined slots. The common read lags the pins by R + 1 words and
# the synchronizer, so the drop reaches words some 18 words older than the first word that the reset
# keeps out of the buffer.
DARK_LEAD = 32


def scintillation(depth, period, phase):
    return lambda index: 1.0 + depth * np.sin(2 * np.pi * index / period + phase)


def fade_profile(fall_start, zero_from, back_at):
    def profile(index):
        ramp = np.clip((zero_from - index) / (zero_from - fall_start), 0.0, 1.0)
        return np.where(index >= back_at, 1.0, ramp)
    return profile


def darkened(profile, resets, lane):
    windows = [(first - DARK_LEAD, last) for other, first, last in resets if other == lane]

    def shaded(index):
        level = np.ones(len(index)) if profile is None else np.asarray(profile(index), dtype=float)
        for start, end in windows:
            level = np.where((index >= start) & (index <= end), 0.0, level)
        return level
    return shaded


@dataclasses.dataclass
class Case:
    name: str
    summary: str
    frames: int
    depth_m: int
    repetitions: tuple
    apertures: list
    ref_lane: int = 0
    full_expect: bool = True
    settings: dict = dataclasses.field(default_factory=dict)
    expect_frames: int = None
    model_lanes: int = 0xF
    depth_writes: tuple = ()
    lane_resets: tuple = ()


def mixed_apertures(skews):
    return [Aperture(amplitude, background, sigma, skew, scintillation(0.2, 5000 + 700 * lane, lane))
            for lane, ((amplitude, background, sigma), skew) in enumerate(zip(APERTURE_LEVELS, skews))]


def noiseless_apertures(skews, marker_errors=None):
    marker_errors = marker_errors or {}
    return [Aperture(amplitude, background, 0, skew, scintillation(0.2, 5000 + 700 * lane, lane),
                     marker_errors.get(lane))
            for lane, ((amplitude, background, _), skew) in enumerate(zip(APERTURE_LEVELS, skews))]


# two complementary halves of the pattern, so that every symbol is wrong in one frame of each pair
def marker_loss_apertures(skews):
    rng = np.random.default_rng(SEED - 1)
    half = np.sort(rng.choice(PATTERN_LENGTH, PATTERN_LENGTH // 2, replace=False))
    other = np.setdiff1d(np.arange(PATTERN_LENGTH), half)
    near = np.sort(rng.choice(PATTERN_LENGTH, PATTERN_LENGTH // 2 - 1, replace=False))
    errors = {
        0: {},
        1: {frame: near for frame in range(1, 8)},
        2: {1: half, 2: other, 3: half, 5: other, 6: half, 7: other},
        3: {2: half, 3: other, 4: half, 5: other},
    }

    # far-end errors on every lane: the combined marker is missed in these frames as well
    for lane in errors:
        errors[lane].update({frame: half for frame in FRAME_LOCK_MISSES})
    return noiseless_apertures(skews, errors)


def fade_apertures(skews):
    apertures = mixed_apertures(skews)
    apertures[2].profile = fade_profile(2 * FRAME_WORDS - 512, 2 * FRAME_WORDS, 8 * FRAME_WORDS)
    for lane, aperture in enumerate(apertures):
        aperture.profile = darkened(aperture.profile, LONG_FADE + SPLIT_FADE, lane)
    return apertures


def bridge_apertures(skews, resets):
    apertures = noiseless_apertures(skews)
    for lane, aperture in enumerate(apertures):
        aperture.profile = darkened(aperture.profile, resets, lane)
    return apertures


def cases():
    reps = (1, 1, 2, 4, 1, 4, 2, 1, 1)
    return [
        Case("workload", "repetition 1 in every frame, M = 1, moderate noise and scintillation",
             6, 1, (1,) * 6, mixed_apertures((0, 4, 12, 3))),
        Case("rep_change", "M = 46, repetition 1, 1, 2, 4, 1, 4, 2, 1, 1 by frame, and lane 2 "
             "lagging the reference lane by 15 words, out of the join window at every marker",
             9, 46, reps, mixed_apertures((0, 12, 15, 11)), model_lanes=0xB),
        Case("stream_m1", "M = 1, repetition 1, lane 1 earliest and the reference lane 0 "
             "12 words late, for the eight-reset run", 13, 1, (1,) * 13,
             mixed_apertures((12, 0, 7, 4)), full_expect=False),
        Case("fade", "M = 1, repetition 1, lane 2 fades out at the end of frame 1, "
             "stays dark through frame 7 and returns at frame 8. Every aperture goes dark for 3.5 frames "
             f"from pos {1000 - DARK_LEAD} of frame 12, and the front end resets every lane from pos 1000 for 14,500 words, "
             "longer than a fade bridge lasts. From pos 1000 of frame 17 lanes 1 and 3 are reset for "
             "2,000 words and lanes 0 and 2 for 6,000, each with its aperture dark, so that the bridge "
             "ends without the reference lane. expect.hex covers frames 0 to 11 only", 21, 1, (1,) * 21,
             fade_apertures((0, 4, 11, 2)), expect_frames=12, lane_resets=LONG_FADE + SPLIT_FADE),
        Case("low_snr", "four equal lanes at repetition 4 with the pulse amplitude equal to "
             "the slot noise sigma, M = 1", 5, 1, (4,) * 5,
             [Aperture(12, 40, 12, 0) for _ in range(LANES)]),
        Case("clean", "no slot noise, M = 2, repetition 2, lane 2 leading the reference lane by "
             "12 words, GAIN_MU 1 and GAIN_INIT 0.75, so that every marker count is 108 and "
             "ALIGN_THRESH is 108. M is written to 46 in frame 5 and takes effect at the payload "
             f"start of frame 6. Every aperture is dark from pos {1000 - DARK_LEAD} of frame 8 for 20 us, while the "
             "front end resets every lane from pos 1000 for 2,000 words, and in frame 11 the lanes "
             "go dark and are reset one after another, 300 words apart, from pos 1000, each for "
             "2,000 words", 16, 2, (2,) * 16,
             bridge_apertures((12, 9, 0, 12), SHORT_FADE + STAGGERED_FADE),
             settings=dict(gain_mu=1, gain_init=0x0C0, align_threshold=108), depth_writes=((6, 46),),
             lane_resets=SHORT_FADE + STAGGERED_FADE),
        Case("marker_loss", "no slot noise, M = 1, repetition 1 and ALIGN_THRESH 55, with "
             "pattern symbols sent wrong on lanes 1 to 3. Lane 1 has 53 wrong symbols in "
             "frames 1 to 7, so its count of 55 is exactly the threshold. Lane 2 has 54 wrong "
             "symbols, a count of 54, in frames 1 to 3 and 5 to 7, and lane 3 in frames 2 to 5. "
             "On each lane the wrong symbols of one such frame are the complement of those of the next. "
             "Every lane also has 54 wrong symbols in frames 9 and 12 to 14, where the combined marker "
             "is missed as well, and matches its marker in frames 10, 11 and 15 to 17. A full search "
             "in frame 9 is therefore released by the markers of frames 10 and 11 and followed by three "
             "combined-marker misses, and a full search after the marker of frame 15 is released by the "
             "markers of frames 16 and 17. expect.hex covers frames 0 to 7 only", 18, 1,
             (1,) * 18, marker_loss_apertures((2, 0, 5, 12)), settings=dict(align_threshold=55), expect_frames=8),
    ]


def choose_shift(result, repetitions):
    common = max(set(repetitions[1:]), key=repetitions[1:].count)
    magnitudes = np.abs(result.raw_llr[common][2:]).reshape(-1)
    high = np.percentile(magnitudes, 90)
    for shift in range(16):
        if (int(high) >> shift) <= 7:
            return shift
    return 15


def generate(case, index):
    rng = np.random.default_rng(SEED + index)
    rates = rng.integers(0, 8, size=case.frames)
    headers = [make_header(frame, int(rates[frame]), case.repetitions[frame])
               for frame in range(case.frames)]
    far_end = FarEnd(case.depth_m, headers, rng)
    skew_span = max(a.skew for a in case.apertures) - min(a.skew for a in case.apertures)
    file_words = case.frames * FRAME_WORDS + LEAD_WORDS + skew_span + TAIL_WORDS
    files, starts = lane_files(far_end, case.apertures, LEAD_WORDS, file_words, rng)
    streams = aligned_streams(files, starts, case.expect_frames or case.frames)

    skews = [aperture.skew for aperture in case.apertures]
    settings = Settings(depth_m=case.depth_m, llr_shift=0, ref_lane=case.ref_lane,
                        lane_enable=case.model_lanes, **case.settings)
    modelled = [reset for reset in case.lane_resets if reset[1] < streams.shape[1]]
    settings.llr_shift = choose_shift(Receiver(settings).run(streams, skews, case.depth_writes, modelled),
                                      list(case.repetitions))
    result = Receiver(settings).run(streams, skews, case.depth_writes, modelled)
    if case.lane_resets and case.name == "clean":
        bridge = bridge_figures(case, far_end, settings, result, rng)

    directory = CASES_DIRECTORY / case.name
    directory.mkdir(parents=True, exist_ok=True)
    for lane in range(LANES):
        text = "".join(f"{word:016x}\n" for word in files[lane].tolist())
        (directory / f"lane{lane}.hex").write_text(text)
    lines = [expect_line(cycle) for cycle in result.cycles]
    (directory / "expect.hex").write_text("".join(line + "\n" for line in lines))

    params = [file_words, case.depth_m, settings.llr_shift, settings.gain_target,
              settings.gain_mu, settings.gain_init, settings.align_threshold,
              settings.default_weight, *starts, len(lines), delay_valid_cycles(case.depth_m),
              case.ref_lane, case.frames, *headers]
    (directory / "params.hex").write_text("".join(f"{value:08x}\n" for value in params))

    best = best_false_window(files, starts, case.frames)

    size = sum(path.stat().st_size for path in directory.iterdir())
    return dict(case=case, result=result, headers=headers, settings=settings, starts=starts,
                lines=len(lines), size=size, streams=streams, far_end=far_end, best=best,
                bridge=bridge if case.lane_resets and case.name == "clean" else None)


# output cycles by entry frame, from the frame starts
def entry_frames(result):
    segments = {}
    index = -1
    for cycle in result.cycles:
        if cycle[0]:
            index += 1
        segments.setdefault(result.frame_start_words[index][0], []).append(cycle)
    return segments


# The same far end and apertures without the fades give the reference. At repetition 2 each output
# cycle carries one payload pair, entry step q of its frame, which the far end sent 12jM steps later on
# branch j = q mod 12. Every pair received before the first fade must leave unchanged, and every pair
# received from the fade's first dark word to the release that ends the bridge must leave as LLRs of 0.
def bridge_figures(case, far_end, settings, result, rng):
    steady = noiseless_apertures([aperture.skew for aperture in case.apertures])
    skew_span = max(a.skew for a in case.apertures) - min(a.skew for a in case.apertures)
    files, starts = lane_files(far_end, steady, LEAD_WORDS, case.frames * FRAME_WORDS + LEAD_WORDS + skew_span
                               + TAIL_WORDS, rng)
    reference = Receiver(settings).run(aligned_streams(files, starts, case.frames),
                                       [a.skew for a in steady], case.depth_writes)
    if result.frame_start_words != reference.frame_start_words:
        raise AssertionError("the fades moved a frame start")
    faded = entry_frames(result)
    steady_frames = entry_frames(reference)
    dark_from = SHORT_FADE[0][1] - DARK_LEAD
    released = (dark_from // FRAME_WORDS + 1) * FRAME_WORDS + HEADER_FIRST
    depth, restart_frame = case.depth_writes[0][1], case.depth_writes[0][0]
    kept = erased = 0
    for frame, cycles in faded.items():
        if len(cycles) != len(steady_frames[frame]):
            raise AssertionError(f"entry frame {frame} has {len(cycles)} cycles, not {len(steady_frames[frame])}")
        for step, (seen, expected) in enumerate(zip(cycles, steady_frames[frame])):
            sent = frame * PAYLOAD_STEPS + step + (12 * (step % 12) * depth if frame >= restart_frame else 0)
            word = (sent // PAYLOAD_STEPS) * FRAME_WORDS + PAYLOAD_FIRST + 2 * (sent % PAYLOAD_STEPS)
            if word < dark_from:
                if seen != expected:
                    raise AssertionError(f"entry frame {frame} step {step}, received before the fade, changed")
                kept += 1
            elif word < released:
                if any(seen[2]):
                    raise AssertionError(f"entry frame {frame} step {step}, received in the fade, carries {seen[2]}")
                erased += 1
    return dict(kept=kept, erased=erased)


def best_false_window(files, starts, frames):
    best = []
    for lane in range(LANES):
        symbols = hard_symbols(unpack_words(files[lane])).reshape(-1)

        # window i holds words i to i + 53, so a marker window starts at pos 0
        windows = np.lib.stride_tricks.sliding_window_view(symbols, PATTERN_LENGTH)[::2]
        counts = np.count_nonzero(windows == PATTERN, axis=1)
        markers = starts[lane] + FRAME_WORDS * np.arange(frames + 1)
        counts[markers[markers < len(counts)]] = 0
        index = int(np.argmax(counts))
        best.append((int(counts[index]), index + MARKER_END - starts[lane]))
    return best


def binomial_tail_below(trials, probability, limit):
    return sum(math.comb(trials, k) * probability ** k * (1 - probability) ** (trials - k)
               for k in range(limit))


def ppm_symbol_probability(distance):
    grid = np.linspace(-12.0, 12.0, 48001)
    step = grid[1] - grid[0]
    density = np.exp(-(grid - distance) ** 2 / 2) / math.sqrt(2 * math.pi)
    below = 0.5 * (1 + np.array([math.erf(value / math.sqrt(2)) for value in grid]))
    return float(np.sum(density * below ** 3) * step)


def low_snr_figures(run):
    streams = run["streams"]
    threshold = run["settings"].align_threshold
    frames = run["case"].frames
    raw = unpack_words(streams)
    correct = total = 0
    for lane in range(LANES):
        for frame in range(frames):
            base = frame * FRAME_WORDS
            decided = hard_symbols(raw[lane, base:base + MARKER_END + 1]).reshape(-1)
            sent = run["far_end"].frame_symbols(frame)[:MARKER_END + 1].reshape(-1)
            correct += int(np.count_nonzero(decided == sent))
            total += PATTERN_LENGTH
    lane_probability = ppm_symbol_probability(1.0)
    combined_probability = ppm_symbol_probability(2.0)
    lane_miss = binomial_tail_below(PATTERN_LENGTH, lane_probability, threshold)
    false_match = 1 - binomial_tail_below(PATTERN_LENGTH, 0.25, threshold)
    return dict(
        lane_probability=lane_probability,
        measured_probability=correct / total,
        mean=PATTERN_LENGTH * lane_probability,
        sigma=math.sqrt(PATTERN_LENGTH * lane_probability * (1 - lane_probability)),
        lane_miss=lane_miss,
        drop=lane_miss ** 4,
        false_match=false_match,
        combined_probability=combined_probability,
        combined_miss=binomial_tail_below(PATTERN_LENGTH, combined_probability, threshold),
    )


def table(header, rows):
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def activations(active):
    flat = active.astype(np.int8)
    rises = np.flatnonzero(np.diff(flat, prepend=0) == 1)
    falls = np.flatnonzero(np.diff(flat, prepend=0) == -1)
    return [divmod(int(word), FRAME_WORDS) for word in rises], [divmod(int(word), FRAME_WORDS) for word in falls]


def held_lanes(case):
    ref_skew = case.apertures[case.ref_lane].skew
    return [lane for lane, aperture in enumerate(case.apertures) if aperture.skew - ref_skew <= HELD_LAG_LIMIT]


def activity_text(run):
    case = run["case"]
    active = run["result"].active
    held = held_lanes(case)
    resets = [reset for reset in case.lane_resets if reset[1] < active.shape[1]]
    notes = []
    for lane in range(LANES):
        if not (case.model_lanes >> lane) & 1:
            notes.append(f"Lane {lane} is never active, and expect.hex is computed without it.")
            continue
        rises, falls = activations(active[lane])
        first = (0, HEADER_FIRST) if lane in held else (1, 0)
        if rises == [first] and not falls:
            continue
        drops = [frame for frame, pos in falls]
        places = ", ".join(f"pos {pos} of frame {frame}" for frame, pos in falls)
        text = f"Lane {lane} is dropped from {places}"
        if len(rises) > 1:
            text += ", and is active again from " + ", ".join(
                f"pos {pos} of frame {frame}" for frame, pos in rises[1:])
        notes.append(text + ".")
        weights = run["result"].weights[lane]
        if any(other == lane for other, _, _ in resets):
            continue
        if all(weights[frame] == 0 for frame in drops):
            notes.append("Its measured weight is already 0 in that frame, so the cycle at "
                         "which the drop takes effect does not change the combined slots.")
        else:
            notes.append("The model takes the lane out of the combiner from pos 64, so the "
                         "drop must take effect exactly there for the payload to match.")
    if resets:
        notes.append(f"Each aperture is dark from {DARK_LEAD} words before its lane's reset, so the "
                     "cycle at which the reset drops the lane does not change the combined slots.")
    return notes


def false_window_notes(runs):
    notes = []
    for run in runs:
        threshold = run["settings"].align_threshold
        for lane, (count, word) in enumerate(run["best"]):
            if count < threshold:
                continue
            frame, pos = divmod(word, FRAME_WORDS)
            active = 0 <= word < run["result"].active.shape[1] and run["result"].active[lane, word]
            state = "active and does not search" if active else "not active"
            notes.append(f"In ``{run['case'].name}`` the window ending at pos {pos} of frame {frame} on "
                         f"lane {lane} matches {count} symbols, where the lane is {state}.")
    return [" ".join(notes)] if notes else []


def readme(runs):
    rows = []
    for run in runs:
        case = run["case"]
        skews = ", ".join(str(a.skew - min(b.skew for b in case.apertures)) for a in case.apertures)
        held = ", ".join(map(str, held_lanes(case)))
        rows.append((case.name, case.frames, case.depth_m, skews, case.ref_lane, held,
                     run["settings"].llr_shift, run["settings"].align_threshold, max(count for count, _ in run["best"]),
                     run["lines"]))

    text = ["Test cases", "==========", "",
            "Every file in this directory, this one included, is generated by the reference "
            "model's case generator with a fixed seed. Run it from the repository root::", "",
            "    python3 model/gen_cases.py", "",
            "It rewrites every case, or only the cases named on its command line. "
            "The model itself is checked by ``python3 model/test_model.py``.", "",
            "Stimulus", "--------", "",
            "Each lane file holds the words at the lane pins in lane clock order. The far end "
            "sends frames with the marker, pilot, header and interleaved payload of the "
            "Nadir-DEMOD specification (section Frame format), and each aperture adds its own "
            "pulse amplitude, background level, Gaussian slot noise and skew before the samples "
            "are rounded and clipped to 0..255. Every lane starts with idle words "
            "(background and noise, no pulses), so that frame 0 begins "
            f"{LEAD_WORDS} words into the file on the earliest lane and later on the others "
            "by their skew (params.hex, words 8 to 11). After the last whole frame every lane "
            f"carries at least {TAIL_WORDS} words of the next frame, enough for the common "
            "read to reach the last payload word. Offsets in ppm are applied by the "
            "testbench.", "",
            "The expected output assumes a clean start. The release is the common read of "
            "pos 54 of frame 0. The lanes held at the release are the reference lane, every "
            "lane that leads it and every lane that lags it by at most "
            f"{HELD_LAG_LIMIT} words, and they are active from that read with the initial "
            "gain and the default weight. A lane that lags the reference lane by "
            f"{LATE_JOIN_LAG} words or more joins a few words after the release and is "
            "active from pos 0 of frame 1. Whether a lane that lags by "
            f"{HELD_LAG_LIMIT + 1} to {LATE_JOIN_LAG - 1} words is held depends on the "
            "clock phases, so no case uses such a lag and the model rejects it. Frame 0, "
            "the release frame, is the first delivered entry frame, and its header is "
            "decoded from the lanes held at the release. Frame 0 has no complete pilot, so "
            "the first SNR report is for frame 1 and measured weights apply from frame 2.", "",
            "expect.hex lists every output valid cycle that the lane files can produce, from "
            "the first ``dec_frame_start``. Registers not given in params.hex keep their "
            "reset values, and M and LLR_SHIFT must be written before the release.", "",
            table(("case", "frames", "M", "skew (words)", "ref lane", "held at release",
                   "llr_shift", "threshold", "best false window", "expect lines"), rows), "",
            "The threshold is ALIGN_THRESH, and the best false window is the highest count of "
            "the 108-symbol window on any lane at any word of the lane files other than pos 53 "
            "of a frame. A searching lane would take such a window for a marker if it reached the "
            "threshold.", *false_window_notes(runs), "",
            "Apart from ``low_snr`` the apertures have the levels below, in slot sample units, "
            "and a slow scintillation of 20 % in amplitude with periods of 5,000 to 7,100 "
            "words. ``clean`` and ``marker_loss`` use the same levels without slot noise.", "",
            table(("lane", "amplitude", "background", "sigma"),
                  [(lane, *levels) for lane, levels in enumerate(APERTURE_LEVELS)]), "",
            "Cases", "-----", ""]
    for run in runs:
        case = run["case"]
        text += [f"``{case.name}``", "", f"{case.summary[0].upper()}{case.summary[1:]}."]
        notes = activity_text(run)
        if any(note.startswith("Lane") and "active again" in note for note in notes):
            notes.append("A rejoining lane starts again with the default weight and the initial gain.")
        if notes:
            text += ["", " ".join(notes)]
        bridge = run.get("bridge")
        if bridge:
            text += ["", "Against the same far end and apertures without the fades, the "
                     f"{bridge['kept']} output cycles whose payload pairs arrived before the first fade "
                     f"are unchanged, and the {bridge['erased']} whose pairs arrived between its first "
                     "dark word and the release that ends its bridge carry LLRs of 0. The generator "
                     "checks both."]
        if not case.full_expect:
            text += ["", "expect.hex holds the output of one clean start. After a reset the "
                     "output restarts with the release frame of that restart, so only its "
                     "properties can be checked against this file."]
        decoded = run["result"].headers
        for frame in range(len(decoded)):
            sent = run["headers"][frame]
            if decoded[frame] != sent:
                text += ["", f"The header of frame {frame} is decoded as 0x{decoded[frame]:02x} "
                         f"where 0x{sent:02x} was sent, and expect.hex follows the decoded "
                         "header (params.hex holds the header as sent)."]
        text.append("")

    low = next((run for run in runs if run["case"].name == "low_snr"), None)
    if low is not None:
        figures = low_snr_figures(low)
        matches = low["result"].lane_matches
        header = ("lane",) + tuple(f"frame {frame}" for frame in range(matches.shape[1]))
        rows = [(lane,) + tuple(int(count) for count in matches[lane]) for lane in range(LANES)]
        combined = ("combined", "") + tuple(int(c) for c in low["result"].combined_matches[1:])
        text += ["Marker margin at low SNR", "------------------------", "",
                 "Matches of the 108-symbol window at pos 53 in ``low_snr`` (threshold "
                 f"{low['settings'].align_threshold}), on each lane's raw samples and on the "
                 "combined slots:", "",
                 table(header, rows + [combined]), "",
                 "With the pulse one noise sigma above the background, a hard decision is right "
                 f"with probability {figures['lane_probability']:.3f} (measured "
                 f"{figures['measured_probability']:.3f} on these files). The count at the "
                 f"true position then has mean {figures['mean']:.1f} and sigma "
                 f"{figures['sigma']:.1f}, a lane misses its marker in a frame with probability "
                 f"{figures['lane_miss']:.3f}, and four misses running, which drop the lane, "
                 f"have probability {figures['drop']:.1e}. A window of random symbols reaches "
                 f"the threshold with probability {figures['false_match']:.1e}. The combined "
                 "slots of four equal lanes are decided right with probability "
                 f"{figures['combined_probability']:.3f}, and the combined marker is missed with "
                 f"probability {figures['combined_miss']:.1e}. A clean start also needs the "
                 "reference lane's marker in frame 0, which is missed with the lane figure "
                 "above.", ""]
    return "\n".join(text)


def main(names):
    selected = [(index, case) for index, case in enumerate(cases())
                if not names or case.name in names]
    unknown = set(names) - {case.name for case in cases()}
    if unknown:
        print(f"unknown case: {', '.join(sorted(unknown))}")
        return 1
    runs = []
    for index, case in selected:
        run = generate(case, index)
        runs.append(run)
        print(f"{case.name}: {run['lines']} expect lines, llr_shift {run['settings'].llr_shift}, "
              f"{run['size'] / 1e6:.2f} MB")
    if not names:
        (CASES_DIRECTORY / "README.rst").write_text(readme(runs))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
