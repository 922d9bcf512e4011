# ------------------------------------------------------------------
# stokes.py : bit-exact Stokes estimator and seed model
# ------------------------------------------------------------------

"""Bit-exact model of u_stokes: block sums, normalizer and seed taps."""

import math

BLOCK = 1024
PHASE_BLOCK = 256

# The estimator takes one symbol per period of its shared multiplier.
BLOCK_PERIOD = 5
PHASE_PERIOD = 14

SUM_SHIFT = 7
MINIMUM_CARRIER = 2048
MINIMUM_FOURTH = 64
CARRIER_FRACTION = 4

# Carrier of the transmitter, 20 dB above the 16QAM power of one
# polarization (sqrt(1000) level units, 4 fraction bits).
CARRIER_LEVEL = 506
TAP_BITS = 16

# Cycles from the last symbol of the first block to seed_valid when the
# carrier condition fails, and to the first cycle of the second block.
LATENCY_NOT_OK = 82
SECOND_BLOCK = 259
# Cycles from the last symbol of the second block to seed_valid.
LATENCY_SEED = 357
LATENCY_SEED_FLAT = 175


def clamp(value, low, high):
    return min(max(value, low), high)


def symbol_stokes(w0, w1, w2):
    """Per-symbol s0..s3 with 4 fraction bits (w has 7)."""
    power0 = (w0 * w0) >> 10
    power1 = (w1 * w1) >> 10
    power2 = (w2 * w2) >> 10
    s0 = power0 + power1 + power2
    s1 = power0 - power1 - power2
    s2 = (w0 * w1) >> 9
    s3 = (w0 * w2) >> 9
    return s0, s1, s2, s3


def block_sums(symbols):
    """symbols: BLOCK tuples (w0, w1, w2) of slot 0."""
    sums = [0, 0, 0, 0]
    for w0, w1, w2 in symbols:
        for index, value in enumerate(symbol_stokes(w0, w1, w2)):
            sums[index] += value
    return sums


def scaled(sums):
    v0 = min(sums[0] >> SUM_SHIFT, 65535)
    others = [clamp(value >> SUM_SHIFT, -32768, 32767) for value in sums[1:]]
    return [v0] + others


