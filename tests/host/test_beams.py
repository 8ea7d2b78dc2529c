import dataclasses

import pytest

from prach import detector
from prach_host import beams
from prach_host.beams import AmbiguousTimingError, Beam, BeamError, CommitStatus, Schedule
from prach_host.fake import FakeTransport
from prach_host.registers import RegisterPort

BEAM = Beam(delay=300, root0=129, root1=700, ncs=26, step=2, repetitions=2, threshold=2560,
            mask=1 << 40 | 1 << 3, freq=-2, drift=5)
# unique and apart at 21 offsets, two zones of each root
CLEAR = Beam(delay=300, root0=552, root1=22, ncs=18, step=1, repetitions=2, threshold=2560,
             mask=0b11 | 0b11 << 46, freq=-2, drift=5)
# every zone of root 552 enabled at v = ncs = 38, so each reading moves a preamble by whole zones
CROWDED = Beam(root0=552, root1=22, ncs=38, step=1, mask=(1 << 44) - 1)


def fake_port():
    device = FakeTransport()
    return device, RegisterPort(device, clock=device.clock, sleep=device.sleep)


def test_words():
    assert BEAM.words() == [0xFFFFFFFE, 5, 300, 129 | 700 << 16, 26, 2, 2, 2560, 0x8, 0x100]
    assert Beam.from_words(BEAM.words()) == BEAM


@pytest.mark.parametrize("field", sorted(beams.RANGES))
def test_every_field_is_range_checked(field):
    low, high = beams.RANGES[field]
    Beam(**{field: low}).check() if field != "mask" else None
    for value in (low - 1, high + 1):
        with pytest.raises(BeamError, match=field):
            dataclasses.replace(BEAM, **{field: value}).check()


def test_mask_beyond_existing_preambles():
    with pytest.raises(BeamError, match="beyond the 2 of ncs 0"):
        Beam(ncs=0, mask=0b100).check()
    Beam(ncs=0, mask=0b11).check()
    Beam(ncs=419, mask=0b1111).check()
    with pytest.raises(BeamError):
        Beam(ncs=419, mask=0b10000).check()


def test_unchecked_words_are_cut_to_register_widths():
    beam = dataclasses.replace(BEAM, step=9, delay=0x1FFF)
    with pytest.raises(BeamError):
        beam.words()
    assert beam.words(check=False)[2] == 0xFFF and beam.words(check=False)[5] == 9


def test_checks_agree_with_model():
    cases = [BEAM, Beam(delay=2559), Beam(delay=2560), Beam(root0=0), Beam(root1=839), Beam(ncs=420),
             Beam(step=0), Beam(step=9), Beam(repetitions=0), Beam(repetitions=17), Beam(threshold=1 << 16),
             Beam(ncs=52, mask=(1 << 32) - 1), Beam(ncs=52, mask=1 << 32), Beam(ncs=0, mask=0b100)]
    for beam in cases:
        model = detector.Beam(**{name: getattr(beam, name) for name in beams.RANGES})
        try:
            model.check(21)
            model_ok = True
        except ValueError:
            model_ok = False
        assert model_ok == (beam.problems() == []), beam


def test_write_beam_addresses():
    device, port = fake_port()
    beams.write_beam(port, 2, CLEAR, 21)
    assert device.writes() == [(0x0120 + offset, word) for offset, word in enumerate(CLEAR.words())]
    device.frames.clear()
    beams.write_beam(port, 15, CLEAR, 21, fields={"root1", "mask"})
    assert device.writes() == [(0x01F3, 552 | 22 << 16), (0x01F8, 0x3), (0x01F9, 0xC000)]
    device.frames.clear()
    for bad in (dict(number=16), dict(fields={"roots"})):
        with pytest.raises(BeamError):
            beams.write_beam(port, bad.get("number", 0), CLEAR, 21, bad.get("fields"))
    assert device.frames == []
    assert beams.read_beam(port, 2) == CLEAR


def test_beam_meeting_the_rule_is_written_without_the_flag():
    assert CLEAR.timing_unique(21) and CLEAR.aliases_apart(21) and CLEAR.ambiguities(21) == []
    device, port = fake_port()
    beams.write_beam(port, 4, CLEAR, 21)
    assert device.writes() == [(0x0140 + offset, word) for offset, word in enumerate(CLEAR.words())]


