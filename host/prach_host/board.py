import ipaddress
from dataclasses import dataclass

from .beams import CommitError, CommitStatus, Schedule, commit, write_beam, write_lane_delays, write_schedule
from .identity import Identity
from .registers import FORMAT_VERSION, ID_VALUE, PollTimeout, RegisterError, RegisterMismatch

PHY_ADDRESS = 1
PHY_STATUS = 1
PHY_LINK_BIT = 0x0004
TRAINING_WORD = 0xA35C
SCHEDULE_LEAD_MS = 4

STARTUP_LIMIT_S = 50e-3
PHY_RESET_S = 10e-6
PHY_SETTLE_S = 200e-6
MDIO_LIMIT_S = 100e-6
TAP_LOAD_S = 10e-6
LOCK_LIMIT_S = 3e-3
LANE_CHECK_LIMIT_S = 3e-3
RESYNC_LIMIT_S = 10e-3
COMMIT_LIMIT_S = 100e-6
PHY_LINK_LIMIT_S = 5.0

# receive clock delay of a DP83867-class PHY through REGCR (13) and ADDAR (14)
PHY_DELAY_WRITES = ((13, 0x001F), (14, 0x0032), (13, 0x401F), (14, 0x00D1),
                    (13, 0x001F), (14, 0x0086), (13, 0x401F), (14, 0x0077))
# extended register, bits checked, value read back
PHY_DELAY_CHECKS = ((0x0032, 0x0083, 0x0081), (0x0086, 0x000F, 0x0007))

STEPS = ("clocks", "phy_reset", "phy_delay", "lanes", "schedule", "timing", "mac", "first_report")


class PhyError(RuntimeError):
    pass


class PhyMismatch(PhyError):
    pass


class LaneError(RuntimeError):
    pass


class StartupError(RuntimeError):
    def __init__(self, step, cause):
        super().__init__(f"start-up step {STEPS.index(step) + 1} ({step}): {cause}")
        self.step = step
        self.cause = cause


def mdio_word(register, data=0, phy=PHY_ADDRESS, read=False):
    if not 0 <= register < 32 or not 0 <= phy < 32:
        raise RegisterError(f"PHY {phy} register {register} is outside 0 to 31")
    if not 0 <= data <= 0xFFFF:
        raise RegisterError(f"MDIO data {data:#x} does not fit 16 bits")
    return data | register << 16 | phy << 21 | int(read) << 26


@dataclass(frozen=True)
class Network:
    board_mac: int
    host_mac: int
    board_ip: object
    host_ip: object
    report_port: int
    readout_port: int

    def registers(self):
        """(register, value) in the order they are written."""
        for name in ("board_mac", "host_mac"):
            if not 0 <= getattr(self, name) < 1 << 48:
                raise RegisterError(f"{name} {getattr(self, name):#x} does not fit 48 bits")
        for name in ("report_port", "readout_port"):
            if not 0 < getattr(self, name) <= 0xFFFF:
                raise RegisterError(f"{name} {getattr(self, name)} is outside 1 to 65535")
        board_ip = int(ipaddress.IPv4Address(self.board_ip))
        host_ip = int(ipaddress.IPv4Address(self.host_ip))
        return [("BOARD_MAC_HI", self.board_mac >> 32), ("BOARD_MAC_LO", self.board_mac & 0xFFFFFFFF),
                ("HOST_MAC_HI", self.host_mac >> 32), ("HOST_MAC_LO", self.host_mac & 0xFFFFFFFF),
                ("BOARD_IP", board_ip), ("HOST_IP", host_ip),
                ("PORTS", self.report_port | self.readout_port << 16)]


def write_network(port, network, read_back=False):
    """Disables the MAC, writes the addresses and ports and enables the MAC again.

    The MAC must be disabled first because the registers refuse writes while it is enabled.
    """
    values = network.registers()
    port.write("MAC_CTRL", 0)
    for name, value in values:
        port.write(name, value)
    if read_back:
        for name, value in values:
            port.expect(name, 0xFFFFFFFF, value)
    port.write("MAC_CTRL", 1)


