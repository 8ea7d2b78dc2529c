from dataclasses import dataclass
from functools import lru_cache

import numpy as np

from .correlation import SEQUENCE, TRANSFORM

M = SEQUENCE * TRANSFORM
PREAMBLES = 64


@dataclass(frozen=True)
class Candidate:
    preamble: int
    root: int
    zone: int
    hypothesis: int
    offset: int
    residual: int
    frequency: int
    t: int
    timing: int
    peak: float


@dataclass
class SearchResult:
    candidates: list
    noise: list
    offsets: int


def shifts_per_root(ncs):
    return SEQUENCE // ncs if ncs else 1


def zone_width(ncs):
    return TRANSFORM * ncs if ncs else M


def preamble_number(root, zone, ncs):
    return root * shifts_per_root(ncs) + zone


def enabled_zones(root, ncs, mask):
    shifts = shifts_per_root(ncs)
    zones = [z for z in range(shifts)
             if root * shifts + z < PREAMBLES and (mask >> (root * shifts + z)) & 1]
    return np.array(zones, dtype=np.int64)


def residuals(step):
    return list(range(-((step - 1) // 2), step // 2 + 1))


def offset_range(offsets):
    half = (offsets - 1) // 2
    return list(range(-half, half + 1))


@lru_cache(maxsize=None)
def zone_map(v, ncs, residual):
    """Zone of every delay index t for one residual (-1 in the unused tail) and its phi."""
    width = zone_width(ncs)
    shifts = shifts_per_root(ncs)
    t = np.arange(TRANSFORM, dtype=np.int64)
    base = (SEQUENCE * t + TRANSFORM * ((v * residual) % SEQUENCE)) % M
    distance = (M - base) % M
    zone = -(-distance // width)
    phi = zone * width - distance
    wrapped = zone >= shifts
    zone = np.where(wrapped, np.where(base < width, 0, -1), zone)
    phi = np.where(wrapped, base, phi)
    zone.setflags(write=False)
    phi.setflags(write=False)
    return zone, phi


def zone_map_direct(v, ncs, residual):
    width = zone_width(ncs)
    t = np.arange(TRANSFORM, dtype=np.int64)
    zone = np.full(TRANSFORM, -1, dtype=np.int64)
    phi_of = np.zeros(TRANSFORM, dtype=np.int64)
    for z in range(shifts_per_root(ncs)):
        phi = (SEQUENCE * t + TRANSFORM * ((z * ncs + v * residual) % SEQUENCE)) % M
        inside = phi < width
        if np.any(zone[inside] >= 0):
            raise AssertionError("delay index in two zones")
        zone[inside] = z
        phi_of[inside] = phi[inside]
    return zone, phi_of


def zone_groups(zone, zones):
    """Delay indices of the enabled zones in slot order, with each slot's start and count."""
    if len(zones) == 0:
        return None
    lookup = np.full(max(int(zone.max()), int(zones.max())) + 2, -1, dtype=np.int64)
    lookup[zones] = np.arange(len(zones))
    slot = lookup[zone]
    slot[zone < 0] = -1
    keep = np.flatnonzero(slot >= 0)
    if keep.size == 0:
        return None
    order = keep[np.argsort(slot[keep], kind="stable")]
    slots, starts, counts = np.unique(slot[order], return_index=True, return_counts=True)
    return slots, order, starts, counts


def zone_peaks(profiles, zone, zones, groups=None):
    rows = profiles.shape[0]
    peaks = np.full((rows, len(zones)), -1.0 if profiles.dtype.kind == "f" else -1,
                    dtype=profiles.dtype)
    where = np.full((rows, len(zones)), -1, dtype=np.int64)
    if groups is None:
        groups = zone_groups(zone, zones)
    if groups is None:
        return peaks, where
    slots, order, starts, counts = groups
    values = profiles[:, order]
    best = np.maximum.reduceat(values, starts, axis=1)
    position = np.where(values == np.repeat(best, counts, axis=1),
                        np.arange(order.size), order.size)
    first = np.minimum.reduceat(position, starts, axis=1)
    peaks[:, slots] = best
    where[:, slots] = order[first]
    return peaks, where


@lru_cache(maxsize=None)
def residual_groups(v, ncs, residual, zones):
    zone, phi = zone_map(v, ncs, residual)
    groups = zone_groups(zone, np.array(zones, dtype=np.int64))
    for array in groups or ():
        array.setflags(write=False)
    return zone, phi, groups


def root_peaks(block, v, ncs, step, zones):
    residual_list = residuals(step)
    peaks = np.empty((block.shape[0], len(residual_list), len(zones)), dtype=block.dtype)
    where = np.empty(peaks.shape, dtype=np.int64)
    phis = []
    for index, residual in enumerate(residual_list):
        zone, phi, groups = residual_groups(v, ncs, residual, tuple(int(z) for z in zones))
        peaks[:, index], where[:, index] = zone_peaks(block, zone, zones, groups)
        phis.append(phi)
    return peaks, where, phis


def search(profiles, roots_v, ncs, step, mask, offsets):
    profiles = np.asarray(profiles)
    offset_list = offset_range(offsets)
    residual_list = residuals(step)
    candidates = []
    noise = []

    for root, v in enumerate(roots_v):
        block = profiles[root * offsets:(root + 1) * offsets]
        if block.dtype.kind == "f":
            noise.append(float(block.sum()))
        else:
            noise.append(int(block.astype(np.int64).sum()))
        zones = enabled_zones(root, ncs, mask)
        if len(zones) == 0:
            continue
        peaks, where, phis = root_peaks(block, v, ncs, step, zones)

        # merge, smaller hypothesis then smaller residual on a tie
        for slot, z in enumerate(zones):
            flat = peaks[:, :, slot].reshape(-1)
            if flat.max() < 0:
                continue
            best = int(np.argmax(flat))
            o_index, r_index = divmod(best, len(residual_list))
            t = int(where[o_index, r_index, slot])
            offset = offset_list[o_index]
            residual = residual_list[r_index]
            peak = flat[best]
            candidates.append(Candidate(
                preamble=int(preamble_number(root, int(z), ncs)), root=root, zone=int(z),
                hypothesis=root * offsets + o_index, offset=offset, residual=residual,
                frequency=offset * step - residual, t=t,
                timing=int(phis[r_index][t] // SEQUENCE),
                peak=float(peak) if block.dtype.kind == "f" else int(peak)))

    candidates.sort(key=lambda c: c.preamble)
    return SearchResult(candidates=candidates, noise=noise, offsets=offsets)


def searched_offsets(step, offsets):
    half = (offsets - 1) // 2
    return range(-half * step - step // 2, half * step + (step - 1) // 2 + 1)


def alias_zones(v, ncs, step, offsets, zone, timing, frequency, margin=0.5):
    """Zones reached by the aliases of a preamble, as {zone: [reported offsets]}.

    An alias is the preamble read at another searched offset f', which places it at
    phi + 1024 v (f - f') in the zone frame. margin widens each zone by that many
    delay units on both sides to cover the sampling of the peak.
    """
    width = zone_width(ncs)
    hits = {}
    for other in searched_offsets(step, offsets):
        if other == frequency:
            continue
        phi = SEQUENCE * timing + TRANSFORM * ((v * (frequency - other)) % SEQUENCE)
        for target in range(shifts_per_root(ncs)):
            place = (phi + TRANSFORM * (target - zone) * ncs + margin * SEQUENCE) % M
            if place < width + 2 * margin * SEQUENCE:
                hits.setdefault(target, []).append(other)
    return hits


def statistic(candidate, result):
    noise = result.noise[candidate.root]
    if noise <= 0:
        return np.inf
    return candidate.peak * result.offsets * TRANSFORM / noise


def detected(candidate, result, threshold):
    noise = result.noise[candidate.root]
    return candidate.peak * result.offsets * TRANSFORM * 256 >= threshold * noise


def detections(result, threshold):
    return [c for c in result.candidates if detected(c, result, threshold)]
