import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

MODEL = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(MODEL))

import design_filters as design  # noqa: E402
from prach import constants_frontend as constants  # noqa: E402
from prach import frontend as fe  # noqa: E402

GAIN = 2 ** constants.DEC_GAIN_SHIFT


def reference_accumulators(freq, drift, count):
    # the oscillator registers one sample at a time, 56-bit wrap included
    phase, facc, out = 0, (freq << 24) & ((1 << 56) - 1), []
    for _ in range(count):
        out.append(phase)
        phase = (phase + (facc >> 24)) & ((1 << 32) - 1)
        facc = (facc + drift) & ((1 << 56) - 1)
    return np.array(out, dtype=np.int64)


def noise(shape, rms, seed):
    rng = np.random.default_rng(seed)
    return np.round(rng.normal(0, rms, shape)) + 1j * np.round(rng.normal(0, rms, shape))


def test_wave_values_and_symmetry():
    p = np.arange(4096)
    angle = 2 * np.pi * (p + 0.5) / 4096
    cos, sin = fe.wave(p)
    assert np.array_equal(cos, np.round(32767 * np.cos(angle)))
    assert np.array_equal(sin, np.round(32767 * np.sin(angle)))

    exact = 32767 * np.sin(angle[:1024])
    assert np.min(np.abs(exact - np.floor(exact) - 0.5)) > 1e-6
    qw = fe.QUARTER_WAVE
    assert (qw[0], qw[511], qw[512], qw[1023]) == (25, 23152, 23188, 32767)
    assert np.all(np.diff(qw) >= 0)
    assert np.array_equal(cos, np.roll(sin, -1024))
    assert np.array_equal(sin[:2048], -sin[2048:])
    assert np.array_equal(sin[:1024], sin[1024:2048][::-1])


@pytest.mark.parametrize("freq, drift", [
    (0x01400003, 0x00025486),
    (-(1 << 31), -(1 << 31)),
    ((1 << 31) - 1, (1 << 31) - 1),
    (-40_000_000, 123_456_789),
])
def test_phase_matches_accumulators(freq, drift):
    count = 6000
    start = 1234
    phase = fe.nco_phase([(start, freq, drift)], start + count)
    assert np.all(phase[:start] == 0)
    assert np.array_equal(phase[start:], reference_accumulators(freq, drift & ((1 << 56) - 1), count))


def test_phase_cleared_at_each_retune():
    retunes = [(100, 0x01000000, 5000), (700, -0x00800000, -7000)]
    phase = fe.nco_phase(retunes, 1500)
    assert phase[100] == 0 and phase[700] == 0
    assert np.array_equal(phase[700:], reference_accumulators(-0x00800000, -7000 & ((1 << 56) - 1), 800))


