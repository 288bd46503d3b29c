# ============================================================================
# test_model.py  -  tests of the correlator reference model
# ============================================================================

import math
import random
from collections import Counter
from fractions import Fraction
from pathlib import Path

import numpy
import pytest

import corr_model as model
import gen_cases

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Fixed-point transforms against numpy, in LSB of one 16-bit part
TRANSFORM_MAX_ERROR  = 4.0
TRANSFORM_RMS_ERROR  = 1.5

# The angle table's rounding and the last step (atan(2^-13)) add up to about
# 3.5 LSB at the radii below, so the bound is 4 LSB rather than 2.
CORDIC_ERROR  = 4.0
CORDIC_RADII  = (10000, 20000, 30000)

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def random_window(seed):
    rng = random.Random(seed)
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(model.POINTS)]


def quantized(signal, peak):
    signal = signal * (peak / numpy.abs(signal).max())
    return [(math.floor(v.real + 0.5), math.floor(v.imag + 0.5)) for v in signal]


def single_candidate(delay, fraction=0.0, root=3):
    sequence = gen_cases.zadoff_chu(root)
    window = quantized(gen_cases.delayed(sequence, delay, fraction), 1500.0)
    references = [model.reference_words(sequence), None, None, None]
    return model.run_epoch(window, references, 0x1, 1, [0, 0, 0, 0])[0]


def error_stats(measured, expected):
    error = numpy.array([complex(*m) for m in measured]) - numpy.asarray(expected)
    parts = numpy.concatenate([error.real, error.imag])
    return numpy.abs(parts).max(), math.sqrt(numpy.mean(parts ** 2))


def phase_distance(phase, angle):
    target = angle * 65536.0 / (2.0 * math.pi)
    return abs((phase - target + 32768.0) % 65536.0 - 32768.0)

# ----------------------------------------------------------------------------
# Number formats and packing
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value, bits, expected", [
    (1, 1, 1), (-1, 1, 0), (3, 1, 2), (-3, 1, -1), (5, 1, 3), (-5, 1, -2),
    (16384, 15, 1), (-16384, 15, 0), (16383, 15, 0), (-16385, 15, -1),
    (6144, 12, 2), (-6144, 12, -1),
])
def test_rnd_rounds_half_up(value, bits, expected):
    assert model.rnd(value, bits) == expected


def test_sat16_clamps_and_counts():
    events = Counter()
    assert model.sat16(40000, events, "unit") == 32767
    assert model.sat16(-40000, events, "unit") == -32768
    assert model.sat16(32767, events, "unit") == 32767
    assert model.sat16(-32768, events, "unit") == -32768
    assert events["unit"] == 2


def test_bitrev_and_parity():
    assert model.bitrev(1) == 512
    assert model.bitrev(0b0000000011) == 0b1100000000
    assert all(model.bitrev(model.bitrev(i)) == i for i in range(model.POINTS))
    assert model.parity(0) == 0 and model.parity(1) == 1 and model.parity(3) == 0
    assert model.parity(1023) == 0 and model.parity(1022) == 1


def test_packing():
    assert model.pack32((-1, 2)) == 0x0002FFFF
    assert model.unpack32(0x8000_7FFF) == (32767, -32768)
    word = model.pack64((1, -2), (-3, 4))
    assert word == 0x0004FFFD_FFFE0001
    assert model.unpack64(word) == ((1, -2), (-3, 4))
    assert model.pack_sample(-1, 1) == 0x001FFF
    assert model.pack_sample(-2048, 2047) == 0x7FF800
    assert model.unpack_sample(0x7FF800) == (-2048, 2047)


def test_capture_scaling_and_order():
    window = [(n - 512, 511 - n) for n in range(model.POINTS)]
    low, high = model.capture_words(window)
    assert len(low) == len(high) == model.WORDS
    assert model.unpack32(low[0]) == (-4096, 4088)
    assert model.unpack32(high[0]) == (0, -8)
    assert model.unpack32(high[511]) == (4088, -4096)
    with pytest.raises(ValueError):
        model.capture_values(window[:-1] + [(2048, 0)])

# ----------------------------------------------------------------------------
# Twiddle table and bank mapping
# ----------------------------------------------------------------------------

def test_twiddle_table():
    assert len(model.TWIDDLES) == 512
    assert model.TWIDDLES[0] == (16384, 0)
    assert model.TWIDDLES[128] == (11585, -11585)
    assert model.TWIDDLES[256] == (0, -16384)
    assert model.TWIDDLES[384] == (-11585, -11585)


