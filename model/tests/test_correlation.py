import numpy as np
import pytest

from prach import correlation
from prach.constants_backend import CORR_SCALE

ROOTS = (1, 129, 700, 838)


def zadoff_chu(u):
    n = np.arange(correlation.SEQUENCE)
    return np.exp(-1j * np.pi * u * n * (n + 1) / correlation.SEQUENCE)


def test_inverse_mod_839():
    for u in range(1, correlation.SEQUENCE):
        assert u * correlation.inverse(u) % correlation.SEQUENCE == 1
    with pytest.raises(ValueError):
        correlation.inverse(0)


@pytest.mark.parametrize("u", ROOTS + (2, 420))
def test_recurrence_gives_the_phase_index(u):
    v = correlation.inverse(u)
    j = np.arange(correlation.SEQUENCE) + 419
    assert np.array_equal(correlation.phase_indices(v),
                          420 * (v * j * j + j) % correlation.SEQUENCE)


def test_quarter_wave_table():
    table = correlation.QUARTER_WAVE
    assert table.size == 840
    assert table[0] == 0 and table[839] == 32767
    assert np.all(np.diff(table) >= 0)


@pytest.mark.parametrize("u", ROOTS)
def test_reference_is_conjugate_of_root_dft(u):
    v = correlation.inverse(u)
    # y(0) sits on the lowest bin, so bin k carries y(k + 419)
    spectrum = np.roll(np.fft.fft(zadoff_chu(u)), -419)

    # float generator against the direct DFT, one constant factor
    reference = correlation.reference_float(v)
    factor = reference / np.conj(spectrum)
    assert np.allclose(factor, factor[0], rtol=0, atol=1e-9)
    assert abs(abs(factor[0]) * np.sqrt(correlation.SEQUENCE) - 1) < 1e-9

    # quantized table within one LSB per component
    ref_re, ref_im = correlation.reference(v)
    ideal = 32767 * np.conj(spectrum) * factor[0]
    assert np.max(np.abs(ref_re - ideal.real)) <= 1
    assert np.max(np.abs(ref_im - ideal.imag)) <= 1


def preamble_bins(u, shift, delay, offset=0, amplitude=60.0):
    """Kept bins (address k mod 1024) of x_u(n + C) received with a delay in t units."""
    spectrum = np.fft.fft(np.roll(zadoff_chu(u), -shift)) / np.sqrt(correlation.SEQUENCE)
    spectrum = np.roll(spectrum, -419)
    bins = np.zeros(correlation.KEPT, dtype=np.complex128)
    for k in range(-419, 420):
        delayed = np.exp(-2j * np.pi * k * delay / correlation.TRANSFORM)
        bins[(k + offset) % correlation.KEPT] = amplitude * spectrum[k % 839] * delayed
    return bins


@pytest.mark.parametrize("u", ROOTS)
@pytest.mark.parametrize("shift", [0, 119, 600])
def test_engine_peak_position(u, shift):
    v = correlation.inverse(u)
    delay = 37
    bins = preamble_bins(u, shift, delay)
    re = np.round(bins.real).astype(np.int64)
    im = np.round(bins.imag).astype(np.int64)
    powers, _ = correlation.engine(re, im, v, 0, correlation.power_shift(1))
    expected = (delay - correlation.TRANSFORM * shift / correlation.SEQUENCE) % 1024
    peak = int(np.argmax(powers))
    assert min(abs(peak - expected), 1024 - abs(peak - expected)) <= 0.5 + 1e-9


@pytest.mark.parametrize("u", [129, 700])
@pytest.mark.parametrize("residual", [-3, 1, 4])
def test_bin_shift_is_a_cyclic_delay(u, residual):
    v = correlation.inverse(u)
    bins = preamble_bins(u, 0, 0, offset=-residual)
    re = np.round(bins.real).astype(np.int64)
    im = np.round(bins.imag).astype(np.int64)
    powers, _ = correlation.engine(re, im, v, 0, correlation.power_shift(1))
    delay = (-v * residual) % 839
    expected = correlation.TRANSFORM * delay / correlation.SEQUENCE
    peak = int(np.argmax(powers))
    assert abs(peak - expected) <= 0.5 + 1e-9


