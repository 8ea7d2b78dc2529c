from functools import lru_cache

import numpy as np

from .constants_backend import CORR_SCALE, POWER_SHIFT_BASE
from .transform import TWIDDLE_ONE, fixed_transform, float_transform, rotate, twiddle_product

SEQUENCE = 839
HALF = 420
KEPT = 1024
PREAMBLE_EDGE = 419
TRANSFORM = 1024
PROFILE_MAX = (1 << 18) - 1
QUARTER = 840
QUARTER_WAVE = np.round(32767 * np.sin(2 * np.pi * np.arange(QUARTER) / 3356)).astype(np.int64)


def inverse(u, modulus=SEQUENCE):
    if not 0 < u % modulus:
        raise ValueError(f"root {u} has no inverse modulo {modulus}")
    return pow(int(u), -1, modulus)


def power_shift(repetitions):
    if not 1 <= repetitions <= 16:
        raise ValueError(f"{repetitions} repetitions out of range")
    return POWER_SHIFT_BASE + ((repetitions - 1).bit_length() + 1) // 2


def phase_indices(v):
    phase = np.empty(SEQUENCE, dtype=np.int64)
    p = (105 * v + 629) % SEQUENCE
    d = HALF
    for k in range(SEQUENCE):
        phase[k] = p
        p = (p + d) % SEQUENCE
        d = (d + v) % SEQUENCE
    return phase


def read_only(*arrays):
    for array in arrays:
        array.setflags(write=False)
    return arrays


@lru_cache(maxsize=None)
def reference(v):
    """Quantized ref(k) = cos - j sin at index k mod 839 for bins k = -419 .. 419."""
    a = 4 * phase_indices(v)
    quadrant = a // SEQUENCE
    e = a % SEQUENCE
    low = QUARTER_WAVE[e]
    high = QUARTER_WAVE[SEQUENCE - e]
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [low, high, -low], -high)
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [high, -low, -high], low)
    return read_only(cos, -sin)


@lru_cache(maxsize=None)
def reference_float(v):
    j = np.arange(SEQUENCE) + PREAMBLE_EDGE
    return read_only(np.exp(-2j * np.pi * (HALF * (v * j * j + j) % SEQUENCE) / SEQUENCE))[0]


@lru_cache(maxsize=None)
def input_bins():
    m = np.concatenate([np.arange(HALF), np.arange(TRANSFORM - PREAMBLE_EDGE, TRANSFORM)])
    k = np.where(m <= PREAMBLE_EDGE, m, m - TRANSFORM)
    return read_only(m, k)


