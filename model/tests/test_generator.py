import sys
from pathlib import Path

import numpy as np
import pytest

MODEL = Path(__file__).resolve().parents[1]
CASES = MODEL.parent / "tests" / "cases"
sys.path.insert(0, str(MODEL))

from prach import constants_frontend as constants  # noqa: E402
from prach import frontend as fe  # noqa: E402
from prach import generator as gen  # noqa: E402

BINS = np.arange(-419, 420)
WINDOW = 2048
EARLY = 8


def window_bins(decimated, start):
    spectrum = np.fft.fft(decimated[start:start + WINDOW])
    return spectrum, spectrum[BINS % WINDOW]


def fit(measured, reference):
    scale = np.vdot(reference, measured) / np.vdot(reference, reference)
    residual = np.sum(np.abs(measured - scale * reference) ** 2) / np.sum(np.abs(measured) ** 2)
    return scale, 10 * np.log10(max(residual, 1e-30))


def test_zadoff_chu_and_cyclic_shift():
    u, shift = 129, 26
    x = gen.zadoff_chu(u)
    n = np.arange(839)
    assert np.allclose(x, np.exp(-1j * np.pi * u * n * (n + 1) / 839))
    y = gen.preamble_spectrum(u, shift)
    assert np.allclose(np.abs(y), np.sqrt(839))
    shifted = np.fft.ifft(y)
    assert np.allclose(shifted, x[(n + shift) % 839])
    correlation = np.fft.ifft(y * np.conj(np.fft.fft(x)))
    assert np.argmax(np.abs(correlation)) == (-shift) % 839


@pytest.mark.parametrize("root, shift", [(129, 26), (700, 0), (1, 419)])
def test_window_spectrum_matches_sequence(root, shift):
    capture = gen.generate([gen.Preamble(root=root, cyclic_shift=shift, gains=np.ones(8))], 1, noise=False)
    start = int(gen.sequence_start_decimated(0)) - EARLY
    assert start + EARLY == 268
    reference = gen.preamble_bins(root, shift) * np.exp(-2j * np.pi * BINS * EARLY / WINDOW)
    expected_scale = WINDOW * 2 ** constants.DEC_GAIN_SHIFT * capture.truth[0]["amplitude"] / 839

    for decimated, inside, match in (
            (fe.frontend_float(capture.group(0, quantized=False), [], None)[0], -100, -55),
            (fe.frontend_fixed(capture.group(0), [], None)[0], -50, -50)):
        spectrum, kept = window_bins(decimated, start)
        outside = 1 - np.sum(np.abs(kept) ** 2) / np.sum(np.abs(spectrum) ** 2)
        assert 10 * np.log10(max(outside, 1e-30)) < inside
        scale, residual = fit(kept, reference)
        assert residual < match
        assert abs(20 * np.log10(abs(scale) / expected_scale)) < 0.02
        assert abs(np.angle(scale)) < 1e-3


def test_clean_window_range():
    capture = gen.generate([gen.Preamble(root=129, gains=np.ones(8))], 1, noise=False)
    decimated = fe.frontend_float(capture.group(0, quantized=False), [], None)[0]

    def outside(start):
        spectrum, kept = window_bins(decimated, start)
        return 1 - np.sum(np.abs(kept) ** 2) / np.sum(np.abs(spectrum) ** 2)

    assert outside(9) < 1e-15 and outside(264) < 1e-15
    assert outside(7) > 1e-12 and outside(266) > 1e-12


def test_bin_placement_follows_lowest_subcarrier_first():
    y = gen.preamble_spectrum(700, 0)
    capture = gen.generate([gen.Preamble(root=700, gains=np.ones(8))], 1, noise=False)
    decimated = fe.frontend_float(capture.group(0, quantized=False), [], None)[0]
    _, kept = window_bins(decimated, 260)
    kept = kept * np.exp(2j * np.pi * BINS * EARLY / WINDOW)
    ratio = kept / y
    assert np.allclose(ratio, ratio[419], rtol=2e-3)
    wrong = kept / y[BINS % 839]
    assert not np.allclose(wrong, wrong[419], rtol=0.1)


def test_fractional_delay_and_frequency_offset():
    base = gen.generate([gen.Preamble(root=129, gains=np.ones(8))], 1, noise=False)
    moved = gen.generate([gen.Preamble(root=129, gains=np.ones(8), delay=100.25)], 1, noise=False)
    shifted = gen.generate([gen.Preamble(root=129, gains=np.ones(8), frequency_offset=3 * gen.SUBCARRIER)],
                           1, noise=False)
    start = 260
    _, a = window_bins(fe.frontend_float(base.group(0, False), [], None)[0], start)
    _, b = window_bins(fe.frontend_float(moved.group(0, False), [], None)[0], start)
    slope = np.exp(-2j * np.pi * BINS * 100.25 / gen.SEQUENCE_SAMPLES)
    assert np.allclose(b, a * slope, atol=1e-6 * np.abs(a).max())

    spectrum, _ = window_bins(fe.frontend_float(shifted.group(0, False), [], None)[0], start)
    c = spectrum[(BINS + 3) % WINDOW]
    ratio = c / a
    assert np.allclose(np.abs(ratio), 1, atol=2e-3)


