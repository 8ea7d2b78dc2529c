import numpy as np
import pytest

from prach import correlation, detector, generator, report, search

WINDOW_DELAY = int(generator.sequence_start_decimated(0))
THRESHOLD = 8 * 256
OTHER_ROOT = 451


def decoys(u, ncs, step, offsets, zone, timing, frequency, root_slot, count=3):
    """Enabled preambles that no alias of the transmitted one can reach."""
    shifts = search.shifts_per_root(ncs)
    v = correlation.inverse(u)
    hits = search.alias_zones(v, ncs, step, offsets, zone, timing, frequency)
    assert zone not in hits, "configuration lets an alias into the preamble's own zone"
    # three delay units also keep out the first sidelobes of each alias
    near = search.alias_zones(v, ncs, step, offsets, zone, timing, frequency, margin=3)
    free = [z for z in range(shifts) if abs(z - zone) > 3 and z not in near
            and root_slot * shifts + z < search.PREAMBLES]
    preambles = [root_slot * shifts + z for z in free[-count:]]
    other = (1 - root_slot) * shifts
    if other < search.PREAMBLES:
        preambles.append(other)
    return preambles


def run_case(u, ncs, step, frequency, zone, timing, offsets=21, root_slot=0, repetitions=1,
             invalid=(), snr=-10.0, fixed=True, seed=1, mask=None):
    preamble = generator.Preamble(
        root=u, cyclic_shift=zone * ncs, snr_db=snr, delay=24 * timing,
        frequency_offset=frequency * generator.SUBCARRIER,
        milliseconds=tuple(range(1, 1 + repetitions)))
    capture = generator.generate([preamble], milliseconds=repetitions + 2, seed=seed)
    roots = (u, OTHER_ROOT) if root_slot == 0 else (OTHER_ROOT, u)
    expected = root_slot * search.shifts_per_root(ncs) + zone
    if mask is None:
        mask = 1 << expected
        for other in decoys(u, ncs, step, offsets, zone, timing, frequency, root_slot):
            mask |= 1 << other
    beam = detector.Beam(delay=WINDOW_DELAY, root0=roots[0], root1=roots[1], ncs=ncs, step=step,
                         repetitions=repetitions, threshold=THRESHOLD, mask=mask)
    occasion = detector.Occasion(number=7, start_ms=1, beam_number=2, beam=beam)
    (result,) = detector.run_link([capture.group(0), capture.group(1)], [occasion], offsets,
                                  fixed=fixed, invalid=invalid)
    return result, expected


CASES = [
    # u, ncs, step, offset f in bins, zone, timing in t units
    (129, 15, 2, -5, 4, 3.0),
    (129, 15, 4, 6, 7, 3.5),
    (700, 9, 4, -22, 20, 5.0),
    (700, 7, 8, 3, 2, 2.0),
    (129, 14, 1, -10, 1, 2.0),
    (700, 10, 2, 17, 33, 6.0),
    (2, 1, 2, 1, 5, 0.6),
]


@pytest.mark.parametrize("u, ncs, step, frequency, zone, timing", CASES)
def test_one_preamble_one_entry(u, ncs, step, frequency, zone, timing):
    result, expected = run_case(u, ncs, step, frequency, zone, timing)
    assert [entry.preamble for entry in result.entries] == [expected]
    (entry,) = result.entries
    assert entry.frequency == frequency
    assert abs(entry.timing - timing) <= 1
    assert result.flags == 0 and result.streams == 0xFF


def test_second_root_slot():
    result, expected = run_case(129, 15, 2, -5, 4, 3.0, root_slot=1)
    assert expected == 59
    assert [(entry.preamble, entry.root, entry.frequency) for entry in result.entries] == \
        [(59, 1, -5)]
    assert result.flags == 0 and result.streams == 0xFF


@pytest.mark.parametrize("u, frequency", [(200, 88), (300, -88)])
def test_grid_edge_at_23_offsets(u, frequency):
    result, expected = run_case(u, 2, 8, frequency, 0, 1.0, offsets=23)
    assert [entry.preamble for entry in result.entries] == [expected]
    (entry,) = result.entries
    assert entry.frequency == frequency
    assert abs(entry.timing - 1.0) <= 1
    assert result.offsets == 23 and result.step == 8


