import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import pvm_model as model
from pvm_model import Event

FULL_SCALE = 1 << model.FRACTION_BITS


class SwappedStage(model.Stage):
    # input on port 1 and the delay on port 2
    def adaptor(self, x):
        difference = self.state - x
        product = (3 * difference) >> 3
        return difference, product, x + product, self.state + product


def full_scale(sign):
    return model.SAMPLE_MAX if sign > 0 else model.SAMPLE_MIN


def node_peaks(tree, samples):
    peaks = {}

    def trace(stage, m, value, difference, product, state, allpass, low, high):
        for node, number in (("difference", difference), ("product", product), ("state", state),
                             ("allpass", allpass), ("low", low), ("high", high)):
            key = (stage.number, node)
            peaks[key] = max(peaks.get(key, 0), abs(number))

    for stage in tree.stages:
        stage.trace = trace
    for sample in samples:
        tree.push(sample)
    return peaks


def response(make_stage, phase, length=64):
    stage = make_stage()
    amplitude = 1 << 17
    lows, highs = [], []
    for index in range(2 * length):
        outputs = stage.push(amplitude if index == phase else 0)
        if outputs is not None:
            lows.append(outputs[0] / amplitude)
            highs.append(outputs[1] / amplitude)
    return lows, highs


def magnitude_db(make_stage, omega):
    even_low, even_high = response(make_stage, 0)
    odd_low, odd_high = response(make_stage, 1)
    gains = []
    for even, odd in ((even_low, odd_low), (even_high, odd_high)):
        # an impulse at input 0 gives h[2m], one at input 1 gives h[2m - 1]
        total = sum(value * complex(math.cos(omega * 2 * m), -math.sin(omega * 2 * m))
                    for m, value in enumerate(even))
        total += sum(value * complex(math.cos(omega * (2 * m - 1)), -math.sin(omega * (2 * m - 1)))
                     for m, value in enumerate(odd))
        gains.append(20 * math.log10(abs(total)))
    return gains


# bounds

@pytest.fixture(scope="module")
def gains():
    return model.l1_gains()


def test_single_stage_gains(gains):
    assert gains[(1, "state")] == pytest.approx(2.2, abs=1e-6)
    assert gains[(1, "difference")] == pytest.approx(3.2, abs=1e-6)


def test_tree_worst_node(gains):
    (stage, node), gain = max(gains.items(), key=lambda item: item[1])
    assert (stage, node) == (7, "difference")
    assert gain == pytest.approx(4.08, abs=0.005)
    assert gain < 1 << (model.WORD_BITS - model.FRACTION_BITS - 1)


def worst_case_samples(stage, node):
    best = None
    for number, name, time, vector in model.impulse_vectors(2048):
        if (number, name) == (stage, node):
            gain = np.abs(vector).sum()
            if best is None or gain > best[0]:
                best = (gain, time, vector.copy())
    gain, time, vector = best
    return gain, [full_scale(value) for value in vector[:time + 1]]


@pytest.mark.parametrize("stage, node", [(1, "state"), (1, "difference"), (7, "difference"), (7, "state")])
def test_worst_case_input_reaches_bound(stage, node):
    gain, samples = worst_case_samples(stage, node)
    peaks = node_peaks(model.Tree(), samples)
    assert peaks[(stage, node)] / FULL_SCALE == pytest.approx(gain, abs=0.002)
    assert peaks[(stage, node)] <= model.WORD_MAX


def test_alternating_input_into_stage():
    stage = model.Stage(1)
    for index in range(4096):
        outputs = stage.push(full_scale(-1 if index & 1 else 1) << model.INPUT_SHIFT)
        if outputs is not None:
            low, high = outputs
    assert abs(low) < 16
    assert high / FULL_SCALE == pytest.approx(1.0, abs=1e-4)


def test_alternating_input_into_tree(gains):
    samples = [full_scale(-1 if index & 1 else 1) for index in range(128 * 64)]
    peaks = node_peaks(model.Tree(), samples)
    for key, value in peaks.items():
        assert value / FULL_SCALE <= gains[key] + 1e-3


def test_random_input_into_tree(gains):
    generator = np.random.default_rng(2)
    samples = generator.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, 128 * 128).tolist()
    samples[::7] = [model.SAMPLE_MIN] * len(samples[::7])
    peaks = node_peaks(model.Tree(), samples)
    for key, value in peaks.items():
        assert value / FULL_SCALE <= gains[key] + 1e-3


