import pytest

from prach_host import board
from prach_host.beams import AmbiguousTimingError, Beam, Schedule
from prach_host.registers import RegisterPort, address_of
from simulated import OCCASION_MS, SimulatedBoard

NETWORK = board.Network(0x02A0B0C0D0E1, 0x02A0B0C0D0F2, "192.168.10.2", "192.168.10.1", 0x5043, 0x5044)
BEAMS = {0: Beam(delay=300, root0=552, root1=22, ncs=18, step=1, repetitions=2, threshold=2560,
                 mask=0b11 | 0b11 << 46),
         3: Beam(delay=100, root0=24, root1=74, ncs=15, step=1, repetitions=1, threshold=2560, mask=0b11)}
AMBIGUOUS = {0: BEAMS[0], 3: Beam(delay=100, root0=300, root1=301, ncs=52, step=4, repetitions=1,
                                  threshold=2560, mask=0x2)}
SCHEDULE = Schedule(period=2, sequence=(3, 0))
TAPS = {"a": [10] * 9, "b": [20] * 9}


class Radio:
    def __init__(self):
        self.states = []

    def training(self, on):
        self.states.append(on)


def run(faults=(), progress=None, beams=BEAMS, **options):
    device = SimulatedBoard(faults)
    port = RegisterPort(device, clock=device.clock, sleep=device.sleep)
    host = board.Board(port, 21, progress=progress)
    host.phy_link_limit = 2e-3
    radio = Radio()
    return device, radio, host.startup(beams, SCHEDULE, NETWORK, TAPS, radio, **options)


def test_startup_runs_every_step():
    steps = []
    device, radio, result = run(progress=lambda *words: steps.append(words[0]))
    assert [s for s in steps if s in board.STEPS + ("done",)] == list(board.STEPS) + ["done"]
    assert radio.states == [True, False]
    assert result.commit.good and result.first_occasion == 0 and result.commit.beam == 3
    assert result.identity.release == "1.2" and result.identity.kind == "primary"
    writes = device.writes()
    assert (address_of("SCHED_START"), OCCASION_MS + board.SCHEDULE_LEAD_MS) in writes
    assert writes.index((address_of("LANE_CHECK"), 3)) < writes.index((address_of("COMMIT"), 1))
    network = [w for w in writes if 0x300 <= w[0] <= 0x307]
    assert network[0] == (address_of("MAC_CTRL"), 0) and network[-1] == (address_of("MAC_CTRL"), 1)
    assert (address_of("BOARD_IP"), 0xC0A80A02) in network
    assert writes[-1] == (address_of("IRQ_STATUS"), 1)
    # the extended registers hold the delay set-up of the specification's table
    assert device.extended == {0x32: 0xD1, 0x86: 0x77}


@pytest.mark.parametrize("fault, step, cause", [
    ("id", "clocks", "PollTimeout"),
    ("build", "clocks", "RegisterMismatch"),
    ("pll1", "clocks", "PollTimeout"),
    ("mdio_refused", "phy_delay", "PhyError"),
    ("rgmiictl", "phy_delay", "PhyMismatch"),
    ("lane_counts", "lanes", "RegisterMismatch"),
    ("frame_errors", "lanes", "LaneError"),
    ("commit_rejected", "schedule", "CommitError"),
    ("commit_busy", "schedule", "PollTimeout"),
    ("phy_link", "mac", "PhyMismatch"),
    ("no_report", "first_report", "PollTimeout"),
])
def test_startup_stops_at_failed_step(fault, step, cause):
    with pytest.raises(board.StartupError) as error:
        run([fault])
    assert error.value.step == step
    assert type(error.value.cause).__name__ == cause


def test_rejected_commit_names_check():
    with pytest.raises(board.StartupError) as error:
        run(["commit_rejected"])
    assert "rejected by the beam check at occasion 1 (beam 2)" in str(error.value)


def test_ambiguous_beam_stops_startup_before_any_frame():
    device = SimulatedBoard()
    port = RegisterPort(device, clock=device.clock, sleep=device.sleep)
    steps = []
    with pytest.raises(AmbiguousTimingError, match="beam 3 refused at 21 offsets: unique timing fails") as error:
        board.Board(port, 21, progress=lambda *words: steps.append(words)).startup(
            AMBIGUOUS, SCHEDULE, NETWORK, TAPS, Radio())
    assert error.value.points == ("unique timing",)
    assert device.frames == [] and steps == []


def test_ambiguous_beam_starts_when_allowed():
    device, _, result = run(beams=AMBIGUOUS, allow_ambiguous_timing=True)
    assert result.commit.good
    assert (address_of("BEAM", 3) + 4, 52) in device.writes()


def test_start_schedule_checks_every_beam_before_writing():
    device = SimulatedBoard()
    port = RegisterPort(device, clock=device.clock, sleep=device.sleep)
    with pytest.raises(AmbiguousTimingError, match="beam 3"):
        board.Board(port, 21).start_schedule(AMBIGUOUS, SCHEDULE)
    assert device.frames == []


def test_grid_decides_the_rule():
    device = SimulatedBoard()
    port = RegisterPort(device, clock=device.clock, sleep=device.sleep)
    with pytest.raises(AmbiguousTimingError, match="beam 0 refused at 23 offsets") as error:
        board.Board(port, 23).start_schedule({0: BEAMS[0]}, SCHEDULE)
    assert error.value.points == ("unique timing", "aliases apart")
    assert device.frames == []


def test_golden_image_is_reported_not_refused():
    device = SimulatedBoard()
    device.values[address_of("IMAGE")] = 21 << 8 | 0x3
    port = RegisterPort(device, clock=device.clock, sleep=device.sleep)
    identity = board.Board(port, 21).check_clocks()
    assert identity.golden and identity.dirty


def test_mdio_word():
    assert board.mdio_word(14, 0x0077, 1) == 0x0077 | 14 << 16 | 1 << 21
    assert board.mdio_word(14, read=True, phy=3) == 14 << 16 | 3 << 21 | 1 << 26
    for bad in (dict(register=32), dict(register=1, phy=32), dict(register=1, data=0x10000)):
        with pytest.raises(board.RegisterError):
            board.mdio_word(**bad)


def test_network_rejects_bad_values():
    with pytest.raises(board.RegisterError):
        board.Network(1 << 48, 0, "10.0.0.1", "10.0.0.2", 1, 2).registers()
    with pytest.raises(board.RegisterError):
        board.Network(0, 0, "10.0.0.1", "10.0.0.2", 0, 2).registers()
    with pytest.raises(ValueError):
        board.Network(0, 0, "10.0.0.256", "10.0.0.2", 1, 2).registers()
