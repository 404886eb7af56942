import dataclasses
import math
import os
import random
from pathlib import Path

# One BLAS thread, so the suite runs alike on a loaded machine.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pytest

import jtf_model as model
import coefficients
import make_cases

NOISE_BUDGET = 0.30
RESPONSE_TOLERANCE_DB = 0.05
CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


def rms(values):
    values = np.asarray(values, dtype=float)
    return float(np.sqrt(np.mean(values * values)))


def segment_samples(record, segment, warmup):
    return [record[address] for address in model.segment_addresses(segment, warmup)]


# FREQUENCY RESPONSE

@pytest.mark.parametrize("divider", [4000, 5000, 6000])
def test_highpass_response_matches_prototype(divider):
    coefficient_set = coefficients.coefficient_set(divider, None)
    corner = 1 / divider
    frequencies = corner * np.logspace(-1, 1, 41)
    analog = np.array([coefficients.analog_highpass(f, corner) for f in frequencies])

    exact = np.array([coefficients.quantized_highpass(coefficient_set, f) for f in frequencies])
    exact_error = np.abs(20 * np.log10(np.abs(exact) / np.abs(analog)))
    assert exact_error.max() < RESPONSE_TOLERANCE_DB

    # The integer section's step response decays to zero, so its transform
    # times (1 - z^-1) is the section's response. A step keeps the
    # low-frequency end well above the rounding of the state.
    amplitude = 32767
    length = 32768
    delay = 4
    samples = [0] * delay + [amplitude] * (length - delay)
    states = np.array(model.highpass(samples, coefficient_set), dtype=float) / 64 / amplitude
    assert abs(states[-1]) < 1e-3
    time = np.arange(length) - delay
    transform = np.exp(-2j * np.pi * np.outer(frequencies, time)) @ states
    measured = transform * (1 - np.exp(-2j * np.pi * frequencies))
    measured_error = np.abs(20 * np.log10(np.abs(measured) / np.abs(analog)))
    assert measured_error.max() < RESPONSE_TOLERANCE_DB


@pytest.mark.parametrize("divider", [10, 20, 100])
def test_lowpass_response_matches_prototype(divider):
    coefficient_set = coefficients.coefficient_set(5000, divider)
    corner = 1 / divider
    frequencies = [f for f in corner * np.logspace(-1, 1, 41) if f < 0.45]
    for frequency in frequencies:
        exact = coefficients.quantized_lowpass(coefficient_set, frequency)
        target = coefficients.analog_lowpass(coefficients.prewarped(frequency),
                                             coefficients.prewarped(corner))
        assert abs(20 * math.log10(abs(exact) / abs(target))) < RESPONSE_TOLERANCE_DB


# ROUNDING NOISE

NOISE_RECORD = model.RecordParameters(seed=99, amp=8000, period=3000, noise_shift=4)


def output_noise(coefficient_set, error_feedback):
    record = model.make_record(NOISE_RECORD)
    warmup = 1024
    differences = []
    for segment in (1, 2, 3):
        samples = segment_samples(record, segment, warmup)
        fixed = model.filter_segment(samples, coefficient_set, error_feedback)[warmup:]
        exact = model.reference_segment(samples, coefficient_set)[warmup:]
        assert max(abs(value) for value in exact) < 32767
        differences.extend(np.array(fixed) - np.array(exact))
    return rms(differences)


@pytest.mark.parametrize("name", ["hp5000_lp100", "hp4000_lp20", "hp6000_lp10"])
def test_noise_within_budget(name):
    assert output_noise(coefficients.standard_sets()[name], True) <= NOISE_BUDGET


def test_noise_without_error_feedback_exceeds_budget():
    assert output_noise(coefficients.standard_sets()["hp5000_lp100"], False) > NOISE_BUDGET


# RECORD OFFSET

def test_offset_leaves_output_unchanged():
    coefficient_set = coefficients.standard_sets()["hp5000_lp100"]
    parameters = dict(seed=5, amp=6000, period=5000, noise_shift=4)
    plain = model.run(model.make_record(model.RecordParameters(offset=0, **parameters)),
                      coefficient_set, warmup=1024, window_log2=0)
    shifted = model.run(model.make_record(model.RecordParameters(offset=12000, **parameters)),
                        coefficient_set, warmup=1024, window_log2=0)

    for first, second in zip(plain.segments, shifted.segments):
        difference = np.array(first.outputs) - np.array(second.outputs)
        assert rms(difference) <= NOISE_BUDGET
        assert np.abs(difference).max() <= 1

    for first, second in zip(plain.results, shifted.results):
        first = model.unpack_result(first)
        second = model.unpack_result(second)
        assert abs(first["p2p"] - second["p2p"]) <= 2
        assert abs(first["rms"] - second["rms"]) <= 16


