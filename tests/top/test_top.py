import os
import shutil
import subprocess
import zlib
from concurrent.futures import ThreadPoolExecutor
from dataclasses import replace
from pathlib import Path

import numpy as np
import pytest

import harness

STUB = os.environ.get("TOP_TB_STUB") == "1"
JOBS = int(os.environ.get("TOP_TB_JOBS", "8"))
CASE_NAMES = harness.case_names()


def record(result):
    folder = harness.BUILD
    folder.mkdir(parents=True, exist_ok=True)
    text = result.summary()
    (folder / f"summary-{'stub-' if STUB else ''}{result.name}.txt").write_text(text + "\n")
    print(text)


@pytest.fixture(scope="session")
def case_runs(request):
    """Selected cases run side by side, each test waiting for its own."""
    wanted = [item.callspec.params["name"] for item in request.session.items
              if item.originalname == "test_case" and hasattr(item, "callspec")]
    for offsets in sorted({harness.load_case(name)["offsets"] for name in wanted}):
        try:
            harness.build(offsets, stub=STUB)
        except harness.CaseError:
            pass
    pool = ThreadPoolExecutor(max_workers=JOBS)
    futures = {name: pool.submit(harness.run_case, name, STUB) for name in wanted}
    yield futures
    pool.shutdown(wait=True)


# cases the design does not pass yet; they stay in and are listed in the
# known issues of the README
KNOWN_MISSES = {
}


@pytest.mark.parametrize("name", [
    pytest.param(name, marks=pytest.mark.xfail(reason=KNOWN_MISSES[name], strict=True))
    if name in KNOWN_MISSES and not STUB else name
    for name in CASE_NAMES])
def test_case(name, case_runs):
    result = case_runs[name].result()
    record(result)
    assert not result.failures, result.summary()


def test_ambiguous_timing_asked_where_the_rule_fails():
    asked, refused = set(), set()
    for name in CASE_NAMES:
        case = harness.load_case(name)
        beams = harness.case_beams(case)
        if case["allow_ambiguous_timing"]:
            asked.add(name)
        try:
            harness.build_script(dict(case, allow_ambiguous_timing=False), beams)
        except harness.CaseError as error:
            if not isinstance(error.__cause__, harness.host_beams.AmbiguousTimingError):
                raise
            refused.add(name)
    assert asked == refused


# the bench itself, against the stub top

@pytest.fixture(scope="module")
def stub_run():
    result = harness.run_case("a_preambles", stub=True, folder=harness.BUILD / "bench-stub")
    record(replace(result, name="bench-stub a_preambles"))
    return result


def test_bench_on_stub(stub_run):
    assert not stub_run.failures, stub_run.summary()
    assert stub_run.reports >= 2


def test_bench_link_faults_on_stub():
    result = harness.run_case("j_link_faults", stub=True, folder=harness.BUILD / "bench-stub-faults")
    record(replace(result, name="bench-stub j_link_faults"))
    assert not result.failures, result.summary()
    for streams in ("streams 0f", "streams f0"):
        assert any(streams in line for line in result.lines), result.summary()


def reevaluate(tamper, case="a_preambles", source="bench-stub"):
    """The stub run checked again after its recorded pin activity was altered."""
    source = harness.BUILD / source
    target = harness.BUILD / f"{source.name}-tampered"
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    prepared = harness.prepare(case, stub=True, folder=target)
    for name in ("events.log", "frames.hex", "stub_link_a.txt", "stub_link_b.txt"):
        shutil.copy(source / name, target / name)
    tamper(target, prepared)
    return harness.evaluate(prepared, 0, "", {})


def edit(path, change):
    path.write_text(change(path.read_text()))


def test_checker_catches_wrong_field(stub_run):
    def corrupt(folder, prepared):
        lines = (folder / "frames.hex").read_text().splitlines()
        status, data = lines[0].split()
        payload = bytearray.fromhex(data)
        payload[42 + 32 + 5] ^= 0x01
        lines[0] = f"{status} {payload.hex()}"
        (folder / "frames.hex").write_text("\n".join(lines) + "\n")
    result = reevaluate(corrupt)
    assert any("entry 0 timing" in f for f in result.failures), result.summary()


