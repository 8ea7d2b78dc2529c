import os
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent / "capture"))

import capture_check as check  # noqa: E402

BUILD = Path(os.environ.get("CAPTURE_TB_BUILD", check.ROOT / "build" / "capture-test"))
TOP = "tb_capture"
BENCH_FILES = [check.BENCH / "tb_capture.sv"]
RUN_TIMEOUT = 150
SEED = 1

# scenario: simulated time limit in ms
SCENARIOS = {
    "capture": 60,
    "flags": 60,
    "wrap": 40,
    "freeze": 60,
    "reset_sdram": 40,
    "reset_dsp": 40,
    "reset_eth": 40,
}

# datagram payload rate that back-to-back readout must reach with the MAC always ready
RATE_FLOOR = 0.95 * check.READOUT_CAP

# planted faults: each line is found by its text and must occur exactly once,
# and a fault is caught when its scenario reports the problem named with it
FAULTS = {
    "ring_of_818": ("capture_slot.v", "localparam [10:0] RING_BLOCKS = 11'd819;",
                    "localparam [10:0] RING_BLOCKS = 11'd818;", "flags",
                    "not flagged, but the half is overwritten"),
    "freeze_ignored": ("capture_store.v", "wire        capture_run  = enabled && !freeze;",
                       "wire        capture_run  = enabled;", "freeze", "readout during the freeze"),
    "tag_check_ignored": ("readout_reader.v", "                            overwritten <= 1'b1;\n",
                          "                            overwritten <= 1'b0;\n", "flags",
                          "not flagged, but the half is incomplete"),
    "freeze_rows_written": ("capture_store.v", "wire        capture_run  = enabled && !freeze;",
                            "wire        capture_run  = enabled;", "freeze",
                            "was written, but it was dropped during a freeze"),
    "tag_block_ignored": ("readout_reader.v", "wire        tag_wrong = tag_clash || tag_data != {1'b1, block};",
                          "wire        tag_wrong = tag_clash || !tag_data[32];", "freeze",
                          "not flagged, but the half is overwritten"),
}


def build_and_run(name, rtl_files, scenarios):
    folder = BUILD / name
    problem, binary = check.build(folder, TOP, BENCH_FILES, rtl_files)
    if problem:
        return {scenario: (problem, None) for scenario in scenarios}
    with ThreadPoolExecutor(len(scenarios)) as pool:
        jobs = {scenario: pool.submit(check.simulate, binary, folder, scenario,
                                      [f"+scenario={scenario}", f"+seed={SEED}",
                                       f"+limit_ms={SCENARIOS[scenario]}"], RUN_TIMEOUT)
                for scenario in scenarios}
        return {scenario: job.result() for scenario, job in jobs.items()}


def common_problems(run):
    problems = check.basic_problems(run)
    problems += check.match_sequence(run)
    flags, tally = check.flag_problems(run)
    problems += flags
    problems += check.status_problems(run)
    problems += check.bucket_problems(run)[0]
    problems += check.row_problems(run)[0]
    return problems, tally


def requests_after(run, time):
    return [request for request in run.requests if request.time > time]