# SATURATION

@pytest.mark.parametrize("name", ["hp5000_lpthrough", "hp5000_lp100"])
def test_large_step_saturates_with_right_sign(name):
    coefficient_set = coefficients.standard_sets()[name]
    step_at = 2000
    samples = [-20000] * step_at + [20000] * 14000
    outputs = np.array(model.filter_segment(samples, coefficient_set))
    exact = np.array(model.reference_segment(samples, coefficient_set))

    assert not outputs[:step_at].any()
    after = outputs[step_at:]
    assert after.max() == 32767
    assert np.count_nonzero(after == 32767) >= 50
    assert after.min() > -16384
    assert np.abs(outputs - np.clip(exact, -32768, 32767)).max() <= 1


# SATURATION COUNT

def case_run(name, coefficient_set=None):
    case = make_cases.CASES[name]
    record = model.make_record(case["record"])
    if coefficient_set is None:
        coefficient_set = coefficients.standard_sets()[case["coefficients"]]
    result = model.run(record, coefficient_set, case["warmup"], case["window_log2"])
    return record, coefficient_set, case["warmup"], result


@pytest.fixture(scope="module")
def limited_case():
    return case_run("warmup128_limited")


def test_count_takes_both_limits_in_every_lane_and_slot(limited_case):
    record, coefficient_set, warmup, result = limited_case
    for round_index in range(model.ROUNDS):
        for lane in range(model.LANES):
            for slot in range(model.SLOTS):
                segment = model.SEGMENTS_PER_ROUND * round_index + model.SLOTS * lane + slot
                states = model.lane_states(segment_samples(record, segment, warmup), coefficient_set)
                rounded = [(y + 32) >> 6 for y in states[warmup:]]
                high = sum(value > 32767 for value in rounded)
                low = sum(value < -32768 for value in rounded)
                assert high > 0 and low > 0, f"lane {lane} slot {slot} of round {round_index}"
                assert result.segments[segment].saturated == high + low
    assert result.saturated == sum(segment.saturated for segment in result.segments)


def test_count_agrees_with_double_precision(limited_case):
    # The lane output lies within one LSB of the exact value, so a sample two
    # LSB beyond the limit must be counted and one two LSB inside must not.
    record, coefficient_set, warmup, result = limited_case
    surely = 0
    possibly = 0
    for segment in range(model.SEGMENTS):
        samples = segment_samples(record, segment, warmup)
        exact = np.array(model.reference_segment(samples, coefficient_set)[warmup:])
        surely += np.count_nonzero((exact > 32769.5) | (exact < -32770.5))
        possibly += np.count_nonzero((exact > 32765.5) | (exact < -32766.5))
    assert 0 < surely <= result.saturated <= possibly


def test_warmup_is_not_counted(limited_case):
    record, coefficient_set, warmup, result = limited_case
    in_warmup = 0
    in_all = 0
    for segment in range(model.SEGMENTS):
        states = model.lane_states(segment_samples(record, segment, warmup), coefficient_set)
        limited = model.output_limited(states)
        in_warmup += sum(limited[:warmup])
        in_all += sum(limited)
    assert in_warmup > 0
    assert result.saturated == in_all - in_warmup


def test_record_within_range_counts_zero():
    # The workload's record and coefficients, with its warm-up of 1024
    case = make_cases.CASES["warmup0_window1024"]
    record = model.make_record(case["record"])
    coefficient_set = coefficients.standard_sets()[case["coefficients"]]
    result = model.run(record, coefficient_set, 1024, case["window_log2"])
    assert result.saturated == 0
    assert max(max(abs(value) for value in segment.outputs) for segment in result.segments) < 32767


def test_unstable_highpass_limits_all_but_the_start_of_segment_0():
    # With both high-pass poles outside the unit circle the state runs to its
    # limit within the warm-up and stays there. Segment 0 has no warm-up to
    # grow in, because it repeats sample 0, and its first output is always 0.
    # The count therefore stays below 131,072.
    unstable = dataclasses.replace(coefficients.standard_sets()["hp5000_lpthrough"], hp_b0=1024,
                                   hp_c1=-(1 << 23), hp_c2=-(1 << 23))
    _, _, _, result = case_run("warmup128_limited", unstable)
    assert all(segment.saturated == model.SEGMENT_LENGTH for segment in result.segments[1:])
    assert result.segments[0].outputs[0] == 0
    assert model.SEGMENT_LENGTH - 128 < result.segments[0].saturated < model.SEGMENT_LENGTH
    assert result.saturated < model.SAMPLES


