import subprocess
import zlib
from pathlib import Path

from mac_frames import ones_complement_sum

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
MODEL = ROOT / "tests" / "model_rgmii" / "rgmii_rx_model.v"

ENABLE, ERROR, LATE, UNKNOWN = 0x100, 0x200, 0x400, 0x800


def udp_frame(payload, ip_length_error=0, checksum_error=False, fcs_error=False):
    total = 20 + 8 + len(payload)
    ip = bytearray([0x45, 0, *(total + ip_length_error).to_bytes(2, "big"), 0, 0, 0x40, 0,
                    64, 17, 0, 0, 10, 0, 0, 2, 10, 0, 0, 1])
    ip[10:12] = (0xFFFF - ones_complement_sum(bytes(ip))).to_bytes(2, "big")
    if checksum_error:
        ip[11] ^= 0x10
    udp = (4000).to_bytes(2, "big") * 2 + (8 + len(payload)).to_bytes(2, "big") + b"\x00\x00"
    frame = bytes(6 * [0x0A]) + bytes(6 * [0x02]) + b"\x08\x00" + bytes(ip) + udp + payload
    frame += bytes(max(0, 60 - len(frame)))
    fcs = zlib.crc32(frame)
    if fcs_error:
        fcs ^= 1
    return frame + fcs.to_bytes(4, "little")


def wire(frame, gap=12, flags=None):
    flags = flags or {}
    data = [0x55] * 7 + [0xD5] + list(frame)
    return [0] * gap + [ENABLE | b | flags.get(i, 0) for i, b in enumerate(data)]


def test_model_counts_each_fault(tmp_path):
    good = bytes(range(40))
    cases = [
        ("good", wire(udp_frame(good))),
        ("fcs", wire(udp_frame(good, fcs_error=True))),
        ("checksum", wire(udp_frame(good, checksum_error=True))),
        ("length", wire(udp_frame(bytes(100), ip_length_error=2))),
        ("coding", wire(udp_frame(good), flags={30: ERROR})),
        ("gap", wire(udp_frame(b"\x01\x02"), gap=8)),
        ("timing", wire(udp_frame(good), flags={40: LATE})),
        ("runt", wire(udp_frame(good)[:50])),
        ("unknown", wire(udp_frame(good), flags={20: UNKNOWN})),
        ("good", wire(udp_frame(bytes(range(200)) * 5))),
    ]
    stream = [v for _, case in cases for v in case] + [0] * 20
    (tmp_path / "stream.hex").write_text("".join(f"{v:03x}\n" for v in stream))
    subprocess.run(["iverilog", "-g2012", "-o", "tb.vvp", "-s", "tb_rgmii_rx_model", str(MODEL),
                    str(HERE / "tb_rgmii_rx_model.v")], check=True, cwd=tmp_path)
    subprocess.run(["vvp", "-n", "tb.vvp"], check=True, cwd=tmp_path, capture_output=True)
    counts = list(map(int, (tmp_path / "counts.log").read_text().split()))
    frames, good_frames, fcs, fmt, checksum, size, coding, gap, timing, unknown = counts
    assert frames == len(cases)
    assert good_frames == 2
    # the unknown byte is dropped, so its frame also fails every later check
    assert (fcs, fmt, checksum, size, coding, gap, timing, unknown) == (2, 1, 2, 3, 1, 1, 1, 1)
    statuses = [int(line.split()[0], 16) for line in (tmp_path / "frames.hex").read_text().splitlines()]
    assert statuses == [0x00, 0x01, 0x04, 0x08, 0x10, 0x20, 0x40, 0x08, 0x8F, 0x00]
    payloads = (tmp_path / "payloads.hex").read_text().splitlines()
    assert payloads == [good.hex(), (bytes(range(200)) * 5).hex()]
