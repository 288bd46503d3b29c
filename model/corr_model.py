# ============================================================================
# corr_model.py  -  bit-exact model of the correlator arithmetic
# ============================================================================

import math
from collections import Counter, namedtuple

import numpy

# ----------------------------------------------------------------------------
# Sizes and constants
# ----------------------------------------------------------------------------

POINTS       = 1024
STAGES       = 10
WORDS        = 512
CANDIDATES   = 4
CAPTURE_GAIN = 8
MAX_REPS     = 64
MAX_SHIFT    = 15
REF_PEAK     = 16000
TWIDDLE_ONE  = 16384

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
CORDIC_BITS   = 20

CandidateResult = namedtuple("CandidateResult", "lag fine phase power_hi power")

# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def sat16(value, events=None, place=None):
    if -32768 <= value <= 32767:
        return value
    if events is not None:
        events[place] += 1
    return 32767 if value > 0 else -32768


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev(index):
    result = 0
    for bit in range(STAGES):
        result = (result << 1) | ((index >> bit) & 1)
    return result


def parity(index):
    return PARITY[index & (POINTS - 1)]


PARITY = tuple(bin(index).count("1") & 1 for index in range(POINTS))

# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------

def pack32(value):
    return ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)


def unpack32(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack64(low, high):
    return (pack32(high) << 32) | pack32(low)


def unpack64(word):
    return (unpack32(word & 0xFFFFFFFF), unpack32(word >> 32))


def pack_sample(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def unpack_sample(word):
    return (signed(word, 12), signed(word >> 12, 12))

# ----------------------------------------------------------------------------
# Twiddle table
# ----------------------------------------------------------------------------

def twiddle(k):
    angle = 2.0 * math.pi * k / POINTS
    return (math.floor(TWIDDLE_ONE * math.cos(angle) + 0.5),
            math.floor(-TWIDDLE_ONE * math.sin(angle) + 0.5))


TWIDDLES = tuple(twiddle(k) for k in range(POINTS // 2))

# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------

def capture_values(window):
    if len(window) != POINTS:
        raise ValueError("a window holds %d samples, not %d" % (POINTS, len(window)))
    for i, q in window:
        if not (-2048 <= i <= 2047 and -2048 <= q <= 2047):
            raise ValueError("sample (%d, %d) is not 12-bit" % (i, q))
    return [(CAPTURE_GAIN * i, CAPTURE_GAIN * q) for i, q in window]


def capture_words(window):
    """Capture SRAM 0 and 1 contents, 512 words of {Q, I} each."""
    words = [pack32(value) for value in capture_values(window)]
    return words[:WORDS], words[WORDS:]

# ----------------------------------------------------------------------------
# FFT bank mapping
# ----------------------------------------------------------------------------

def bank_location(index):
    return parity(index), index >> 1


def to_fft_banks(storage):
    banks = ([None] * WORDS, [None] * WORDS)
    for index, value in enumerate(storage):
        bank, address = bank_location(index)
        banks[bank][address] = value
    return banks


def from_fft_banks(bank0, bank1):
    banks = (bank0, bank1)
    return [banks[parity(index)][index >> 1] for index in range(POINTS)]


def broadcast_beat(bank0, bank1, address):
    """Bins 2j and 2j + 1 in beat order, from one read of both FFT banks."""
    if parity(2 * address):
        return bank1[address], bank0[address]
    return bank0[address], bank1[address]


def readback(partial0, partial1):
    """FFT bank contents after readback, halves exchanged where parity(2j) is 1."""
    fft0 = []
    fft1 = []
    for address in range(WORDS):
        if parity(2 * address):
            fft0.append(partial1[address])
            fft1.append(partial0[address])
        else:
            fft0.append(partial0[address])
            fft1.append(partial1[address])
    return fft0, fft1

# ----------------------------------------------------------------------------
# Forward transform
# ----------------------------------------------------------------------------

def dif_butterfly(a, b, w, events=None):
    a_re, a_im = a
    b_re, b_im = b
    w_re, w_im = w
    d_re = a_re - b_re
    d_im = a_im - b_im
    top = (sat16(rnd(a_re + b_re, 1), events, "forward"),
           sat16(rnd(a_im + b_im, 1), events, "forward"))
    bottom = (sat16(rnd(d_re * w_re - d_im * w_im, 15), events, "forward"),
              sat16(rnd(d_re * w_im + d_im * w_re, 15), events, "forward"))
    return top, bottom


def forward_transform(values, events=None):
    """Natural-order input, storage index i leaves X[bitrev(i)] / 1024."""
    data = list(values)
    for stage in range(STAGES):
        span = (POINTS // 2) >> stage
        for index in range(POINTS):
            if index & span:
                continue
            k = (index % span) << stage
            data[index], data[index + span] = dif_butterfly(
                data[index], data[index + span], TWIDDLES[k], events)
    return data

# ----------------------------------------------------------------------------
# Product and accumulation
# ----------------------------------------------------------------------------

def conjugate_product(x, r, shift, events=None):
    p_re = x[0] * r[0] + x[1] * r[1]
    p_im = x[1] * r[0] - x[0] * r[1]
    return (sat16(rnd(p_re, 12 + shift), events, "product"),
            sat16(rnd(p_im, 12 + shift), events, "product"))


def accumulate(acc, q, first, events=None):
    if first:
        return q
    return (sat16(acc[0] + q[0], events, "accumulate"),
            sat16(acc[1] + q[1], events, "accumulate"))


def reference_bins(words):
    """Storage-order reference bins from 512 64-bit reference words."""
    if len(words) != WORDS:
        raise ValueError("a reference holds %d words, not %d" % (WORDS, len(words)))
    bins = []
    for word in words:
        low, high = unpack64(word)
        bins.append(low)
        bins.append(high)
    return bins


def accumulate_products(spectra, reference, shift, events=None):
    """Partial-bank contents after one product per spectrum, in beat order."""
    if not 0 <= shift <= MAX_SHIFT:
        raise ValueError("part_shift %d is out of range" % shift)
    bins = reference_bins(reference)
    partial0 = [None] * WORDS
    partial1 = [None] * WORDS
    previous = None
    for repetition, spectrum in enumerate(spectra):
        first = repetition == 0

        # Products of a repeated spectrum are formed once
        if spectrum is not previous:
            bank0, bank1 = to_fft_banks(spectrum)
            products = []
            product_events = Counter()
            for address in range(WORDS):
                even, odd = broadcast_beat(bank0, bank1, address)
                products.append((conjugate_product(even, bins[2 * address], shift, product_events),
                                 conjugate_product(odd, bins[2 * address + 1], shift, product_events)))
            previous = spectrum
        if events is not None:
            events.update(product_events)

        for address, (q_even, q_odd) in enumerate(products):
            partial0[address] = accumulate(partial0[address], q_even, first, events)
            partial1[address] = accumulate(partial1[address], q_odd, first, events)
    return partial0, partial1


def partial_words(partial0, partial1):
    """rb_data words, partial bank 0 in bits 31:0 and bank 1 in bits 63:32."""
    return [pack64(low, high) for low, high in zip(partial0, partial1)]

# ----------------------------------------------------------------------------
# Inverse transform
# ----------------------------------------------------------------------------

def dit_butterfly(a, b, w, events=None):
    a_re, a_im = a
    b_re, b_im = b
    w_re, w_im = w
    t_re = b_re * w_re + b_im * w_im
    t_im = b_im * w_re - b_re * w_im
    top = (sat16(rnd(a_re * TWIDDLE_ONE + t_re, 15), events, "inverse"),
           sat16(rnd(a_im * TWIDDLE_ONE + t_im, 15), events, "inverse"))
    bottom = (sat16(rnd(a_re * TWIDDLE_ONE - t_re, 15), events, "inverse"),
              sat16(rnd(a_im * TWIDDLE_ONE - t_im, 15), events, "inverse"))
    return top, bottom


def inverse_transform(values, events=None):
    """Bit-reversed input, storage index n leaves the correlation at lag n."""
    data = list(values)
    for stage in range(STAGES):
        span = 1 << stage
        for index in range(POINTS):
            if index & span:
                continue
            k = (index % span) * ((POINTS // 2) >> stage)
            data[index], data[index + span] = dit_butterfly(
                data[index], data[index + span], TWIDDLES[k], events)
    return data

# ----------------------------------------------------------------------------
# Peak search, interpolation and phase
# ----------------------------------------------------------------------------

def power(value):
    return value[0] * value[0] + value[1] * value[1]


def interpolate(minus, centre, plus):
    num = plus - minus
    den = 2 * (2 * centre - minus - plus)
    if den == 0:
        return 0
    magnitude = abs(num) * 256 // den
    return -magnitude if num < 0 else magnitude


def peak_search(powers):
    """Lowest lag of the largest power, and its fine lag in 1/256 sample."""
    lag = 0
    for index in range(1, POINTS):
        if powers[index] > powers[lag]:
            lag = index
    minus = powers[(lag - 1) % POINTS]
    plus = powers[(lag + 1) % POINTS]
    return lag, interpolate(minus, powers[lag], plus)


def cordic_phase(value):
    x = signed(value[0], CORDIC_BITS)
    y = signed(value[1], CORDIC_BITS)
    z = 0
    if x < 0:
        x = signed(-x, CORDIC_BITS)
        y = signed(-y, CORDIC_BITS)
        z = 32768
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        x = signed(x, CORDIC_BITS)
        y = signed(y, CORDIC_BITS)
    return z % 65536


def measure(correlation):
    powers = [power(value) for value in correlation]
    lag, fine = peak_search(powers)
    return CandidateResult(lag, fine, cordic_phase(correlation[lag]),
                           powers[lag] >> 16, powers[lag])

# ----------------------------------------------------------------------------
# Epoch
# ----------------------------------------------------------------------------

def correlate(partial0, partial1, events=None):
    fft0, fft1 = readback(partial0, partial1)
    return inverse_transform(from_fft_banks(fft0, fft1), events)


def run_epoch(window, references, cand_mask, reps, shifts, events=None):
    """Per-candidate results of an epoch whose captured windows are all equal.

    references holds four lists of 512 reference words (None where a
    candidate is not in the mask), and shifts holds four part_shift values.
    Saturations are counted per unit in events, a Counter, where one is given.
    """
    if not 1 <= reps <= MAX_REPS:
        raise ValueError("reps %d is out of range" % reps)
    spectrum = forward_transform(capture_values(window), events)
    results = {}
    for cand in range(CANDIDATES):
        if not (cand_mask >> cand) & 1:
            continue
        partial0, partial1 = accumulate_products(
            [spectrum] * reps, references[cand], shifts[cand], events)
        results[cand] = measure(correlate(partial0, partial1, events))
    return results

# ----------------------------------------------------------------------------
# Timing servo
# ----------------------------------------------------------------------------

class Servo:
    def __init__(self):
        self.integ = 0
        self.fcw = 0
        self.phase = 0

    def clear(self):
        self.integ = 0

    def update(self, results, cand_mask, servo_mask, kp, ki, fcw_base,
               enable=True, aborted=False):
        """Apply one epoch's results; returns True where the words changed."""
        selected = [cand for cand in range(CANDIDATES)
                    if (cand_mask >> cand) & (servo_mask >> cand) & 1]
        if aborted or not enable or not selected:
            return False

        error = 0
        for cand in selected:
            lag = results[cand].lag
            whole = lag - POINTS if lag >= POINTS // 2 else lag
            error += whole * 256 + results[cand].fine

        kp = signed(kp, 16)
        ki = signed(ki, 16)
        self.integ = saturate(self.integ + error * ki, 40)
        control = saturate((error * kp + self.integ) >> 8, 32)
        self.fcw = (fcw_base + control) & 0xFFFFFFFF
        self.phase = results[selected[0]].phase
        return True

# ----------------------------------------------------------------------------
# Host-side reference spectrum
# ----------------------------------------------------------------------------

def reference_words(sequence):
    """512 reference words from a 1,024-point complex sequence.

    The spectrum is taken in floating point, put in storage order and scaled
    so that the largest real or imaginary part is exactly 16,000.
    """
    if len(sequence) != POINTS:
        raise ValueError("a sequence holds %d points, not %d" % (POINTS, len(sequence)))
    spectrum = numpy.fft.fft(numpy.asarray(sequence, dtype=complex))
    ordered = [spectrum[bitrev(index)] for index in range(POINTS)]
    peak = max(max(abs(v.real), abs(v.imag)) for v in ordered)
    scale = REF_PEAK / peak
    bins = [(sat16(math.floor(v.real * scale + 0.5)),
             sat16(math.floor(v.imag * scale + 0.5))) for v in ordered]
    return [pack64(bins[2 * address], bins[2 * address + 1])
            for address in range(WORDS)]
