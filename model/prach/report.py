import struct
from dataclasses import dataclass, field

MAGIC = 0x50524348
VERSION = 1
TYPE_REPORT = 1
HEADER = struct.Struct(">IBBHIIBBBBIIBBBB")
ENTRY = struct.Struct(">BBbbHHI")
NOISE_MAX = (1 << 32) - 1

FLAG_NO_DATA = 1
FLAG_STREAM_INVALID = 2
FLAG_DROPPED = 4


@dataclass(frozen=True)
class Entry:
    preamble: int
    root: int
    frequency: int
    residual: int
    timing: int
    t: int
    peak: int


@dataclass
class Report:
    occasion: int
    start_ms: int
    beam: int
    repetitions: int
    streams: int
    flags: int
    noise: tuple
    offsets: int
    step: int
    entries: list = field(default_factory=list)


def saturate_noise(value):
    return min(int(value), NOISE_MAX)


def encode(report):
    """UDP payload of a report datagram. The length field counts the whole payload."""
    length = HEADER.size + ENTRY.size * len(report.entries)
    body = HEADER.pack(
        MAGIC, VERSION, TYPE_REPORT, length,
        report.occasion & 0xFFFFFFFF, report.start_ms & 0xFFFFFFFF,
        report.beam, report.repetitions, report.streams, report.flags,
        saturate_noise(report.noise[0]), saturate_noise(report.noise[1]),
        report.offsets, report.step, len(report.entries), 0)
    for entry in report.entries:
        body += ENTRY.pack(entry.preamble, entry.root, entry.frequency, entry.residual,
                           entry.timing, entry.t, int(entry.peak))
    return body


def decode(payload):
    if len(payload) < HEADER.size:
        raise ValueError(f"report of {len(payload)} bytes is shorter than its header")
    (magic, version, kind, length, occasion, start_ms, beam, repetitions, streams, flags,
     noise0, noise1, offsets, step, count, reserved) = HEADER.unpack_from(payload)
    if magic != MAGIC:
        raise ValueError(f"bad magic {magic:#010x}")
    if version != VERSION or kind != TYPE_REPORT:
        raise ValueError(f"version {version} type {kind} is not a report")
    if length != len(payload) or length != HEADER.size + ENTRY.size * count:
        raise ValueError(f"length field {length} disagrees with {len(payload)} bytes "
                         f"and {count} entries")
    if reserved:
        raise ValueError("reserved byte is not zero")
    entries = [Entry(*ENTRY.unpack_from(payload, HEADER.size + ENTRY.size * index))
               for index in range(count)]
    return Report(occasion=occasion, start_ms=start_ms, beam=beam, repetitions=repetitions,
                  streams=streams, flags=flags, noise=(noise0, noise1), offsets=offsets,
                  step=step, entries=entries)


def words(payload):
    """Payload as the 32-bit words of the report FIFO, first byte in bits 31:24."""
    if len(payload) % 4:
        raise ValueError("report payload is not a whole number of words")
    return list(struct.unpack(f">{len(payload) // 4}I", payload))
