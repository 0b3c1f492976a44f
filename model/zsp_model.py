# ==========================================================================
# zsp_model.py  Bit-accurate model of the zoom spectrometer
# ==========================================================================
"""Bit-accurate model of the zsp signal processing and window schedule.

The arithmetic follows section 7 of the interface specification, and the
window start, frames and integrations follow its sections 3.2, 3.3, 4.3 and
4.4. Complex samples are carried as two int64 arrays, one per rail (I, Q),
and every function works on whole arrays.
"""

from dataclasses import dataclass, field
import math

import numpy as np

# ==========================================================================
# Sizes
# ==========================================================================

CHANNELS        = 16
WINDOWS         = 8
ROUNDS_PER_HALF = 32
FRAME_POINTS    = 1024
FFT_STAGES      = 10
TABLE_SIZE      = 1024
CIC_ORDER       = 3
LOG2_R_MIN      = 1
LOG2_R_MAX      = 6
SPECTRA_MAX     = 256
SAMPLE_MIN      = -32768
SAMPLE_MAX      = 32767
BIN_MAX         = 2**32 - 1
ROUND_HALF      = 2**14

REGISTER_ID     = 0x5A535002
IRQ_SATURATED   = 19            # IRQ_STATUS bit of saturated[0]

FIR_TAPS = np.array([
     -658,  -486,  1388,  1481, -2561, -3962,  4750, 16432,
    16432,  4750, -3962, -2561,  1481,  1388,  -486,  -658,
], dtype=np.int64)


# ==========================================================================
# Helpers
# ==========================================================================

def round_half_away(value):
    """Round to the nearest integer, halves away from zero (not to even)."""
    value = np.asarray(value, dtype=np.float64)
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def sat16(value):
    """Limit an integer array to -32768 .. 32767."""
    return np.clip(value, SAMPLE_MIN, SAMPLE_MAX)


def cic_width(order=CIC_ORDER):
    """Register width W = 16 + 6N of a CIC of order N."""
    return 16 + 6 * order


def rails(samples):
    """Split samples into (re, im) int64 arrays.

    samples is a complex array with integer parts, or an integer array
    whose last axis holds (I, Q).
    """
    samples = np.asarray(samples)
    if np.iscomplexobj(samples):
        re = np.real(samples)
        im = np.imag(samples)
        if not (np.all(re == np.round(re)) and np.all(im == np.round(im))):
            raise ValueError("complex samples must have integer parts")
        return re.astype(np.int64), im.astype(np.int64)
    if samples.shape[-1] != 2:
        raise ValueError("integer samples need a last axis of (I, Q)")
    return (samples[..., 0].astype(np.int64),
            samples[..., 1].astype(np.int64))


def _check_16bit(*arrays):
    for array in arrays:
        if array.size and (array.min() < SAMPLE_MIN or array.max() > SAMPLE_MAX):
            raise ValueError("sample outside 16 bits")


# ==========================================================================
# Tables
# ==========================================================================

def make_tables():
    """Return (COS, SIN), 1,024 int64 entries each, of interface 7.1."""
    angle = 2.0 * math.pi * np.arange(TABLE_SIZE) / TABLE_SIZE
    cos_table = round_half_away(32767.0 * np.cos(angle))
    sin_table = round_half_away(32767.0 * np.sin(angle))
    return cos_table, sin_table


COS, SIN = make_tables()


# ==========================================================================
# NCO and mixer
# ==========================================================================

def nco_address(count, freq, first=0):
    """Table address a = p[n] >> 22 for n = first .. first + count - 1."""
    n = np.arange(first, first + count, dtype=np.uint64)
    phase = (n * np.uint64(freq & 0xFFFFFFFF)) & np.uint64(0xFFFFFFFF)
    return (phase >> np.uint64(22)).astype(np.int64)