def test_unique_timing_refusal_names_its_readings():
    assert not BEAM.timing_unique(21) and BEAM.aliases_apart(21)
    device, port = fake_port()
    with pytest.raises(AmbiguousTimingError) as error:
        beams.write_beam(port, 2, BEAM, 21)
    assert error.value.points == ("unique timing",) and error.value.number == 2
    assert str(error.value) == (
        "beam 2 refused at 21 offsets: unique timing fails, ncs 26 is above R(u) 13 of root 129 (v 826) "
        "at step 2, W 42, so reading d 1 of preamble 3 falls in its own zone +13 samples from its timing "
        "(10 such readings). allow_ambiguous_timing=True writes it anyway")
    assert device.frames == []


def test_unique_timing_refusal_for_ncs_0():
    beam = Beam(root0=552, root1=22, ncs=0, step=1, mask=0b1)
    with pytest.raises(AmbiguousTimingError, match=r"ncs 0 never gives a unique timing \(root 552, v 38\) at "
                       r"step 1, W 21, so reading d 1 of preamble 0 falls in its own zone -38 samples"):
        beam.check_rule(21)


def test_apart_refusal_names_both_preambles_and_the_distance():
    assert CROWDED.timing_unique(21) and not CROWDED.aliases_apart(21)
    device, port = fake_port()
    with pytest.raises(AmbiguousTimingError) as error:
        beams.write_beam(port, 5, CROWDED, 21)
    assert error.value.points == ("aliases apart",)
    assert error.value.reasons == (
        "aliases apart fails, reading d 1 of preamble 0 (root 552, v 38, zone 0) falls in the zone of "
        "preamble 1 (zone 1) at an alias distance of 0 samples, within ncs 38 at step 1, W 21 "
        "(2870 such aliases)",)
    assert device.frames == []


def test_both_points_refused_at_the_wider_grid():
    device, port = fake_port()
    with pytest.raises(AmbiguousTimingError) as error:
        beams.write_beam(port, 1, CLEAR, 23, fields={"mask"})
    assert error.value.points == ("unique timing", "aliases apart")
    message = str(error.value)
    assert "ncs 18 is above R(u) 3 of root 552 (v 38) at step 1, W 23, so reading d 22 of preamble 0" in message
    assert ("reading d 22 of preamble 1 (root 552, v 38, zone 1) falls in the zone of preamble 0 (zone 0) at an "
            "alias distance of 15 samples, within ncs 18") in message
    assert device.frames == []


def test_same_root_in_both_slots_is_not_apart():
    beam = Beam(root0=552, root1=552, ncs=18, step=1, mask=1 | 1 << 46)
    assert beam.timing_unique(21) and not beam.aliases_apart(21)
    with pytest.raises(AmbiguousTimingError, match="preamble 0 .* falls in the zone of preamble 46 .* "
                       "alias distance of 0 samples"):
        beam.check_rule(21)


@pytest.mark.parametrize("beam, offsets", [(BEAM, 21), (CROWDED, 21), (CLEAR, 23),
                                           (Beam(root0=129, root1=700, ncs=26, step=8, mask=1 << 40 | 1 << 3), 23),
                                           (Beam(root0=280, root1=420, ncs=3, step=8, mask=(1 << 64) - 1), 23)])
def test_ambiguous_beam_is_written_when_allowed(beam, offsets):
    assert beam.ambiguities(offsets)
    device, port = fake_port()
    beams.write_beam(port, 0, beam, offsets, allow_ambiguous_timing=True)
    assert device.writes() == [(0x0100 + offset, word) for offset, word in enumerate(beam.words())]
    device.frames.clear()
    beams.write_beam(port, 0, beam, offsets, fields={"ncs"}, allow_ambiguous_timing=True)
    assert device.writes() == [(0x0104, beam.ncs)]


def test_flag_is_keyword_only():
    _, port = fake_port()
    with pytest.raises(TypeError):
        beams.write_beam(port, 0, BEAM, 21, None, True, True)