def test_bound_check_fires_on_a_wider_input():
    # the same worst case at twice the input scale needs a fourth integer bit
    _, samples = worst_case_samples(7, "difference")
    tree = model.Tree()
    with pytest.raises(model.NodeRangeError, match="stage 7 difference"):
        for sample in samples:
            for index, stage in enumerate(tree.stages):
                value = sample << (model.INPUT_SHIFT + 1) if index == 0 else value
                outputs = stage.push(value)
                if outputs is None:
                    break
                value = outputs[0]


def test_bound_check_fires_on_an_out_of_range_input():
    stage = model.Stage(3)
    with pytest.raises(model.NodeRangeError, match="stage 3 input"):
        stage.push(model.WORD_MAX + 1)


# responses

@pytest.mark.parametrize("number", range(1, model.STAGES + 1))
def test_stage_response(number):
    make_stage = lambda: model.Tree().stages[number - 1]
    passband_low, passband_high = magnitude_db(make_stage, 0.125 * math.pi)
    stopband_low, stopband_high = magnitude_db(make_stage, 0.75 * math.pi)
    assert abs(passband_low) < 0.01
    assert stopband_low == pytest.approx(-29.4, abs=0.3)
    assert passband_high < -38
    assert abs(stopband_high) < 0.01


def test_swapped_ports_have_no_stopband():
    passband_low, _ = magnitude_db(lambda: SwappedStage(1), 0.125 * math.pi)
    stopband_low, _ = magnitude_db(lambda: SwappedStage(1), 0.75 * math.pi)
    assert passband_low == pytest.approx(-1.35, abs=0.05)
    assert stopband_low == pytest.approx(-3.3, abs=0.05)


def test_band_output_rounding():
    assert model.band_sample(3) == 0
    assert model.band_sample(4) == 1
    assert model.band_sample(-4) == 0
    assert model.band_sample(-5) == -1
    assert model.band_sample(model.WORD_MAX) == model.SAMPLE_MAX
    assert model.band_sample(model.WORD_MIN) == model.SAMPLE_MIN


def test_truncation_toward_minus_infinity():
    stage = model.Stage(1)
    stage.state = 1
    difference, product, state, allpass = stage.adaptor(0)
    assert (difference, product, state, allpass) == (-1, -1, -1, 0)

    stage = model.Stage(1)
    stage.push(0)
    stage.push(1)
    assert stage.push(0) == (0, -1)


# front end and events

def test_stokes_terms():
    word = np.array([0x04030201, 0x80808080], dtype=np.uint32)
    s1, s2, s3 = model.stokes_terms(word)
    assert list(s1) == [1 + 4 - 9 - 16, 0]
    assert list(s2) == [2 * (3 + 8), 65536]
    assert list(s3) == [2 * (4 - 6), 0]


def test_window_sample_truncates():
    lo = np.full(128, 0x00000001, dtype=np.uint32)
    hi = np.zeros(128, dtype=np.uint32)
    valid = np.ones(128, dtype=bool)
    valid[:4] = False
    assert model.window_sums(lo, hi, valid)[0].tolist() == [124, 0, 0]
    lo[:] = 0x00010000
    assert (model.window_sums(lo, hi, valid) >> model.SAMPLE_SHIFT)[0].tolist() == [-1, 0, 0]


def test_generator_sequence():
    state = 1
    state = model.xorshift_step(state)
    assert state == 270369
    draws = model.xorshift_draws(7, 5000)
    state = 7
    for draw in draws:
        state = model.xorshift_step(state)
        assert int(draw) == state


def test_delay_mode_shifts_port_b():
    stimulus = model.Stimulus(1, 5, 64, delay=5, valid=1)
    samples = model.stream_samples(stimulus)
    for window in range(64):
        expected = samples[window - 5][3:] if window >= 5 else [0, 0, 0]
        assert samples[window][:3] == expected


def test_event_order():
    events = model.band_events([[window, 0, 0, -window, 0, 0] for window in range(256)])
    for window in (0, 1, 2, 4, 128, 130):
        bands = [(event.band, event.port) for event in events if event.window == window]
        expected = [(8, 0), (8, 1)] + [(band, port) for band in range(8) for port in range(2)
                                       if model.has_band(window, band)]
        assert bands == expected
    assert sum(1 for event in events if event.window == 0) == 18


# statistics

