import json
import random
import shutil
import subprocess
from pathlib import Path

import pytest

from mac_frames import decode_frame

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "rtl-mac"

RTL = [ROOT / "rtl" / name for name in (
    "sync_bits.v", "reset_sync.v", "async_fifo.v", "crc32_d8.v",
    "eth_tx.v", "rgmii_tx.v", "report_path.v")]
PRIMITIVES = ROOT / "sim" / "primitives"
MODEL = ROOT / "tests" / "model_rgmii" / "rgmii_rx_model.v"

REPORT_ENTRIES = [0, 1, 64, 3, 10, 64, 64, 5, 0, 64, 1, 64, 2, 64, 0, 4, 6, 64, 7, 0, 64, 3, 10]
READOUT_WORDS = [1, 364, 0, 100, 364, 17, 364, 3, 50, 200, 20, 0, 30, 364, 364, 100, 364]
UNDERRUN_BEAT = {9: 10}

# longest readout frame with its preamble, its gap and one arbitration cycle
MAX_REPORT_WAIT = 1526 + 12 + 1

# an ARP reply fails only the receiver model's IPv4 and UDP checks (format, checksum, length)
ARP_MODEL_STATUS = 0x02 | 0x04 | 0x08

SETTINGS = [
    dict(board_mac=0x02005E102030, host_mac=0x0A1B2C3D4E5F, board_ip=0xC0A80A02,
         host_ip=0xC0A80A01, report_port=50000, readout_port=50001),
    # with these addresses the checksum of readout 8 (total length 244) needs the second carry fold
    dict(board_mac=0xFEDCBA987654, host_mac=0xFFFFFFFFFFFE, board_ip=0xFFFEFDFC,
         host_ip=0xFFFF3BFF, report_port=0xFFF0, readout_port=0x0101),
]


def make_report(rng, entries):
    length = 32 + 12 * entries
    words = [0x50524348, (1 << 24) | (1 << 16) | length, rng.getrandbits(32),
             rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32),
             rng.getrandbits(32), (21 << 24) | (rng.randrange(1, 9) << 16) | (entries << 8)]
    for _ in range(entries):
        words += [rng.getrandbits(32) & 0x3FFFFFFF, rng.getrandbits(32), rng.getrandbits(32)]
    return words


def readout_payload(header, samples):
    block, first, mask, flags = header
    head = (0x50524352).to_bytes(4, "big") + bytes([1, 2])
    head += (16 + 4 * len(samples)).to_bytes(2, "big") + block.to_bytes(4, "big")
    head += first.to_bytes(2, "big") + bytes([mask, flags])
    return head + b"".join(w.to_bytes(4, "big") for w in samples)


def write_stimulus(folder, seed):
    rng = random.Random(seed)
    reports = [make_report(rng, n) for n in REPORT_ENTRIES]
    index, words = [], []
    for report in reports:
        index.append((len(words) << 16) | len(report))
        words += [(int(i == len(report) - 1) << 32) | w for i, w in enumerate(report)]
    (folder / "report_index.hex").write_text("".join(f"{v:08x}\n" for v in index))
    (folder / "report_words.hex").write_text("".join(f"{v:09x}\n" for v in words))

    readouts, desc, samples = [], [], []
    for number, count in enumerate(READOUT_WORDS):
        header = (rng.getrandbits(32), rng.getrandbits(16), rng.getrandbits(8), rng.getrandbits(8))
        data = [rng.getrandbits(32) for _ in range(count)]
        readouts.append(readout_payload(header, data))
        desc += [(len(samples) << 16) | count, header[0],
                 (header[1] << 16) | (header[2] << 8) | header[3],
                 UNDERRUN_BEAT.get(number, 0xFFFFFFFF)]
        samples += data if data else [0]
    (folder / "readout_desc.hex").write_text("".join(f"{v:08x}\n" for v in desc))
    (folder / "readout_words.hex").write_text("".join(f"{v:08x}\n" for v in samples))

    lines = []
    for s in SETTINGS:
        lines += [s["board_mac"] >> 32, s["board_mac"] & 0xFFFFFFFF, s["host_mac"] >> 32,
                  s["host_mac"] & 0xFFFFFFFF, s["board_ip"], s["host_ip"],
                  (s["readout_port"] << 16) | s["report_port"], 0]
    (folder / "settings.hex").write_text("".join(f"{v:08x}\n" for v in lines))

    payloads = [b"".join(w.to_bytes(4, "big") for w in r) for r in reports]
    return payloads, readouts


def primitive_sources():
    path = PRIMITIVES / "ODDRX1F.v"
    if not path.is_file():
        pytest.fail(f"no behavioural model {path}")
    return [path]


