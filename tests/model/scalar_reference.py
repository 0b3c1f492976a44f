# ==========================================================================
# scalar_reference.py  Sample-by-sample transcription of the arithmetic
# ==========================================================================
"""Slow integer versions of interface section 7, written without numpy.

The model's vectorized functions are checked against these on short inputs.
"""

from decimal import Decimal, ROUND_HALF_UP
import math

TAPS = (-658, -486, 1388, 1481, -2561, -3962, 4750, 16432,
        16432, 4750, -3962, -2561, 1481, 1388, -486, -658)


def sat16(value):
    return max(-32768, min(32767, value))


def round_half_away(value):
    # Decimal's ROUND_HALF_UP rounds halves away from zero.
    return int(Decimal(value).quantize(Decimal(1), rounding=ROUND_HALF_UP))


COS = [round_half_away(32767 * math.cos(2 * math.pi * a / 1024)) for a in range(1024)]
SIN = [round_half_away(32767 * math.sin(2 * math.pi * a / 1024)) for a in range(1024)]


def mix(samples, freq):
    result = []
    for n, (xr, xi) in enumerate(samples):
        address = ((n * freq) % 2**32) >> 22
        c = COS[address]
        s = SIN[address]
        yr = sat16((xr * c + xi * s + 2**14) >> 15)
        yi = sat16((xi * c - xr * s + 2**14) >> 15)
        result.append((yr, yi))
    return result


def cic(y, ratio, order):
    width = 16 + 6 * order
    mask = (1 << width) - 1
    shift = order * int(math.log2(ratio))
    integrator = [0] * order
    comb_delay = [0] * order
    result = []
    for n, value in enumerate(y):
        carry = value
        for k in range(order):
            integrator[k] = (integrator[k] + carry) & mask
            carry = integrator[k]
        if n % ratio != ratio - 1:
            continue
        c = integrator[order - 1]
        for k in range(order):
            previous = comb_delay[k]
            comb_delay[k] = c
            c = (c - previous) & mask
        if c >= 1 << (width - 1):
            c -= 1 << width
        result.append(c >> shift)
    return result


def fir(z):
    result = []
    for j in range(len(z) // 2):
        total = 0
        for k, tap in enumerate(TAPS):
            m = 2 * j + 1 - k
            if m >= 0:
                total += tap * z[m]
        result.append(sat16((total + 2**14) >> 15))
    return result


def fft(samples):
    """Return the bins and the number of values that sat16 clipped."""
    reverse = [int(format(i, "010b")[::-1], 2) for i in range(1024)]
    x = [samples[reverse[i]] for i in range(1024)]
    clipped = 0

    def limit(value):
        nonlocal clipped
        if value != sat16(value):
            clipped += 1
        return sat16(value)

    for stage in range(10):
        m = 1 << stage
        for g in range(1024 // (2 * m)):
            for j in range(m):
                i1 = 2 * m * g + j
                i2 = i1 + m
                e = j * 512 // m
                c = COS[e]
                s = SIN[e]
                ar, ai = x[i1]
                br, bi = x[i2]
                tr = (br * c + bi * s + 2**14) >> 15
                ti = (bi * c - br * s + 2**14) >> 15
                x[i1] = (limit((ar + tr) >> 1), limit((ai + ti) >> 1))
                x[i2] = (limit((ar - tr) >> 1), limit((ai - ti) >> 1))
    return x, clipped