def test_transform_input_layout():
    v = correlation.inverse(129)
    bins_re = np.arange(1024, dtype=np.int64) * 40 - 20000
    bins_im = 9000 - np.arange(1024, dtype=np.int64) * 15
    for shift in (-88, 0, 24, 88):
        in_re, in_im = correlation.transform_input(bins_re, bins_im, v, shift)
        assert np.all(in_re[420:605] == 0) and np.all(in_im[420:605] == 0)
        ideal = correlation.transform_input_float(bins_re + 1j * bins_im, v, shift)
        assert np.max(np.abs(in_re + 1j * in_im - ideal * 32767 / 32768)) < 3
    with pytest.raises(ValueError):
        correlation.transform_input(bins_re, bins_im, v, 93)


def test_power_rounding_and_saturation():
    re = np.array([0, 3, 100, 1000, 65535])
    im = np.array([0, 4, 0, 0, -65536])
    assert list(correlation.power(re, im, 0)) == [0, 25, 10000, 262143, 262143]
    assert list(correlation.power(re, im, 3)) == [0, 3, 1250, 125000, 262143]
    assert list(correlation.power(np.array([2, 3]), np.array([1, 1]), 1)) == [3, 5]


def test_accumulate_first_write_then_saturating_add():
    powers = np.array([5, 200000, 100])
    profile = correlation.accumulate(None, powers, True)
    profile = correlation.accumulate(profile, powers, False)
    assert list(profile) == [10, 262143, 200]
    assert list(correlation.accumulate(profile, powers, True)) == [5, 200000, 100]


def test_power_shift():
    base = correlation.POWER_SHIFT_BASE
    assert [correlation.power_shift(r) - base for r in range(1, 17)] == \
        [0, 1, 1, 1] + [2] * 12


def test_fixed_engine_tracks_float():
    rng = np.random.default_rng(5)
    v = correlation.inverse(700)
    bins = preamble_bins(700, 119, 12, amplitude=60.0)
    bins += 48 * (rng.standard_normal(1024) + 1j * rng.standard_normal(1024))
    re = np.round(bins.real).astype(np.int64)
    im = np.round(bins.imag).astype(np.int64)
    shift_power = correlation.power_shift(1)
    fixed, (z_re, z_im) = correlation.engine(re, im, v, 16, shift_power, CORR_SCALE)
    ideal, z = correlation.engine_float(re + 1j * im, v, 16, shift_power, CORR_SCALE)
    error = np.mean(np.abs(z_re + 1j * z_im - z) ** 2)
    assert 10 * np.log10(np.mean(np.abs(z) ** 2) / error) > 38
    assert np.argmax(fixed) == np.argmax(ideal)


def test_batched_inputs_match_each_engine():
    rng = np.random.default_rng(21)
    bins_re = rng.integers(-65536, 65536, (3, 1024))
    bins_im = rng.integers(-65536, 65536, (3, 1024))
    pairs = [(correlation.inverse(u), shift) for u in (129, 700) for shift in (-88, 0, 8, 88)]
    in_re, in_im = correlation.transform_inputs(bins_re.T, bins_im.T, pairs)
    assert in_re.dtype == np.int32 and in_re.shape == (1024, len(pairs), 3)
    for column, (v, shift) in enumerate(pairs):
        re, im = correlation.transform_input(bins_re, bins_im, v, shift)
        assert np.array_equal(in_re[:, column].T, re) and np.array_equal(in_im[:, column].T, im)
    with pytest.raises(ValueError):
        correlation.transform_inputs(bins_re.T, bins_im.T, [(1, 93)])


def test_batched_inputs_saturate():
    # full-scale bins times a reference near 32767 overflow 17 bits in the rotated product
    bins_re = np.full((1024, 1), -65536)
    bins_im = np.full((1024, 1), 65535)
    v = correlation.inverse(129)
    in_re, in_im = correlation.transform_inputs(bins_re, bins_im, [(v, 0)])
    re, im = correlation.transform_input(bins_re.T, bins_im.T, v, 0)
    assert np.array_equal(in_re[:, 0].T, re) and np.array_equal(in_im[:, 0].T, im)
    assert max(np.abs(re).max(), np.abs(im).max()) >= 65535


def test_batched_float_inputs_match_each_engine():
    rng = np.random.default_rng(22)
    bins = rng.standard_normal((3, 1024)) + 1j * rng.standard_normal((3, 1024))
    pairs = [(correlation.inverse(u), shift) for u in (129, 700) for shift in (-88, 0, 8, 88)]
    inputs = correlation.transform_inputs_float(bins, pairs)
    expected = np.stack([correlation.transform_input_float(bins, v, shift) for v, shift in pairs])
    assert inputs.tobytes() == expected.tobytes()