def transform_input(bins_re, bins_im, v, shift):
    """Engine input for bins (..., 1024) at address k mod 1024 and bin shift s."""
    bins_re = np.asarray(bins_re, dtype=np.int64)
    bins_im = np.asarray(bins_im, dtype=np.int64)
    ref_re, ref_im = reference(v)
    m, k = input_bins()
    address = (k + shift) % KEPT
    if np.any(k + shift < -KEPT // 2) or np.any(k + shift >= KEPT // 2):
        raise ValueError(f"shift {shift} reads outside the kept bins")
    out_re = np.zeros(bins_re.shape, dtype=np.int64)
    out_im = np.zeros(bins_im.shape, dtype=np.int64)
    out_re[..., m], out_im[..., m] = twiddle_product(
        bins_re[..., address], bins_im[..., address], ref_re[k % SEQUENCE], ref_im[k % SEQUENCE])
    return out_re, out_im


@lru_cache(maxsize=None)
def gather_tables(hypotheses):
    """Bin addresses (839, hypotheses) of every (v, shift) and references over 2^15."""
    _, k = input_bins()
    address = np.empty((SEQUENCE, len(hypotheses)), dtype=np.int64)
    ref = np.empty(address.shape, dtype=np.complex128)
    for column, (v, shift) in enumerate(hypotheses):
        if np.any(k + shift < -KEPT // 2) or np.any(k + shift >= KEPT // 2):
            raise ValueError(f"shift {shift} reads outside the kept bins")
        ref_re, ref_im = reference(v)
        address[:, column] = (k + shift) % KEPT
        ref[:, column] = (ref_re[k % SEQUENCE] + 1j * ref_im[k % SEQUENCE]) / TWIDDLE_ONE
    return read_only(address, ref[..., None])


def transform_inputs(bins_re, bins_im, hypotheses):
    """Engine inputs (1024, hypotheses, frames) as int32 for kept bins (1024, frames)."""
    address, ref = gather_tables(tuple(hypotheses))
    bins = np.empty(np.shape(bins_re), dtype=np.complex128)
    bins.real = bins_re
    bins.imag = bins_im
    z = rotate(bins[address], ref)
    out_re = np.zeros((TRANSFORM,) + z.shape[1:], dtype=np.int32)
    out_im = np.zeros(out_re.shape, dtype=np.int32)
    for out, part in ((out_re, z.real), (out_im, z.imag)):
        out[:HALF] = part[:HALF]
        out[TRANSFORM - PREAMBLE_EDGE:] = part[HALF:]
    return out_re, out_im


def transform_input_float(bins, v, shift):
    bins = np.asarray(bins, dtype=np.complex128)
    m, k = input_bins()
    out = np.zeros(bins.shape, dtype=np.complex128)
    out[..., m] = bins[..., (k + shift) % KEPT] * reference_float(v)[k % SEQUENCE]
    return out


@lru_cache(maxsize=None)
def float_tables(hypotheses, rows):
    """Flat bin index (hypotheses, rows, 839) and references (hypotheses, 1, 839)."""
    _, k = input_bins()
    address = np.array([(k + shift) % KEPT for _, shift in hypotheses])
    ref = np.array([reference_float(v)[k % SEQUENCE] for v, _ in hypotheses])
    flat = address[:, None, :] + KEPT * np.arange(rows)[None, :, None]
    return read_only(flat, ref[:, None, :])


def transform_inputs_float(bins, hypotheses):
    """transform_input_float of every (v, shift), stacked along a new first axis."""
    bins = np.ascontiguousarray(bins, dtype=np.complex128)
    flat, ref = float_tables(tuple(hypotheses), bins.shape[0])
    product = np.take(bins.reshape(-1), flat) * ref
    out = np.empty((len(hypotheses),) + bins.shape, dtype=np.complex128)
    out[..., :HALF] = product[..., :HALF]
    out[..., HALF:TRANSFORM - PREAMBLE_EDGE] = 0
    out[..., TRANSFORM - PREAMBLE_EDGE:] = product[..., HALF:]
    return out


def power(re, im, shift):
    energy = np.array(re, dtype=np.int64)
    energy *= energy
    other = np.array(im, dtype=np.int64)
    other *= other
    energy += other
    if shift > 0:
        energy += 1 << (shift - 1)
        energy >>= shift
    return np.minimum(energy, PROFILE_MAX, out=energy)


def power_float(z, shift):
    return np.abs(z) ** 2 * 2.0 ** -shift


def engine(bins_re, bins_im, v, shift, power_shift_value, scale=CORR_SCALE):
    """Bit-exact correlation power pow[t] in natural delay order, with z[t]."""
    in_re, in_im = transform_input(bins_re, bins_im, v, shift)
    z_re, z_im = fixed_transform(in_re, in_im, scale, inverse=True)
    return power(z_re, z_im, power_shift_value), (z_re, z_im)


def engine_float(bins, v, shift, power_shift_value, scale=CORR_SCALE):
    z = float_transform(transform_input_float(bins, v, shift), scale, inverse=True)
    return power_float(z, power_shift_value), z


def accumulate(profile, powers, first):
    if first or profile is None:
        return np.array(powers, copy=True)
    return np.minimum(profile + powers, PROFILE_MAX)


def accumulate_float(profile, powers, first):
    if first or profile is None:
        return np.array(powers, dtype=np.float64, copy=True)
    return profile + powers