def test_twiddle_table_clear_of_rounding_ties():
    # A value this close to a half would make the table depend on the maths library
    for k in range(512):
        angle = 2.0 * math.pi * k / 1024
        for value in (16384.0 * math.cos(angle), -16384.0 * math.sin(angle)):
            if abs(value - round(value)) < 1e-9:
                continue
            fraction = value - math.floor(value)
            assert abs(fraction - 0.5) > 1e-4, k


def test_butterfly_operands_in_different_banks():
    for stage in range(model.STAGES):
        for span in ((512 >> stage), (1 << stage)):
            for index in range(model.POINTS):
                if not index & span:
                    assert model.parity(index) != model.parity(index + span)


def test_bank_mapping_round_trip():
    storage = [(index, -index) for index in range(model.POINTS)]
    bank0, bank1 = model.to_fft_banks(storage)
    assert model.from_fft_banks(bank0, bank1) == storage
    for address in range(model.WORDS):
        assert model.broadcast_beat(bank0, bank1, address) == (storage[2 * address], storage[2 * address + 1])


def test_readback_exchanges_halves():
    partial0 = [(2 * j, 0) for j in range(model.WORDS)]
    partial1 = [(2 * j + 1, 0) for j in range(model.WORDS)]
    fft0, fft1 = model.readback(partial0, partial1)
    assert fft0[0] == partial0[0] and fft1[0] == partial1[0]
    assert fft0[1] == partial1[1] and fft1[1] == partial0[1]
    assert model.from_fft_banks(fft0, fft1) == [(index, 0) for index in range(model.POINTS)]

# ----------------------------------------------------------------------------
# Transforms against floating point
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("seed", [0, 1, 2])
def test_forward_transform_matches_float(seed):
    window = random_window(seed)
    spectrum = model.forward_transform(model.capture_values(window))
    samples = numpy.array([complex(8 * i, 8 * q) for i, q in window])
    natural = numpy.fft.fft(samples) / 1024.0
    expected = [natural[model.bitrev(index)] for index in range(model.POINTS)]
    worst, rms = error_stats(spectrum, expected)
    assert worst <= TRANSFORM_MAX_ERROR
    assert rms <= TRANSFORM_RMS_ERROR


@pytest.mark.parametrize("seed", [0, 1, 2])
def test_inverse_transform_matches_float(seed):
    rng = random.Random(seed)
    storage = [(rng.randint(-16000, 16000), rng.randint(-16000, 16000)) for _ in range(model.POINTS)]
    natural = numpy.zeros(model.POINTS, dtype=complex)
    for index, (re, im) in enumerate(storage):
        natural[model.bitrev(index)] = complex(re, im)
    correlation = model.inverse_transform(storage)
    worst, rms = error_stats(correlation, numpy.fft.ifft(natural))
    assert worst <= TRANSFORM_MAX_ERROR
    assert rms <= TRANSFORM_RMS_ERROR


def test_forward_transform_without_saturation_at_full_scale():
    window = [(2047, -2048)] * model.POINTS
    events = Counter()
    spectrum = model.forward_transform(model.capture_values(window), events)
    assert not events
    assert spectrum[0] == (16376, -16384)
    assert all(value == (0, 0) for value in spectrum[1:])

# ----------------------------------------------------------------------------
# Product and accumulation
# ----------------------------------------------------------------------------

def test_conjugate_product():
    assert model.conjugate_product((4096, 0), (0, 4096), 0) == (0, -4096)
    assert model.conjugate_product((4096, 4096), (4096, 4096), 0) == (8192, 0)
    assert model.conjugate_product((4096, 4096), (4096, 4096), 3) == (1024, 0)
    events = Counter()
    assert model.conjugate_product((32767, 32767), (16000, -16000), 0, events) == (0, 32767)
    assert events["product"] == 1


def test_accumulator_saturates():
    acc = None
    for repetition in range(model.MAX_REPS):
        acc = model.accumulate(acc, (1000, -1000), repetition == 0)
        if repetition == 31:
            assert acc == (32000, -32000)
    assert acc == (32767, -32768)