def test_checker_catches_missing_report(stub_run):
    def drop(folder, prepared):
        lines = (folder / "frames.hex").read_text().splitlines()
        (folder / "frames.hex").write_text("\n".join(lines[1:]) + "\n")
        events = (folder / "events.log").read_text().splitlines()
        first = next(i for i, line in enumerate(events) if line.split()[1] == "frame")
        (folder / "events.log").write_text("\n".join(events[:first] + events[first + 1:]) + "\n")
    result = reevaluate(drop)
    assert any(f.startswith("no report of occasion") for f in result.failures), result.summary()


def test_checker_catches_late_report(stub_run):
    def delay(folder, prepared):
        events = []
        for line in (folder / "events.log").read_text().splitlines():
            words = line.split()
            if words[1] == "frame":
                words[0] = f"{float(words[0]) + 2.0e6:.3f}"
            events.append(" ".join(words))
        (folder / "events.log").write_text("\n".join(events) + "\n")
    result = reevaluate(delay)
    assert any("exceeds 2 ms" in f for f in result.failures), result.summary()


def test_checker_catches_unparsed_log(stub_run):
    def garble(folder, prepared):
        edit(folder / "events.log", lambda text: text + "garbage line\n")
    result = reevaluate(garble)
    assert any("unparsed line" in f for f in result.failures), result.summary()


def test_link_check_catches_wrong_word(stub_run):
    folder = harness.BUILD / "bench-stub"
    prepared = harness.prepare("a_preambles", stub=True, folder=harness.BUILD / "bench-stub-link")
    sent = harness.sent_rows(prepared["streams"]["a"])
    sent[harness.LEAD_IN + 5000, 3] ^= 0x0100
    checked, bad, _ = harness.compare_link_log(folder / "stub_link_a.txt", sent)
    assert checked > 0 and bad, bad


# readout and receive checks, on frames made from the model and added to stub runs

@pytest.fixture(scope="module")
def readout_stub_run():
    result = harness.run_case("m_readout_live", stub=True, folder=harness.BUILD / "bench-stub-readout")
    record(replace(result, name="bench-stub m_readout_live"))
    return result


@pytest.fixture(scope="module")
def receive_stub_run():
    result = harness.run_case("p_arp_receive", stub=True, folder=harness.BUILD / "bench-stub-receive")
    record(replace(result, name="bench-stub p_arp_receive"))
    return result


def board_frame(port, payload):
    network = harness.NETWORK
    header = bytearray([0x45, 0, *(28 + len(payload)).to_bytes(2, "big"), 0, 0, 0x40, 0, 64, 17, 0, 0])
    header += network["board_ip"].to_bytes(4, "big") + network["host_ip"].to_bytes(4, "big")
    header[10:12] = (0xFFFF - harness.ones_sum(bytes(header))).to_bytes(2, "big")
    frame = network["host_mac"].to_bytes(6, "big") + network["board_mac"].to_bytes(6, "big") + b"\x08\x00"
    frame += bytes(header) + port.to_bytes(2, "big") * 2 + (8 + len(payload)).to_bytes(2, "big") + bytes(2)
    frame += payload
    return frame + bytes(max(0, 60 - len(frame)))


def with_fcs(frame):
    return frame + zlib.crc32(frame).to_bytes(4, "little")


def add_frames(folder, frames, status=0):
    """Frames (end time, bytes without the check sequence) merged into the recorded ones."""
    events = (folder / "events.log").read_text().splitlines()
    recorded = (folder / "frames.hex").read_text().splitlines() if (folder / "frames.hex").exists() else []
    kept = [line for line in events if line.split()[1] != "frame"]
    times = [float(line.split()[0]) for line in events if line.split()[1] == "frame"]
    merged = sorted(list(zip(times, recorded)) + [(t, f"{status:02x} {with_fcs(f).hex()}") for t, f in frames])
    lines, position = [], 0
    for line in kept:
        while position < len(merged) and merged[position][0] <= float(line.split()[0]):
            lines.append(f"{merged[position][0]:.3f} frame {position + 1} {position + 1} 0 0")
            position += 1
        lines.append(line)
    assert position == len(merged), "a frame was added after the end of the run"
    (folder / "events.log").write_text("\n".join(lines) + "\n")
    (folder / "frames.hex").write_text("".join(line + "\n" for _, line in merged))