def test_statistics_hand_example():
    events = [
        Event(0, 0, 8, 1000, 1000, 1000),
        Event(0, 0, 0, 3, -2, 5),
        Event(0, 1, 7, -32768, -32768, 32767),
        Event(1, 0, 0, 1, 1, 1),
        Event(2, 0, 0, 2, 0, -1),
    ]
    frames = model.statistics(events, start=0, length=1, windows=4)
    assert len(frames) == 2

    first, second = frames
    assert first.number == 0 and first.first_window == 0 and first.length == 2
    assert [model.to_signed(word, 64) for word in first.words[0:6]] == [10, 5, 26, -5, 16, -9]
    assert first.words[48 + 42:48 + 48] == [1 << 30, 1 << 30, 32767 ** 2,
                                            1 << 30, (-32768 * 32767) & model.MASK64,
                                            (-32768 * 32767) & model.MASK64]
    assert sum(1 for word in first.words if word) == 12
    assert first.counts == [[2, 0, 0, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 0, 0, 1]]

    assert second.number == 1 and second.first_window == 2
    assert [model.to_signed(word, 64) for word in second.words[0:6]] == [4, 0, 1, 0, -2, 0]
    assert sum(1 for word in second.words if word) == 3

    image = model.slot_image(first)
    assert len(image) == model.STATS_WORDS + model.HEADER_WORDS
    assert image[96] == 2 and image[97] == 0 and image[98] == 0 and image[99] == 1 << 48
    assert image[100] == (0 << 32) | 0
    assert model.slot_image(second)[100] == (2 << 32) | 1
    assert image[101] == 2


def test_statistics_frame_start_and_open_frame():
    events = [Event(window, 1, 0, 1, 2, 3) for window in range(0, 20, 2)]
    frames = model.statistics(events, start=5, length=4, windows=19)
    assert [(frame.first_window, frame.counts[1][0]) for frame in frames] == [(5, 2), (9, 2), (13, 2)]
    assert all(model.to_signed(frame.words[48 + 3], 64) == 4 for frame in frames)


def test_frame_buffer_turns():
    frames = model.statistics([], start=0, length=2, windows=10)
    buffer = model.FrameBuffer()
    assert buffer.close(frames[0]) == 0
    assert buffer.close(frames[1]) == 1
    assert buffer.close(frames[2]) is None
    buffer.release(1)
    assert buffer.close(frames[3]) is None
    buffer.release(0)
    assert buffer.close(frames[4]) == 0
    assert buffer.dropped == 2
    assert buffer.slots[0][100] == (8 << 32) | 4


# correlator

LANE_COUNTS = [pytest.param(lanes, id=f"{lanes}_lanes") for lanes in model.LANE_COUNTS]


def pairs_of(a, b, first_window=10):
    return [(first_window + index, x, y) for index, (x, y) in enumerate(zip(a, b))]


def test_lag_count():
    assert model.lag_count(6) == 768
    assert model.lag_count(8) == 1024
    for lanes in (5, 7, 9):
        with pytest.raises(ValueError, match="lanes must be 6"):
            model.lag_count(lanes)
    with pytest.raises(ValueError):
        model.correlate(pairs_of([1], [1]), 1, 7)


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_correlator_hand_example(lanes):
    peaks, sums = model.correlate(pairs_of([1, 2, 3], [4, 5, 6]), 3, lanes)
    assert len(sums) == 128 * lanes
    assert sums[:4] == [32, 23, 12, 0]
    assert not any(sums[3:])
    assert peaks == [model.Peak(0, 0, 32, 10)]


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_correlator_frames_keep_history(lanes):
    pairs = pairs_of([1, 2, 3, -1], [4, 5, 6, 7])
    peaks, sums = model.correlate(pairs, 2, lanes)
    # second frame: n = 2 and 3, written afresh, b from the first frame kept
    assert sums[:5] == [3 * 6 - 7, 3 * 5 - 6, 3 * 4 - 5, -4, 0]
    assert peaks == [model.Peak(0, 0, 14, 10), model.Peak(1, 0, 11, 12)]

    single, _ = model.correlate(pairs, 2, lanes, frames=1)
    assert single == peaks[:1]


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_correlator_largest_lag_and_magnitude(lanes):
    count = 256
    pairs = pairs_of([model.SAMPLE_MIN] * count, [model.SAMPLE_MIN] * count)
    peaks, sums = model.correlate(pairs, count, lanes)
    assert peaks[0] == model.Peak(0, 0, count << 30, 10)
    assert peaks[0].magnitude < 1 << model.MAGNITUDE_BITS
    assert sums[count - 1] == 1 << 30
    assert sums[count] == 0


