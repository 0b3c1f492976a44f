# ==========================================================================
# test_windows.py  Window start, frames and spectra of the model
# ==========================================================================

import numpy as np
import pytest

from model import zsp_model as zsp
import scalar_reference as ref


def _silence(halves):
    return np.zeros((16, 32 * halves, 2), dtype=np.int64)


# ==========================================================================
# Start halves
# ==========================================================================

def test_start_halves_staggered_at_16():
    starts = [zsp.start_half(window, 3, 0) for window in range(8)]
    assert starts == [0, 64, 128, 192, 256, 320, 384, 448]


def test_start_halves_at_4_and_128():
    assert [zsp.start_half(window, 1, 0) for window in range(2)] == [0, 16]
    assert zsp.start_half(7, 6, 0) == 3584
    assert zsp.start_half(0, 6, 1) == 4096


def test_late_enable_lands_on_its_eighth():
    # Window 3 at D = 16 enabled in half 1000: 1216 mod 512 = 192 = 4 x 16 x 3.
    assert zsp.start_half(3, 3, 1000) == 1216
    assert zsp.start_half(3, 3, 1216) == 1216
    assert zsp.start_half(3, 3, 1217) == 1728


@pytest.mark.parametrize("log2_r", [1, 2, 3, 4, 5, 6])
def test_start_half_rule(log2_r):
    d = 2 << log2_r
    period = 32 * d
    for window in range(8):
        for enable in (0, 1, 5, 4 * d * window, 4 * d * window + 1, 3999, 4095, 9000):
            start = zsp.start_half(window, log2_r, enable)
            assert start >= enable
            assert start - enable < period
            assert start % period == (4 * d * window) % period


def test_frames_complete_an_eighth_apart():
    # Window 7's third frame would complete in half 1983, one past the input.
    samples = _silence(448 + 3 * 512 - 1)
    for window in range(8):
        result = zsp.run_window(samples, zsp.WindowSetup(window, 0, 0, 3))
        assert result.start_half == 64 * window
        assert result.frame_halves == [64 * window + 512 * (k + 1) - 1
                                       for k in range(len(result.frame_halves))]
        assert len(result.frame_halves) == (2 if window == 7 else 3)


def test_late_enables_keep_the_stagger():
    samples = _silence(3000)
    for window in range(8):
        enable = 700 + 37 * window
        result = zsp.run_window(samples, zsp.WindowSetup(window, 0, 0, 3, enable_half=enable))
        assert result.frame_halves
        for half in result.frame_halves:
            assert half % 512 == (64 * window + 511) % 512


# ==========================================================================
# Sample alignment
# ==========================================================================

def test_window_takes_its_channel_from_its_start():
    rng = np.random.default_rng(21)
    samples = rng.integers(-20000, 20000, size=(16, 32 * 400, 2))
    setup = zsp.WindowSetup(window=5, channel=9, freq=0x0ABCDEF1, log2_r=3, enable_half=10)
    result = zsp.run_window(samples, setup)
    assert result.start_half == 320

    # Scalar chain on channel 9 from round 32 x 320, for the first 40 outputs.
    window_input = samples[9, 32 * 320:32 * 320 + 16 * 40].tolist()
    mixed = ref.mix(window_input, setup.freq)
    expected_re = ref.fir(ref.cic([y[0] for y in mixed], 8, zsp.CIC_ORDER))
    expected_im = ref.fir(ref.cic([y[1] for y in mixed], 8, zsp.CIC_ORDER))
    assert result.outputs[0][:40].tolist() == expected_re
    assert result.outputs[1][:40].tolist() == expected_im


def test_output_half():
    # Output j of a window at D = 16 needs input sample 16 (j + 1) - 1.
    assert zsp.output_half(64, 3, 0) == 64
    assert zsp.output_half(64, 3, 1) == 64
    assert zsp.output_half(64, 3, 2) == 65
    assert zsp.output_half(64, 3, 1023) == 64 + 511