def scenario_problems(scenario, run, tally):
    """What each scenario must have exercised, on top of the common checks."""
    problems = []
    whole = [datagram for datagram in run.datagrams if datagram.status == "whole"]
    if scenario == "capture":
        sizes = {bin(datagram.mask).count("1") for datagram in whole if datagram.words}
        if not {1, 2, 3, 5, 8} <= sizes:
            problems.append(f"datagrams seen for {sorted(sizes)} streams, expected 1, 2, 3, 5 and 8")
        if not any(request.busy for request in run.requests):
            problems.append("no request was made during a readout")
        if tally.must_clean < 200:
            problems.append(f"only {tally.must_clean} datagrams were checked as clean captures")
        for name, mask in (("rate", 0xFF), ("rate_one", 0x04)):
            rate = check.read_rate(run, run.phases.get(f"{name}_start", 0), run.phases.get(f"{name}_end", 0), mask)
            if rate is None or rate < RATE_FLOOR:
                problems.append(f"back-to-back readout of mask {mask:#x} reached {rate} MB/s, expected at least "
                                f"{RATE_FLOOR:.1f} (bucket rate {check.READOUT_CAP:.0f})")
    elif scenario == "flags":
        for reason in ("never written", "incomplete", "overwritten", "being written"):
            if not tally.reasons.get(reason):
                problems.append(f"no datagram had to be flagged as {reason}")
        if tally.empty != 2:
            problems.append(f"{tally.empty} datagrams without samples, expected 2")
    elif scenario == "wrap":
        if tally.must_clean < 80 or tally.flagged:
            problems.append(f"{tally.must_clean} clean and {tally.flagged} flagged datagrams across the 32-bit wrap")
    elif scenario == "freeze":
        frozen = [datagram for datagram in whole
                  if run.phases.get("frozen_readout", 0) <= datagram.offer <= run.phases.get("frozen_end", 0)
                  and datagram.block < 3004]
        if len(frozen) < 60 or any(datagram.flags & 1 for datagram in frozen):
            problems.append(f"readout during the freeze: {len(frozen)} datagrams, "
                            f"{sum(datagram.flags & 1 for datagram in frozen)} flagged, expected 60 and none")
        # blocks cut by the freeze are flagged anyway, so one request must owe all its flags to overwrites
        if not any(set(counts.reasons) == {"overwritten"} for counts in tally.by_request.values()):
            problems.append("no block overwritten after the freeze release had to be flagged")
    elif scenario == "reset_sdram":
        release = next((end for domain, _, end in run.resets if domain == "sdram"), None)
        if release is None or not any(level for _, level in run.cut):
            problems.append("no readout was cut by an sdram_clk reset")
        else:
            first = requests_after(run, release)
            if not first or first[0].time - release > 2 * 1000 / 112.5 + 1:
                problems.append("no request in the first dsp_clk cycle after the sdram_clk reset")
            if not tally.reasons.get("reset"):
                problems.append("no block captured before the reset had to be flagged")
            if not any(datagram.offer > release and not datagram.flags & 1 and datagram.words for datagram in whole):
                problems.append("no clean datagram after the reset")
    elif scenario == "reset_dsp":
        release = next((end for domain, _, end in run.resets if domain == "dsp"), None)
        in_reset = [request for request in run.requests if request.in_reset]
        if release is None or not in_reset:
            problems.append("no request during the dsp_clk reset")
        else:
            first = requests_after(run, release)
            if not first or first[0].time - release > 2 * 1000 / 112.5 + 1 or not first[0].taken:
                problems.append("no request taken in the first dsp_clk cycle after the dsp_clk reset")
            if not tally.reasons.get("incomplete"):
                problems.append("the block cut by the reset was not read back")
    elif scenario == "reset_eth":
        cut = [datagram for datagram in run.datagrams if datagram.status == "cut"]
        if not any(datagram.beats > 0 for datagram in cut) or not any(datagram.beats == 0 for datagram in cut):
            problems.append(f"eth_tx_clk resets cut {[datagram.beats for datagram in cut]} beats, expected one "
                            f"inside the samples and one inside the frame header")
    return problems


@pytest.fixture(scope="module")
def runs():
    return build_and_run("design", check.capture_rtl(), list(SCENARIOS))


# scenarios the design does not pass yet; they stay in and are listed in the
# known issues of the README
KNOWN_MISSES = {}


@pytest.mark.parametrize("scenario", [
    pytest.param(name, marks=pytest.mark.xfail(reason=KNOWN_MISSES[name], strict=True))
    if name in KNOWN_MISSES else name
    for name in SCENARIOS])
def test_capture_and_readout(runs, scenario):
    problem, run = runs[scenario]
    assert problem is None, problem
    problems, tally = common_problems(run)
    problems += scenario_problems(scenario, run, tally)
    assert not problems, "\n".join(problems[:40])


