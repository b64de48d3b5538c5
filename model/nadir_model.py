import collections
import dataclasses

import numpy as np

LANES = 4
FRAME_WORDS = 4096
PILOT_FIRST = 8
PILOT_WORDS = 46
HEADER_FIRST = 54
HEADER_COPIES = 5
HEADER_LAST = 63
PAYLOAD_FIRST = 64
PAYLOAD_STEPS = 2016
BRANCHES = 12
PATTERN_LENGTH = 108
MARKER_END = 53
MISSES_TO_DROP = 4
HELD_LAG_LIMIT = 4
LATE_JOIN_LAG = 10
DESKEW_RANGE = 12
UNDECODED_LIMIT = 3


class ModelError(Exception):
    pass


class BridgeExpired(ModelError):
    def __init__(self, word):
        super().__init__(f"three frames without a decoded header, so a full search follows the read of word {word}")
        self.word = word


def alignment_pattern():
    state = 0x7F
    bits = []
    for _ in range(2 * PATTERN_LENGTH):
        new_bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | new_bit) & 0x7F
        bits.append(new_bit)
    return np.array([2 * bits[2 * k] + bits[2 * k + 1] for k in range(PATTERN_LENGTH)])


PATTERN = alignment_pattern()


def repetition(header):
    return {0: 1, 1: 2, 2: 4}.get(header & 3, 1)


def code_rate(header):
    return (header >> 2) & 7


def total_delay_steps(depth_m):
    return BRANCHES * (11 * depth_m + 1)