def mix(xr, xi, freq):
    """Mix a window's samples, counted from its start, to baseband.

    xr, xi: int64 rails of x[n]. freq: 32-bit NCO word f.
    Returns (yr, yi) after rounding and sat16.
    """
    xr = np.asarray(xr, dtype=np.int64)
    xi = np.asarray(xi, dtype=np.int64)
    _check_16bit(xr, xi)
    address = nco_address(xr.size, freq)
    c = COS[address]
    s = SIN[address]
    yr = sat16((xr * c + xi * s + ROUND_HALF) >> 15)
    yi = sat16((xi * c - xr * s + ROUND_HALF) >> 15)
    return yr, yi


# ==========================================================================
# CIC
# ==========================================================================

def cic(y, log2_r, order=CIC_ORDER):
    """Decimate one rail by R = 2^log2_r with an order-N CIC.

    Every register is W = 16 + 6N bits and wraps. Only whole groups of R
    inputs give an output. Returns z as int64, which must fit 16 bits.
    """
    if not LOG2_R_MIN <= log2_r <= LOG2_R_MAX:
        raise ValueError("log2_r must be 1 to 6")
    width = cic_width(order)
    mask = np.uint64((1 << width) - 1)
    ratio = 1 << log2_r

    # integrators
    # uint64 wraps modulo 2^64, which 2^W divides, so the masks after each
    # integrator give the W-bit registers exactly.
    v = np.asarray(y, dtype=np.int64).astype(np.uint64)
    for _ in range(order):
        v = np.cumsum(v, dtype=np.uint64) & mask

    # decimate
    outputs = v.size // ratio
    c = v[ratio - 1:outputs * ratio:ratio]

    # combs
    for _ in range(order):
        delayed = np.concatenate((np.zeros(1, dtype=np.uint64), c[:-1]))
        c = (c - delayed) & mask

    # signed W-bit result and shift
    signed = c.astype(np.int64)
    signed = np.where(signed >= (1 << (width - 1)), signed - (1 << width), signed)
    z = signed >> (order * log2_r)
    assert z.size == 0 or (z.min() >= SAMPLE_MIN and z.max() <= SAMPLE_MAX), \
        "CIC output outside 16 bits"
    return z


# ==========================================================================
# FIR
# ==========================================================================

def fir(z):
    """Compensating FIR and decimation by 2 of one rail.

    Output j uses z[2j + 1 - k], k = 0 .. 15, with z[m] = 0 for m < 0.
    Returns s, len(z) // 2 samples.
    """
    z = np.asarray(z, dtype=np.int64)
    taps = FIR_TAPS.size
    outputs = z.size // 2
    padded = np.concatenate((np.zeros(taps - 1, dtype=np.int64), z))
    total = np.zeros(outputs, dtype=np.int64)
    for k in range(taps):
        first = taps - k
        total += FIR_TAPS[k] * padded[first:first + 2 * outputs:2]
    return sat16((total + ROUND_HALF) >> 15)


def window_outputs(xr, xi, freq, log2_r, order=CIC_ORDER):
    """Mixer, CIC and FIR for a window's samples from its start.

    Returns (sr, si), the window's output samples s[j].
    """
    yr, yi = mix(xr, xi, freq)
    sr = fir(cic(yr, log2_r, order))
    si = fir(cic(yi, log2_r, order))
    return sr, si


# ==========================================================================
# FFT
# ==========================================================================

def _bit_reverse(bits):
    index = np.arange(1 << bits)
    result = np.zeros_like(index)
    for bit in range(bits):
        result |= ((index >> bit) & 1) << (bits - 1 - bit)
    return result


BIT_REVERSE = _bit_reverse(FFT_STAGES)