def test_schedule_with_doppler_and_group_offset():
    doppler = generator.Doppler(frequency=30e3)
    preambles = [
        generator.Preamble(root=129, cyclic_shift=4 * 15, snr_db=-10.0, delay=72,
                           frequency_offset=-5 * generator.SUBCARRIER, milliseconds=(1,)),
        generator.Preamble(root=700, cyclic_shift=20 * 9, snr_db=-10.0, delay=120,
                           frequency_offset=-22 * generator.SUBCARRIER, milliseconds=(3,)),
    ]
    capture = generator.generate(preambles, milliseconds=5, doppler=doppler, seed=4)
    freq, drift = doppler.words(0)
    beams = [
        detector.Beam(delay=WINDOW_DELAY, root0=129, root1=OTHER_ROOT, ncs=15, step=2,
                      threshold=THRESHOLD, mask=1 << 4, freq=freq, drift=drift),
        detector.Beam(delay=WINDOW_DELAY, root0=700, root1=OTHER_ROOT, ncs=9, step=4,
                      threshold=THRESHOLD, mask=1 << 20, freq=freq, drift=drift),
    ]
    occasions = detector.Schedule(period=2, start=1, sequence=[0, 1]).occasions(beams, 0, 3)

    # group B starts one millisecond later on its own timeline and is alone in the
    # first occasion
    link = [capture.group(0), capture.group(1)[:, detector.LINK_MS:]]
    invalid = {(1, stream) for stream in range(4)}
    reports = detector.run_link(link, occasions, first_ms=(0, 1), invalid=invalid)
    assert [(r.occasion, r.beam, r.streams) for r in reports] == [(0, 0, 0xF0), (1, 1, 0xFF)]
    found = [[(e.preamble, e.frequency, e.timing) for e in r.entries] for r in reports]
    assert found[0] == [(4, -5, 2)] or found[0] == [(4, -5, 3)]
    assert found[1] == [(20, -22, 4)] or found[1] == [(20, -22, 5)]


def test_float_model_agrees():
    fixed, expected = run_case(700, 9, 4, -22, 20, 5.0, fixed=True)
    ideal, _ = run_case(700, 9, 4, -22, 20, 5.0, fixed=False)
    assert [(e.preamble, e.frequency, e.residual, e.timing, e.t) for e in fixed.entries] == \
        [(e.preamble, e.frequency, e.residual, e.timing, e.t) for e in ideal.entries]
    assert fixed.entries[0].peak == pytest.approx(ideal.entries[0].peak, rel=0.01)
    assert fixed.noise[0] == pytest.approx(ideal.noise[0], rel=0.01)


def test_last_repetition_invalid_still_reports():
    invalid = {(2, stream) for stream in range(detector.STREAMS)}
    result, expected = run_case(129, 15, 2, -5, 4, 3.0, repetitions=2, invalid=invalid)
    assert [entry.preamble for entry in result.entries] == [expected]
    assert result.flags == report.FLAG_STREAM_INVALID
    assert result.streams == 0
    assert result.repetitions == 2


def test_no_data_only_without_accumulation():
    invalid = {(ms, stream) for ms in (1, 2) for stream in range(detector.STREAMS)}
    result, _ = run_case(129, 15, 2, -5, 4, 3.0, repetitions=2, invalid=invalid)
    assert result.flags == report.FLAG_NO_DATA | report.FLAG_STREAM_INVALID
    assert result.streams == 0 and result.entries == [] and result.noise == (0, 0)


def test_invalid_group_is_left_out():
    invalid = {(1, stream) for stream in range(4, 8)}
    full, _ = run_case(700, 10, 2, 17, 33, 6.0)
    half, expected = run_case(700, 10, 2, 17, 33, 6.0, invalid=invalid)
    assert [entry.preamble for entry in half.entries] == [expected]
    assert half.streams == 0x0F and half.flags == report.FLAG_STREAM_INVALID
    assert 0.4 < half.noise[0] / full.noise[0] < 0.6


def test_report_round_trip():
    result, _ = run_case(129, 15, 4, 6, 7, 3.5)
    payload = report.encode(result)
    assert len(payload) == 32 + 12 * len(result.entries)
    assert payload[:4] == b"PRCH"
    decoded = report.decode(payload)
    assert decoded == result
    words = report.words(payload)
    assert words[0] == 0x50524348 and len(words) == len(payload) // 4


def test_report_decode_rejects_damage():
    result, _ = run_case(129, 15, 4, 6, 7, 3.5)
    payload = bytearray(report.encode(result))
    for position, value in ((0, 0x51), (7, payload[7] + 1), (31, 1)):
        damaged = bytearray(payload)
        damaged[position] = value
        with pytest.raises(ValueError):
            report.decode(bytes(damaged))
    with pytest.raises(ValueError):
        report.decode(bytes(payload[:-1]))


def test_noise_sum_saturates_in_report():
    entry = report.Entry(1, 0, -3, 1, 40, 900, 262143)
    value = report.Report(1, 2, 3, 4, 0xFF, 0, (1 << 33, 5), 21, 4, [entry])
    assert report.decode(report.encode(value)).noise == ((1 << 32) - 1, 5)


def beam(delay, repetitions=1):
    return detector.Beam(delay=delay, repetitions=repetitions)