def delay_valid_cycles(depth_m):
    steps = total_delay_steps(depth_m)
    return 2 * steps + 64 * (steps // PAYLOAD_STEPS)


def branch_length(branch, depth_m):
    return (11 - branch) * depth_m + 1


def entry_frame_offset(step, depth_m):
    lag = BRANCHES * (step % BRANCHES) * depth_m - step
    return sum(1 for threshold in (0, 2016, 4032, 6048) if lag > threshold)


def unpack_words(words):
    words = np.asarray(words, dtype=np.uint64)
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(8)
    return ((words[..., None] >> shifts) & np.uint64(0xFF)).astype(np.int64)


def pack_words(samples):
    samples = np.asarray(samples).astype(np.uint64)
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(8)
    return np.bitwise_or.reduce(samples << shifts, axis=-1)


def hard_symbols(slots):
    grouped = slots.reshape(slots.shape[:-1] + (2, 4))
    return np.argmax(grouped, axis=-1)


def pattern_matches(slots, frame):
    base = frame * FRAME_WORDS
    window = hard_symbols(slots[base:base + MARKER_END + 1]).reshape(-1)
    return int(np.count_nonzero(window == PATTERN))


def llr_fields(unique, shift):
    z0, z1, z2, z3 = (unique[..., v] for v in range(4))
    bit1 = np.maximum(z0, z1) - np.maximum(z2, z3)
    bit0 = np.maximum(z0, z2) - np.maximum(z1, z3)
    raw = np.stack([bit1, bit0], axis=-1).reshape(unique.shape[:-2] + (-1,))
    fields = np.zeros(unique.shape[:-2] + (8,), dtype=np.int64)
    fields[..., :raw.shape[-1]] = np.clip(raw >> shift, -8, 7)
    return fields, raw


@dataclasses.dataclass
class Settings:
    depth_m: int = 46
    llr_shift: int = 10
    gain_target: int = 128
    gain_mu: int = 4
    gain_init: int = 0x100
    align_threshold: int = 50
    default_weight: int = 16
    lane_enable: int = 0xF
    ref_lane: int = 0


@dataclasses.dataclass
class Result:
    cycles: list
    frame_start_words: list
    headers: list
    lane_matches: np.ndarray
    combined_matches: np.ndarray
    snr: np.ndarray
    weights: np.ndarray
    active: np.ndarray
    report_frames: list
    raw_llr: dict


class Receiver:
    def __init__(self, settings):
        self.settings = settings

    def entry_frame(self, frame, step, depth_m):
        return frame - entry_frame_offset(step, depth_m)

    # skews are each lane's delay in words, only their differences to the reference lane count.
    # lane_resets holds (lane, first, last): the lane drops at word first, in the common word count,
    # and receives nothing up to word last. The cycle at which a reset drops a lane is not modelled,
    # so a case must make the words around first equal with and without that lane
    def run(self, lane_words, skews=(0,) * LANES, depth_writes=(), lane_resets=()):
        lane_words = np.asarray(lane_words, dtype=np.uint64)
        frames = lane_words.shape[1] // FRAME_WORDS
        if frames < 2:
            raise ModelError("at least two whole frames are needed")
        words = frames * FRAME_WORDS
        raw = unpack_words(lane_words[:, :words])

        lane_matches = np.array([[pattern_matches(raw[lane], frame) for frame in range(frames)]
                                 for lane in range(LANES)])
        active = self.activity(lane_matches, skews, lane_resets)

        corrected = np.stack([self.gain_loop(raw[lane], active[lane]) for lane in range(LANES)])
        snr, complete = self.pilot_energy(corrected, active)
        report_frames = [frame for frame in range(frames) if complete[:, frame].any()]
        weights, weight_words = self.lane_weights(snr, complete, active)
        combined = np.einsum("lw,lws->ws", weight_words, corrected)

        # a bridged frame keeps the last decided header, and its entry frame is not demapped
        headers = []
        decoded = []
        for frame in range(frames):
            live = bool(active[:, frame * FRAME_WORDS + HEADER_LAST].any())
            headers.append(self.decode_header(combined, frame) if live else headers[-1])
            decoded.append(live)
        combined_matches = np.array([pattern_matches(combined, frame) for frame in range(frames)])
        self.check_frame_lock(combined_matches, active)

        depth_by_frame = self.depth_schedule(frames, depth_writes)
        fields, raw_llr = self.demap(combined, headers, depth_by_frame, decoded)
        cycles, frame_start_words = self.deinterleave(fields, headers, depth_by_frame)
        return Result(cycles, frame_start_words, headers, lane_matches, combined_matches,
                      snr, weights, active, report_frames, raw_llr)

    # lane activity
    def reference_lane(self):
        settings = self.settings
        enabled = [(settings.lane_enable >> lane) & 1 == 1 for lane in range(LANES)]
        if not any(enabled):
            raise ModelError("no lane is enabled")
        return settings.ref_lane if enabled[settings.ref_lane] else enabled.index(True), enabled

    def held_at_release(self, skews, matched):
        ref_lane, enabled = self.reference_lane()
        spread = [skews[lane] for lane in range(LANES) if enabled[lane]]
        if max(spread) - min(spread) > DESKEW_RANGE:
            raise ModelError(f"the enabled lanes span {max(spread) - min(spread)} words, outside the deskew range")
        return self.held_lanes(skews, [enabled[lane] and bool(matched[lane, 0]) for lane in range(LANES)], ref_lane)

    @staticmethod
    def held_lanes(skews, candidates, ref_lane):
        held = []
        for lane in range(LANES):
            lag = skews[lane] - skews[ref_lane]
            if candidates[lane] and HELD_LAG_LIMIT < lag < LATE_JOIN_LAG:
                raise ModelError(f"lane {lane} lags the reference lane {ref_lane} by {lag} words, "
                                 "so whether it is held at the release depends on timing")
            held.append(candidates[lane] and lag <= HELD_LAG_LIMIT)
        return held

    # The reference in use stays when it has returned. Otherwise lanes become HELD in the order of their
    # skews, the lowest-index HELD lane takes the reference, and a lane that becomes HELD before that lane
    # holds R words can take it over
    def bridge_reference(self, skews, returning, ref_lane):
        lanes = [lane for lane in range(LANES) if returning[lane]]
        if ref_lane in lanes:
            return ref_lane
        choice = min(lanes, key=lambda lane: (skews[lane], lane))
        while True:
            self.held_lanes(skews, returning, choice)
            held = [lane for lane in lanes if skews[lane] - skews[choice] <= HELD_LAG_LIMIT]
            if min(held) == choice:
                return choice
            choice = min(held)

    # events of a frame in word order: reset drops, marker checks and the bridge's stop at pos 54, header
    # decisions at pos 63, marker losses at pos 64, and joins near pos 54 + lag - 1
    @staticmethod
    def frame_events(frame, resets, enabled, lags):
        base = frame * FRAME_WORDS
        events = [(base + HEADER_FIRST, 2, "stop", None), (base + HEADER_LAST, 3, "header", None)]
        for lane in range(LANES):
            if not enabled[lane]:
                continue
            for first, _ in resets[lane]:
                if base <= first < base + FRAME_WORDS:
                    events.append((first, 0, "reset", lane))
            events.append((base + HEADER_FIRST, 1, "marker", lane))
            events.append((base + PAYLOAD_FIRST, 4, "loss", lane))
            events.append((base + HEADER_FIRST + max(0, lags[lane] - 1), 5, "join", lane))
        return sorted(events, key=lambda event: event[:2])

    def activity(self, lane_matches, skews, lane_resets=()):
        settings = self.settings
        frames = lane_matches.shape[1]
        active = np.zeros((LANES, frames * FRAME_WORDS), dtype=bool)
        matched = lane_matches >= settings.align_threshold
        ref_lane, enabled = self.reference_lane()

        # a lane in reset over any word of a marker does not receive it whole
        resets = [[] for _ in range(LANES)]
        for lane, first, last in lane_resets:
            resets[lane].append((first, last))
            for frame in range(frames):
                base = frame * FRAME_WORDS
                if first <= base + MARKER_END and last >= base:
                    matched[lane, frame] = False
        if not matched[ref_lane, 0]:
            raise ModelError(f"reference lane {ref_lane} has no marker in frame 0, so no release")
        held = self.held_at_release(skews, matched)

        # lanes that are not held join just after the release and are active from frame 1
        joined = [enabled[lane] and bool(matched[lane, 0]) for lane in range(LANES)]
        counted = list(joined)
        misses = [0] * LANES
        active_from = [HEADER_FIRST if lane_held else None for lane_held in held]
        undecoded = 0

        def drop(lane, word):
            if active_from[lane] is not None and active_from[lane] < word:
                active[lane, active_from[lane]:word] = True
            active_from[lane] = None
            joined[lane] = counted[lane] = False
            misses[lane] = 0

        for frame in range(1, frames):
            base = frame * FRAME_WORDS
            for lane in range(LANES):
                if joined[lane] and active_from[lane] is None:
                    active_from[lane] = base
                counted[lane] = joined[lane]

            lags = [skew - skews[ref_lane] for skew in skews]
            for word, _, kind, lane in self.frame_events(frame, resets, enabled, lags):
                bridge = not any(joined)
                # a reset clears the lane's marker window and HELD state, so a marker judged before it
                # in this frame no longer lets the lane join
                if kind == "reset":
                    matched[lane, frame] = False
                    if joined[lane]:
                        drop(lane, word)
                elif kind == "marker" and counted[lane]:
                    misses[lane] = 0 if matched[lane, frame] else misses[lane] + 1
                elif kind == "loss" and counted[lane] and misses[lane] == MISSES_TO_DROP:
                    drop(lane, word)

                # a bridge is released at pos 54 like the first release, and later lanes join against it
                elif kind == "stop" and bridge:
                    returning = [enabled[other] and bool(matched[other, frame]) for other in range(LANES)]
                    if any(returning):
                        ref_lane = self.bridge_reference(skews, returning, ref_lane)
                        lags = [skew - skews[ref_lane] for skew in skews]
                        for other, other_held in enumerate(self.held_lanes(skews, returning, ref_lane)):
                            joined[other] = returning[other]
                            if other_held:
                                active_from[other] = word
                elif kind == "join" and not bridge and not joined[lane] and matched[lane, frame]:
                    joined[lane] = True
                    misses[lane] = 0

                elif kind == "header":
                    live = any(start is not None and start <= word for start in active_from)
                    undecoded = 0 if live else undecoded + 1
                    if undecoded == UNDECODED_LIMIT:
                        raise BridgeExpired(word)

        for lane in range(LANES):
            if active_from[lane] is not None:
                active[lane, active_from[lane]:] = True
        return active

    # gain loop
    def gain_loop(self, samples, active):
        settings = self.settings
        initial = settings.gain_init << 8
        limit = (1 << 20) - 1
        step = 1 << settings.gain_mu
        target = settings.gain_target
        peaks = samples.reshape(-1, 2, 4).max(axis=2)
        peak0 = peaks[:, 0].tolist()
        peak1 = peaks[:, 1].tolist()
        flags = active.tolist()
        gains = [settings.gain_init] * len(flags)

        lag3 = lag2 = lag1 = initial
        for n, is_active in enumerate(flags):
            if not is_active:
                lag3 = lag2 = lag1 = initial
                continue
            gain = lag3 >> 8
            corrected0 = min((peak0[n] * gain) >> 8, 255)
            corrected1 = min((peak1[n] * gain) >> 8, 255)
            error = target - ((corrected0 + corrected1) >> 1)
            accumulator = min(max(lag1 + error * step, 0), limit)
            lag3, lag2, lag1 = lag2, lag1, accumulator
            gains[n] = gain

        gains = np.array(gains, dtype=np.int64)
        return np.minimum((samples * gains[:, None]) >> 8, 255)

    # pilot energy and divider
    def pilot_energy(self, corrected, active):
        frames = corrected.shape[1] // FRAME_WORDS
        known = PATTERN[2 * PILOT_FIRST:].reshape(PILOT_WORDS, 2)
        snr = np.full((LANES, frames), -1, dtype=np.int64)
        complete = np.zeros((LANES, frames), dtype=bool)
        for lane in range(LANES):
            for frame in range(frames):
                first = frame * FRAME_WORDS + PILOT_FIRST
                if not active[lane, first:first + PILOT_WORDS].all():
                    continue
                pilot = corrected[lane, first:first + PILOT_WORDS].reshape(PILOT_WORDS, 2, 4)
                signal = int(np.take_along_axis(pilot, known[..., None], axis=2).sum())
                noise = int(pilot.sum()) - signal
                contrast = max(0, 3 * signal - noise)
                snr[lane, frame] = min(255, (64 * contrast) // max(noise, 1))
                complete[lane, frame] = True
        return snr, complete

    def lane_weights(self, snr, complete, active):
        settings = self.settings
        frames = snr.shape[1]
        weights = np.zeros((LANES, frames), dtype=np.int64)
        weight_words = np.zeros(active.shape, dtype=np.int64)
        for lane in range(LANES):
            register = settings.default_weight
            for frame in range(frames):
                base = frame * FRAME_WORDS
                starts = active[lane, base] and (frame == 0 or not active[lane, base - 1])
                if starts:
                    register = settings.default_weight
                elif frame > 0 and complete[lane, frame - 1]:
                    register = min(63, int(snr[lane, frame - 1]) >> 2)

                # a lane activated by a bridge's release starts again at the default weight
                segment = active[lane, base:base + FRAME_WORDS]
                values = np.full(FRAME_WORDS, register)
                rises = np.flatnonzero(segment[1:] & ~segment[:-1]) + 1
                if rises.size:
                    register = settings.default_weight
                    values[rises[0]:] = register
                weights[lane, frame] = register
                weight_words[lane, base:base + FRAME_WORDS] = np.where(segment, values, 0)
        return weights, weight_words

    # header and frame lock
    def decode_header(self, combined, frame):
        base = frame * FRAME_WORDS + HEADER_FIRST
        symbols = hard_symbols(combined[base:base + 2 * HEADER_COPIES]).reshape(HEADER_COPIES, 4)
        copies = symbols[:, 0] << 6 | symbols[:, 1] << 4 | symbols[:, 2] << 2 | symbols[:, 3]
        header = 0
        for bit in range(8):
            if np.count_nonzero((copies >> bit) & 1) >= 3:
                header |= 1 << bit
        return header

    def check_frame_lock(self, combined_matches, active):
        misses = 0
        for frame, count in enumerate(combined_matches[1:], start=1):
            if not active[:, frame * FRAME_WORDS + MARKER_END].any():
                continue
            misses = 0 if count >= self.settings.align_threshold else misses + 1
            if misses == MISSES_TO_DROP:
                raise ModelError(f"combined marker missed four frames running at frame {frame}")

    # depth writes, each (frame, M), act at that frame's payload start
    def depth_schedule(self, frames, depth_writes):
        depth = self.settings.depth_m
        writes = dict(depth_writes)
        schedule = []
        for frame in range(frames):
            restart = frame == 0 or frame in writes
            if frame in writes:
                depth = min(46, max(1, writes[frame]))
            schedule.append((depth, restart))
        return schedule

    # soft demap
    def demap(self, combined, headers, depth_by_frame, decoded):
        frames = len(headers)
        shift = self.settings.llr_shift
        payload = combined.reshape(frames, FRAME_WORDS, 8)[:, PAYLOAD_FIRST:]
        symbols = payload.reshape(frames, PAYLOAD_STEPS, 4, 4)
        by_repetition = {
            1: symbols,
            2: symbols.reshape(frames, PAYLOAD_STEPS, 2, 2, 4).sum(axis=3),
            4: symbols.sum(axis=2, keepdims=True),
        }
        candidates = {}
        raw_llr = {}
        for count, unique in by_repetition.items():
            candidates[count], raw_llr[count] = llr_fields(unique, shift)

        fields = np.zeros((frames, PAYLOAD_STEPS, 8), dtype=np.int64)
        for frame in range(frames):
            for step in range(PAYLOAD_STEPS):
                entry = self.entry_frame(frame, step, depth_by_frame[frame][0])
                count = repetition(headers[entry]) if entry >= 0 else 1
                if entry < 0 or decoded[entry]:
                    fields[frame, step] = candidates[count][frame, step]
        return fields, raw_llr

    # deinterleaver, descriptor FIFO and output
    def deinterleave(self, fields, headers, depth_by_frame):
        frames = len(headers)
        cycles = []
        frame_start_words = []
        descriptors = collections.deque()
        current = None
        memory = pointers = None
        step = 0

        for frame in range(frames):
            depth, restart = depth_by_frame[frame]
            if restart:
                lengths = [branch_length(branch, depth) for branch in range(BRANCHES)]
                memory = [[None] * length for length in lengths]
                pointers = [0] * BRANCHES
                descriptors.clear()
                current = None
                step = 0
                delay = total_delay_steps(depth)
            if self.delivers(frame):
                descriptors.append((frame, code_rate(headers[frame]),
                                    repetition(headers[frame]), step))

            words = [tuple(word) for word in fields[frame].tolist()]
            for position in range(PAYLOAD_STEPS):
                branch = step % BRANCHES
                starting = bool(descriptors) and step == descriptors[0][3] + delay
                if starting:
                    current = descriptors.popleft()
                    lane_word = frame * FRAME_WORDS + PAYLOAD_FIRST + 2 * position + 1
                    frame_start_words.append((current[0], lane_word))

                stored = memory[branch][pointers[branch]]
                if current is not None:
                    count = current[2]
                    if count == 4 and step % 2 == 0:
                        following = memory[branch + 1][pointers[branch + 1]]
                        self.require(stored, following)
                        outputs = [stored[0:2] + following[0:2]]
                    elif count == 2:
                        self.require(stored)
                        outputs = [stored[0:4]]
                    elif count == 1:
                        self.require(stored)
                        outputs = [stored[0:4], stored[4:8]]
                    else:
                        outputs = []
                    for llrs in outputs:
                        cycles.append((int(starting), current[1], llrs))
                        starting = False

                memory[branch][pointers[branch]] = words[position]
                pointers[branch] = (pointers[branch] + 1) % len(memory[branch])
                step += 1

        return cycles, frame_start_words

    def delivers(self, frame):
        return True

    @staticmethod
    def require(*stored):
        if any(word is None for word in stored):
            raise ModelError("an unwritten deinterleaver word would be delivered")


def report_status(released, lost, ref_lane, active):
    return (released & 1) << 7 | (lost & 1) << 6 | (ref_lane & 3) << 4 | (active & 0xF)


# The configuration output holds one SNR report. A report queued while another is held
# replaces it and carries the lost flag, unless the held one starts in that same cycle.
class ReportSlot:
    def __init__(self):
        self.held = None

    def cycle(self, queued=None, start=False):
        started = self.held if start else None
        if start:
            self.held = None
        if queued is not None:
            released, ref_lane, active = queued
            self.held = report_status(released, self.held is not None, ref_lane, active)
        return started

    def reset(self):
        self.held = None


def expect_line(cycle):
    frame_start, rate, llrs = cycle
    value = frame_start << 19 | rate << 16
    for index, llr in enumerate(llrs):
        value |= (llr & 0xF) << (4 * index)
    return f"{value:05x}"
