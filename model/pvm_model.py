#!/usr/bin/env python3
import argparse
import contextlib
import os
import sys
from collections import namedtuple

# numpy's BLAS starts a thread for every core on import, and the model uses
# no BLAS routine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

WINDOW_CYCLES = 128
STREAMS = 6
STAGES = 7
BANDS = 8
UNDIVIDED = 8
PORTS = 2
COMPONENTS = 3
TERMS = 6

SUM_BITS = 26
SAMPLE_SHIFT = 10
WORD_BITS = 22
FRACTION_BITS = 18
INPUT_SHIFT = 3
OUTPUT_SHIFT = 3
WORD_MIN = -(1 << (WORD_BITS - 1))
WORD_MAX = (1 << (WORD_BITS - 1)) - 1
SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1

STATS_WORDS = PORTS * BANDS * TERMS
HEADER_WORDS = 6
ACCUMULATOR_BITS = 64

LANE_COUNTS = (6, 8)
LAGS_PER_LANE = 128
LAG_BITS = 40
MAGNITUDE_BITS = 39
MAX_PAIRS = 256

MASK32 = (1 << 32) - 1
MASK64 = (1 << ACCUMULATOR_BITS) - 1

NODES = ("input", "difference", "product", "state", "allpass", "low_sum", "high_sum", "low", "high")

Event = namedtuple("Event", "window port band s1 s2 s3")
Frame = namedtuple("Frame", "number first_window length words counts")
Peak = namedtuple("Peak", "frame lag magnitude window")


class NodeRangeError(AssertionError):
    pass


# stimulus

