# ==========================================================================
# test_arithmetic.py  Stage arithmetic of the reference model
# ==========================================================================

import math

import numpy as np
import pytest

from model import zsp_model as zsp
import scalar_reference as ref

# ==========================================================================
# Tables
# ==========================================================================

def test_round_half_away_from_zero():
    values = [0.5, 1.5, 2.5, -0.5, -1.5, -2.5, 2.4999, -2.5001]
    assert zsp.round_half_away(values).tolist() == [1, 2, 3, -1, -2, -3, 2, -3]


def test_tables_against_math():
    assert zsp.COS.tolist() == ref.COS
    assert zsp.SIN.tolist() == ref.SIN

    angle = 2 * math.pi * np.arange(1024) / 1024
    assert np.abs(zsp.COS - 32767 * np.cos(angle)).max() <= 0.5
    assert np.abs(zsp.SIN - 32767 * np.sin(angle)).max() <= 0.5

    # No entry lies near a rounding tie, so the table has one right answer.
    for exact in (32767 * np.cos(angle), 32767 * np.sin(angle)):
        fraction = np.abs(exact) - np.floor(np.abs(exact))
        assert np.abs(fraction - 0.5).min() > 1e-3

    assert (zsp.COS[0], zsp.SIN[0]) == (32767, 0)
    assert (zsp.COS[128], zsp.SIN[128]) == (23170, 23170)
    assert (zsp.COS[256], zsp.SIN[256]) == (0, 32767)
    assert (zsp.COS[512], zsp.SIN[512]) == (-32767, 0)


def test_table_quadrant_symmetry():
    a = np.arange(1024)
    quarter = (a + 256) % 1024
    mirror = (1024 - a) % 1024
    half_mirror = (512 - a) % 1024
    assert np.array_equal(zsp.COS[quarter], -zsp.SIN)
    assert np.array_equal(zsp.SIN[quarter], zsp.COS)
    assert np.array_equal(zsp.COS[mirror], zsp.COS)
    assert np.array_equal(zsp.SIN[mirror], -zsp.SIN)
    assert np.array_equal(zsp.COS[half_mirror], -zsp.COS)
    assert np.array_equal(zsp.SIN[half_mirror], zsp.SIN)


# ==========================================================================
# NCO and mixer
# ==========================================================================

def test_mixer_against_scalar_reference():
    rng = np.random.default_rng(11)
    samples = rng.integers(-32768, 32768, size=(3000, 2))
    for freq in (0, 1, 0x00400000, 0x12345678, 0xFFFFFFFF, 0x80000000):
        yr, yi = zsp.mix(samples[:, 0], samples[:, 1], freq)
        expected = np.array(ref.mix(samples.tolist(), freq))
        assert np.array_equal(yr, expected[:, 0])
        assert np.array_equal(yi, expected[:, 1])


def test_nco_address_wraps():
    freq = 0x9E3779B9
    address = zsp.nco_address(5000, freq)
    expected = [((n * freq) % 2**32) >> 22 for n in range(5000)]
    assert address.tolist() == expected


@pytest.mark.parametrize("address, rail, limit", [(896, 0, 32767), (128, 1, -32768)])
def test_mixer_saturates_at_45_degrees(address, rail, limit):
    # Sample 1 sits at the table address when f = address x 2^22.
    freq = address << 22
    xr = np.array([0, 32767])
    xi = np.array([0, -32768])
    c = int(zsp.COS[address])
    s = int(zsp.SIN[address])
    raw = [(32767 * c - 32768 * s + 2**14) >> 15,
           (-32768 * c - 32767 * s + 2**14) >> 15]
    assert abs(raw[rail]) > 32768

    y = zsp.mix(xr, xi, freq)
    assert y[rail][1] == limit
    assert abs(y[1 - rail][1]) <= 1


# ==========================================================================
# CIC
# ==========================================================================

