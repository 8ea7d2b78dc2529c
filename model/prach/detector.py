from dataclasses import dataclass, field

import numpy as np

from . import correlation, search
from .constants_backend import CORR_SCALE, EXTRACT_SCALE
from .report import FLAG_DROPPED, FLAG_NO_DATA, FLAG_STREAM_INVALID, Entry, Report
from .transform import fixed_columns, fixed_transform, float_transform

STREAMS = 8
GROUP_STREAMS = 4
MS = 2560
LINK_MS = 30720
WINDOW = 2048
DECIMATION = 12
RETUNE_MIN_INDEX = 32
STEP_MAX = 8


@dataclass
class Beam:
    delay: int = 0
    root0: int = 1
    root1: int = 2
    ncs: int = 0
    step: int = 1
    repetitions: int = 1
    threshold: int = 1024
    mask: int = 0b11
    freq: int = 0
    drift: int = 0

    def check(self, offsets):
        rules = [
            (0 <= self.delay < MS, "delay"),
            (0 < self.root0 < correlation.SEQUENCE, "root0"),
            (0 < self.root1 < correlation.SEQUENCE, "root1"),
            (0 <= self.ncs <= 419, "ncs"),
            (1 <= self.step <= STEP_MAX, "step"),
            (1 <= self.repetitions <= 16, "repetitions"),
            (0 <= self.threshold < 1 << 16, "threshold"),
            (offsets in (21, 23), "offsets"),
            (0 <= self.mask < 1 << min(2 * search.shifts_per_root(self.ncs), 64), "mask"),
        ]
        for ok, name in rules:
            if not ok:
                raise ValueError(f"beam field {name} out of range")

    @property
    def roots_v(self):
        return (correlation.inverse(self.root0), correlation.inverse(self.root1))


@dataclass
class Occasion:
    number: int
    start_ms: int
    beam_number: int
    beam: Beam
    dropped: int = 0