def test_exact_phase():
    freq, drift = 0x12345678, -0x0ABCDEF1
    phase = fe.nco_phase_exact([(0, freq, drift)], 400_001)
    for k in (1, 2, 1000, 399_999, 400_000):
        exact = Fraction(k * freq * (1 << 24) + drift * k * (k - 1) // 2, 1 << 56) % 1
        assert abs(phase[k] - float(exact)) < 1e-12


def test_fixed_agrees_with_float():
    length = 30_720 * 4
    x = noise((4, length), constants.REFERENCE_RMS, seed=5)
    retunes = [(12 * 32, 0x01400003, 0x25486), (30_720 + 12 * 500, -0x00A00000, -0x3000)]
    error = (fe.frontend_fixed(x, retunes, length) - fe.frontend_float(x, retunes, length))[:, 40:]

    # every rounding and the wave truncation, carried through the remaining stages
    h1, h2, h3 = [np.asarray(s) / 2 ** 17 for s in fe.STAGES]
    after_mixer = np.sum(design.composite_taps(fe.STAGES) ** 2) * GAIN ** 2
    after_first = np.sum(np.convolve(h2, design.upsample(h3, 2)) ** 2) * GAIN ** 2
    after_second = np.sum(h3 ** 2) * GAIN ** 2
    wave_step = 2 * np.pi / 4096
    expected = (after_mixer / 12 + constants.REFERENCE_RMS ** 2 * wave_step ** 2 / 12 * after_mixer
                + after_first / 12 + after_second / 12 + 1 / 12 + (constants.DECIMATED_RMS / 32768) ** 2)
    bias = GAIN * (1 / 64 + 1 / 1024)

    measured = np.mean(np.abs(error - bias * (1 + 1j)) ** 2) / 2
    assert abs(measured / expected - 1) < 0.15, (measured, expected)
    assert abs(error.real.mean() - bias) < 0.04
    assert abs(error.imag.mean() - bias) < 0.04


def test_decimated_level_at_reference_input():
    x = noise((4, 30_720 * 2), constants.REFERENCE_RMS, seed=9)
    y = fe.frontend_fixed(x, [], None)[:, 20:]
    rms = np.sqrt(np.mean(np.abs(y) ** 2) / 2)
    assert abs(rms / constants.DECIMATED_RMS - 1) < 0.03
    assert np.max(np.abs(np.concatenate([y.real, y.imag]))) < 32767


def test_committed_coefficients_meet_masks():
    failures, result = design.check(fe.STAGES)
    assert failures == []
    assert result["ripple_db"] <= 0.1
    assert result["rejection_db"] >= 70.0
    for stage in result["stages"]:
        assert stage["rejection_db"] >= 70.0
    for h in fe.STAGES:
        assert sum(h) == 1 << 17
        assert tuple(h) == tuple(reversed(h))
        assert -(1 << 17) <= min(h) and max(h) < 1 << 17


def test_fold_bands():
    assert design.output_fold_bands() == [
        (1.92e6, 3.2e6), (4.48e6, 5.76e6), (7.04e6, 8.32e6),
        (9.6e6, 10.88e6), (12.16e6, 13.44e6), (14.72e6, 15.36e6)]
    rates = design.stage_rates()
    assert design.fold_bands(rates[0], 2) == [(14.72e6, 15.36e6)]
    assert design.fold_bands(rates[1], 2) == [(7.04e6, 7.68e6)]
    assert design.fold_bands(rates[2], 3) == [(1.92e6, 3.2e6)]


def test_tone_in_fold_band_is_rejected():
    index = np.arange(30_720)
    for frequency in (1.95e6, 3.15e6, 5.0e6, 7.05e6, 8.3e6, 12.2e6, 14.75e6):
        x = np.round(8000 * np.exp(2j * np.pi * (frequency / fe.LINK_RATE) * index))[None, :].repeat(4, 0)
        y = fe.frontend_float(x, [], None)[:, 20:]
        assert 20 * np.log10(np.max(np.abs(y)) / (8000 * GAIN)) < -70.0


def test_design_reproduces_constants():
    stages = design.design()
    assert stages == fe.STAGES
    assert design.render(stages) == (MODEL / "prach" / "constants_frontend.py").read_text()


def test_parameter_files_current():
    script = MODEL.parent / "scripts" / "gen_params.py"
    run = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    assert run.returncode == 0, run.stdout + run.stderr


def test_impulse_alignment():
    heq = design.composite_taps(fe.STAGES)
    for start in (0, 1, 500, 611):
        x = np.zeros((4, 2400), dtype=np.complex128)
        x[:, start] = 1.0
        y = fe.frontend_float(x, [], None)[0]
        n = np.arange(y.size)
        tap = 12 * n + 11 - start
        expected = np.where((tap >= 0) & (tap < heq.size), heq[np.clip(tap, 0, heq.size - 1)], 0) * GAIN
        assert np.allclose(y, expected, rtol=0, atol=1e-12)
    assert (heq.size, int(np.argmax(heq))) == (119, 59)
    assert 12 * 4 + 11 - 59 == 0 and constants.DECIMATOR_DELAY == 48


def test_fixed_impulse_alignment():
    heq = design.composite_taps(fe.STAGES)
    x = np.zeros((4, 2400), dtype=np.complex128)
    x[:, 600] = 3000 + 1000j
    y = fe.frontend_fixed(x, [], None)[0]
    tap = 12 * np.arange(y.size) + 11 - 600
    expected = np.where((tap >= 0) & (tap < heq.size), heq[np.clip(tap, 0, heq.size - 1)], 0)
    # the idle oscillator rotates by half a wave step
    expected = expected * (3000 + 1000j) * GAIN * np.exp(-1j * np.pi / 4096)
    h2, h3 = [np.asarray(s) / 2 ** 17 for s in fe.STAGES[1:]]
    worst = 0.5 * GAIN * (np.abs(heq).sum() + np.abs(np.convolve(h2, design.upsample(h3, 2))).sum()
                          + np.abs(h3).sum()) + 0.5 + 3000 * GAIN * 2 ** -15
    assert np.max(np.abs(y.real - expected.real)) < worst
    assert np.max(np.abs(y.imag - expected.imag)) < worst
    assert np.argmax(np.abs(y)) == 600 // 12 + 4


def test_retune_brings_doppler_to_dc():
    doppler, drift = 0x0101ABCD, 0x25486
    n_apply = constants.RETUNE_MIN_INDEX
    i_apply = 12 * n_apply
    index = np.arange(30_720)
    cycles = np.zeros(index.size)
    k = index[i_apply:] - i_apply
    rate = (doppler * 2.0 ** 24 + drift * (k - 1) / 2) / 2.0 ** 56
    cycles[i_apply:] = k * rate
    before = np.arange(i_apply) * doppler / 2.0 ** 32
    cycles[:i_apply] = before - i_apply * doppler / 2.0 ** 32
    x = np.round(3000 * np.exp(2j * np.pi * (cycles + 0.1)))[None, :].repeat(4, 0)

    y = fe.frontend_fixed(x, [(i_apply, doppler, drift)], None)[0]
    settled = y[n_apply + 9:]
    target = 3000 * GAIN * np.exp(2j * np.pi * 0.1)
    # the wave index truncation leaves up to half a step of phase error
    assert np.max(np.abs(settled - target)) < 3000 * GAIN * np.pi / 4096 + 6
    assert abs(np.angle(settled.mean() / target)) < 1e-3

    early = y[20:n_apply - 8]
    turn = np.angle(early[1:] / early[:-1])
    assert np.allclose(turn, 2 * np.pi * 12 * doppler / 2.0 ** 32, atol=2e-3)


def test_settling_count():
    i_apply = 12 * 200
    x = noise((4, 4800), 8000, seed=3)
    clean = x.copy()
    clean[:, :i_apply] = 0
    retunes = [(i_apply, 0x02000000, 0)]
    y = fe.frontend_float(x, retunes, None)
    z = fe.frontend_float(clean, retunes, None)
    differs = np.nonzero(np.any(y != z, axis=0))[0]
    exact = differs.max() - 200 + 1
    assert exact == design.settle([len(h) for h in fe.STAGES]) == 9
    assert constants.SETTLE >= exact
    assert constants.SETTLE == design.settle(design.longest_lengths()) == 10


def test_saturation_does_not_wrap():
    index = np.arange(6000)
    x = np.round(30000 * np.exp(2j * np.pi * 50e3 / fe.LINK_RATE * index))[None, :].repeat(4, 0)
    y = fe.frontend_fixed(x, [], None)[0, 20:]
    assert y.real.max() == 32767 and y.real.min() == -32768
    assert np.all(np.abs(y) > 20000)


def test_shapes_and_input_checks():
    x = np.zeros((4, 1000))
    assert fe.frontend_fixed(x, [], None).shape == (4, 83)
    assert fe.frontend_float(x, [], 996).shape == (4, 83)
    with pytest.raises(ValueError):
        fe.frontend_fixed(x + 0.5, [], None)
    with pytest.raises(ValueError):
        fe.frontend_fixed(x + 40000, [], None)
    with pytest.raises(ValueError):
        fe.frontend_fixed(np.zeros((3, 100)), [], None)
    with pytest.raises(ValueError):
        fe.frontend_fixed(x, [(0, 1 << 31, 0)], None)


def integer_front_end(x, retunes):
    # int64 arithmetic, one stage after another, as the RTL is written
    cos, sin = fe.wave(fe.nco_phase(retunes, x.shape[1]) >> (32 - fe.WAVE_BITS))
    re, im = x.real.astype(np.int64), x.imag.astype(np.int64)
    y = np.concatenate([fe.saturate((re * cos + im * sin + (1 << 14)) >> 15, 17),
                        fe.saturate((im * cos - re * sin + (1 << 14)) >> 15, 17)])
    shifts = (fe.COEF_SHIFT, fe.COEF_SHIFT, fe.COEF_SHIFT - constants.DEC_GAIN_SHIFT)
    for h, factor, shift, bits in zip(fe.STAGES, fe.FACTORS, shifts, (17, 17, 16)):
        count = y.shape[1] // factor
        full = np.array([np.convolve(row, np.asarray(h, dtype=np.int64))
                         for row in y])[:, factor - 1:factor * count:factor]
        y = fe.saturate((full + (1 << (shift - 1))) >> shift, bits)
    return y[:4] + 1j * y[4:]


@pytest.mark.parametrize("level", [1024, 30000])
def test_fixed_matches_integer_stages(level):
    rng = np.random.default_rng(level)
    length = 20_000
    x = np.round(level * (rng.standard_normal((4, length)) + 1j * rng.standard_normal((4, length))))
    x = np.clip(x.real, -32768, 32767) + 1j * np.clip(x.imag, -32768, 32767)
    retunes = [(40, 1 << 28, 5000), (9000, -(1 << 27), -77)]
    y = fe.frontend_fixed(x, retunes, None)
    expected = integer_front_end(x, retunes)
    assert y.dtype == np.complex128 and np.array_equal(y, expected)
    if level > 10000:
        assert np.abs(y.real).max() == 32768