# planted faults

def plant(fault):
    name, old, new, _, _ = FAULTS[fault]
    files = check.capture_rtl()
    source = check.RTL / name
    if source not in files:
        return f"{fault}: {source} is not part of the capture RTL", None
    text = source.read_text()
    count = text.count(old)
    if count != 1:
        return f"{fault}: line {old.strip()!r} found {count} times in {source}", None
    folder = BUILD / "faults" / fault
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / name
    copy.write_text(text.replace(old, new))
    return None, [copy if path == source else path for path in files]


def run_fault(fault):
    problem, files = plant(fault)
    scenario = FAULTS[fault][3]
    if problem:
        return problem, None
    return build_and_run(f"faults/{fault}", files, [scenario])[scenario]


@pytest.fixture(scope="module")
def fault_runs():
    with ThreadPoolExecutor(len(FAULTS)) as pool:
        jobs = {fault: pool.submit(run_fault, fault) for fault in FAULTS}
        return {fault: job.result() for fault, job in jobs.items()}


@pytest.mark.parametrize("fault", FAULTS)
def test_planted_fault_caught(fault_runs, fault):
    problem, run = fault_runs[fault]
    assert problem is None, f"{fault} did not run to completion: {problem}"
    _, _, _, scenario, expected = FAULTS[fault]
    problems, tally = common_problems(run)
    problems += scenario_problems(scenario, run, tally)
    assert any(expected in line for line in problems), f"{fault} was not caught as {expected!r}"


# checks on made-up logs

def test_log_parser_rejects_bad_logs():
    good = "READY 1.0\nRESULT model_errors 0\nEND errors 0\n"
    assert check.parse(good, "good").results == {"model_errors": 0}
    for text in ("RESULT model_errors 0\n", "RESULT model_errors zero\nEND errors 0\n", "NOTE x\nEND errors 0\n",
                 "END errors 0\nRESULT model_errors 0\n", "COMPLETE 1.0 0 7\nEND errors 0\n",
                 "DATAGRAM 1 2 3 4 5 6 7 8 9 -1 -2 partial\nEND errors 0\n"):
        with pytest.raises(ValueError):
            check.parse(text, "bad")
    assert check.basic_problems(check.parse("END errors 0\n", "empty"))


def test_datagram_sizes_follow_the_table():
    sizes = {streams: check.samples_per_datagram(streams) for streams in range(1, 9)}
    assert sizes == {1: 256, 2: 128, 3: 64, 4: 64, 5: 64, 6: 32, 7: 32, 8: 32}
    request = check.Request(0, 0.0, 0xFFFFFFFF, 2, 0x81, 0, 0)
    items = check.expected_datagrams(request)
    assert len(items) == 40 and items[20][0] == 0 and items[-1][4] and not items[-2][4]
    assert check.expected_datagrams(check.Request(0, 0.0, 5, 0, 0xFF, 0, 0)) == [(5, 0, 0xFF, 0, True)]


def made_up_run(lines):
    return check.parse("\n".join(lines + ["READY 1.0", "RESULT model_errors 0", "END errors 0"]) + "\n", "made-up")


def test_tag_model_decides_flags():
    run = made_up_run([
        "HEADER 1000000.0 0 10 data 0", "COMPLETE 2000000.0 0 0",
        "HEADER 2000000.0 0 11 data 1",
        "HEADER 3000000.0 0 829 data 2", "COMPLETE 4000000.0 0 2",
    ])
    model = check.TagModel(run)
    assert model.classify(0, 10, 2500000.0, 2600000.0) == ("clean", None)
    assert model.classify(0, 10, 3500000.0, 3600000.0) == ("flag", "overwritten")
    assert model.classify(0, 10, 2900000.0, 3100000.0)[0] == "either"
    assert model.classify(0, 11, 2500000.0, 2600000.0) == ("flag", "incomplete")
    assert model.classify(0, 829, 3200000.0, 3300000.0) == ("flag", "being written")
    assert model.classify(0, 10, 2900000.0, 3600000.0, 3500000.0) == ("flag", "overwritten")
    assert model.classify(0, 10, 2900000.0, 3600000.0, 3100000.0)[0] == "either"
    assert model.classify(0, 12, 2500000.0, 2600000.0) == ("flag", "never written")
    assert model.classify(1, 10, 2500000.0, 2600000.0) == ("flag", "never written")