def run_simulation(folder, dsp_half, rtl=RTL):
    sources = primitive_sources() + rtl + [MODEL, HERE / "tb_mac.v"]
    subprocess.run(["iverilog", "-g2012", "-o", str(folder / "tb_mac.vvp"), "-s", "tb_mac",
                    f"-Ptb_mac.DSP_HALF={dsp_half}", *map(str, sources)], check=True, cwd=folder)
    result = subprocess.run(["vvp", "-n", "tb_mac.vvp"], cwd=folder, capture_output=True,
                            text=True, timeout=900)
    (folder / "vvp.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stderr


def parse_events(folder):
    return [line.split() for line in (folder / "events.log").read_text().splitlines()]


def check_run(folder, payloads, readouts):
    events = parse_events(folder)
    kinds = [e[0] for e in events]
    assert "timeout" not in kinds, "simulation timed out"
    assert kinds[-1] == "done", "event log incomplete"

    # expectations written by the testbench
    absent = {"report": set(), "readout": set()}
    expected_errors = 0
    settings_from = []
    for e in events:
        if e[0] == "expect_absent":
            absent[e[1]].add(int(e[2]))
        elif e[0] == "expect_error":
            expected_errors += int(e[1])
        elif e[0] == "readout_cut":
            absent["readout"].add(int(e[1]))
        elif e[0] == "settings":
            settings_from.append((int(e[2]), int(e[1])))

    def settings_for(frame_number):
        chosen = 0
        for start, number in settings_from:
            if frame_number >= start:
                chosen = number
        return SETTINGS[chosen]

    # every recorded frame, decoded without the receiver model's verdict
    frames = []
    for line in (folder / "frames.hex").read_text().splitlines():
        status, raw = line.split(" ")
        frames.append((int(status, 16), bytes.fromhex(raw)))
    decoded, bad = [], 0
    for number, (status, raw) in enumerate(frames):
        try:
            kind, payload = decode_frame(raw, settings_for(number))
        except ValueError:
            bad += 1
            assert status != 0, f"frame {number} passed the receiver model but not the decoder"
            decoded.append(("error", None))
            continue
        if kind == "arp":
            assert status & 0x02 and not status & ~ARP_MODEL_STATUS, \
                f"ARP frame {number} has receiver status {status:#x}"
        else:
            assert status == 0, f"frame {number} rejected by the receiver model ({status:#x})"
        decoded.append((kind, payload))
    assert bad == expected_errors, f"{bad} bad frames, {expected_errors} expected"

    # payloads written by the receiver model agree with the decoder
    model_payloads = (folder / "payloads.hex").read_text().splitlines()
    good = [p for k, p in decoded if k not in ("error", "arp")]
    assert [bytes.fromhex(p) for p in model_payloads] == good

    # contents and order per source
    sent_reports = [p for k, p in decoded if k == "report"]
    sent_readouts = [p for k, p in decoded if k == "readout"]
    written = [int(e[1]) for e in events if e[0] == "report_begin"]
    assert written == list(range(len(payloads)))
    want_reports = [payloads[i] for i in written if i not in absent["report"]]
    want_readouts = [p for i, p in enumerate(readouts) if i not in absent["readout"]]
    assert sent_reports == want_reports
    assert sent_readouts == want_readouts

    # starts, arbitration and report latency
    starts = [e for e in events if e[0] == "start"]
    assert len(starts) == len(frames), f"{len(starts)} starts for {len(frames)} frames"
    for number, (start, (kind, _)) in enumerate(zip(starts, decoded)):
        if kind != "error":
            assert start[2] == kind, f"frame {number} started as {start[2]}, decoded as {kind}"
        if start[3] == "1":
            assert start[2] == "report", f"frame {number}: {start[2]} started while a report waited"
        elif start[4] == "1":
            assert start[2] == "arp", f"frame {number}: {start[2]} started while a reply waited"
    waits = []
    pending = None
    for e in events:
        if e[0] == "available" and pending is None:
            pending = int(e[1])
        elif e[0] == "start" and e[2] == "report" and pending is not None:
            waits.append(int(e[1]) - pending)
            pending = None
        elif e[0] in ("eth_reset", "dsp_reset", "drop"):
            pending = None
    assert waits and max(waits) <= MAX_REPORT_WAIT, f"report waits {waits}"

    # interframe gap, and full rate when frames queue
    gaps = [int(e[2]) for e in events if e[0] == "gap"]
    assert min(gaps) == 12, f"smallest gap {min(gaps)}"

    # nothing leaves while disabled, and the three reports are dropped
    disabled = next(int(e[1]) for e in events if e[0] == "disabled")
    enabled = next(int(e[1]) for e in events if e[0] == "enabled")
    assert not [e for e in events if e[0] == "frame" and disabled < int(e[2]) < enabled + 4]
    assert len([e for e in events if e[0] == "drop"]) == 3

    # ARP replies: the frames carry the requested addresses in request order, a cut reply is
    # not sent again, and arp_sent falls in the first cycle after the last check byte
    requests = {int(e[1]): (int(e[3], 16), int(e[4], 16)) for e in events if e[0] == "arp_request"}
    cut = {int(e[1]) for e in events if e[0] == "arp_cut"}
    sent = {int(e[1]): int(e[2]) for e in events if e[0] == "arp_sent"}
    assert len(requests) == 6 and len(cut) == 1, f"{len(requests)} requests, {len(cut)} cut"
    assert sorted(sent) == sorted(set(requests) - cut), f"replies sent {sorted(sent)}"
    replies = [p for k, p in decoded if k == "arp"]
    assert replies == [requests[n] for n in sorted(sent)], "reply addresses or order"
    arp_frames = [int(e[2]) + int(e[3]) for e, (kind, _) in
                  zip([e for e in events if e[0] == "frame"], decoded) if kind == "arp"]
    assert [sent[n] for n in sorted(sent)] == arp_frames, f"arp_sent {sent}, frame ends {arp_frames}"

    # a report and a reply queued together go report first, then the reply, then readout
    order = [e for e in events if e[0] == "expect_order"]
    assert len(order) == 1
    kinds = [s[2] for s in starts]
    arp_starts = [i for i, k in enumerate(kinds) if k == "arp"]
    second = arp_starts[1]
    assert kinds[second - 1:second + 2] == ["report", "arp", "readout"], \
        f"report and reply queued together left as {kinds[second - 1:second + 2]}"

    # nothing leaves while the reply waits for the enable
    held_from = next(int(e[1]) for e in events if e[0] == "arp_disabled")
    held_to = next(int(e[1]) for e in events if e[0] == "arp_enabled")
    early = [s[1] for s in starts if held_from < int(s[1]) <= held_to]
    assert not early, f"frames started at {early} while the reply waited for the enable"

    # after an eth_tx_clk reset the next frame starts after the gap and the drain of a cut report
    releases = [int(e[1]) for e in events if e[0] == "eth_release"]
    assert len(releases) == 3
    for release in releases:
        first = next(int(e[1]) for e in starts if int(e[1]) >= release)
        drained = sum(int(e[2]) for e in events if e[0] == "drained" and release <= int(e[1]) <= first)
        assert first - release <= max(drained, 12) + 4, f"start {first - release} cycles after release"
    assert any(int(e[2]) > 0 for e in events if e[0] == "drained")

    # receiver model counters
    receiver = next(list(map(int, e[1:])) for e in events if e[0] == "receiver")
    total, good_count, fcs, fmt, checksum, length, coding, gap, timing, unknown = receiver
    assert total == len(frames) and good_count == len(good)
    arp_status = [status for (status, _), (kind, _) in zip(frames, decoded) if kind == "arp"]
    assert gap == 0 and unknown == 0 and fmt == len(arp_status)
    assert checksum == len([s for s in arp_status if s & 0x04])
    # an asynchronous reset may cut a bit short, only in the frame it cuts
    assert timing <= len(releases)
    for number, (status, _) in enumerate(frames):
        if status & 0x40:
            assert decoded[number][0] == "error", f"timing fault in good frame {number}"

    # report counter since the last dsp_clk reset, and its pulses
    resets = [e for e in events if e[0] == "dsp_reset"]
    sent_cycles = [int(e[1]) for e in events if e[0] == "sent"]
    previous = 0
    for e in resets:
        cycle = int(e[1])
        since = len([c for c in sent_cycles if previous <= c < cycle])
        assert int(e[2]) == since and int(e[3]) == since, f"count {e[2:4]} at reset, {since} sent"
        previous = cycle
    final = next(e for e in events if e[0] == "counted")
    since = len([c for c in sent_cycles if c >= previous])
    assert int(final[1]) == since and int(final[2]) == since
    assert len(sent_cycles) == len(sent_reports)

    faults = next(e for e in events if e[0] == "faults")
    assert faults[1:] == ["0", "0", "0"], \
        f"transfers in reset, unknown outputs, accepts changed between edges: {faults[1:]}"

    return dict(frames=len(frames), reports=len(sent_reports), readouts=len(sent_readouts),
                replies=len(replies), errors=bad, max_wait=max(waits), smallest_gap=min(gaps),
                fcs=fcs, length=length, coding=coding)


def simulate(name, seed, dsp_half):
    folder = BUILD / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    payloads, readouts = write_stimulus(folder, seed)
    run_simulation(folder, dsp_half)
    return folder, payloads, readouts


@pytest.fixture(scope="module")
def simulation():
    return simulate("mac_path", 7, 4.444)


def test_frames(simulation):
    print(check_run(*simulation))


# dsp_clk at 150 MHz and at 80 MHz against the 125 MHz transmit clock
@pytest.mark.parametrize("seed, dsp_half", [(8, 3.333), (9, 6.25)])
def test_frames_other_clock_ratio(seed, dsp_half):
    print(check_run(*simulate(f"mac_path_{seed}", seed, dsp_half)))


def test_checker_rejects_corrupt_frame(simulation, tmp_path):
    folder, payloads, readouts = simulation
    for name in ("events.log", "payloads.hex"):
        shutil.copy(folder / name, tmp_path / name)
    lines = (folder / "frames.hex").read_text().splitlines()
    status, raw = lines[0].split(" ", 1)
    corrupt = bytearray(bytes.fromhex(raw))
    corrupt[30] ^= 0x01
    lines[0] = f"{status} {corrupt.hex()}"
    (tmp_path / "frames.hex").write_text("\n".join(lines) + "\n")
    with pytest.raises(AssertionError):
        check_run(tmp_path, payloads, readouts)


def test_checker_rejects_lost_report(simulation, tmp_path):
    folder, payloads, readouts = simulation
    for name in ("events.log", "payloads.hex", "frames.hex"):
        shutil.copy(folder / name, tmp_path / name)
    altered = list(payloads)
    altered[2] = altered[2][:-1] + bytes([altered[2][-1] ^ 0x80])
    with pytest.raises(AssertionError):
        check_run(tmp_path, altered, readouts)


# planted faults in the ARP reply path, each with the complaint the checker must raise
ETH_TX_MUTANTS = {
    "reply_after_readout": ("want_arp     <= arp_request;", "want_arp     <= arp_request && !rdo_valid;",
                            "queued together|simulation timed out"),
    "sent_a_cycle_early": ("assign arp_sent = arp_tail[3] && !rst;", "assign arp_sent = arp_tail[2] && !rst;",
                           "arp_sent"),
    "request_opcode": ("16'h0800, 16'h0604, 16'h0002,", "16'h0800, 16'h0604, 16'h0001,", "bad frames"),
    "reply_while_disabled": ("pick_arp     <= !want_report && want_arp && enable_sync;",
                             "pick_arp     <= !want_report && want_arp;",
                             "while the reply waited for the enable"),
}


@pytest.mark.parametrize("mutant", ETH_TX_MUTANTS)
def test_planted_fault_is_caught(mutant):
    original, planted, complaint = ETH_TX_MUTANTS[mutant]
    source = ROOT / "rtl" / "eth_tx.v"
    text = source.read_text()
    assert text.count(original) == 1, f"line for {mutant} not found in eth_tx.v"
    folder = BUILD / f"mutant_{mutant}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    copy = folder / "eth_tx.v"
    copy.write_text(text.replace(original, planted))
    payloads, readouts = write_stimulus(folder, 7)
    run_simulation(folder, 4.444, [copy if path == source else path for path in RTL])
    with pytest.raises(AssertionError, match=complaint):
        check_run(folder, payloads, readouts)


@pytest.mark.parametrize("top", ["report_path", "eth_tx", "rgmii_tx"])
def test_lint(top):
    result = subprocess.run(
        ["verilator", "--lint-only", "-Wall", "-Wno-DECLFILENAME", "-Wno-MULTITOP", "-Wno-SYNCASYNCNET",
         "--top-module", top, *map(str, primitive_sources() + RTL)],
        capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_timing_166():
    runs = {}
    for seed in (1, 2, 3, 4):
        folder = BUILD / f"ooc_tx_{seed}"
        shutil.rmtree(folder, ignore_errors=True)
        runs[seed] = (folder, subprocess.Popen(
            ["sh", str(HERE / "mac_ooc.sh"), str(folder), str(seed), "mac_tx_ooc"]))
    achieved = {}
    for seed, (folder, process) in runs.items():
        assert process.wait(timeout=1200) == 0, f"seed {seed} failed, see {folder}/nextpnr.log"
        report = json.loads((folder / "report.json").read_text())
        clocks = report["fmax"]
        assert len(clocks) == 1, f"clocks {sorted(clocks)}"
        achieved[seed] = round(next(iter(clocks.values()))["achieved"], 1)
    print(f"eth_tx and rgmii_tx, MHz by seed: {achieved}")
    assert min(achieved.values()) >= 166.0, achieved