@dataclass
class Startup:
    identity: Identity
    commit: CommitStatus
    first_occasion: int
    dropped: int


class Board:
    def __init__(self, port, offsets, phy_address=PHY_ADDRESS, progress=None):
        self.port = port
        self.offsets = offsets
        self.phy_address = phy_address
        self.progress = progress or (lambda *words: None)
        self.commit_limit = COMMIT_LIMIT_S
        self.phy_link_limit = PHY_LINK_LIMIT_S

    def mdio(self, register, data=0, read=False, want=None, label=None):
        """One MDIO frame, returning the data read. want is (mask, value) of the data."""
        word = mdio_word(register, data, self.phy_address, read)
        self.progress("mdio", label)
        self.port.write("MDIO_COMMAND", word)
        self.port.poll("MDIO_STATUS", 0x1, 0x0, MDIO_LIMIT_S)
        status = self.port.read("MDIO_STATUS")
        self.progress("mdio_done", label)
        if status & 0x2:
            raise PhyError(f"MDIO command {word:#010x} was refused")
        value = status >> 16
        if want is not None and value & want[0] != want[1]:
            raise PhyMismatch(f"PHY register {register} reads {value:#06x}, bits {want[0]:#06x} "
                              f"should be {want[1]:#06x}")
        return value

    def commit(self):
        return commit(self.port, self.commit_limit)

    # start-up steps

    def check_clocks(self):
        self.port.poll("ID", 0xFFFFFFFF, ID_VALUE, STARTUP_LIMIT_S)
        build = self.port.expect("BUILD", 0xFFFF, FORMAT_VERSION << 8 | self.offsets)
        identity = Identity(ID_VALUE, build, self.port.read("VERSION"), self.port.read("SOURCE"),
                            self.port.read("IMAGE"))
        self.port.poll("STATUS", 0x30, 0x30, STARTUP_LIMIT_S)
        return identity

    def reset_phy(self):
        self.port.write("PHY_CTRL", 1)
        self.port.expect("PHY_CTRL", 0x1, 0x1)
        self.port.wait(PHY_RESET_S)
        self.port.write("PHY_CTRL", 0)
        self.port.wait(PHY_SETTLE_S)

    def set_phy_delay(self):
        for step, (register, value) in enumerate(PHY_DELAY_WRITES):
            self.mdio(register, value, label=f"delay{step}")

        # read back through the address and data functions, with a read in place of the write
        for number, (address, mask, value) in enumerate(PHY_DELAY_CHECKS):
            for step, (register, data) in enumerate(PHY_DELAY_WRITES[:3]):
                self.mdio(register, address if step == 1 else data, label=f"check{number}.{step}")
            self.mdio(14, read=True, want=(mask, value), label=f"check{number}.read")

    def check_lanes(self, taps, radio):
        """radio.training(on) switches both radio boards to the training pattern and back."""
        self.port.poll("STATUS", 0x3, 0x3, LOCK_LIMIT_S)
        write_lane_delays(self.port, taps)
        self.port.wait(TAP_LOAD_S)
        self.port.poll("STATUS", 0x3, 0x3, LOCK_LIMIT_S)

        radio.training(True)
        self.port.write("LANE_PATTERN", TRAINING_WORD)
        self.progress("lane_check")
        before = [self.port.read("LINK_A_ERRORS"), self.port.read("LINK_B_ERRORS")]
        self.port.write("LANE_CHECK", 0x3)
        self.port.poll("LANE_CHECK_STATUS", 0x3, 0x0, LANE_CHECK_LIMIT_S)
        self.port.expect("LANE_CHECK_STATUS", 0xF, 0xC)
        self.port.expect("LANE_COUNTS_A", 0xFFFFFFFF, 0)
        self.port.expect("LANE_COUNTS_B", 0xFFFFFFFF, 0)
        after = [self.port.read("LINK_A_ERRORS"), self.port.read("LINK_B_ERRORS")]
        self.progress("lane_check_done")
        for group, first, last in zip("AB", before, after):
            if (first ^ last) & 0xFFFF:
                raise LaneError(f"link {group} counted {(last - first) & 0xFFFF} frame word errors during the "
                                "lane check")

        radio.training(False)
        self.port.poll("STATUS", 0xF, 0xF, RESYNC_LIMIT_S)

    def check_beams(self, beams, allow_ambiguous_timing=False):
        """Range check and, unless allowed, the unique-timing and apart points of every beam."""
        for number, beam in beams.items():
            beam.check()
            if not allow_ambiguous_timing:
                beam.check_rule(self.offsets, int(number))

    def start_schedule(self, beams, schedule, lead_ms=SCHEDULE_LEAD_MS, *, allow_ambiguous_timing=False):
        """Writes the beams and schedule, starts it lead_ms after OCCASION_MS and commits.

        Every beam is checked before the first of them is written.
        """
        self.check_beams(beams, allow_ambiguous_timing)
        for number, beam in beams.items():
            write_beam(self.port, int(number), beam, self.offsets, allow_ambiguous_timing=allow_ambiguous_timing)
        write_schedule(self.port, Schedule(schedule.period, tuple(schedule.sequence)))
        now = self.port.read("OCCASION_MS")
        self.port.write("SCHED_START", (now + lead_ms) & 0xFFFFFFFF)
        status = self.commit()
        if not status.good:
            raise CommitError(status)
        return status

    def check_timing(self):
        self.port.expect("STATUS", 0x40, 0x40)
        return self.port.read("DROPPED")

    def enable_mac(self, network):
        deadline = self.port.clock() + self.phy_link_limit
        while True:
            try:
                self.mdio(PHY_STATUS, read=True, want=(PHY_LINK_BIT, PHY_LINK_BIT), label="link")
                break
            except PhyMismatch:
                if self.port.clock() > deadline:
                    raise
        write_network(self.port, network, read_back=True)

    def wait_first_report(self, limit):
        self.port.poll("REPORTS_SENT", 0xFFFFFFFF, 1, limit)
        self.port.expect("IRQ_STATUS", 0x1, 0x1)
        self.port.write("IRQ_STATUS", 0x1)

    def startup(self, beams, schedule, network, taps, radio, lead_ms=SCHEDULE_LEAD_MS, *,
                allow_ambiguous_timing=False):
        """The start-up sequence, steps 1 to 8, raising StartupError at the first step that fails.

        The beams are checked before step 1, so a refused beam leaves the board untouched.
        """
        self.check_beams(beams, allow_ambiguous_timing)
        with self._step("clocks"):
            identity = self.check_clocks()
        with self._step("phy_reset"):
            self.reset_phy()
        with self._step("phy_delay"):
            self.set_phy_delay()
        with self._step("lanes"):
            self.check_lanes(taps, radio)
        with self._step("schedule"):
            status = self.start_schedule(beams, schedule, lead_ms, allow_ambiguous_timing=allow_ambiguous_timing)
        with self._step("timing"):
            dropped = self.check_timing()
        with self._step("mac"):
            self.enable_mac(network)
        with self._step("first_report"):
            first = status.occasion
            number = schedule.sequence[first % len(schedule.sequence)]
            repetitions = beams[number].repetitions
            # a report is due 2 ms after its last window, counted here from the OCCASION_MS read
            self.wait_first_report((lead_ms + first * schedule.period + repetitions + 3) * 1e-3)
        self.progress("done")
        return Startup(identity, status, first, dropped)

    def _step(self, name):
        return _Step(self, name)


class _Step:
    def __init__(self, board, name):
        self.board = board
        self.name = name

    def __enter__(self):
        self.board.progress(self.name)

    def __exit__(self, kind, error, trace):
        failures = (RegisterMismatch, PollTimeout, CommitError, PhyError, LaneError, RegisterError)
        if error is not None and isinstance(error, failures):
            raise StartupError(self.name, error) from error
        return False
