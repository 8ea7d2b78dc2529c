"""fft_r22sdf against the bit-exact model, in Icarus Verilog."""

import math
import pathlib
import random
import subprocess

import pytest

import fft_reference as reference
from prach import transform

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "rtl-extraction" / "fft"
SOURCES = [ROOT / "rtl" / name for name in
           ("fft_r22sdf.v", "fft_butterfly.v", "fft_twiddle.v", "fft_delay.v", "multiplier.v")] + [
           ROOT / "sim" / "primitives" / "MULT18X18D.v"]
BENCH = pathlib.Path(__file__).resolve().parent / "tb_fft.v"


def frame_samples(kind, n, rng):
    full = 65535
    if kind == "full":
        return [(rng.randint(-full - 1, full), rng.randint(-full - 1, full)) for _ in range(n)]
    if kind == "small":
        return [(rng.randint(-100, 100), rng.randint(-100, 100)) for _ in range(n)]
    if kind == "impulse":
        x = [(0, 0)] * n
        x[rng.randrange(n)] = (rng.choice((full, -full - 1)), rng.choice((full, -full - 1)))
        return x
    if kind == "tone":
        k = rng.randrange(n)
        a = rng.uniform(0.3, 1.0) * full
        return [(round(a * math.cos(2 * math.pi * k * t / n)),
                 round(a * math.sin(2 * math.pi * k * t / n))) for t in range(n)]
    if kind == "minimum":
        return [(-full - 1, -full - 1)] * n
    if kind == "noise":
        sigma = rng.choice((300.0, 3000.0, 20000.0))
        return [(max(-full - 1, min(full, round(rng.gauss(0, sigma)))),
                 max(-full - 1, min(full, round(rng.gauss(0, sigma))))) for _ in range(n)]
    raise ValueError(kind)


def write_vectors(directory, frames, log2n, inverse, scale):
    n = 1 << log2n
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "control.hex", "w") as control, \
         open(directory / "samples.hex", "w") as samples, \
         open(directory / "expected.hex", "w") as expected:
        for gap, abort, x in frames:
            control.write("%05x\n" % ((abort << 16) | gap))
            for re, im in x:
                samples.write("%09x\n" % (((re & 0x1FFFF) << 17) | (im & 0x1FFFF)))
            re_part, im_part = transform.fixed_transform(
                [v[0] for v in x], [v[1] for v in x], scale, inverse=bool(inverse))
            for position in range(n):
                index = reference.bit_reverse(position, log2n)
                re, im = int(re_part[index]), int(im_part[index])
                expected.write("%x\n" % ((index << 34) | ((re & 0x1FFFF) << 17) | (im & 0x1FFFF)))


def make_frames(log2n, seed):
    n = 1 << log2n
    rng = random.Random(seed)
    kinds = ["full", "small", "impulse", "tone", "minimum", "noise", "full", "noise", "tone", "small"]
    gaps = [0, 3, 0, 1, 5000, 17, 0, 2 * n + 100, 0, 40]
    frames = [(gap, 0, frame_samples(kind, n, rng)) for kind, gap in zip(kinds, gaps)]
    # a reset halfway through frame 5, frame 6 starts right after it
    frames[5] = (frames[5][0], 1, frames[5][2])
    return frames


def run(log2n, inverse, scale, seed, name, block_above=32):
    directory = BUILD / name
    frames = make_frames(log2n, seed)
    write_vectors(directory, frames, log2n, inverse, scale)
    binary = directory / "sim.vvp"
    subprocess.run(
        ["iverilog", "-g2005", "-Wall", "-o", str(binary),
         "-P", "tb_fft.LOG2N=%d" % log2n,
         "-P", "tb_fft.INVERSE=%d" % inverse,
         "-P", "tb_fft.SCALE=%d" % scale,
         "-P", "tb_fft.FRAMES=%d" % len(frames),
         "-P", "tb_fft.BLOCK_ABOVE=%d" % block_above,
         str(BENCH)] + [str(s) for s in SOURCES],
        check=True)
    result = subprocess.run(["vvp", "-n", str(binary), "+vectors=%s" % directory],
                            capture_output=True, text=True, timeout=1200)
    (directory / "sim.log").write_text(result.stdout + result.stderr)
    return result


CASES = [
    (11, 0, 0b11111111111, 1),
    (11, 0, 0b00000000000, 2),
    (11, 0, 0b10110100101, 3),
    (11, 1, 0b01010101011, 4),
    (10, 0, 0b1111111111, 5),
    (10, 1, 0b0101010101, 6),
    (10, 1, 0b0000000000, 7),
    (10, 0, 0b1001101100, 8),
]

# The engines at 23 offsets keep their 63-word delay line in distributed RAM
# with registered banks (BLOCK_ABOVE = 64); every other core puts lines
# longer than 32 words in block RAM.
LINE_CASES = [case + (32,) for case in CASES] + [
    (10, 1, 0b0101010101, 9, 64),
    (10, 1, 0b0000000000, 10, 64),
]


@pytest.mark.parametrize("log2n,inverse,scale,seed,block_above", LINE_CASES)
def test_fft(log2n, inverse, scale, seed, block_above):
    name = "n%d_%s_%s_b%d" % (log2n, "inv" if inverse else "fwd", format(scale, "0%db" % log2n), block_above)
    result = run(log2n, inverse, scale, seed, name, block_above)
    lines = result.stdout.splitlines()
    assert result.returncode == 0, "\n".join(lines[-30:])
    assert "PASS" in lines, "\n".join(lines[-30:])
    summary = [line for line in lines if line.startswith("frames ")]
    assert summary, "no summary line"
    fields = summary[-1].split()
    assert fields[fields.index("errors") + 1] == "0"
    assert int(fields[fields.index("lost") + 1]) >= 1


def test_reference_matches_model():
    for log2n, inverse, scale, seed in CASES:
        for _, _, x in make_frames(log2n, seed)[:4]:
            mine = reference.transform(x, log2n, inverse, scale)
            re_part, im_part = transform.fixed_transform(
                [v[0] for v in x], [v[1] for v in x], scale, inverse=bool(inverse))
            model = [(k, int(re_part[k]), int(im_part[k])) for k, _, _ in mine]
            assert mine == model


if __name__ == "__main__":
    import sys
    sys.exit(pytest.main([__file__, "-v"] + sys.argv[1:]))
