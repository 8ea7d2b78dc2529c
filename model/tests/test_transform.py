import numpy as np
import pytest

from prach import transform
from prach.constants_backend import CORR_SCALE, EXTRACT_SCALE

SIZES = (4, 16, 64, 256, 1024, 2048)


def full_mask(n):
    return (1 << transform.levels(n)) - 1


def noise(rng, frames, n, rms):
    return (np.round(rms * rng.standard_normal((frames, n))).astype(np.int64),
            np.round(rms * rng.standard_normal((frames, n))).astype(np.int64))


@pytest.mark.parametrize("n", SIZES)
@pytest.mark.parametrize("inverse", [False, True])
def test_stage_sequence_is_the_dft(n, inverse):
    rng = np.random.default_rng(n)
    x = rng.standard_normal((3, n)) + 1j * rng.standard_normal((3, n))
    for mask in (0, full_mask(n), 0b101 & full_mask(n)):
        expected = np.fft.ifft(x) * n if inverse else np.fft.fft(x)
        expected *= transform.scale_factor(mask, n)
        assert np.allclose(transform.exact_transform(x, mask, inverse), expected,
                           rtol=0, atol=1e-9 * np.abs(expected).max())


@pytest.mark.parametrize("n", SIZES)
@pytest.mark.parametrize("inverse", [False, True])
def test_fixed_matches_scaled_fft(n, inverse):
    rng = np.random.default_rng(7 + n)
    re, im = noise(rng, 8, n, 3000)
    mask = full_mask(n)
    out_re, out_im = transform.fixed_transform(re, im, mask, inverse)
    ideal = transform.float_transform(re + 1j * im, mask, inverse)
    error = out_re + 1j * out_im - ideal
    # every scaled level rounds half up, which leaves about half an LSB of bias
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 1.5
    assert np.max(np.abs(error)) < 5


def test_extraction_accuracy_at_reference_level():
    rng = np.random.default_rng(3)
    re, im = noise(rng, 16, 2048, 2184.5)
    out_re, out_im = transform.fixed_transform(re, im, EXTRACT_SCALE)
    ideal = transform.float_transform(re + 1j * im, EXTRACT_SCALE)
    signal = np.mean(np.abs(ideal) ** 2)
    error = np.mean(np.abs(out_re + 1j * out_im - ideal) ** 2)
    assert 10 * np.log10(signal / error) > 34


def test_float_linearity():
    rng = np.random.default_rng(11)
    x = rng.standard_normal(1024) + 1j * rng.standard_normal(1024)
    y = rng.standard_normal(1024) + 1j * rng.standard_normal(1024)
    a, b = 2.5 - 1j, -0.75 + 0.25j
    for function in (transform.exact_transform, transform.float_transform):
        left = function(a * x + b * y, CORR_SCALE, True)
        right = a * function(x, CORR_SCALE, True) + b * function(y, CORR_SCALE, True)
        assert np.allclose(left, right, atol=1e-9)


@pytest.mark.parametrize("n", [1024, 2048])
@pytest.mark.parametrize("inverse", [False, True])
def test_impulse_is_flat(n, inverse):
    amplitude = 3 << transform.levels(n)
    re = np.zeros(n, dtype=np.int64)
    im = np.zeros(n, dtype=np.int64)
    re[0] = amplitude
    im[0] = -amplitude
    out_re, out_im = transform.fixed_transform(re, im, full_mask(n), inverse)
    assert np.all(out_re == 3) and np.all(out_im == -3)


@pytest.mark.parametrize("n", [1024, 2048])
def test_dc_lands_in_bin_zero(n):
    re = np.full(n, 1234, dtype=np.int64)
    im = np.full(n, -77, dtype=np.int64)
    out_re, out_im = transform.fixed_transform(re, im, full_mask(n))
    assert out_re[0] == 1234 and out_im[0] == -77
    assert np.all(out_re[1:] == 0) and np.all(out_im[1:] == 0)


def test_unscaled_transform_saturates():
    re = np.full(1024, 30000, dtype=np.int64)
    im = np.zeros(1024, dtype=np.int64)
    out_re, out_im = transform.fixed_transform(re, im, 0)
    assert out_re[0] == (1 << 16) - 1
    out_re, _ = transform.fixed_transform(-re, im, 0)
    assert out_re[0] == -(1 << 16)


def test_single_tone_with_twiddles():
    n = 2048
    k = 301
    amplitude = 20000
    phase = 2 * np.pi * k * np.arange(n) / n
    re = np.round(amplitude * np.cos(phase)).astype(np.int64)
    im = np.round(amplitude * np.sin(phase)).astype(np.int64)
    out_re, out_im = transform.fixed_transform(re, im, full_mask(n))
    spectrum = np.abs(out_re + 1j * out_im)
    assert abs(spectrum[k] - amplitude) <= 3
    assert np.max(np.delete(spectrum, k)) <= 3


@pytest.mark.parametrize("n", [1024, 2048])
def test_bit_reversed_positions(n):
    bits = transform.levels(n)
    positions = transform.output_positions(n)
    assert sorted(positions) == list(range(n))
    for k in (1, 2, 3, n // 2, n - 1):
        assert positions[k] == int(format(k, f"0{bits}b")[::-1], 2)


def test_rejects_wide_input_and_mask():
    with pytest.raises(ValueError):
        transform.fixed_transform(np.full(1024, 1 << 16), np.zeros(1024), 0)
    with pytest.raises(ValueError):
        transform.fixed_transform(np.zeros(1024), np.zeros(1024), 1 << 10)


@pytest.mark.parametrize("n", SIZES)
@pytest.mark.parametrize("inverse", [False, True])
def test_columns_match_frames(n, inverse):
    rng = np.random.default_rng(40 + n)
    re = rng.integers(-65536, 65536, (n, 6))
    im = rng.integers(-65536, 65536, (n, 6))
    for mask in (0, full_mask(n), CORR_SCALE & full_mask(n)):
        out_re, out_im = transform.fixed_columns(re, im, mask, inverse)
        frame_re, frame_im = transform.fixed_transform(re.T, im.T, mask, inverse)
        assert out_re.dtype == np.int32
        assert np.array_equal(out_re.T, frame_re) and np.array_equal(out_im.T, frame_im)
    with pytest.raises(ValueError):
        transform.fixed_columns(re * 2, im, 0)


def test_rotation_matches_integer_product():
    rng = np.random.default_rng(5)
    re = rng.integers(-65536, 65536, (4096, 2))
    im = rng.integers(-65536, 65536, (4096, 2))
    w_re, w_im = transform.twiddles(1024, 1024, True)
    index = rng.integers(0, 1024, 4096)
    expected = transform.twiddle_product(re, im, w_re[index, None], w_im[index, None])
    out_re, out_im = re.astype(np.int32), im.astype(np.int32)
    w = (w_re[index] + 1j * w_im[index])[:, None] / transform.TWIDDLE_ONE
    transform.FIXED.product_into(out_re, out_im, w)
    assert np.array_equal(out_re, expected[0]) and np.array_equal(out_im, expected[1])
    assert np.abs(expected[0]).max() == 65536