def xorshift_step(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def _apply(columns, vector):
    result = 0
    bit = 0
    while vector:
        if vector & 1:
            result ^= columns[bit]
        vector >>= 1
        bit += 1
    return result


def _compose(outer, inner):
    return [_apply(outer, column) for column in inner]


def _jump_matrix(steps):
    result = [1 << bit for bit in range(32)]
    power = [xorshift_step(1 << bit) for bit in range(32)]
    while steps:
        if steps & 1:
            result = _compose(power, result)
        power = _compose(power, power)
        steps >>= 1
    return result


def xorshift_draws(seed, count):
    if not 0 < seed <= MASK32:
        raise ValueError("seed must be a non-zero 32-bit value")
    if count <= 0:
        return np.zeros(0, dtype=np.uint32)

    # xorshift32 is linear over GF(2), so lanes are started at jumped-ahead
    # states and stepped side by side
    lanes = max(1, min(4096, count // 256))
    chunk = -(-count // lanes)
    jump = _jump_matrix(chunk)
    starts = []
    state = seed
    for _ in range(lanes):
        starts.append(state)
        state = _apply(jump, state)

    states = np.array(starts, dtype=np.uint32)
    draws = np.empty((chunk, lanes), dtype=np.uint32)
    for step in range(chunk):
        states ^= states << np.uint32(13)
        states ^= states >> np.uint32(17)
        states ^= states << np.uint32(5)
        draws[step] = states
    return draws.T.reshape(-1)[:count]


class Stimulus:
    def __init__(self, mode, seed, windows, delay=0, period=2, valid=0):
        self.mode = mode
        self.seed = seed
        self.windows = windows
        self.delay = delay
        self.period = period
        self.valid = valid
        cycles = windows * WINDOW_CYCLES
        self.cycles = cycles

        if mode == 0:
            draws = xorshift_draws(seed, 5 * cycles).reshape(cycles, 5)
            self.a_lo, self.a_hi = draws[:, 0], draws[:, 1]
            self.b_lo, self.b_hi = draws[:, 2], draws[:, 3]
            self.a_valid, self.b_valid = self._valids(draws[:, 4])

        elif mode == 1:
            draws = xorshift_draws(seed, 3 * cycles).reshape(cycles, 3)
            self.b_lo, self.b_hi = draws[:, 0], draws[:, 1]
            _, self.b_valid = self._valids(draws[:, 2])
            shift = min(WINDOW_CYCLES * delay, cycles)
            self.a_lo = self._delayed(self.b_lo, shift)
            self.a_hi = self._delayed(self.b_hi, shift)
            self.a_valid = self._delayed(self.b_valid, shift)

        elif mode == 2:
            if period < 2 or period % 2:
                raise ValueError("period must be even and at least 2")
            window = np.arange(cycles) // WINDOW_CYCLES
            high = (window // (period // 2)) % 2 == 1
            word = np.where(high, 0x7F7F8080, 0x80808080).astype(np.uint32)
            self.a_lo = self.a_hi = self.b_lo = self.b_hi = word
            self.a_valid = self.b_valid = np.ones(cycles, dtype=bool)

        else:
            raise ValueError("mode must be 0, 1 or 2")

    def _valids(self, draw):
        if self.valid:
            return (draw & 3) != 0, (draw & 12) != 0
        full = np.ones(len(draw), dtype=bool)
        return full, full

    @staticmethod
    def _delayed(values, shift):
        result = np.zeros_like(values)
        result[shift:] = values[:len(values) - shift]
        return result

    def cycle(self, index):
        a_data = (int(self.a_hi[index]) << 32) | int(self.a_lo[index])
        b_data = (int(self.b_hi[index]) << 32) | int(self.b_lo[index])
        return bool(self.a_valid[index]), a_data, bool(self.b_valid[index]), b_data

    def words(self):
        return [self.mode, self.seed, self.windows, self.delay, self.period, self.valid]

    @classmethod
    def from_words(cls, words):
        mode, seed, windows, delay, period, valid = words
        return cls(mode, seed, windows, delay, period, valid)

    @classmethod
    def from_file(cls, path):
        with open(path) as handle:
            words = [int(line.split()[0], 16) for line in handle if line.strip()]
        if len(words) != 6:
            raise ValueError(f"{path}: expected six words")
        return cls.from_words(words)


# front end

def stokes_terms(word):
    symbols = np.ascontiguousarray(word, dtype="<u4").view(np.int8).reshape(-1, 4).astype(np.int32)
    xi, xq, yi, yq = symbols[:, 0], symbols[:, 1], symbols[:, 2], symbols[:, 3]
    s1 = xi * xi + xq * xq - yi * yi - yq * yq
    s2 = 2 * (xi * yi + xq * yq)
    s3 = 2 * (xi * yq - xq * yi)
    return s1, s2, s3


def window_sums(lo, hi, valid):
    windows = len(lo) // WINDOW_CYCLES
    cycles = windows * WINDOW_CYCLES
    sums = np.zeros((windows, COMPONENTS), dtype=np.int64)
    for word in (lo[:cycles], hi[:cycles]):
        for component, term in enumerate(stokes_terms(word)):
            term = np.where(valid[:cycles], term, 0).astype(np.int64)
            sums[:, component] += term.reshape(windows, WINDOW_CYCLES).sum(axis=1)
    limit = 1 << (SUM_BITS - 1)
    if sums.size and (sums.min() < -limit or sums.max() >= limit):
        raise NodeRangeError("window sum outside 26 bits")
    return sums


def stream_samples(stimulus):
    ports = ((stimulus.a_lo, stimulus.a_hi, stimulus.a_valid),
             (stimulus.b_lo, stimulus.b_hi, stimulus.b_valid))
    columns = [window_sums(*port) >> SAMPLE_SHIFT for port in ports]
    return np.concatenate(columns, axis=1).tolist()


# band-split bank

def check_node(value, stage, node):
    if value < WORD_MIN or value > WORD_MAX:
        raise NodeRangeError(f"stage {stage} {node} = {value} is outside the 22-bit range")
    return value


def band_sample(word):
    value = (word + (1 << (OUTPUT_SHIFT - 1))) >> OUTPUT_SHIFT
    return min(max(value, SAMPLE_MIN), SAMPLE_MAX)


class Stage:
    def __init__(self, number):
        self.number = number
        self.count = 0
        self.state = 0
        self.odd = 0
        self.trace = None

    def adaptor(self, x):
        difference = x - self.state
        product = (3 * difference) >> 3
        return difference, product, x + product, self.state + product

    def push(self, value):
        stage = self.number
        check_node(value, stage, "input")
        index = self.count
        self.count = index + 1
        if index & 1:
            self.odd = value
            return None

        difference, product, state, allpass = self.adaptor(value)
        low_sum = allpass + self.odd
        high_sum = allpass - self.odd
        low = low_sum >> 1
        high = high_sum >> 1
        check_node(difference, stage, "difference")
        check_node(product, stage, "product")
        check_node(state, stage, "state")
        check_node(allpass, stage, "allpass")
        check_node(low_sum, stage, "low_sum")
        check_node(high_sum, stage, "high_sum")

        if self.trace is not None:
            self.trace(self, index >> 1, value, difference, product, state, allpass, low, high)
        self.state = state
        return low, high


class Tree:
    def __init__(self):
        self.stages = [Stage(number) for number in range(1, STAGES + 1)]

    def push(self, sample):
        bands = {}
        value = sample << INPUT_SHIFT
        for index, stage in enumerate(self.stages):
            outputs = stage.push(value)
            if outputs is None:
                break
            low, high = outputs
            bands[index] = band_sample(high)
            if index == STAGES - 1:
                bands[BANDS - 1] = band_sample(low)
            value = low
        return bands


class Bank:
    def __init__(self):
        self.trees = [Tree() for _ in range(STREAMS)]
        self.window = 0

    def set_trace(self, trace):
        for stream, tree in enumerate(self.trees):
            for stage in tree.stages:
                stage.trace = (lambda *values, stream=stream: trace(self.window, stream, *values))

    def push(self, samples):
        window = self.window
        outputs = [tree.push(sample) for tree, sample in zip(self.trees, samples)]
        events = [Event(window, 0, UNDIVIDED, *samples[0:3]),
                  Event(window, 1, UNDIVIDED, *samples[3:6])]
        for band in range(BANDS):
            if band in outputs[0]:
                for port in range(PORTS):
                    values = [outputs[3 * port + component][band] for component in range(COMPONENTS)]
                    events.append(Event(window, port, band, *values))
        self.window = window + 1
        return events


def band_events(samples, trace=None):
    bank = Bank()
    if trace is not None:
        bank.set_trace(trace)
    events = []
    for window_samples in samples:
        events.extend(bank.push(window_samples))
    return events


def has_band(window, band):
    if band == UNDIVIDED:
        return True
    period = 1 << (STAGES if band == BANDS - 1 else band + 1)
    return window % period == 0


# band statistics

def stats_length(length):
    return max(length, 2)


def statistics(events, start, length, windows=None, first_number=0):
    length = stats_length(length)
    memory = [None] * STATS_WORDS
    flags = [True] * STATS_WORDS
    counts = [[0] * BANDS for _ in range(PORTS)]
    frames = []
    frame_start = start

    def close():
        words = []
        for address in range(STATS_WORDS):
            words.append(0 if flags[address] else memory[address])
        frames.append(Frame(first_number + len(frames), frame_start, length, words,
                            [list(row) for row in counts]))
        for address in range(STATS_WORDS):
            flags[address] = True
        for row in counts:
            row[:] = [0] * BANDS

    for event in events:
        if event.window < start:
            continue
        while event.window >= frame_start + length:
            close()
            frame_start += length
        if event.band == UNDIVIDED:
            continue
        s1, s2, s3 = event.s1, event.s2, event.s3
        base = 48 * event.port + 6 * event.band
        terms = (s1 * s1, s2 * s2, s3 * s3, s1 * s2, s1 * s3, s2 * s3)
        for offset, term in enumerate(terms):
            address = base + offset
            if flags[address]:
                memory[address] = term & MASK64
                flags[address] = False
            else:
                memory[address] = (memory[address] + term) & MASK64
        counts[event.port][event.band] += 1

    if windows is not None:
        while frame_start + length <= windows:
            close()
            frame_start += length
    return frames


def slot_image(frame):
    words = list(frame.words)
    for port in range(PORTS):
        for half in range(2):
            word = 0
            for offset in range(4):
                word |= (frame.counts[port][4 * half + offset] & 0xFFFF) << (16 * offset)
            words.append(word)
    words.append(((frame.first_window & MASK32) << 32) | (frame.number & MASK32))
    words.append(frame.length & 0xFFFF)
    return words


class FrameBuffer:
    # a dropped frame leaves the turn where it was, so frames reach the
    # slots in order
    def __init__(self):
        self.busy = [False, False]
        self.turn = 0
        self.dropped = 0
        self.slots = [None, None]

    def close(self, frame):
        slot = self.turn
        if self.busy[slot]:
            self.dropped += 1
            return None
        self.busy[slot] = True
        self.slots[slot] = slot_image(frame)
        self.turn = 1 - slot
        return slot

    def release(self, slot):
        self.busy[slot] = False


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# lag correlator

def lag_count(lanes):
    if lanes not in LANE_COUNTS:
        raise ValueError("lanes must be 6 (pvm) or 8 (pvm_l8)")
    return LAGS_PER_LANE * lanes


def corr_source(band, component):
    band = UNDIVIDED if band > UNDIVIDED else band
    component = 0 if component == 3 else component
    return band, component


def correlation_pairs(events, start, band, component):
    band, component = corr_source(band, component)
    field = 3 + component
    pending = {}
    pairs = []
    for event in events:
        if event.band != band or event.window < start:
            continue
        pending.setdefault(event.window, [None, None])[event.port] = event[field]
        sample = pending[event.window]
        if sample[0] is not None and sample[1] is not None:
            pairs.append((event.window, sample[0], sample[1]))
            del pending[event.window]
    return pairs


def correlate(pairs, length, lanes, frames=None):
    lags = lag_count(lanes)
    if not 1 <= length <= MAX_PAIRS:
        raise ValueError("frame length must be 1 to 256 pairs")
    count = len(pairs)
    history = np.zeros(count + lags - 1, dtype=np.int64)
    history[lags - 1:] = [pair[2] for pair in pairs]
    limit = 1 << (LAG_BITS - 1)
    sums = np.zeros(lags, dtype=np.int64)
    completed = None
    peaks = []

    for index, (window, a, b) in enumerate(pairs):
        frame, position = divmod(index, length)
        if frames is not None and frame >= frames:
            break
        if position == 0:
            first_window = window
        products = a * history[index:index + lags][::-1]
        sums = products if position == 0 else sums + products
        if position == length - 1:
            magnitudes = np.abs(sums)
            if sums.min() < -limit or sums.max() >= limit:
                raise NodeRangeError("lag sum outside 40 bits")
            lag = int(np.argmax(magnitudes))
            peaks.append(Peak(frame, lag, int(magnitudes[lag]), first_window & MASK32))
            completed = [int(value) for value in sums]
    return peaks, completed


# worst-case gains

def impulse_vectors(inputs):
    # every node as its vector of coefficients on the tree's input samples
    # (full scale 1, no quantisation)
    stages = [dict(count=0, state=np.zeros(inputs), odd=np.zeros(inputs)) for _ in range(STAGES)]
    for time in range(inputs):
        value = np.zeros(inputs)
        value[time] = 1.0
        for number, stage in enumerate(stages, start=1):
            yield number, "input", time, value
            index = stage["count"]
            stage["count"] = index + 1
            if index & 1:
                stage["odd"] = value
                break
            difference = value - stage["state"]
            product = 0.375 * difference
            state = value + product
            allpass = stage["state"] + product
            low_sum = allpass + stage["odd"]
            high_sum = allpass - stage["odd"]
            stage["state"] = state
            for node, vector in (("difference", difference), ("product", product), ("state", state),
                                 ("allpass", allpass), ("low_sum", low_sum), ("high_sum", high_sum),
                                 ("low", 0.5 * low_sum), ("high", 0.5 * high_sum)):
                yield number, node, time, vector
            value = 0.5 * low_sum


def l1_gains(inputs=4096):
    gains = {}
    for stage, node, _, vector in impulse_vectors(inputs):
        gain = float(np.abs(vector).sum())
        if gain > gains.get((stage, node), 0.0):
            gains[(stage, node)] = gain
    return gains


# command line

def write_events(events, handle):
    for event in events:
        handle.write("%08x%x%x%04x%04x%04x\n" % (
            event.window & MASK32, event.port, event.band,
            event.s1 & 0xFFFF, event.s2 & 0xFFFF, event.s3 & 0xFFFF))
    handle.write("f" * 22 + "\n")


@contextlib.contextmanager
def open_output(path):
    if path == "-":
        yield sys.stdout
        return
    with open(path, "w") as handle:
        yield handle


def parse_arguments(argv):
    parser = argparse.ArgumentParser(
        description="Bit-exact reference model of Emerita-PVM. The stimulus comes from a "
                    "stim.hex file or from the generator options.")
    stimulus = parser.add_argument_group("stimulus")
    stimulus.add_argument("--stim", metavar="FILE", help="stim.hex of a test case")
    stimulus.add_argument("--mode", type=int, default=0, help="0 random, 1 delay, 2 square")
    stimulus.add_argument("--seed", type=int, default=1)
    stimulus.add_argument("--windows", type=int, default=100)
    stimulus.add_argument("--delay", type=int, default=0, help="port A delay in windows (mode 1)")
    stimulus.add_argument("--period", type=int, default=2, help="square period in windows (mode 2)")
    stimulus.add_argument("--valid", type=int, default=0, help="0 full, 1 part")

    outputs = parser.add_argument_group("outputs ('-' is standard output)")
    outputs.add_argument("--cycles", metavar="FILE", help="per-cycle inputs: cycle a_valid a_data b_valid b_data")
    outputs.add_argument("--samples", metavar="FILE", help="stream samples: window A.S1 A.S2 A.S3 B.S1 B.S2 B.S3")
    outputs.add_argument("--events", metavar="FILE", help="band events in the testbench's events.hex format")
    outputs.add_argument("--trace", metavar="FILE",
                         help="every stage operation: window stream stage m input difference product "
                              "state allpass low high")
    outputs.add_argument("--stats", metavar="FILE", help="closed statistics frames as slot images")
    outputs.add_argument("--corr", metavar="FILE", help="correlator peaks: frame lag magnitude window")
    outputs.add_argument("--lags", metavar="FILE", help="lag sums of the last complete correlator frame")
    outputs.add_argument("--gains", action="store_true", help="print the l1 gain of every node of the tree")

    stats = parser.add_argument_group("statistics")
    stats.add_argument("--stats-start", type=int, default=0, help="first window of the first frame")
    stats.add_argument("--stats-length", type=int, default=2, help="STATS_CTRL.LENGTH")

    corr = parser.add_argument_group("correlator")
    corr.add_argument("--lanes", type=int, choices=LANE_COUNTS, default=6,
                      help="correlator lanes, 128 lags each (6 in pvm, 8 in pvm_l8)")
    corr.add_argument("--corr-start", type=int, default=0, help="window of the first pair")
    corr.add_argument("--corr-band", type=int, default=8, help="CORR_CFG.BAND")
    corr.add_argument("--corr-component", type=int, default=0, help="CORR_CFG.COMPONENT")
    corr.add_argument("--corr-length", type=int, default=255, help="CORR_CFG.LENGTH (pairs a frame, minus one)")
    corr.add_argument("--corr-single", action="store_true", help="run one frame only")
    return parser.parse_args(argv)


def print_gains(handle):
    gains = l1_gains()
    handle.write("stage  " + "  ".join("%10s" % node for node in NODES) + "\n")
    for stage in range(1, STAGES + 1):
        handle.write("%5d  " % stage + "  ".join("%10.4f" % gains[(stage, node)] for node in NODES) + "\n")
    (stage, node), gain = max(gains.items(), key=lambda item: item[1])
    handle.write("largest: %.4f at stage %d %s (limit %d)\n" % (gain, stage, node, 1 << (WORD_BITS - FRACTION_BITS - 1)))


def main(argv=None):
    arguments = parse_arguments(argv)
    if arguments.gains:
        print_gains(sys.stdout)
        if not any((arguments.stim, arguments.cycles, arguments.samples, arguments.events,
                    arguments.trace, arguments.stats, arguments.corr, arguments.lags)):
            return 0

    if arguments.stim:
        stimulus = Stimulus.from_file(arguments.stim)
    else:
        stimulus = Stimulus(arguments.mode, arguments.seed, arguments.windows,
                            arguments.delay, arguments.period, arguments.valid)

    if arguments.cycles:
        with open_output(arguments.cycles) as handle:
            for cycle in range(stimulus.cycles):
                a_valid, a_data, b_valid, b_data = stimulus.cycle(cycle)
                handle.write("%d %d %016x %d %016x\n" % (cycle, a_valid, a_data, b_valid, b_data))

    samples = stream_samples(stimulus)
    if arguments.samples:
        with open_output(arguments.samples) as handle:
            for window, values in enumerate(samples):
                handle.write("%d %s\n" % (window, " ".join(str(value) for value in values)))

    with contextlib.ExitStack() as stack:
        trace = None
        if arguments.trace:
            trace_handle = stack.enter_context(open_output(arguments.trace))

            def trace(window, stream, stage, m, *values):
                trace_handle.write("%d %d %d %d %s\n" % (window, stream, stage.number, m,
                                                        " ".join(str(value) for value in values)))
        events = band_events(samples, trace)

    if arguments.events:
        with open_output(arguments.events) as handle:
            write_events(events, handle)

    if arguments.stats:
        frames = statistics(events, arguments.stats_start, arguments.stats_length, stimulus.windows)
        with open_output(arguments.stats) as handle:
            for frame in frames:
                handle.write("# frame %d first_window %d length %d\n" % (frame.number, frame.first_window, frame.length))
                for word in slot_image(frame):
                    handle.write("%016x\n" % word)

    if arguments.corr or arguments.lags:
        pairs = correlation_pairs(events, arguments.corr_start, arguments.corr_band, arguments.corr_component)
        frames = 1 if arguments.corr_single else None
        peaks, sums = correlate(pairs, arguments.corr_length + 1, arguments.lanes, frames)
        if arguments.corr:
            with open_output(arguments.corr) as handle:
                for peak in peaks:
                    handle.write("%d %d %d %d\n" % peak)
        if arguments.lags:
            with open_output(arguments.lags) as handle:
                for lag, value in enumerate(sums or []):
                    handle.write("%d %010x\n" % (lag, value & ((1 << LAG_BITS) - 1)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