# EXACT ZERO AT DC

@pytest.mark.parametrize("level", [-32768, -1, 0, 1, 12345, 32767])
def test_constant_input_gives_zero(level):
    coefficient_set = coefficients.standard_sets()["hp1667_lp10"]
    samples = [level] * 20000
    assert not any(model.highpass(samples, coefficient_set))
    assert not any(model.filter_segment(samples, coefficient_set))


def test_constant_record_gives_zero_results():
    record = [-7777] * model.SAMPLES
    result = model.run(record, coefficients.standard_sets()["hp6000_lp10"], warmup=100, window_log2=1)
    assert not any(result.beats)
    for value in result.results:
        fields = model.unpack_result(value)
        assert fields["p2p"] == fields["rms"] == fields["max"] == fields["error"] == 0


# SEC-DED CODE

def test_code_columns():
    assert model.DATA_COLUMNS[:8] == [7, 11, 13, 14, 19, 21, 22, 25]
    assert len(set(model.CODE_COLUMNS)) == 39
    assert all(bin(column).count("1") % 2 == 1 for column in model.CODE_COLUMNS)


def test_secded_corrects_single_and_flags_double_errors():
    generator = random.Random(3)
    words = [0, model.MASK32] + [generator.getrandbits(32) for _ in range(40)]
    for data in words:
        codeword = model.encode(data)
        assert model.decode(codeword) == (data, model.NO_ERROR)

        for bit in range(39):
            assert model.decode(codeword ^ (1 << bit)) == (data, model.CORRECTED)

        for low in range(39):
            for high in range(low + 1, 39):
                damaged = codeword ^ (1 << low) ^ (1 << high)
                assert model.decode(damaged) == (damaged & model.MASK32, model.UNCORRECTABLE)


# ERROR INJECTION

def test_injected_errors_reach_counters_and_flags():
    coefficient_set = coefficients.standard_sets()["hp5000_lp100"]
    record = model.make_record(model.RecordParameters(seed=11, amp=3000, period=700, noise_shift=6))
    warmup = 1024
    window_log2 = 1
    windows = model.SEGMENT_LENGTH // model.WINDOW_SIZES[window_log2]
    clean = model.run(record, coefficient_set, warmup, window_log2)
    assert clean.corrected == clean.uncorrected == 0

    # The last word of segment 3 is read again as segment 4's warm-up.
    last_word = (4 * model.SEGMENT_LENGTH) // 2 - 1
    double = model.run(record, coefficient_set, warmup, window_log2,
                       [model.Injection(last_word, 1 << 3 | 1 << 20)])
    assert double.corrected == 0
    assert double.uncorrected == 4
    for value in double.results:
        fields = model.unpack_result(value)
        expected = (fields["segment"] == 4
                    or (fields["segment"] == 3 and fields["window"] == windows - 1))
        assert fields["error"] == int(expected)
    assert double.segments[4].outputs != clean.segments[4].outputs

    # One word in the body of segment 5, one at its end, each with one bit.
    body_word = (5 * model.SEGMENT_LENGTH + 4000) // 2
    end_word = (6 * model.SEGMENT_LENGTH) // 2 - 1
    single = model.run(record, coefficient_set, warmup, window_log2,
                       [model.Injection(body_word, 1 << 9), model.Injection(end_word, 1 << 35)])
    assert single.corrected == 6
    assert single.uncorrected == 0
    assert single.beats == clean.beats
    assert single.results == clean.results


# STREAM ORDER

def test_result_order():
    record = model.make_record(model.RecordParameters(seed=2, amp=1000, period=300, noise_shift=8))
    result = model.run(record, coefficients.standard_sets()["hp4000_lp20"], warmup=0, window_log2=2)
    assert len(result.beats) == 16384
    assert len(result.results) == 32

    round_order = [0, 4, 1, 5, 2, 6, 3, 7]
    expected = [(8 * round_index + segment, window)
                for round_index in range(2) for window in range(2) for segment in round_order]
    observed = [(model.unpack_result(value)["segment"], model.unpack_result(value)["window"])
                for value in result.results]
    assert observed == expected

    beat = result.beats[8192 + 17]
    for word, segment in enumerate(round_order):
        assert model.to_signed(beat >> (16 * word), 16) == result.segments[8 + segment].outputs[17]


# COMMITTED CASES

def test_committed_cases_match_generator():
    for name, text in make_cases.generate().items():
        path = CASES_DIRECTORY / name
        assert path.exists(), f"{name} is missing"
        assert path.read_text() == text, f"{name} differs from the generator"
    total = sum(path.stat().st_size for path in CASES_DIRECTORY.iterdir())
    assert total < 1 << 20