def test_unchecked_write_keeps_the_rule_for_a_beam_in_range():
    device, port = fake_port()
    with pytest.raises(AmbiguousTimingError):
        beams.write_beam(port, 0, BEAM, 21, check=False)
    assert device.frames == []

    # out of range the rule cannot be computed, and the commit's beam check rejects the beam
    beams.write_beam(port, 0, dataclasses.replace(BEAM, step=9), 21, check=False)
    assert device.writes()[5] == (0x0105, 9)


@pytest.mark.parametrize("offsets", [21, 23])
@pytest.mark.parametrize("beam", [BEAM, CLEAR, CROWDED, Beam(root0=1, root1=838, ncs=13, step=5, mask=1 << 40 | 1 << 6),
                                  Beam(root0=552, root1=22, ncs=38, step=1, mask=1 | 1 << 22)])
def test_refused_points_agree_with_the_alias_checks(beam, offsets):
    points = {point for point, _ in beam.ambiguities(offsets)}
    assert ("unique timing" in points) == (not beam.timing_unique(offsets))
    assert ("aliases apart" in points) == (not beam.aliases_apart(offsets))


def test_schedule():
    device = FakeTransport()
    port = RegisterPort(device, clock=device.clock, sleep=device.sleep)
    beams.write_schedule(port, Schedule(20, (1, 3), start=7))
    assert device.writes() == [(0x0010, 20), (0x0011, 7), (0x0020, 1), (0x0021, 3), (0x0012, 2)]
    for bad in (Schedule(0, (1,)), Schedule(1025, (1,)), Schedule(1, tuple([0] * 17)), Schedule(1, (16,))):
        with pytest.raises(BeamError):
            bad.check()


@pytest.mark.parametrize("code, name", sorted(beams.CHECKS.items()))
def test_commit_status_rejections(code, name):
    status = CommitStatus(0x4 | code << 4 | 7 << 8 | 0x1234 << 16)
    assert status.rejected and not status.accepted and not status.good
    assert status.check == name and status.beam == 7 and status.occasion == 0x1234
    assert str(status) == f"rejected by the {name} check at occasion 4660 (beam 7)"


def test_commit_status_accepted_and_refused():
    assert CommitStatus(0x0002 | 3 << 8 | 9 << 16).good
    assert str(CommitStatus(0x2 | 3 << 8 | 9 << 16)) == "accepted from occasion 9 (beam 3)"
    refused = CommitStatus(0xA)
    assert refused.accepted and refused.refused_write and not refused.good
    assert CommitStatus(0x1).busy and CommitStatus(0x2).check is None


def test_commit_polls_until_done():
    reads = iter([0x1, 0x1, 0x2 | 5 << 8, 0x2 | 5 << 8])
    device = FakeTransport(on_read={0x0014: lambda _: next(reads)})
    port = RegisterPort(device, clock=device.clock, sleep=device.sleep)
    status = beams.commit(port)
    assert status.good and status.beam == 5
    assert device.writes() == [(0x0013, 1)]


def test_lane_delays():
    device = FakeTransport()
    port = RegisterPort(device, clock=device.clock, sleep=device.sleep)
    beams.write_lane_delays(port, {"b": [0, 127]})
    assert device.writes() == [(0x0210, 0), (0x0211, 127)]
    for bad in ({"c": [1]}, {"a": [128]}, {"a": [0] * 10}):
        with pytest.raises(ValueError):
            beams.write_lane_delays(port, bad)


def test_alias_calls_reach_the_alias_module(monkeypatch):
    calls = []

    class Stub:
        @staticmethod
        def alias_table(*arguments):
            calls.append(("table", arguments))
            return {}

        @staticmethod
        def timing_unique(*arguments):
            calls.append(("unique", arguments))
            return True

        @staticmethod
        def aliases_apart(*arguments):
            calls.append(("apart", arguments))
            return False

    import prach_host
    monkeypatch.setitem(__import__("sys").modules, "prach_host.alias", Stub)
    monkeypatch.setattr(prach_host, "alias", Stub, raising=False)
    assert BEAM.aliases(21) == {} and BEAM.timing_unique(23) and not BEAM.aliases_apart(21)
    arguments = ((129, 700), 26, 2, 1 << 40 | 1 << 3)
    assert calls == [("table", arguments + (21,)), ("unique", arguments + (23,)), ("apart", arguments + (21,))]