def test_snr_and_noise_level():
    capture = gen.generate([gen.Preamble(root=129, snr_db=-3.0)], 1, seed=4)
    noiseless = gen.generate([gen.Preamble(root=129, snr_db=-3.0)], 1, seed=4, noise=False)
    noise = capture.ideal - noiseless.ideal
    assert abs(np.std(noise.real) / constants.REFERENCE_RMS - 1) < 0.01
    assert abs(np.std(noise.imag) / constants.REFERENCE_RMS - 1) < 0.01
    span = slice(0, gen.PREAMBLE_SAMPLES)
    power = np.mean(np.abs(noiseless.ideal[:, span]) ** 2)
    noise_in_band = 2 * constants.REFERENCE_RMS ** 2 * 839 * 1250.0 / 30.72e6
    assert abs(10 * np.log10(power / noise_in_band) + 3.0) < 0.01
    assert np.all(noiseless.ideal[:, gen.PREAMBLE_SAMPLES:] == 0)


def test_doppler_is_removed_by_the_front_end():
    doppler = gen.Doppler(frequency=41_234.5, drift=-2_500.0)
    capture = gen.generate([gen.Preamble(root=700, cyclic_shift=52, gains=np.ones(8), milliseconds=(1,))], 2,
                           doppler=doppler, noise=False)
    retunes = [doppler.retune(0, constants.RETUNE_MIN_INDEX)]
    decimated = fe.frontend_fixed(capture.group(1), retunes, None)[2]
    start = 2560 + 260
    _, kept = window_bins(decimated, start)
    reference = gen.preamble_bins(700, 52) * np.exp(-2j * np.pi * BINS * EARLY / WINDOW)
    _, residual = fit(kept, reference)
    assert residual < -45

    undone = fe.frontend_fixed(capture.group(1), [], None)[2]
    _, kept = window_bins(undone, start)
    _, residual = fit(kept, reference)
    assert residual > -3


def test_oscillator_words():
    doppler = gen.Doppler(frequency=150e3, drift=2e6)
    i_apply, freq, drift = doppler.retune(0, 32)
    assert i_apply == 384
    assert freq == round((150e3 / 30.72e6 + 2e6 / 30.72e6 ** 2 * 384.5) * 2 ** 32)
    assert drift == round(2e6 / 30.72e6 ** 2 * 2 ** 56)
    with pytest.raises(ValueError):
        gen.Doppler(frequency=16e6).words(0)


def test_quantization_and_markers():
    capture = gen.generate([], 2, tones=[(3, 1e5, 40000.0)], noise=False)
    assert capture.clipped > 0
    assert capture.samples.real.max() == 32767 and capture.samples.real.min() == -32768
    assert np.array_equal(np.nonzero(capture.marker)[0], [0, 30_720])
    quiet = gen.generate([], 1, tones=[(0, 1e5, 1000.3)], noise=False)
    assert quiet.clipped == 0
    assert np.array_equal(quiet.samples, np.floor(quiet.ideal.real + 0.5) + 1j * np.floor(quiet.ideal.imag + 0.5))


def test_vector_files_round_trip(tmp_path):
    capture = gen.generate([gen.Preamble(root=5, snr_db=10.0)], 2, seed=2)
    samples = capture.group(1)[:, :31_000]
    retunes = [gen.Doppler(1e4, 50.0).retune(0, 40), gen.Doppler(-2e4).retune(1, 32)]
    gen.write_link_vectors(tmp_path / "x_link.hex", samples, comments=["round trip"])
    gen.write_retunes(tmp_path / "x_retune.hex", retunes)
    decimated = fe.frontend_fixed(samples, retunes, None)
    gen.write_decimated_vectors(tmp_path / "x_decimated.hex", decimated)

    lines = (tmp_path / "x_link.hex").read_text().splitlines()
    assert lines[0] == "// generated by model/prach/generator.py"
    frames, read = gen.read_link_vectors(tmp_path / "x_link.hex")
    assert np.array_equal(np.nonzero(frames == 0xFFF0)[0], [128, 128 + 30_720])
    assert np.all(frames[frames != 0xFFF0] == 0xFF00)
    assert np.all(read[:, :128] == 0)
    assert np.array_equal(read[:, 128:], samples)
    assert gen.read_retunes(tmp_path / "x_retune.hex") == retunes
    markers, values = gen.read_decimated_vectors(tmp_path / "x_decimated.hex")
    assert np.array_equal(np.nonzero(markers)[0], [0, 2560])
    assert np.array_equal(values, decimated)

    (tmp_path / "bad.hex").write_text("ff00 0000 zz\n")
    with pytest.raises(ValueError):
        gen.read_vectors(tmp_path / "bad.hex")
    (tmp_path / "short.hex").write_text("ff00 0000\nff00 0000 0000\n")
    with pytest.raises(ValueError):
        gen.read_vectors(tmp_path / "short.hex")


def test_committed_case_is_current(tmp_path):
    written = gen.write_case("frontend_retune", tmp_path)
    assert len(written) == 3
    for path in written:
        committed = CASES / Path(path).name
        assert committed.exists(), committed
        assert committed.read_text() == Path(path).read_text(), committed.name


def test_committed_case_decimates_as_expected():
    frames, samples = gen.read_link_vectors(CASES / "frontend_retune_a_link.hex")
    first = int(np.nonzero(frames == 0xFFF0)[0][0])
    retunes = gen.read_retunes(CASES / "frontend_retune_a_retune.hex")
    markers, expected = gen.read_decimated_vectors(CASES / "frontend_retune_a_decimated.hex")
    assert np.array_equal(fe.frontend_fixed(samples[:, first:], retunes, None), expected)
    assert markers[0] == 1 and not markers[1:].any()
    assert expected[2].real.max() == 32767