def test_accumulated_products_saturate_over_64_repetitions():
    spectrum = [(8000, -8000)] * model.POINTS
    reference = [model.pack64((16000, 0), (16000, 0))] * model.WORDS
    events = Counter()
    partial0, partial1 = model.accumulate_products([spectrum] * 64, reference, 0, events)
    assert all(value == (32767, -32768) for value in partial0 + partial1)
    assert events["accumulate"] > 0 and events["product"] == 0

    partial0, partial1 = model.accumulate_products([spectrum] * 64, reference, 6)
    assert partial0[0] == (31232, -31232)

# ----------------------------------------------------------------------------
# Peak search and interpolation
# ----------------------------------------------------------------------------

def test_tie_takes_lowest_lag():
    powers = [0] * model.POINTS
    powers[300] = powers[700] = 5000
    powers[301] = 1000
    assert model.peak_search(powers) == (300, model.interpolate(0, 5000, 1000))


def test_tie_across_the_wrap():
    powers = [0] * model.POINTS
    powers[1023] = powers[0] = 5000
    powers[1] = 1000
    assert model.peak_search(powers) == (0, -128)


def test_circular_neighbours():
    powers = [10] * model.POINTS
    powers[0], powers[1023], powers[1] = 9000, 4000, 1000
    lag, fine = model.peak_search(powers)
    assert lag == 0 and fine == model.interpolate(4000, 9000, 1000) and fine < 0

    powers = [10] * model.POINTS
    powers[1023], powers[0], powers[1022] = 9000, 4000, 1000
    lag, fine = model.peak_search(powers)
    assert lag == 1023 and fine == model.interpolate(1000, 9000, 4000) and fine > 0


def test_interpolation_sign_and_bound():
    rng = random.Random(5)
    for _ in range(20000):
        centre = rng.randint(0, (1 << 32) - 1)
        minus = rng.randint(0, centre)
        plus = rng.randint(0, centre)
        fine = model.interpolate(minus, centre, plus)
        assert -128 <= fine <= 128
        den = 2 * (2 * centre - minus - plus)
        if den:
            exact = Fraction(abs(plus - minus) * 256, den)
            assert abs(fine) == math.floor(exact)
        assert (fine > 0) <= (plus > minus) and (fine < 0) <= (plus < minus)
    assert model.interpolate(7, 7, 7) == 0
    assert model.interpolate(0, 100, 100) == 128

# ----------------------------------------------------------------------------
# Phase
# ----------------------------------------------------------------------------

def test_cordic_angle_table():
    for step, angle in enumerate(model.CORDIC_ANGLES):
        assert angle == math.floor(math.atan(2.0 ** -step) * 32768 / math.pi + 0.5)


@pytest.mark.parametrize("radius", CORDIC_RADII)
def test_cordic_phase_sweep(radius):
    for step in range(4096):
        angle = 2.0 * math.pi * step / 4096
        value = (round(radius * math.cos(angle)), round(radius * math.sin(angle)))
        exact = math.atan2(value[1], value[0])
        assert phase_distance(model.cordic_phase(value), exact) <= CORDIC_ERROR, value


@pytest.mark.parametrize("value", [
    (32767, 0), (-32768, 0), (0, 32767), (0, -32768),
    (32767, 32767), (-32768, -32768), (-32768, 32767), (32767, -32768),
])
def test_cordic_phase_at_full_scale(value):
    exact = math.atan2(value[1], value[0])
    assert phase_distance(model.cordic_phase(value), exact) <= CORDIC_ERROR

# ----------------------------------------------------------------------------
# Forward, product and inverse in sequence
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("delay", [0, 1, 37, 511, 512, 1022, 1023])
def test_peak_at_planted_delay(delay):
    result = single_candidate(delay)
    assert result.lag == delay
    assert abs(result.fine) <= 2


@pytest.mark.parametrize("delay, fraction", [(0, -0.3), (1023, 0.3), (200, 0.3), (901, -0.3)])
def test_fractional_delay_sign(delay, fraction):
    result = single_candidate(delay, fraction)
    assert result.lag == delay
    assert 0 < abs(result.fine) <= 128
    assert (result.fine > 0) == (fraction > 0)


def test_correlation_phase_follows_carrier():
    sequence = gen_cases.zadoff_chu(5)
    references = [None, model.reference_words(sequence), None, None]
    for turns in (0.0, 0.25, 0.6, 0.9):
        signal = gen_cases.delayed(sequence, 100, 0.0) * numpy.exp(2j * math.pi * turns)
        result = model.run_epoch(quantized(signal, 1500.0), references, 0x2, 4, [0, 2, 0, 0])[1]
        assert result.lag == 100
        assert phase_distance(result.phase, 2.0 * math.pi * turns) <= 64


