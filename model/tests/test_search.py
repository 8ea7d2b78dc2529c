import numpy as np
import pytest

from prach import correlation, search


def zadoff_chu(u):
    n = np.arange(correlation.SEQUENCE)
    return np.exp(-1j * np.pi * u * n * (n + 1) / correlation.SEQUENCE)


def received_bins(u, shift, timing, frequency, amplitude=40.0):
    """Kept bins of preamble x_u(n + C) at a delay in t units and a whole-bin offset."""
    spectrum = np.fft.fft(np.roll(zadoff_chu(u), -shift)) / np.sqrt(correlation.SEQUENCE)
    bins = np.zeros(correlation.KEPT, dtype=np.complex128)
    for j in range(correlation.SEQUENCE):
        k = j - 419 + frequency
        bins[k % correlation.KEPT] = amplitude * spectrum[j] * np.exp(
            -2j * np.pi * k * timing / correlation.TRANSFORM)
    return np.round(bins.real).astype(np.int64), np.round(bins.imag).astype(np.int64)


def root_profiles(bins, v, step, offsets):
    shift_power = correlation.power_shift(1)
    rows = [correlation.engine(*bins, v, offset * step, shift_power)[0]
            for offset in search.offset_range(offsets)]
    return np.stack(rows)


@pytest.mark.parametrize("v", [1, 420, 826, 169])
@pytest.mark.parametrize("ncs", [0, 1, 13, 119, 167, 419])
def test_zone_map_follows_phi_rule(v, ncs):
    for residual in (-3, 0, 1, 4):
        fast_zone, fast_phi = search.zone_map(v, ncs, residual)
        zone, phi = search.zone_map_direct(v, ncs, residual)
        assert np.array_equal(fast_zone, zone)
        inside = zone >= 0
        assert np.array_equal(fast_phi[inside], phi[inside])
        assert np.all(phi[inside] < search.zone_width(ncs))


@pytest.mark.parametrize("step", range(1, 9))
@pytest.mark.parametrize("offsets", [21, 23])
def test_residuals_cover_every_offset_once(step, offsets):
    reached = [o * step - d for o in search.offset_range(offsets) for d in search.residuals(step)]
    assert len(reached) == len(set(reached)) == offsets * step
    assert sorted(reached) == list(search.searched_offsets(step, offsets))


def test_zone_peak_keeps_earliest_t():
    zone = np.full(1024, -1)
    zone[100:200] = 3
    zone[300:400] = 5
    profile = np.zeros((1, 1024), dtype=np.int64)
    profile[0, [150, 120, 180]] = 77
    profile[0, 350] = 9
    profile[0, 500] = 1000
    peaks, where = search.zone_peaks(profile, zone, np.array([3, 5, 7]))
    assert list(peaks[0]) == [77, 9, -1]
    assert list(where[0]) == [120, 350, -1]


def test_merge_tie_order():
    offsets = 21
    profiles = np.ones((2 * offsets, 1024), dtype=np.int64)
    profiles[4, 600] = 500
    profiles[9, 10] = 500
    result = search.search(profiles, (826, 169), 0, 4, 0b11, offsets)
    first = result.candidates[0]
    # every residual sees the whole profile when ncs is 0, so the tie goes to
    # the smaller hypothesis and then to the smallest residual
    assert (first.hypothesis, first.residual, first.t) == (4, -1, 600)
    assert first.frequency == search.offset_range(offsets)[4] * 4 + 1
    assert result.noise == [offsets * 1024 + 998, offsets * 1024]


def test_detection_rule_boundary():
    offsets = 21
    profiles = np.full((2 * offsets, 1024), 10, dtype=np.int64)
    profiles[3, 77] = 400
    result = search.search(profiles, (826, 169), 0, 1, 0b01, offsets)
    candidate = result.candidates[0]
    assert result.noise[0] == offsets * 1024 * 10 + 390
    assert search.statistic(candidate, result) == pytest.approx(400 * offsets * 1024 / result.noise[0])
    threshold = candidate.peak * offsets * 1024 * 256 // result.noise[0]
    assert search.detected(candidate, result, threshold)
    assert not search.detected(candidate, result, threshold + 1)

    # a flat profile puts the peak exactly at the mean, threshold 1.0
    flat = search.search(np.full((2 * offsets, 1024), 37, dtype=np.int64), (826, 169), 0, 1,
                         0b01, offsets)
    assert search.detected(flat.candidates[0], flat, 256)
    assert not search.detected(flat.candidates[0], flat, 257)


SIGNS = [
    # u, ncs, step, offset f, cyclic shift zone, timing in t units
    (129, 15, 2, -5, 4, 3.0),
    (129, 15, 4, 6, 7, 3.5),
    (700, 9, 4, -22, 20, 5.0),
    (700, 7, 8, 3, 2, 2.0),
    (129, 14, 1, -10, 1, 2.0),
    (700, 10, 2, 17, 33, 6.0),
    (2, 1, 2, 1, 5, 0.6),
]


@pytest.mark.parametrize("u, ncs, step, frequency, zone, timing", SIGNS)
def test_sign_conventions(u, ncs, step, frequency, zone, timing):
    offsets = 21
    v = correlation.inverse(u)
    bins = received_bins(u, zone * ncs, timing, frequency)
    profiles = root_profiles(bins, v, step, offsets)

    # the true hypothesis and residual see the preamble in its own zone
    offset = -(-(frequency - (step - 1) // 2) // step)
    residual = offset * step - frequency
    assert residual in search.residuals(step)
    o_index = search.offset_range(offsets).index(offset)
    r_index = search.residuals(step).index(residual)
    peaks, where, phis = search.root_peaks(profiles, v, ncs, step, np.array([zone]))
    t = where[o_index, r_index, 0]
    assert peaks[o_index, r_index, 0] == profiles[o_index].max()
    assert abs(phis[r_index][t] / correlation.SEQUENCE - timing) <= 1

    # and the merge reports it with f = o step - D
    result = search.search(np.concatenate([profiles, profiles]), (v, v), ncs, step, 1 << zone,
                           offsets)
    (candidate,) = result.candidates
    assert (candidate.preamble, candidate.frequency, candidate.residual) == (zone, frequency,
                                                                             residual)
    assert abs(candidate.timing - timing) <= 1


def test_alias_zones_of_root_2():
    # for u = 2 a shift of two bins equals one sample of delay, which is the
    # next zone down when ncs is 1
    hits = search.alias_zones(correlation.inverse(2), 13, 2, 21, 5, 3.0, 1)
    assert -1 in hits[5]
    hits = search.alias_zones(correlation.inverse(2), 1, 2, 21, 5, 0.6, 1)
    assert 5 not in hits and -1 in hits[4] and 3 in hits[6]