def _stage_plan():
    plan = []
    for stage in range(FFT_STAGES):
        span = 1 << stage
        groups = FRAME_POINTS // (2 * span)
        j = np.tile(np.arange(span), groups)
        group = np.repeat(np.arange(groups), span)
        top = 2 * span * group + j
        twiddle = j * (FRAME_POINTS // 2) // span
        plan.append((top, top + span, COS[twiddle], SIN[twiddle]))
    return plan


STAGE_PLAN = _stage_plan()


def fft(xr, xi):
    """1,024-point transform of interface 7.5 over the last axis.

    xr, xi: int64 rails in natural order, shape (..., 1024). The bit
    reversal of the input is done here. Returns (Xr, Xi) by bin.
    """
    xr = np.asarray(xr, dtype=np.int64)
    xi = np.asarray(xi, dtype=np.int64)
    if xr.shape[-1] != FRAME_POINTS or xr.shape != xi.shape:
        raise ValueError("frames must be 1,024 points on the last axis")
    _check_16bit(xr, xi)
    re = xr[..., BIT_REVERSE].copy()
    im = xi[..., BIT_REVERSE].copy()

    for top, bottom, c, s in STAGE_PLAN:
        ar = re[..., top]
        ai = im[..., top]
        br = re[..., bottom]
        bi = im[..., bottom]
        tr = (br * c + bi * s + ROUND_HALF) >> 15
        ti = (bi * c - br * s + ROUND_HALF) >> 15
        re[..., top] = sat16((ar + tr) >> 1)
        im[..., top] = sat16((ai + ti) >> 1)
        re[..., bottom] = sat16((ar - tr) >> 1)
        im[..., bottom] = sat16((ai - ti) >> 1)

    return re, im


# ==========================================================================
# Power and accumulation
# ==========================================================================

def power(xr, xi):
    """Bin power Xr^2 + Xi^2 as int64, at most 2^31."""
    xr = np.asarray(xr, dtype=np.int64)
    xi = np.asarray(xi, dtype=np.int64)
    return xr * xr + xi * xi


def accumulate(spectra):
    """Sum S spectra (shape (S, bins)) with saturation at 2^32 - 1.

    Returns the integration as uint32.
    """
    spectra = np.asarray(spectra, dtype=np.int64)
    total = spectra[0].copy()
    for spectrum in spectra[1:]:
        total = np.minimum(total + spectrum, BIN_MAX)
    return total.astype(np.uint32)


def saturating_adds(spectra, per_integration=1):
    """Flag each spectrum whose add saturates a bin of its integration.

    spectra: powers in order, shape (count, bins). Spectrum k starts an
    integration when k is a multiple of per_integration; it is written, not
    added, and is never flagged. A later spectrum is flagged when any bin's
    sum exceeds 2^32 - 1, whether or not the bin had already saturated.
    Returns a bool array with one entry per spectrum.
    """
    spectra = np.asarray(spectra, dtype=np.int64)
    flags = np.zeros(len(spectra), dtype=bool)
    total = None
    for k, spectrum in enumerate(spectra):
        if k % per_integration == 0:
            total = spectrum.copy()
            continue
        total = total + spectrum
        flags[k] = bool(np.any(total > BIN_MAX))
        total = np.minimum(total, BIN_MAX)
    return flags


# ==========================================================================
# Window schedule
# ==========================================================================

def decimation(log2_r):
    """Overall decimation D = 2R of a window."""
    return 2 << log2_r


def start_half(window, log2_r, enable_half):
    """First half h >= enable_half with h mod 32D = 4Dw mod 32D.

    The block's 12-bit half_count does not change the result, because
    32D divides 4,096 for every D.
    """
    if not 0 <= window < WINDOWS:
        raise ValueError("window must be 0 to 7")
    if not LOG2_R_MIN <= log2_r <= LOG2_R_MAX:
        raise ValueError("log2_r must be 1 to 6")
    d = decimation(log2_r)
    period = FRAME_POINTS * d // ROUNDS_PER_HALF
    target = (4 * d * window) % period
    return enable_half + (target - enable_half) % period


def output_half(first_half, log2_r, output):
    """Half that holds the last input sample of output sample s[output]."""
    last_input = decimation(log2_r) * (output + 1) - 1
    return first_half + last_input // ROUNDS_PER_HALF


def frame_plan(available, lateness=None):
    """Frames that fit into a window's first `available` output samples.

    lateness[k] is the number p of output samples by which frame k is
    loaded late (0 or missing means on time). A late frame takes the
    1,024 newest samples, loses the p oldest, and the next frame starts
    after it. Returns a list of (first output index, lost samples).
    """
    lateness = list(lateness or [])
    plan = []
    first = 0
    while True:
        late = lateness[len(plan)] if len(plan) < len(lateness) else 0
        if late < 0:
            raise ValueError("lateness must not be negative")
        first += late
        if first + FRAME_POINTS > available:
            return plan
        plan.append((first, late))
        first += FRAME_POINTS


@dataclass
class WindowSetup:
    """Setup of one window and the half in which its enable was seen."""

    window:      int
    channel:     int
    freq:        int
    log2_r:      int
    spectra:     int = 1
    enable_half: int = 0
    lateness:    list = field(default_factory=list)


@dataclass
class WindowResult:
    """What one window produces from the given input.

    start_half:   half in which the window starts
    outputs:      (sr, si), output samples s[j] from the start
    frame_first:  first output index of each frame
    frame_halves: half that holds the newest sample of each frame
    lost:         samples lost by each frame's load
    spectra:      power of each frame, int64, shape (frames, 1024)
    integrations: one uint32 array of 1,024 bins per S spectra
    saturated:    whether each frame's spectrum saturates a bin when added
    """

    setup:        WindowSetup
    start_half:   int
    outputs:      tuple
    frame_first:  list
    frame_halves: list
    lost:         list
    spectra:      np.ndarray
    integrations: list
    saturated:    np.ndarray


def run_window(samples, setup, order=CIC_ORDER):
    """Model one window over the whole input.

    samples[c] holds channel c's samples by round (element 32h + r is
    round r of half h), as accepted by rails(). setup is a WindowSetup.
    Only the samples given are used, so a window runs to the end of the
    input and an integration that is not complete there is not sent.
    """
    if not 0 <= setup.channel < CHANNELS:
        raise ValueError("channel must be 0 to 15")
    if not 1 <= setup.spectra <= SPECTRA_MAX:
        raise ValueError("spectra per integration must be 1 to 256")

    # window samples from the start half
    first_half = start_half(setup.window, setup.log2_r, setup.enable_half)
    xr, xi = rails(samples[setup.channel])
    first_round = ROUNDS_PER_HALF * first_half
    sr, si = window_outputs(xr[first_round:], xi[first_round:],
                            setup.freq, setup.log2_r, order)

    # frames
    plan = frame_plan(sr.size, setup.lateness)
    frame_first = [first for first, _ in plan]
    lost = [late for _, late in plan]
    frame_halves = [output_half(first_half, setup.log2_r, first + FRAME_POINTS - 1)
                    for first in frame_first]

    # spectra and integrations
    if plan:
        index = np.array(frame_first)[:, None] + np.arange(FRAME_POINTS)
        bins_re, bins_im = fft(sr[index], si[index])
        spectra = power(bins_re, bins_im)
    else:
        spectra = np.zeros((0, FRAME_POINTS), dtype=np.int64)
    integrations = [accumulate(spectra[k:k + setup.spectra])
                    for k in range(0, len(plan) - setup.spectra + 1, setup.spectra)]

    saturated = saturating_adds(spectra, setup.spectra)

    return WindowResult(setup, first_half, (sr, si), frame_first,
                        frame_halves, lost, spectra, integrations, saturated)


def run_windows(samples, setups, order=CIC_ORDER):
    """run_window() for each setup. Returns the results in setup order."""
    return [run_window(samples, setup, order) for setup in setups]