def normalize(sums, carrier=CARRIER_LEVEL):
    """Returns (carrier_ok, taps or None, trace) for the carrier axis and gain."""
    v0, v1, v2, v3 = scaled(sums)

    # Carrier Stokes magnitude
    squares = sum((value * value) >> 8 for value in (v1, v2, v3))
    magnitude = math.isqrt(squares << 8)
    difference = v0 - magnitude
    total = v1 + magnitude
    trace = {"v": (v0, v1, v2, v3), "magnitude": magnitude, "difference": difference}

    # Carrier condition
    carrier_ok = (2 * v1 >= magnitude and magnitude >= 4 * difference
                  and magnitude >= MINIMUM_CARRIER)
    if not carrier_ok:
        return False, None, trace

    # Gain along the carrier, 2048 C sqrt(T) / M
    ratio = (total << 14) // magnitude
    root = math.isqrt((ratio << 20) // magnitude)
    gain = (carrier * root) >> 6

    # Cross terms
    inverse = (gain << 16) // total
    cross_real = clamp((inverse * abs(v2)) >> 16, 0, 32767) * (1 if v2 >= 0 else -1)
    cross_imag = clamp((inverse * abs(v3)) >> 16, 0, 32767) * (1 if v3 >= 0 else -1)

    taps = [gain, cross_real, cross_imag,
            0, cross_imag, -cross_real,
            -cross_real, gain, 0,
            cross_imag, 0, -gain]
    trace.update(ratio=ratio, root=root, inverse=inverse)
    return True, taps, trace


def estimate(symbols, carrier=CARRIER_LEVEL):
    return normalize(block_sums(symbols), carrier)


# ------------------------------------------------------------------
# Y phase from the fourth power of the de-rotated Y field
# ------------------------------------------------------------------

def fourth_power(taps, w0, w1, w2):
    """u_y^4 of one symbol, level units, taps reduced to 6 and w to 4 fraction bits."""
    gain = taps[0] >> 6
    cross_real = taps[1] >> 6
    cross_imag = taps[2] >> 6
    w0, w1, w2 = w0 >> 3, w1 >> 3, w2 >> 3
    real = clamp((-cross_real * w0 + gain * w1) >> 6, -128, 127)
    imag = clamp((cross_imag * w0 - gain * w2) >> 6, -128, 127)
    square_real = clamp((real * real - imag * imag) >> 6, -256, 255)
    square_imag = clamp((2 * real * imag) >> 6, -256, 255)
    fourth_real = clamp((square_real * square_real - square_imag * square_imag) >> 4, -4096, 4095)
    fourth_imag = clamp((2 * square_real * square_imag) >> 4, -4096, 4095)
    return fourth_real, fourth_imag


def signed_quotient(numerator, denominator):
    magnitude = abs(numerator) // denominator
    return magnitude if numerator >= 0 else -magnitude


def halve(cosine, sine):
    """One square root of cosine + j sine (Q.14), the better conditioned one."""
    if cosine >= 0:
        half_cosine = math.isqrt((16384 + cosine) << 13)
        half_sine = signed_quotient(sine << 13, half_cosine)
    else:
        half_sine = math.isqrt((16384 - cosine) << 13)
        half_cosine = signed_quotient(sine << 13, half_sine)
    return half_cosine, half_sine


def scaled_product(value, factor):
    """value * factor / 2^14, truncated toward zero."""
    magnitude = (abs(value) * abs(factor)) >> 14
    return magnitude if (value >= 0) == (factor >= 0) else -magnitude


def y_phase(taps, symbols):
    """Turns the Y rows of the seed so that E[Y^4] is negative real (16QAM)."""
    sum_real = 0
    sum_imag = 0
    for w0, w1, w2 in symbols:
        fourth_real, fourth_imag = fourth_power(taps, w0, w1, w2)
        sum_real += fourth_real
        sum_imag += fourth_imag

    real = clamp(sum_real >> 3, -32767, 32767)
    imag = clamp(sum_imag >> 3, -32767, 32767)
    magnitude = math.isqrt((((real * real) >> 8) + ((imag * imag) >> 8)) << 8)
    small = magnitude < MINIMUM_FOURTH
    if small:
        cosine, sine = 16384, 0
    else:
        cosine, sine = halve(*halve(signed_quotient(-real << 14, magnitude), signed_quotient(-imag << 14, magnitude)))

    gain, cross_real, cross_imag = taps[0], taps[1], taps[2]
    turned = list(taps)
    turned[6] = clamp(scaled_product(cross_imag, sine) - scaled_product(cross_real, cosine), -32767, 32767)
    turned[7] = scaled_product(gain, cosine)
    turned[8] = -scaled_product(gain, sine)
    turned[9] = clamp(scaled_product(cross_imag, cosine) + scaled_product(cross_real, sine), -32767, 32767)
    turned[10] = -scaled_product(gain, sine)
    turned[11] = -scaled_product(gain, cosine)
    return turned, (sum_real, sum_imag, cosine, sine, small)


def seed(block1, block2, carrier=CARRIER_LEVEL):
    """Full estimate: carrier axis and gain from block1, Y phase from block2."""
    carrier_ok, taps, trace = estimate(block1, carrier)
    if not carrier_ok:
        return False, None, trace
    turned, phase = y_phase(taps, block2)
    trace["y_phase"] = phase
    return True, turned, trace


def pack_taps(taps):
    word = 0
    for index, tap in enumerate(taps):
        word |= (tap & ((1 << TAP_BITS) - 1)) << (TAP_BITS * index)
    return word


# ------------------------------------------------------------------
# Cycle timeline of u_stokes
# ------------------------------------------------------------------

def first_valid(valid, begin, end, count, period):
    """Cycles of the symbols taken: valid, and at least period cycles apart."""
    cycles = []
    cycle = begin
    while cycle < end and len(cycles) < count:
        if valid[cycle]:
            cycles.append(cycle)
            cycle += period
        else:
            cycle += 1
    return cycles


def run_stream(start, valid, w, carrier=CARRIER_LEVEL):
    """Seeds of a recon stream: list of (cycle of seed_valid, carrier_ok, taps).

    start and valid are per cycle, w[cycle] = (w0, w1, w2) of slot 0. taps
    is the seed register content, unchanged when carrier_ok is 0. start is
    registered first, so a start in cycle s acts from cycle s + 1 on, both
    for the estimate it begins and for the one it cuts short.
    """
    results = []
    taps = [0] * 12
    cycle_count = len(valid)
    starts = [int(cycle) for cycle in range(cycle_count) if start[cycle]] + [cycle_count]
    for begin, end in zip(starts[:-1], starts[1:]):
        begin += 1
        end += 1
        first = first_valid(valid, begin, end, BLOCK, BLOCK_PERIOD)
        if len(first) < BLOCK:
            continue
        carrier_ok, carrier_taps, _ = estimate([tuple(int(v) for v in w[c]) for c in first], carrier)
        if not carrier_ok:
            finish = first[-1] + LATENCY_NOT_OK
            if finish <= end:
                results.append((finish, False, list(taps)))
            continue
        second = first_valid(valid, first[-1] + SECOND_BLOCK, end, PHASE_BLOCK, PHASE_PERIOD)
        if len(second) < PHASE_BLOCK:
            continue
        turned, phase = y_phase(carrier_taps, [tuple(int(v) for v in w[c]) for c in second])
        finish = second[-1] + (LATENCY_SEED_FLAT if phase[4] else LATENCY_SEED)
        if finish <= end:
            taps = turned
            results.append((finish, True, list(taps)))
    return results