def test_retune_points():
    occasions = [detector.Occasion(0, 1, 0, beam(268)),
                 detector.Occasion(1, 3, 0, beam(600)),
                 detector.Occasion(2, 5, 0, beam(530, repetitions=2)),
                 detector.Occasion(3, 8, 0, beam(100))]
    points = [detector.retune_index(occasions, index) for index in range(4)]
    # earliest is index 32 of the millisecond before the occasion, then the end of the
    # previous window, moved up to index 32 when it falls before it
    assert points == [(0, 32), (2, 32), (4, 88), (7, 32)]
    occasions[3] = detector.Occasion(3, 7, 0, beam(100))
    assert detector.retune_index(occasions, 3) == (7, 32)
    tunes = detector.retunes(occasions, first_ms=1)
    assert tunes[1][0] == 30720 * 1 + 12 * 32


def test_schedule_occasions():
    beams = [beam(10), beam(20, repetitions=2)]
    schedule = detector.Schedule(period=3, start=2, sequence=[1, 0])
    occasions = schedule.occasions(beams, 0, 12)
    assert [(o.number, o.start_ms, o.beam_number) for o in occasions] == \
        [(0, 2, 1), (1, 5, 0), (2, 8, 1), (3, 11, 0)]


def test_kept_bins_layout():
    n = np.arange(detector.WINDOW)
    for k in (-512, -300, -1, 0, 5, 511):
        tone = np.exp(2j * np.pi * k * n / detector.WINDOW) * 20000
        window = np.rint(tone.real) + 1j * np.rint(tone.imag)
        re, im = detector.extract_fixed(window[None])
        magnitude = np.abs(re[0] + 1j * im[0])
        assert np.argmax(magnitude) == k % 1024
        assert abs(magnitude[k % 1024] - 20000) < 4


def test_bit_exact_path_rejects_fractions():
    with pytest.raises(ValueError):
        detector.extract_fixed(np.full((1, 2048), 0.5 + 0j))


def read_hex(path, bits):
    lines = [line for line in path.read_text().splitlines() if not line.startswith("//")]
    values = np.array([int(line, 16) for line in lines], dtype=np.int64)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def test_search_vectors_read_back(tmp_path):
    from prach import vectors

    assert vectors.main(["search", str(tmp_path), "--seed", "3"]) == 0
    records = [line.split() for line in (tmp_path / "search_cases.txt").read_text().splitlines()
               if not line.startswith("//")]
    assert len(records) == 5
    for index, fields in enumerate(records):
        offsets, v0, v1, ncs, step, threshold = map(int, fields[:6])
        mask = int(fields[6], 16)
        profiles = read_hex(tmp_path / f"search_{index}_profiles.hex", 19).reshape(2 * offsets, 1024)
        words = read_hex(tmp_path / f"search_{index}_report.hex", 33)
        payload = b"".join(int(w).to_bytes(4, "big") for w in words)
        expected = report.decode(payload)
        result = search.search(profiles, (v0, v1), ncs, step, mask, offsets)
        found = [(c.preamble, c.frequency, c.timing, c.peak)
                 for c in search.detections(result, threshold)]
        assert found == [(e.preamble, e.frequency, e.timing, e.peak) for e in expected.entries]
        assert expected.noise == tuple(min(n, (1 << 32) - 1) for n in result.noise)


def engine_by_engine(data, valid, beam, offsets):
    """Profiles as the engines form them, one repetition and stream after another."""
    shift_power = correlation.power_shift(beam.repetitions)
    profiles = None
    for repetition in range(beam.repetitions):
        streams = np.flatnonzero(valid[repetition])
        if streams.size == 0:
            continue
        bins_re, bins_im = detector.extract_fixed(data[repetition, streams])
        powers = detector.correlate_fixed(bins_re, bins_im, beam, offsets, shift_power)
        for index in range(streams.size):
            profiles = correlation.accumulate(profiles, powers[:, index], profiles is None)
    return profiles


@pytest.mark.parametrize("snr", [-10.0, 30.0])
def test_profiles_match_engine_by_engine(snr):
    repetitions = 4
    preamble = generator.Preamble(root=129, snr_db=snr, delay=300.0,
                                  milliseconds=tuple(range(1, 1 + repetitions)))
    capture = generator.generate([preamble], milliseconds=repetitions + 2, seed=3)
    beam = detector.Beam(delay=WINDOW_DELAY, root0=129, root1=OTHER_ROOT, step=8,
                         repetitions=repetitions)
    occasion = detector.Occasion(number=0, start_ms=1, beam_number=0, beam=beam)
    groups = detector.decimate_link([capture.samples[:4], capture.samples[4:]], [occasion])
    data, valid = detector.windows(groups, occasion)
    valid[1, 2:6] = False
    levels = {}
    profiles = detector.profiles_for(data, valid, beam, 21, True, levels)
    expected = engine_by_engine(data, valid, beam, 21)
    assert profiles.dtype == expected.dtype and np.array_equal(profiles, expected)
    if snr > 0:
        # the strong case must saturate, or it would not tell the saturating sum apart
        assert levels["saturated"] > 0