# ==========================================================================
# Late loads
# ==========================================================================

def test_frame_plan_on_time_and_late():
    assert zsp.frame_plan(2047) == [(0, 0)]
    assert zsp.frame_plan(2048) == [(0, 0), (1024, 0)]
    assert zsp.frame_plan(5000, [0, 5, 0]) == [(0, 0), (1029, 5), (2053, 0), (3077, 0)]
    assert zsp.frame_plan(3000, [3]) == [(3, 3), (1027, 0)]
    with pytest.raises(ValueError):
        zsp.frame_plan(5000, [0, -1])


def test_late_load_takes_newest_samples():
    rng = np.random.default_rng(8)
    samples = rng.integers(-8000, 8000, size=(16, 32 * 2000, 2))
    on_time = zsp.run_window(samples, zsp.WindowSetup(2, 4, 0x01000000, 3))
    late = zsp.run_window(samples, zsp.WindowSetup(2, 4, 0x01000000, 3, lateness=[0, 100]))

    assert len(on_time.spectra) == 3
    assert late.lost == [0, 100, 0]
    assert late.frame_first == [0, 1124, 2148]
    assert late.frame_halves[1] == zsp.output_half(late.start_half, 3, 1124 + 1023)
    assert np.array_equal(late.spectra[0], on_time.spectra[0])

    sr, si = late.outputs
    bins = zsp.fft(sr[1124:2148], si[1124:2148])
    assert np.array_equal(late.spectra[1], zsp.power(*bins))
    assert not np.array_equal(late.spectra[1], on_time.spectra[1])


# ==========================================================================
# Integrations
# ==========================================================================

def test_integrations_group_spectra():
    rng = np.random.default_rng(9)
    samples = rng.integers(-8000, 8000, size=(16, 32 * (7 * 128 + 20), 2))
    result = zsp.run_window(samples, zsp.WindowSetup(0, 1, 0, 1, spectra=3))
    assert len(result.spectra) == 7
    assert len(result.integrations) == 2
    assert np.array_equal(result.integrations[1], zsp.accumulate(result.spectra[3:6]))
    assert result.integrations[0].dtype == np.uint32


# ==========================================================================
# End to end
# ==========================================================================

def _bin_frequency(freq, bin_index, d):
    # Bins 512 to 1023 are negative frequencies.
    signed_bin = bin_index - 1024 if bin_index >= 512 else bin_index
    return freq / 2**32 + signed_bin / (1024 * d)


def _tone(rounds, cycles_per_sample, amplitude):
    phase = 2 * np.pi * cycles_per_sample * np.arange(rounds)
    return np.stack((amplitude * np.cos(phase), amplitude * np.sin(phase)), axis=-1)


TONE_CASES = [
    # window, channel, freq, log2_r, bin
    (0, 3,  0x10000000, 3, 37),
    (1, 3,  0xF0000000, 3, 934),
    (2, 0,  0x00000000, 3, 5),
    (3, 15, 0x7FC00000, 3, 200),
    (4, 7,  0x80000000, 3, 512 + 300),
    (5, 8,  0x02345678, 3, 64),
    (6, 11, 0xC0000000, 3, 1000),
    (7, 12, 0x3FFFFFFF, 3, 450),
]


def test_tones_peak_in_their_bins():
    halves = 448 + 2 * 512
    rounds = 32 * halves
    rng = np.random.default_rng(4)
    inputs = rng.normal(0, 30, size=(16, rounds, 2))
    setups = []
    for window, channel, freq, log2_r, bin_index in TONE_CASES:
        cycles = _bin_frequency(freq, bin_index, 2 << log2_r)
        inputs[channel] += _tone(rounds, cycles, 12000)
        setups.append(zsp.WindowSetup(window, channel, freq, log2_r, spectra=2))
    samples = zsp.round_half_away(inputs)

    for (_, _, _, _, bin_index), result in zip(TONE_CASES, zsp.run_windows(samples, setups)):
        assert len(result.integrations) == 1
        integration = result.integrations[0].astype(np.int64)
        assert integration.argmax() == bin_index
        others = np.delete(integration, [bin_index - 1, bin_index, (bin_index + 1) % 1024])
        assert integration[bin_index] > 1000 * others.max()


