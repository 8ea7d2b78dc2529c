"""Window rings, extraction and bin store together, in Verilator."""

import pathlib
import re
import subprocess

import numpy as np

from prach import transform

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "rtl-extraction" / "smoke"
HERE = pathlib.Path(__file__).resolve().parent
SOURCES = [ROOT / "rtl" / name for name in (
    "window_rings.v", "extraction.v", "bin_store.v",
    "fft_r22sdf.v", "fft_butterfly.v", "fft_twiddle.v", "fft_delay.v", "multiplier.v")] + [
    ROOT / "sim" / "primitives" / "MULT18X18D.v"]

ENTRIES = 65536
MILLISECONDS = 8
SAMPLES_PER_MS = 2560
WINDOW = 2048

# group: samples before the first marker, window delay, record offset
GROUPS = [(100, 100, 0), (1300, 700, 2)]
AFTER_MARKER = 4 * SAMPLES_PER_MS + 2800
# stream held by the engine stand-in after its first window, and for how long
HOLDS = [(1, 130000), (6, 200000)]


def extract_scale():
    text = (ROOT / "rtl" / "generated" / "prach_params.vh").read_text()
    found = re.search(r"EXTRACT_SCALE\s*=\s*11'b([01]+)", text)
    assert found, "EXTRACT_SCALE not found in prach_params.vh"
    return int(found.group(1), 2)


def schedule(group, ms):
    """Arm of a group for a millisecond: valid, delay, record, last, streams."""
    if ms > 3:
        return 0, 0, 0, 0, 0
    pre, delay, offset = GROUPS[group]
    record = (ms + offset) % 4
    last = (ms % 2 == 1) if group == 0 else (ms == 3)
    streams = 0b1101 if (group == 0 and ms == 2) else 0b1111
    return 1, delay, record, int(last), streams


def invalid_range(group):
    """Entries during which the group is invalid: inside window 3 of group A."""
    if group != 0:
        return 0, 0
    pre = GROUPS[0][0]
    first = (pre + 3 * SAMPLES_PER_MS + 1000) * 4
    return first, first + 40


def make_case(directory, seed=11):
    rng = np.random.default_rng(seed)
    directory.mkdir(parents=True, exist_ok=True)
    samples = []
    words = []
    for group, (pre, _, _) in enumerate(GROUPS):
        total = pre + AFTER_MARKER
        data = np.clip(np.round(rng.normal(0, 3000, size=(total, 4, 2))), -32768, 32767).astype(int)
        samples.append(data)
        group_words = []
        for t in range(total):
            n = t - pre
            marker = 1 if n >= 0 and n % SAMPLES_PER_MS == 0 else 0
            for s in range(4):
                i, q = data[t, s]
                group_words.append((marker << 34) | (s << 32) | ((i & 0xFFFF) << 16) | (q & 0xFFFF))
        assert len(group_words) <= ENTRIES
        words.append(group_words)

    with open(directory / "source.hex", "w") as f:
        for group in range(2):
            for w in words[group] + [0] * (ENTRIES - len(words[group])):
                f.write("%09x\n" % w)
    with open(directory / "schedule.hex", "w") as f:
        for group in range(2):
            for ms in range(MILLISECONDS):
                valid, delay, record, last, streams = schedule(group, ms)
                f.write("%05x\n" % ((valid << 19) | (delay << 7) | (record << 5) | (last << 4) | streams))
    setup = [len(words[0]), len(words[1])]
    for group in range(2):
        setup += list(invalid_range(group))
    for stream, cycles in HOLDS:
        setup += [stream, cycles]
    setup += [0] * (16 - len(setup))
    with open(directory / "setup.hex", "w") as f:
        for value in setup:
            f.write("%08x\n" % value)
    return samples