def test_flag_check_fails_on_bad_datagrams():
    lines = ["HEADER 1000000.0 0 10 data 0", "COMPLETE 2000000.0 0 0",
             "REQUEST 0 2500000.0 10 1 1 0 0", "READ 2550000.0 0 100 0 512", "READ 2560000.0 1 100 0 512"]
    clean_flagged = made_up_run(lines + ["DATAGRAM 2600000.0 2600100.0 1 10 0 1 1 256 256 0 -2 whole"])
    clean_flagged.datagrams[0].request = clean_flagged.requests[0]
    assert check.flag_problems(clean_flagged)[0]
    wrong_data = made_up_run(lines + ["DATAGRAM 2600000.0 2600100.0 1 10 0 1 0 256 256 -1 -2 whole"])
    wrong_data.datagrams[0].request = wrong_data.requests[0]
    assert check.flag_problems(wrong_data)[0]
    good = made_up_run(lines + ["DATAGRAM 2600000.0 2600100.0 1 10 0 1 0 256 256 0 -2 whole"])
    good.datagrams[0].request = good.requests[0]
    assert not check.flag_problems(good)[0]


def test_flag_check_fails_on_an_overwrite_before_the_last_read():
    lines = ["HEADER 1000000.0 0 10 data 0", "COMPLETE 2000000.0 0 0", "REQUEST 0 2500000.0 10 1 1 0 0",
             "HEADER 3000000.0 0 829 data 1"]
    datagram = ["DATAGRAM 3600000.0 3600100.0 1 10 0 1 0 256 256 0 -2 whole"]
    early = made_up_run(lines + ["READ 2550000.0 0 100 0 512", "READ 2560000.0 1 100 0 512"] + datagram)
    early.datagrams[0].request = early.requests[0]
    assert not check.flag_problems(early)[0]
    late = made_up_run(lines + ["READ 3500000.0 0 100 0 512", "READ 3510000.0 1 100 0 512"] + datagram)
    late.datagrams[0].request = late.requests[0]
    assert any("not flagged, but the half is overwritten" in line for line in check.flag_problems(late)[0])
    unread = made_up_run(lines + ["READ 3500000.0 0 102 0 512"] + datagram)
    unread.datagrams[0].request = unread.requests[0]
    assert any("no SDRAM read" in line for line in check.flag_problems(unread)[0])


def test_bucket_check_fails_on_a_burst():
    # eight streams, 32 sample times: 1,024 bytes of reads each, six in 60 cycles
    offers = [f"DATAGRAM {i * 100.0} {i * 100.0 + 50} {i * 12} 1 {32 * i} 255 0 256 256 -1 -1 whole"
              for i in range(6)]
    assert check.bucket_problems(made_up_run(offers))[0]
    paced = [f"DATAGRAM {i * 21000.0} {i * 21000.0 + 50} {i * 2600} 1 {32 * i} 255 0 256 256 -1 -1 whole"
             for i in range(8)]
    assert not check.bucket_problems(made_up_run(paced))[0]


def test_sequence_check_fails_on_a_missing_datagram():
    lines = ["REQUEST 0 1000.0 7 1 1 0 0"]
    lines += [f"DATAGRAM {2000.0 + i} {2000.5 + i} {i} 7 {256 * i} 1 {2 if i == 9 else 0} 256 256 -1 -2 whole"
              for i in range(10)]
    run = made_up_run(lines)
    assert not check.match_sequence(run)
    run = made_up_run(lines[:5] + lines[6:])
    assert check.match_sequence(run)