@pytest.mark.parametrize("order", [3, 4, 5])
@pytest.mark.parametrize("log2_r", [1, 2, 3, 4, 5, 6])
@pytest.mark.parametrize("level", [32767, -32768, 1, -1, 12345])
def test_cic_dc_gain(order, log2_r, level):
    ratio = 1 << log2_r
    outputs = order + 20
    z = zsp.cic(np.full(outputs * ratio, level), log2_r, order)
    assert z.size == outputs

    # cN = level x R^N after the transient, and the shift divides by R^N.
    assert np.all(z[order:] == level)
    assert (level * ratio**order) >> (order * log2_r) == level


def test_cic_full_scale_fits_width():
    for order in (3, 4, 5):
        width = zsp.cic_width(order)
        assert -32768 * 64**order >= -(1 << (width - 1))
        assert 32767 * 64**order < 1 << (width - 1)


@pytest.mark.parametrize("order", [3, 4, 5])
def test_cic_long_dc_wraps_integrators(order):
    # The last integrator passes 2^W many times over this run.
    level = -32768
    z = zsp.cic(np.full(200_000, level), 6, order)
    assert np.all(z[order:] == level)


@pytest.mark.parametrize("order", [3, 4, 5])
@pytest.mark.parametrize("log2_r", [1, 3, 6])
def test_cic_against_scalar_reference(order, log2_r):
    rng = np.random.default_rng(order * 10 + log2_r)
    y = rng.integers(-32768, 32768, size=6000)
    y[:500] = 32767
    y[500:1000] = -32768
    expected = ref.cic(y.tolist(), 1 << log2_r, order)
    assert zsp.cic(y, log2_r, order).tolist() == expected


# ==========================================================================
# FIR
# ==========================================================================

def test_fir_taps():
    assert zsp.FIR_TAPS.sum() == 32768
    assert np.array_equal(zsp.FIR_TAPS, zsp.FIR_TAPS[::-1])


@pytest.mark.parametrize("level", [32767, -32768, 1000, -1])
def test_fir_dc_gain(level):
    s = zsp.fir(np.full(100, level))
    assert s.size == 50
    assert np.all(s[7:] == level)


def test_fir_step_overshoot_saturates():
    # Output 4 sees taps 0 to 9, whose sum is 37,566.
    s = zsp.fir(np.full(40, 32767))
    assert s[4] == 32767
    assert ((37566 * 32767 + 2**14) >> 15) > 32767
    assert s.tolist()[:4] == ref.fir([32767] * 40)[:4]
    assert zsp.fir(np.full(40, -32768))[4] == -32768


def test_fir_against_scalar_reference():
    rng = np.random.default_rng(3)
    z = rng.integers(-32768, 32768, size=4001)
    assert zsp.fir(z).tolist() == ref.fir(z.tolist())


# ==========================================================================
# FFT
# ==========================================================================

def _tone(amplitude, bin_index):
    phase = 2 * np.pi * bin_index * np.arange(1024) / 1024
    return (zsp.round_half_away(amplitude * np.cos(phase)),
            zsp.round_half_away(amplitude * np.sin(phase)))


@pytest.mark.parametrize("amplitude", [1000, 16000, 32000])
@pytest.mark.parametrize("bin_index", [0, 1, 100, 511, 512, 700, 1023])
def test_fft_tone_against_numpy(amplitude, bin_index):
    xr, xi = _tone(amplitude, bin_index)
    bins_re, bins_im = zsp.fft(xr, xi)
    error = np.abs(bins_re + 1j * bins_im - np.fft.fft(xr + 1j * xi) / 1024)

    # The tables' gain of 32767/32768 costs up to 2^-15 of the tone in each
    # of the 10 stages. The rounding of every stage leaves a few LSB in the
    # other bins (4.25 at most over every tone bin at 32,000).
    assert error[bin_index] <= 2.5 + 10 * amplitude / 32768
    assert np.delete(error, bin_index).max() <= 5.0

    spectrum = zsp.power(bins_re, bins_im)
    assert spectrum.argmax() == bin_index
    assert abs(math.sqrt(spectrum[bin_index]) - amplitude) <= 2.5 + 10 * amplitude / 32768