def test_tones_at_decimation_4():
    rounds = 32 * (16 + 2 * 128)
    samples = np.zeros((16, rounds, 2))
    cases = [(0, 2, 0x20000000, 300), (1, 6, 0xE0000000, 1024 - 17)]
    setups = []
    for window, channel, freq, bin_index in cases:
        cycles = _bin_frequency(freq, bin_index, 4)
        samples[channel] += _tone(rounds, cycles, 20000)
        setups.append(zsp.WindowSetup(window, channel, freq, 1))
    samples = zsp.round_half_away(samples)

    for (_, _, _, bin_index), result in zip(cases, zsp.run_windows(samples, setups)):
        assert result.start_half == 16 * result.setup.window
        assert len(result.integrations) == 2
        for integration in result.integrations:
            assert integration.argmax() == bin_index


@pytest.mark.parametrize("order", [3, 4, 5])
def test_full_scale_at_64_never_wraps(order):
    # A clipped tone at fs/8, whose rails sit at full scale, mixed to DC at
    # R = 64. Its period of 8 divides R, so every settled CIC output is
    # exactly the period's sum over 8.
    rounds = 32 * (4096 + 64)
    phase = np.pi * np.arange(rounds) / 4 - np.pi / 4
    tone = np.stack((46341 * np.cos(phase), 46341 * np.sin(phase)), axis=-1)
    tone = np.clip(zsp.round_half_away(tone), -32768, 32767)
    samples = [tone] * 16

    result = zsp.run_window(samples, zsp.WindowSetup(0, 5, 0x20000000, 6), order)
    yr, yi = zsp.mix(tone[:8, 0], tone[:8, 1], 0x20000000)
    sr, si = result.outputs
    assert sr.size == 1040
    assert np.all(sr[20:] == yr.sum() // 8)
    assert np.all(si[20:] == yi.sum() // 8)
    assert yr.sum() // 8 > 27000 and yi.sum() // 8 < -27000

    assert len(result.spectra) == 1
    assert result.spectra[0].argmax() == 0


def test_full_scale_corner_dc_through_chain():
    rounds = 32 * 4096 + 32 * 80
    corner = np.tile([32767, -32768], (rounds, 1))
    result = zsp.run_window([corner] * 16, zsp.WindowSetup(0, 2, 0, 6))
    sr, si = result.outputs
    assert np.all(sr[20:] == 32766)
    assert np.all(si[20:] == -32767)


def test_full_scale_corner_at_dc_saturates_with_its_third_spectrum():
    # The corner tone turning a quarter cycle a sample, mixed to DC at R = 2.
    # Bin 0 holds nearly 2^31 in every spectrum and the other bins hold
    # almost nothing, so two spectra stay below 2^32 and the third add
    # saturates, in each integration of four.
    rounds = 32 * (8 * 128 + 4)
    corners = np.array([[32767, 32767], [-32768, 32767], [-32768, -32768], [32767, -32768]])
    samples = [corners[np.arange(rounds) % 4]] * 16
    result = zsp.run_window(samples, zsp.WindowSetup(0, 15, 0x40000000, 1, spectra=4))
    assert len(result.spectra) == 8
    peak = result.spectra[:, 0]
    assert np.all(result.spectra[:, 1:].sum(axis=1) < 2**24)
    for first in (0, 4):
        assert peak[first] + peak[first + 1] <= 2**32 - 1 < peak[first:first + 3].sum()
    assert result.saturated.tolist() == [False, False, True, True] * 2
    assert [integration[0] for integration in result.integrations] == [2**32 - 1] * 2
