# ==============================================================================
# epd_model.py
# Bit-exact stream model of epd_decoder
# ==============================================================================

from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Sizes and stream kinds
# ------------------------------------------------------------------------------

FRAME_WORDS = 512
BINS        = 2048
MAX_SHIFT   = 13
COUNT_MAX   = 0xFF
SUM_MAX     = 0xFFFFFF
FIELD16_MAX = 0xFFFF

KIND_PEAK   = 0x1
KIND_EOF    = 0x2
KIND_PULSE  = 0x3
KIND_SETUP  = 0x4
KIND_CSTORE = 0x5
KIND_START  = 0x6

KIND_SPECIES        = 0x8
KIND_WINDOW_TRAILER = 0x9
KIND_FRAME_TRAILER  = 0xA

# Pass cycles when the first group of the first peak casts the last vote
PASS_LATENCY = 14


def word_kind(word):
    return (word >> 60) & 0xF


# ------------------------------------------------------------------------------
# Input word encoders
# ------------------------------------------------------------------------------

def peak_word(time, intensity, width=0):
    return (KIND_PEAK << 60) | ((width & 0xFF) << 40) | ((intensity & 0xFFFF) << 24) | (time & 0xFFFFFF)


def eof_word():
    return KIND_EOF << 60


def pulse_word(index, time):
    return (KIND_PULSE << 60) | ((index & 0x7F) << 32) | (time & 0xFFFFFF)


def setup_word(threshold, windows, shift, w0):
    return ((KIND_SETUP << 60) | ((w0 & 0xFFFFFF) << 24) | ((shift & 0xF) << 16)
            | ((windows & 0xFF) << 8) | (threshold & 0xFF))


def cstore_word(address, half, data):
    return (KIND_CSTORE << 60) | ((half & 1) << 40) | ((address & 0x3F) << 32) | (data & 0xFFFFFFFF)


def start_word():
    return KIND_START << 60


# ------------------------------------------------------------------------------
# Output word encoders
# ------------------------------------------------------------------------------

def species_word(window, bin_index, votes, clean, value):
    return ((KIND_SPECIES << 60) | ((window & 0xFF) << 51) | ((bin_index & 0x7FF) << 40)
            | ((clean & 0xFF) << 32) | ((votes & 0xFF) << 24) | (value & 0xFFFFFF))


def window_trailer_word(window, accepted, stalls, cycles):
    return ((KIND_WINDOW_TRAILER << 60) | ((window & 0xFF) << 44) | ((accepted & 0xFFF) << 32)
            | (min(stalls, FIELD16_MAX) << 16) | min(cycles, FIELD16_MAX))


def frame_trailer_word(sequence, stored, overflow, discarded, truncated):
    return ((KIND_FRAME_TRAILER << 60) | ((sequence & 0xFFF) << 44) | (int(truncated) << 43)
            | (int(overflow > 0) << 42) | (min(discarded, FIELD16_MAX) << 26)
            | (min(overflow, FIELD16_MAX) << 10) | stored)


# ------------------------------------------------------------------------------
# Configuration and frame state
# ------------------------------------------------------------------------------

@dataclass
class Setup:
    threshold: int = 0
    windows:   int = 0
    shift:     int = 0
    w0:        int = 0


@dataclass
class Frame:
    times:       list = field(default_factory=list)
    intensities: list = field(default_factory=list)
    overflow:    int = 0
    discarded:   int = 0
    truncated:   bool = False

    def __len__(self):
        return len(self.times)


@dataclass
class WindowResult:
    window:   int
    records:  list
    accepted: int
    stalls:   int
    cycles:   int
    counts:   list
    sums:     list


# ------------------------------------------------------------------------------
# Window pass
# ------------------------------------------------------------------------------

def window_pass(frame, pulses, setup, window):
    shift = min(setup.shift, MAX_SHIFT)
    width = BINS << shift
    low = setup.w0 + window * width
    groups = len(pulses) // 4

    counts = [0] * BINS
    sums = [0] * BINS
    pointers = [None] * len(pulses)
    stalls = 0
    cycles = 0

    for index, (time, intensity) in enumerate(zip(frame.times, frame.intensities)):
        for group in range(groups):
            bank_load = [0, 0, 0, 0]
            for lane in range(4):
                pulse = 4 * group + lane
                delta = time - pulses[pulse] - low
                if delta < 0:
                    continue
                if pointers[pulse] is None:
                    pointers[pulse] = index
                if delta >= width:
                    continue
                bin_index = delta >> shift
                counts[bin_index] = min(counts[bin_index] + 1, COUNT_MAX)
                sums[bin_index] = min(sums[bin_index] + intensity, SUM_MAX)
                bank_load[bin_index & 3] += 1
            stalls += max(max(bank_load) - 1, 0)

            # The count ends at the write of the last vote
            if any(bank_load):
                cycles = PASS_LATENCY + index * groups + group + stalls

    return low, width, shift, counts, sums, pointers, stalls, cycles