def model_readout(prepared, folder, rate=harness.READOUT_RATE):
    """Readout datagrams as the specification and the model give them, their SDRAM reads paced at a rate."""
    log = harness.read_log(folder / "events.log")
    state = prepared["state"]
    accepted, _ = harness.commit_outcomes(log, state)
    _, epochs, timeline = harness.expected_reports(prepared["case"], log, state, prepared["timing"],
                                                   prepared["streams"], prepared["timing"].b_pairing()[0], accepted)
    halves = harness.Halves(log, prepared["case"], epochs, timeline, prepared["streams"])
    frames, when = [], 0.0
    for request, block, _, started in harness.request_outcomes(log, state):
        if request.expect == "refused":
            continue
        when = max(when, started + 20e3)
        streams = [s for s in range(8) if request.mask >> s & 1]
        touched = bool(request.mask & 0x0F) + bool(request.mask & 0xF0)
        for number, first, size, last in harness.request_datagrams(block, request.count, request.mask):
            words = [halves.words(s // 4, number, first, size, started)[0][s % 4] for s in streams]
            data = np.stack(words, axis=1).astype(">u4").tobytes() if streams else b""
            flags = int(last) << 1 | int(request.flagged == "all")
            payload = (harness.READOUT_MAGIC.to_bytes(4, "big") + bytes([1, 2]) + (16 + len(data)).to_bytes(2, "big")
                       + number.to_bytes(4, "big") + first.to_bytes(2, "big") + bytes([request.mask, flags]) + data)
            when += (16 * size * touched if size else 16) / rate * 1e9
            frames.append((when, board_frame(harness.NETWORK["readout_port"], payload)))
    return frames


def readout_failures(result):
    return [f for f in result.failures if f.startswith(("readout", "unexpected readout")) or "MB/s" in f]


def test_readout_check_passes_model_datagrams(readout_stub_run):
    result = reevaluate(lambda folder, prepared: add_frames(folder, model_readout(prepared, folder)),
                        "m_readout_live", "bench-stub-readout")
    # the stub has no readout unit, so the request made during a readout is not refused
    assert readout_failures(result) == ["readout 1.0: accepted during a readout (state 0x0)"], result.summary()
    assert "  readout: 62 datagrams, 62 equal to the model, 0 flagged as overwritten" in result.lines, \
        result.summary()


def test_readout_check_catches_wrong_sample(readout_stub_run):
    def corrupt(folder, prepared):
        frames = model_readout(prepared, folder)
        when, frame = frames[7]
        frame = bytearray(frame)
        frame[42 + 16 + 4 * 36 + 1] ^= 0x20
        frames[7] = (when, bytes(frame))
        add_frames(folder, frames)
    result = reevaluate(corrupt, "m_readout_live", "bench-stub-readout")
    assert any(f.startswith("readout 0.0 block") and "sample 448: stream 0 sample 460:" in f and "1 of 64 differ" in f
               for f in result.failures), result.summary()


def test_readout_check_catches_missing_last_datagram(readout_stub_run):
    def drop(folder, prepared):
        frames = model_readout(prepared, folder)
        add_frames(folder, frames[:39] + frames[40:])
    result = reevaluate(drop, "m_readout_live", "bench-stub-readout")
    assert any(f.startswith("readout 0.0: 1 of 40 datagrams missing") for f in result.failures), result.summary()


def test_readout_check_catches_rate_over_cap(readout_stub_run):
    result = reevaluate(lambda folder, prepared: add_frames(folder, model_readout(prepared, folder, 60e6)),
                        "m_readout_live", "bench-stub-readout")
    assert any("more than 50 MB/s allows" in f for f in result.failures), result.summary()


def arp_replies(prepared, folder, skip=()):
    """Replies to the requests the board must answer, 3 us after each."""
    log = harness.read_log(folder / "events.log")
    frames, pending_until = [], -1.0
    for number, (item, (start, end)) in enumerate(zip(prepared["state"].received, log.received)):
        wanted = (item.role == "" and not item.error() and item.mac_enabled
                  and item.arp_target() == harness.NETWORK["board_ip"]
                  and item.frame[0:6] in (b"\xff" * 6, harness.mac_bytes(harness.NETWORK["board_mac"])))
        if not wanted or end < pending_until:
            continue
        reply = (item.frame[6:12] + harness.mac_bytes(harness.NETWORK["board_mac"]) + b"\x08\x06"
                 + bytes([0, 1, 8, 0, 6, 4, 0, 2]) + harness.mac_bytes(harness.NETWORK["board_mac"])
                 + harness.ip_bytes(harness.NETWORK["board_ip"]) + item.frame[6:12] + item.frame[28:32] + bytes(18))
        pending_until = end + 3e3 + 72 * 8.0
        if number not in skip:
            frames.append((pending_until, reply))
    return frames


def arp_failures(result):
    return [f for f in result.failures if "ARP reply" in f]


def test_receive_check_passes_replies(receive_stub_run):
    result = reevaluate(lambda folder, prepared: add_frames(folder, arp_replies(prepared, folder), status=0x0E),
                        "p_arp_receive", "bench-stub-receive")
    assert not arp_failures(result), result.summary()
    assert sum("ARP reply to" in line for line in result.lines) == 4, result.summary()


def test_receive_check_catches_missing_reply(receive_stub_run):
    result = reevaluate(lambda folder, prepared: add_frames(folder, arp_replies(prepared, folder, skip=(1,)),
                                                            status=0x0E),
                        "p_arp_receive", "bench-stub-receive")
    assert any(f.startswith("no ARP reply to the request") for f in result.failures), result.summary()


def test_receive_check_catches_wrong_reply_field(receive_stub_run):
    def corrupt(folder, prepared):
        frames = arp_replies(prepared, folder)
        when, frame = frames[0]
        frames[0] = (when, frame[:28] + bytes([frame[28] ^ 0x01]) + frame[29:])
        add_frames(folder, frames, status=0x0E)
    result = reevaluate(corrupt, "p_arp_receive", "bench-stub-receive")
    assert any("sender protocol address differs" in f for f in result.failures), result.summary()


# checks of report fields, on datagrams made here

def report_datagram(streams, flags, occasion=0):
    payload = harness.report.encode(harness.report.Report(occasion=occasion, start_ms=3, beam=0, repetitions=1,
                                                          streams=streams, flags=flags, noise=(0, 0), offsets=21,
                                                          step=2))
    return harness.Datagram(1.0e6, 0, payload, "report", [])


def test_report_field_check_catches_claimed_streams():
    case = {"checks": {"reports": [{"occasion": 0, "streams": "0x00", "flags": "0x03", "entries": 0,
                                    "noise": [0, 0]}]}}
    result = harness.Result("fields")
    harness.check_report_fields(result, [report_datagram(0x00, 0x03)], case)
    assert not result.failures, result.summary()
    result = harness.Result("fields")
    harness.check_report_fields(result, [report_datagram(0xFF, 0x01)], case)
    assert result.failures == ["report of occasion 0: streams 0xff, expected 0x00",
                               "report of occasion 0: flags 0x01, expected 0x03 in bits 0xff"], result.summary()
    result = harness.Result("fields")
    harness.check_report_fields(result, [report_datagram(0x00, 0x03, occasion=1)], case)
    assert any("not received" in f for f in result.failures), result.summary()


def test_report_field_check_masks_flags():
    case = {"checks": {"reports": [{"occasion": 0, "streams": "0xFF", "flags": "0x00", "flags_mask": "0x02"}]}}
    result = harness.Result("fields")
    harness.check_report_fields(result, [report_datagram(0xFF, 0x04)], case)
    assert not result.failures, result.summary()
    result = harness.Result("fields")
    harness.check_report_fields(result, [report_datagram(0x0F, 0x02)], case)
    assert len(result.failures) == 2, result.summary()


# checks of the board parts, on logs written here

def log_of(tmp_path, text):
    (tmp_path / "events.log").write_text(text)
    return harness.read_log(tmp_path / "events.log")


def test_mdio_check_catches_wrong_data(tmp_path):
    state = harness.State({})
    state.mdio = [dict(event=0, read=True, phy=1, register=2, data=0x1202, refused=False)]
    good = "100.0 mark mdio 0\n150.0 mdio_frame 1 1 2 1202\n200.0 read 0311 12020000\n300.0 mark mdio_done 0\n"
    result = harness.Result("mdio")
    harness.check_mdio(result, log_of(tmp_path, good), state)
    assert not result.failures, result.summary()
    result = harness.Result("mdio")
    harness.check_mdio(result, log_of(tmp_path, good.replace("1202\n", "1203\n").replace("12020000", "12030000")),
                       state)
    assert any("read 0x1203" in f for f in result.failures) and any("differ" in f for f in result.failures), \
        result.summary()


def test_flash_check_catches_leaked_command(tmp_path):
    state = harness.State({})
    state.flash.pins = [(0x06, None, 8)]
    good = "100.0 flash_record 0 06 000000 8 0\n200.0 flash_model 1 0 0 0 0\n"
    result = harness.Result("flash")
    harness.check_flash(result, log_of(tmp_path, good), state)
    assert not [f for f in result.failures if "FLASH_REFUSED" not in f], result.summary()
    result = harness.Result("flash")
    leaked = good.replace("200.0 flash_model 1", "150.0 flash_record 1 c7 000000 8 0\n200.0 flash_model 2")
    harness.check_flash(result, log_of(tmp_path, leaked), state)
    assert any("chip erase (0xc7) reached the flash" in f for f in result.failures), result.summary()


def test_part_check_catches_model_errors(tmp_path):
    text = "1.0 sdram {} 12 1\n1.0 mdio_phy 0 0 0 0 {} 1 0\n1.0 flash_model 0 0 0 0 0\n"
    result = harness.Result("parts")
    harness.check_parts(result, log_of(tmp_path, text.format(0, 0)), "")
    assert not result.failures, result.summary()
    result = harness.Result("parts")
    harness.check_parts(result, log_of(tmp_path, text.format(2, 1)), "SDRAM_ERROR 5.0 tRP ACTIVE 1 cycles\n")
    assert any("SDRAM model counted 2 errors" in f for f in result.failures), result.summary()
    assert any("tRP" in f for f in result.failures) and any("MDIO PHY model" in f for f in result.failures)
    result = harness.Result("parts")
    harness.check_parts(result, log_of(tmp_path, "1.0 sdram 0 0 0\n"), "")
    assert any("did not report" in f for f in result.failures), result.summary()


def test_reset_trial_check_catches_frame_taken_in_reset():
    def trials(pattern):
        made = []
        for number, taken in enumerate(pattern):
            cut = harness.Received(0, b"", role="cut")
            cut.end = 150.0
            request = harness.Received(0, b"", role="after")
            request.start = 292.0 + 8.0 * number
            changes = dict(RX_FRAMES=1, RX_ERRORS=0, RX_DROPPED=0, ARP_REPLIES=1) if taken == "1" else \
                dict.fromkeys(harness.RX_COUNTERS, 0)
            made.append(harness.Trial(0, number, 100.0, 120.0, 300.0, cut, request, changes))
        return made
    result = harness.Result("trials")
    harness.check_reset_trials(result, trials("001111"))
    assert not result.failures, result.summary()
    for pattern in ("010111", "000000", "101111"):
        result = harness.Result("trials")
        harness.check_reset_trials(result, trials(pattern))
        assert result.failures, pattern


# four-state run after reset

def x_check(stub, planted=False):
    folder = harness.BUILD / ("x-stub" if stub else "x-top") / ("planted" if planted else "clean")
    folder.mkdir(parents=True, exist_ok=True)
    bench = Path(harness.BENCH) / "x_check" / "tb_x.v"
    design = harness.design_sources(stub)
    command = ["iverilog", "-g2012", "-o", str(folder / "tb_x"), "-I", str(harness.ROOT / "rtl" / "generated"),
               "-s", "tb_x", str(bench), *map(str, design)]
    if planted:
        command.insert(1, "-DSTUB_PLANT_X")
    run = subprocess.run(command, capture_output=True, text=True)
    assert run.returncode == 0, f"iverilog failed:\n{run.stdout}{run.stderr}"
    run = subprocess.run(["vvp", "-n", str(folder / "tb_x")], capture_output=True, text=True, timeout=1800)
    (folder / "x_check.log").write_text(run.stdout + run.stderr)
    verdict = [line for line in run.stdout.splitlines() if line.startswith("x_check: pass")
               or line.startswith("x_check: fail")]
    return run.stdout, verdict


def test_x_check():
    output, verdict = x_check(stub=STUB)
    assert verdict == ["x_check: pass"], output


def test_x_check_catches_planted_unknown():
    output, verdict = x_check(stub=True, planted=True)
    assert verdict == ["x_check: fail"], output


# coverage script

def test_coverage_script_rejects_bad_data(tmp_path):
    bad = tmp_path / "coverage.dat"
    bad.write_text("not coverage data\n")
    run = subprocess.run(["python3", str(harness.BENCH / "coverage.py"), "--data", str(bad)],
                         capture_output=True, text=True)
    assert run.returncode != 0, run.stdout + run.stderr