def test_last_lag_of_each_lane_count():
    # one b sample at pair 0, so lag L of a frame holds 5·a[L]
    a = [0] * 1024
    b = [5] + [0] * 1023
    a[767] = 2
    a[1023] = 3
    pairs = pairs_of(a, b)

    peaks, sums = model.correlate(pairs, 256, 8)
    assert [peak.lag for peak in peaks] == [0, 0, 767, 1023]
    assert peaks[3].magnitude == 15 and sums[1023] == 15
    assert sum(1 for value in sums if value) == 1

    # lag 1023 lies beyond the six-lane block's last lag
    peaks, sums = model.correlate(pairs, 256, 6)
    assert len(sums) == 768
    assert [peak.lag for peak in peaks] == [0, 0, 767, 0]
    assert peaks[2].magnitude == 10 and peaks[3].magnitude == 0
    assert not any(sums)


def definition_sums(pairs, first, length, lags):
    a = [pair[1] for pair in pairs]
    b = [pair[2] for pair in pairs]
    return [sum(a[n] * b[n - lag] for n in range(max(first, lag), first + length)) for lag in range(lags)]


@pytest.mark.parametrize("lanes", LANE_COUNTS)
@pytest.mark.parametrize("count", range(1017, 1025))
def test_correlator_matches_definition(lanes, count):
    # pair counts of every residue of eight and of six, all lags live in the last frame
    generator = np.random.default_rng(count)
    a = generator.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, count).tolist()
    b = generator.integers(model.SAMPLE_MIN, model.SAMPLE_MAX + 1, count).tolist()
    length = 64
    peaks, sums = model.correlate(pairs_of(a, b), length, lanes)
    first = (count // length - 1) * length
    expected = definition_sums(pairs_of(a, b), first, length, 128 * lanes)
    assert sums == expected
    magnitudes = [abs(value) for value in expected]
    assert peaks[-1].lag == magnitudes.index(max(magnitudes))
    assert peaks[-1].magnitude == max(magnitudes)


def test_peak_tie_takes_lowest_lag():
    peaks, sums = model.correlate(pairs_of([0, 1], [2, -2]), 2, 8)
    assert sums[:2] == [-2, 2]
    assert peaks[0].lag == 0 and peaks[0].magnitude == 2

    a = [0] * 6 + [1]
    b = [0, 3, 0, -3, 0, 0, 0]
    peaks, sums = model.correlate(pairs_of(a, b), 7, 6)
    assert sums[3] == -3 and sums[5] == 3
    assert peaks[0].lag == 3


def test_peak_of_zero_frame():
    peaks, _ = model.correlate(pairs_of([0] * 4, [5] * 4), 4, 8)
    assert peaks == [model.Peak(0, 0, 0, 10)]


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_delay_case_peak(lanes):
    stimulus = model.Stimulus(1, 5, 300, delay=37)
    events = model.band_events(model.stream_samples(stimulus))
    pairs = model.correlation_pairs(events, 0, 8, 1)
    peaks, _ = model.correlate(pairs, 256, lanes)
    assert peaks[0].lag == 37


def test_source_fields():
    events = [Event(4, 0, 2, 1, 2, 3), Event(4, 1, 2, 4, 5, 6), Event(4, 0, 3, 7, 8, 9)]
    assert model.correlation_pairs(events, 0, 2, 2) == [(4, 3, 6)]
    assert model.correlation_pairs(events, 0, 2, 3) == [(4, 1, 4)]
    assert model.correlation_pairs(events, 0, 12, 0) == []
    assert model.correlation_pairs(events, 5, 2, 0) == []


# command line

@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_command_line_lag_file(lanes, tmp_path):
    path = tmp_path / "lags.txt"
    assert model.main(["--windows", "40", "--corr-length", "7", "--lags", str(path),
                       "--lanes", str(lanes)]) == 0
    lines = path.read_text().splitlines()
    assert len(lines) == 128 * lanes
    assert lines[-1].split()[0] == str(128 * lanes - 1)


def test_command_line_refuses_other_lane_counts(capsys):
    with pytest.raises(SystemExit):
        model.main(["--windows", "4", "--lanes", "7"])
    assert "invalid choice" in capsys.readouterr().err