# ------------------------------------------------------------------------------
# Assignment
# ------------------------------------------------------------------------------

def assign(frame, pulses, setup, window, claimed):
    low, width, shift, counts, sums, pointers, stalls, cycles = window_pass(frame, pulses, setup, window)
    peaks = len(frame)
    records = []
    accepted = 0

    for bin_index in range(BINS):
        votes = counts[bin_index]
        if votes == 0 or votes < setup.threshold:
            continue
        accepted += 1

        clean = 0
        for pulse, start in enumerate(pointers):
            if start is None:
                continue
            index = start
            while index < peaks:
                delta = frame.times[index] - pulses[pulse] - low
                if delta >= width:
                    break

                # A peak before the window start can follow the pointer only
                # in a frame that is not time ordered. It is skipped like a
                # peak of a lower bin.
                if delta < 0 or (delta >> shift) < bin_index:
                    index += 1
                    continue
                if (delta >> shift) > bin_index:
                    break

                if not claimed[index]:
                    claimed[index] = True
                    clean = min(clean + 1, COUNT_MAX)
                index += 1
            pointers[pulse] = index if index < peaks else None

        if clean == 0:
            continue

        # The bin's sum keeps the votes of claimed peaks: scale it to the clean share
        value = sums[bin_index] * clean // votes
        records.append(species_word(window, bin_index, votes, clean, value))

    return WindowResult(window, records, accepted, stalls, cycles, counts, sums)


def decode_frame(frame, pulses, setup):
    claimed = [False] * len(frame)
    return [assign(frame, pulses, setup, window, claimed) for window in range(setup.windows)]


# ------------------------------------------------------------------------------
# Stream model
# ------------------------------------------------------------------------------

class Decoder:

    def __init__(self, depth=64):
        if depth % 4 or not 48 <= depth <= 96:
            raise ValueError(f"schedule depth {depth} is not a multiple of 4 in 48..96")
        self.depth = depth
        self.pulses = [0] * depth
        self.setup = Setup()
        self.configured = False
        self.draining = False
        self.open_frame = None
        self.discarded = 0
        self.sequence = 0

    # Frame close and decode
    def close_frame(self, truncated):
        frame = self.open_frame
        self.open_frame = None
        frame.truncated = truncated
        frame.discarded = self.discarded
        self.discarded = 0

        output = []
        for result in decode_frame(frame, self.pulses, self.setup):
            output.extend(result.records)
            output.append(window_trailer_word(result.window, result.accepted, result.stalls, result.cycles))
        output.append(frame_trailer_word(self.sequence, len(frame), frame.overflow,
                                         frame.discarded, frame.truncated))
        self.sequence = (self.sequence + 1) & 0xFFF
        return output

    # Configuration words
    def configure(self, kind, word):
        output = []
        if self.configured and self.open_frame is not None:
            output = self.close_frame(truncated=True)
            self.draining = True

        if kind == KIND_PULSE:
            index = (word >> 32) & 0x7F
            if index < self.depth:
                self.pulses[index] = word & 0xFFFFFF
        elif kind == KIND_SETUP:
            self.setup = Setup(threshold=word & 0xFF,
                               windows=(word >> 8) & 0xFF,
                               shift=min((word >> 16) & 0xF, MAX_SHIFT),
                               w0=(word >> 24) & 0xFFFFFF)
        elif kind == KIND_CSTORE:
            self.configured = False
        else:
            self.configured = True
        return output

    # Peak and end-of-frame words
    def frame_word(self, kind, word):
        if not self.configured or self.draining:
            self.discarded += 1
            if kind == KIND_EOF:
                self.draining = False
            return []

        if kind == KIND_EOF:
            if self.open_frame is None:
                self.open_frame = Frame()
            return self.close_frame(truncated=False)

        if self.open_frame is None:
            self.open_frame = Frame()
        frame = self.open_frame
        if len(frame) < FRAME_WORDS:
            frame.times.append(word & 0xFFFFFF)
            frame.intensities.append((word >> 24) & 0xFFFF)
        else:
            frame.overflow += 1
        return []

    def push(self, word):
        kind = word_kind(word)
        if kind in (KIND_PEAK, KIND_EOF):
            return self.frame_word(kind, word)
        if kind in (KIND_PULSE, KIND_SETUP, KIND_CSTORE, KIND_START):
            return self.configure(kind, word)
        return []


def run(words, depth=64):
    decoder = Decoder(depth)
    output = []
    for word in words:
        output.extend(decoder.push(word))
    return output