def test_fft_against_scalar_reference():
    rng = np.random.default_rng(7)
    xr = rng.integers(-32768, 32768, size=1024)
    xi = rng.integers(-32768, 32768, size=1024)
    expected, _ = ref.fft(list(zip(xr.tolist(), xi.tolist())))
    bins_re, bins_im = zsp.fft(xr, xi)
    assert bins_re.tolist() == [value[0] for value in expected]
    assert bins_im.tolist() == [value[1] for value in expected]


def test_fft_full_scale_corners_saturate():
    # Rails at the corners of the 16-bit range make the rotated b exceed
    # 16 bits, so (a + t) >> 1 passes 32767 and sat16 acts.
    rng = np.random.default_rng(1)
    frames = rng.choice([-32768, 32767], size=(3, 2, 1024))
    frames[0, 0, :] = 32767
    frames[0, 1, :] = -32768
    frames[0, 0, 1::2] = -32768
    frames[0, 1, 1::2] = 32767

    bins_re, bins_im = zsp.fft(frames[:, 0], frames[:, 1])
    total_clipped = 0
    for frame in range(3):
        samples = list(zip(frames[frame, 0].tolist(), frames[frame, 1].tolist()))
        expected, clipped = ref.fft(samples)
        total_clipped += clipped
        assert bins_re[frame].tolist() == [value[0] for value in expected]
        assert bins_im[frame].tolist() == [value[1] for value in expected]
    assert total_clipped > 0
    assert bins_re.min() >= -32768 and bins_re.max() <= 32767


# ==========================================================================
# Power and accumulation
# ==========================================================================

def test_power_maximum():
    assert zsp.power(-32768, -32768) == 2**31
    assert zsp.power(32767, -32768) == 32767**2 + 32768**2


def test_accumulation_saturates():
    full = np.full((4, 1024), 2**31, dtype=np.int64)
    assert np.all(zsp.accumulate(full[:1]) == 2**31)
    assert np.all(zsp.accumulate(full[:2]) == 2**32 - 1)
    assert np.all(zsp.accumulate(full) == 2**32 - 1)

    below = full[:2].copy()
    below[1] -= 2
    assert np.all(zsp.accumulate(below) == 2**32 - 2)

    result = zsp.accumulate(full[:3])
    assert result.dtype == np.uint32


def test_first_spectrum_is_never_flagged():
    full = np.full((6, 1024), 2**31, dtype=np.int64)
    assert not zsp.saturating_adds(full, 1).any()
    assert list(zsp.saturating_adds(full, 3)) == [False, True, True, False, True, True]


def test_flag_needs_a_sum_above_the_maximum():
    spectra = np.zeros((3, 1024), dtype=np.int64)
    spectra[:, 700] = [2**31, 2**31 - 1, 0]
    assert list(zsp.saturating_adds(spectra, 3)) == [False, False, False]
    spectra[2, 700] = 1
    assert list(zsp.saturating_adds(spectra, 3)) == [False, False, True]

    # once saturated, any further power flags the add again
    spectra[:, 3] = [2**31, 2**31, 1]
    spectra[2, 700] = 0
    assert list(zsp.saturating_adds(spectra, 3)) == [False, True, True]


def test_flags_against_bin_by_bin_sums():
    rng = np.random.default_rng(21)
    spectra = rng.integers(0, 2**31 + 1, size=(12, 1024)) >> rng.integers(0, 12, size=(12, 1024))
    for per_integration in (1, 2, 4, 5):
        expected = []
        sums = []
        for k, spectrum in enumerate(spectra):
            if k % per_integration == 0:
                sums = [int(power) for power in spectrum]
                expected.append(False)
                continue
            added = [total + int(power) for total, power in zip(sums, spectrum)]
            expected.append(max(added) > 2**32 - 1)
            sums = [min(total, 2**32 - 1) for total in added]
        assert list(zsp.saturating_adds(spectra, per_integration)) == expected
        if per_integration > 2:
            assert any(expected) and not all(expected[1:per_integration])


def test_register_values():
    assert zsp.REGISTER_ID == 0x5A535002
    assert (zsp.IRQ_SATURATED, zsp.IRQ_SATURATED + zsp.WINDOWS - 1) == (19, 26)