def test_reference_words_scale():
    sequence = gen_cases.zadoff_chu(1)
    words = model.reference_words(sequence)
    assert len(words) == model.WORDS
    bins = model.reference_bins(words)
    assert max(max(abs(re), abs(im)) for re, im in bins) == model.REF_PEAK
    spectrum = numpy.fft.fft(sequence)
    scale = model.REF_PEAK / max(max(abs(v.real), abs(v.imag)) for v in spectrum)
    for index, (re, im) in enumerate(bins):
        value = spectrum[model.bitrev(index)] * scale
        assert abs(re - value.real) <= 0.5 + 1e-6 and abs(im - value.imag) <= 0.5 + 1e-6

# ----------------------------------------------------------------------------
# Servo
# ----------------------------------------------------------------------------

def test_servo_update():
    Result = model.CandidateResult
    results = {0: Result(1020, 10, 111, 0, 0), 1: Result(3, -20, 222, 0, 0)}
    servo = model.Servo()

    assert servo.update(results, 0x3, 0x2, 256, 1, 0x1000_0000)
    error = 3 * 256 - 20
    assert servo.integ == error
    assert servo.fcw == 0x1000_0000 + ((error * 256 + error) >> 8)
    assert servo.phase == 222

    servo = model.Servo()
    assert servo.update(results, 0x3, 0x3, 0xFFFF, 0, 0)
    error = (-4 * 256 + 10) + (3 * 256 - 20)
    assert servo.integ == 0
    assert servo.fcw == (-error) >> 8 & 0xFFFFFFFF
    assert servo.phase == 111


def test_servo_integrator_saturates_and_clears():
    Result = model.CandidateResult
    results = {0: Result(511, 128, 0, 0, 0)}
    servo = model.Servo()
    for _ in range(2000):
        servo.update(results, 0x1, 0x1, 0, 0x7FFF, 0)
    assert servo.integ == (1 << 39) - 1
    assert servo.fcw == ((1 << 39) - 1) >> 8 & 0xFFFFFFFF
    servo.clear()
    assert servo.integ == 0


def test_servo_holds_without_update():
    Result = model.CandidateResult
    results = {2: Result(5, 0, 9, 0, 0)}
    servo = model.Servo()
    assert not servo.update(results, 0x4, 0x1, 1, 1, 7)
    assert not servo.update(results, 0x4, 0x4, 1, 1, 7, enable=False)
    assert not servo.update(results, 0x4, 0x4, 1, 1, 7, aborted=True)
    assert (servo.fcw, servo.phase, servo.integ) == (0, 0, 0)

# ----------------------------------------------------------------------------
# Committed bench vectors
# ----------------------------------------------------------------------------

def read_hex(path, lines, digits):
    text = path.read_text().splitlines()
    assert text[0] == gen_cases.HEADER_HEX
    assert len(text) == lines + 1
    assert all(len(line) == digits for line in text[1:])
    return [int(line, 16) for line in text[1:]]


@pytest.mark.parametrize("case", sorted(gen_cases.CASES))
def test_committed_case_matches_model(case):
    folder = CASES_DIR / case
    window = [model.unpack_sample(word) for word in read_hex(folder / "stream.hex", 1024, 6)]
    words = {"A": read_hex(folder / "ref.hex", 2048, 16), "B": read_hex(folder / "ref_alt.hex", 2048, 16)}
    refsets = {name: [flat[512 * cand:512 * (cand + 1)] for cand in range(4)] for name, flat in words.items()}
    assert refsets["B"] == [refsets["A"][(cand + 1) % 4] for cand in range(4)]

    lines = (folder / "expect.txt").read_text().splitlines()
    assert lines[0].startswith("#")
    expected = {}
    for line in lines[1:]:
        refset, cand, reps, shift, *values = line.split()
        expected[(refset, int(cand), int(reps), int(shift))] = tuple(int(v) for v in values)
    assert len(expected) == len(lines) - 1 == 2 * 4 * len(gen_cases.REPS) * len(gen_cases.SHIFTS)

    for refset in gen_cases.REFSETS:
        for reps in gen_cases.REPS:
            for shift in gen_cases.SHIFTS:
                results = model.run_epoch(window, refsets[refset], 0xF, reps, [shift] * 4)
                for cand, result in results.items():
                    measured = (result.lag, result.fine, result.phase, result.power_hi)
                    assert expected[(refset, cand, reps, shift)] == measured