def expected_windows(samples):
    """Per stream, the windows in time order as (record, valid, last, bins)."""
    scale = extract_scale()
    result = {s: [] for s in range(8)}
    for group, (pre, delay, _) in enumerate(GROUPS):
        for ms in range(4):
            valid, _, record, last, streams = schedule(group, ms)
            if not valid:
                continue
            start = pre + ms * SAMPLES_PER_MS + delay
            lost = group == 0 and ms == 3
            for s in range(4):
                stream = 4 * group + s
                ok = bool(streams >> s & 1) and not lost
                # the held stream of group B loses its second window to the ring
                if stream == 6 and ms == 1:
                    ok = False
                bins = None
                if ok:
                    window = samples[group][start:start + WINDOW, s]
                    re_part, im_part = transform.fixed_transform(window[:, 0], window[:, 1], scale)
                    order = np.r_[np.arange(512), np.arange(1536, 2048)]
                    bins = np.zeros(1024, dtype=np.int64)
                    bins[order % 1024] = ((re_part[order] & 0x1FFFF) << 17) | (im_part[order] & 0x1FFFF)
                result[stream].append((record, int(ok), last, bins))
    return result


def read_dump(path):
    result = {s: [] for s in range(8)}
    lines = path.read_text().splitlines()
    finished = False
    position = 0
    while position < len(lines):
        fields = lines[position].split()
        position += 1
        if fields[0] == "E":
            finished = True
            continue
        assert fields[0] == "W", "unparsed line %r" % fields
        stream, record, valid, last = (int(x) for x in fields[1:5])
        bins = None
        if valid:
            bins = np.array([int(x, 16) for x in lines[position:position + 1024]], dtype=np.int64)
            assert len(bins) == 1024, "short bin dump"
            position += 1024
        result[stream].append((record, valid, last, bins))
    assert finished, "dump has no end line"
    return result


def build(directory):
    binary = directory / "obj" / "tb_extraction"
    result = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "tb_extraction", "-I%s" % (ROOT / "rtl" / "generated"),
         "--Mdir", str(directory / "obj"), "-o", "tb_extraction",
         str(HERE / "tb_extraction.v")] + [str(s) for s in SOURCES],
        capture_output=True, text=True)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return binary


def test_extraction_smoke():
    directory = BUILD
    samples = make_case(directory)
    binary = build(directory)
    result = subprocess.run([str(binary), "+vectors=%s" % directory],
                            capture_output=True, text=True, timeout=1800)
    (directory / "sim.log").write_text(result.stdout + result.stderr)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    assert "DONE" in result.stdout, result.stdout[-3000:]

    got = read_dump(directory / "bins.txt")
    want = expected_windows(samples)
    problems = compare(got, want)
    assert not problems, "\n".join(problems)

    # the comparison itself notices one wrong bin and one wrong flag
    record, valid, last, bins = want[3][0]
    wrong = dict(want)
    wrong[3] = [(record, valid, last, bins ^ (np.arange(1024) == 700))] + want[3][1:]
    assert compare(got, wrong) == ["stream 3 window 0: 1 bins differ"]
    wrong[3] = [(record, valid, 1 - last, bins)] + want[3][1:]
    assert len(compare(got, wrong)) == 1


def compare(got, want):
    problems = []
    for stream in range(8):
        if len(got[stream]) != len(want[stream]):
            problems.append("stream %d: %d windows, expected %d" %
                            (stream, len(got[stream]), len(want[stream])))
            continue
        for number, (g, w) in enumerate(zip(got[stream], want[stream])):
            if g[:3] != w[:3]:
                problems.append("stream %d window %d: record, valid, last %s, expected %s" %
                                (stream, number, g[:3], w[:3]))
            elif w[3] is not None and not np.array_equal(g[3], w[3]):
                bad = int(np.count_nonzero(g[3] != w[3]))
                problems.append("stream %d window %d: %d bins differ" % (stream, number, bad))
    return problems


if __name__ == "__main__":
    import sys
    import pytest
    sys.exit(pytest.main([__file__, "-v"] + sys.argv[1:]))