@dataclass
class Schedule:
    period: int
    start: int
    sequence: list

    def occasions(self, beams, first_ms, last_ms):
        result = []
        q = max(0, -(-(first_ms - self.start) // self.period))
        while self.start + q * self.period <= last_ms:
            number = self.sequence[q % len(self.sequence)]
            result.append(Occasion(q, self.start + q * self.period, number, beams[number]))
            q += 1
        return result


@dataclass
class Groups:
    """Decimated streams of both groups, each on its own millisecond timeline.

    samples[g] has shape (4, L) and its sample 0 is the marker of millisecond first_ms[g].
    invalid holds the (millisecond, stream) windows marked invalid.
    """
    samples: list
    first_ms: tuple = (0, 0)
    invalid: set = field(default_factory=set)


def window_start(groups, group, ms, delay):
    return MS * (ms - groups.first_ms[group]) + delay


def windows(groups, occasion):
    beam = occasion.beam
    dtype = np.result_type(*[np.asarray(s).dtype for s in groups.samples], np.complex64)
    data = np.zeros((beam.repetitions, STREAMS, WINDOW), dtype=dtype)
    valid = np.zeros((beam.repetitions, STREAMS), dtype=bool)
    for repetition in range(beam.repetitions):
        ms = occasion.start_ms + repetition
        for group in range(2):
            samples = np.asarray(groups.samples[group])
            start = window_start(groups, group, ms, beam.delay)
            if start < 0 or start + WINDOW > samples.shape[1]:
                continue
            for local in range(GROUP_STREAMS):
                stream = group * GROUP_STREAMS + local
                if (ms, stream) in groups.invalid:
                    continue
                data[repetition, stream] = samples[local, start:start + WINDOW]
                valid[repetition, stream] = True
    return data, valid


def kept_bins(spectrum):
    """Bins k = -512 .. 511 of a 2048-point spectrum at bin store address k mod 1024."""
    return np.concatenate([spectrum[..., :512], spectrum[..., 1536:]], axis=-1)


def as_integers(x):
    x = np.asarray(x)
    re = np.rint(x.real).astype(np.int64)
    im = np.rint(x.imag).astype(np.int64)
    if np.any(re != x.real) or np.any(im != x.imag):
        raise ValueError("bit-exact path given non-integer samples")
    if np.any(np.abs(re) > 32768) or np.any(np.abs(im) > 32768) or \
            np.any(re == 32768) or np.any(im == 32768):
        raise ValueError("bit-exact path given samples beyond 16 bits")
    return re, im


def extract_fixed(window_samples):
    re, im = as_integers(window_samples)
    out_re, out_im = fixed_transform(re, im, EXTRACT_SCALE)
    return kept_bins(out_re), kept_bins(out_im)


def extract_float(window_samples):
    return kept_bins(float_transform(window_samples, EXTRACT_SCALE))


def hypotheses(beam, offsets):
    result = []
    for root, v in enumerate(beam.roots_v):
        for offset in search.offset_range(offsets):
            result.append((root, v, offset * beam.step))
    return result


def keep_largest(levels, name, value):
    if levels is not None:
        levels[name] = max(levels.get(name, value), value)


def correlate_fixed(bins_re, bins_im, beam, offsets, shift_power, levels=None):
    inputs = [correlation.transform_input(bins_re, bins_im, v, shift)
              for _, v, shift in hypotheses(beam, offsets)]
    in_re = np.stack([re for re, _ in inputs])
    in_im = np.stack([im for _, im in inputs])
    z_re, z_im = fixed_transform(in_re, in_im, CORR_SCALE, inverse=True)
    if levels is not None:
        keep_largest(levels, "correlation", int(max(np.abs(z_re).max(), np.abs(z_im).max())))
    return correlation.power(z_re, z_im, shift_power)


def correlate_float(bins, beam, offsets, shift_power, levels=None):
    inputs = correlation.transform_inputs_float(
        bins, [(v, shift) for _, v, shift in hypotheses(beam, offsets)])
    z = float_transform(inputs, CORR_SCALE, inverse=True)
    if levels is not None:
        keep_largest(levels, "correlation",
                     float(max(np.abs(z.real).max(), np.abs(z.imag).max())))
    return correlation.power_float(z, shift_power)


def extract_columns(window_samples):
    """Kept bins (1024, frames) of windows (frames, 2048), as extract_fixed gives them."""
    re, im = as_integers(window_samples)
    out_re, out_im = fixed_columns(re.T, im.T, EXTRACT_SCALE)
    return (np.concatenate([out_re[:512], out_re[1536:]]),
            np.concatenate([out_im[:512], out_im[1536:]]))


def profiles_fixed(data, valid, beam, offsets, shift_power, levels=None):
    bins_re, bins_im = extract_columns(data[valid])
    pairs = tuple((v, shift) for _, v, shift in hypotheses(beam, offsets))
    total = np.zeros((correlation.TRANSFORM, len(pairs)), dtype=np.int64)
    first = 0
    for count in np.count_nonzero(valid, axis=1):
        if count == 0:
            continue
        in_re, in_im = correlation.transform_inputs(bins_re[:, first:first + count],
                                                    bins_im[:, first:first + count], pairs)
        first += count
        z_re, z_im = fixed_columns(in_re.reshape(correlation.TRANSFORM, -1),
                                   in_im.reshape(correlation.TRANSFORM, -1), CORR_SCALE,
                                   inverse=True)
        if levels is not None:
            keep_largest(levels, "correlation", int(max(np.abs(z_re).max(), np.abs(z_im).max())))
        powers = correlation.power(z_re, z_im, shift_power)
        total += np.einsum("ths->th", powers.reshape(total.shape + (count,)))

    # every power is at least zero, so saturating after the last sum gives the same profile
    # as the engine saturating after each one
    return np.ascontiguousarray(np.minimum(total, correlation.PROFILE_MAX).T)


def profiles_float(data, valid, beam, offsets, shift_power, levels=None):
    profiles = None
    for repetition in range(beam.repetitions):
        streams = np.flatnonzero(valid[repetition])
        if streams.size == 0:
            continue
        bins = extract_float(data[repetition, streams])
        powers = correlate_float(bins, beam, offsets, shift_power, levels)
        for index in range(streams.size):
            profiles = correlation.accumulate_float(profiles, powers[:, index], profiles is None)
    return profiles


def profiles_for(data, valid, beam, offsets, fixed, levels=None):
    """Profiles of an occasion, or None when no stream was valid in any repetition.

    levels, when given, receives the largest correlation output component and profile value.
    """
    shift_power = correlation.power_shift(beam.repetitions)
    if not np.any(valid):
        return None
    if fixed:
        profiles = profiles_fixed(data, valid, beam, offsets, shift_power, levels)
    else:
        profiles = profiles_float(data, valid, beam, offsets, shift_power, levels)
    if levels is not None:
        keep_largest(levels, "profile", profiles.max().item())
        keep_largest(levels, "saturated", int(np.count_nonzero(profiles >= correlation.PROFILE_MAX)))
    return profiles


def make_report(occasion, offsets, valid, result, threshold):
    beam = occasion.beam
    every = np.all(valid, axis=0)
    streams = int(sum(1 << s for s in range(STREAMS) if every[s]))
    flags = 0
    if result is None:
        flags |= FLAG_NO_DATA
    if not np.all(valid):
        flags |= FLAG_STREAM_INVALID
    if occasion.dropped:
        flags |= FLAG_DROPPED
    entries = []
    noise = (0, 0)
    if result is not None:
        noise = tuple(result.noise)
        for c in search.detections(result, threshold):
            entries.append(Entry(preamble=c.preamble, root=c.root, frequency=c.frequency,
                                 residual=c.residual, timing=c.timing, t=c.t, peak=c.peak))
    return Report(occasion=occasion.number, start_ms=occasion.start_ms,
                  beam=occasion.beam_number, repetitions=beam.repetitions, streams=streams,
                  flags=flags, noise=noise, offsets=offsets, step=beam.step, entries=entries)


def run_occasion(groups, occasion, offsets=21, fixed=True, threshold=None, levels=None):
    beam = occasion.beam
    beam.check(offsets)
    data, valid = windows(groups, occasion)
    profiles = profiles_for(data, valid, beam, offsets, fixed, levels)
    result = None
    if profiles is not None:
        result = search.search(profiles, beam.roots_v, beam.ncs, beam.step, beam.mask, offsets)
    if threshold is None:
        threshold = beam.threshold
    return make_report(occasion, offsets, valid, result, threshold), result


def run_schedule(groups, occasions, offsets=21, fixed=True):
    return [run_occasion(groups, occasion, offsets, fixed)[0] for occasion in occasions]


def retune_index(occasions, index):
    """Link sample (from the group's millisecond 0) where occasion index is tuned in."""
    occasion = occasions[index]
    earliest = MS * (occasion.start_ms - 1) + RETUNE_MIN_INDEX
    if index > 0:
        previous = occasions[index - 1]
        last_ms = previous.start_ms + previous.beam.repetitions - 1
        end = MS * last_ms + previous.beam.delay + WINDOW
        earliest = max(earliest, end)
    ms, n = divmod(earliest, MS)
    return ms, max(n, RETUNE_MIN_INDEX)


def retunes(occasions, first_ms):
    """Retunes (link sample index, frequency word, drift word) for one group."""
    result = []
    for index, occasion in enumerate(occasions):
        ms, n = retune_index(occasions, index)
        # a retune before the first sample of the timeline is applied at its start
        result.append((max(0, LINK_MS * (ms - first_ms) + DECIMATION * n),
                       occasion.beam.freq, occasion.beam.drift))
    return result


def decimate_link(link_samples, occasions, fixed=True, first_ms=(0, 0), invalid=()):
    from . import frontend

    decimated = []
    for group in range(2):
        x = link_samples[group]
        tunes = retunes(occasions, first_ms[group])
        if fixed:
            decimated.append(frontend.frontend_fixed(x, tunes, x.shape[1]))
        else:
            decimated.append(frontend.frontend_float(x, tunes, x.shape[1]))
    return Groups(samples=decimated, first_ms=tuple(first_ms), invalid=set(invalid))


def run_link(link_samples, occasions, offsets=21, fixed=True, first_ms=(0, 0), invalid=()):
    groups = decimate_link(link_samples, occasions, fixed, first_ms, invalid)
    return run_schedule(groups, occasions, offsets, fixed)
