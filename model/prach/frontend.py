from functools import lru_cache

import numpy as np

from . import constants_frontend as constants

LINK_RATE = 30_720_000
SAMPLES_PER_MS = 30_720
DECIMATION = 12
COEF_SHIFT = 17
WAVE_BITS = 12
WAVE_AMPLITUDE = 32767

MASK32 = (1 << 32) - 1
MASK56 = (1 << 56) - 1
MIX_BLOCK = 16384
STAGES = (constants.DEC1_COEF, constants.DEC2_COEF, constants.DEC3_COEF)
FACTORS = (2, 2, 3)

# the decimator adds symmetric pairs before the multiply
if any(tuple(h) != tuple(reversed(h)) for h in STAGES):
    raise ValueError("decimator coefficients must be symmetric")


def quarter_wave():
    j = np.arange(1 << (WAVE_BITS - 2))
    return np.round(WAVE_AMPLITUDE * np.sin(2 * np.pi * (j + 0.5) / (1 << WAVE_BITS))).astype(np.int64)


QUARTER_WAVE = quarter_wave()


def wave(index):
    """Cosine and sine of the 4,096-entry wave, read from the quarter wave."""
    index = np.asarray(index, dtype=np.int64)
    quadrant = index >> (WAVE_BITS - 2)
    offset = index & ((1 << (WAVE_BITS - 2)) - 1)
    rise = QUARTER_WAVE[offset]
    fall = QUARTER_WAVE[(1 << (WAVE_BITS - 2)) - 1 - offset]
    cos = np.choose(quadrant, [fall, -rise, -fall, rise])
    sin = np.choose(quadrant, [rise, fall, -rise, -fall])
    return cos, sin


@lru_cache(maxsize=None)
def rotation_table():
    """cos - j sin of every wave index, for the mixer's complex product."""
    cos, sin = wave(np.arange(1 << WAVE_BITS))
    table = np.empty(cos.size, dtype=np.complex128)
    table.real = cos
    table.imag = -sin
    table.setflags(write=False)
    return table


def _segments(retunes, n_samples):
    # (start, end, freq_word, drift_word); the oscillator idles at zero before the first retune
    events = sorted((int(i), int(f), int(d)) for i, f, d in retunes)
    for i, f, d in events:
        if i < 0:
            raise ValueError(f"retune at negative index {i}")
        if not (-(1 << 31) <= f < 1 << 31 and -(1 << 31) <= d < 1 << 31):
            raise ValueError(f"retune words {f}, {d} exceed 32 bits")
    events = [e for e in events if e[0] < n_samples]
    starts = [0] + [e[0] for e in events]
    ends = starts[1:] + [n_samples]
    words = [(0, 0)] + [(e[1], e[2]) for e in events]
    return [(s, e, f, d) for (s, e), (f, d) in zip(zip(starts, ends), words) if e > s]


def nco_phase(retunes, n_samples):
    """32-bit phase per link sample, exactly as the accumulators produce it."""
    if n_samples >= 1 << 30:
        raise ValueError("timeline too long for the int64 phase sums")
    phase = np.zeros(n_samples, dtype=np.int64)
    for start, end, freq, drift in _segments(retunes, n_samples):
        k = np.arange(end - start - 1, dtype=np.int64)
        # facc[55:24] modulo 2^32 equals floor((f 2^24 + k d) / 2^24) modulo 2^32 even when facc wraps
        step = ((np.int64(freq) << 24) + k * np.int64(drift)) >> 24
        phase[start + 1:end] = np.cumsum(step & MASK32) & MASK32
    return phase


def nco_phase_exact(retunes, n_samples):
    """Phase in cycles of the untruncated accumulator, k f 2^24 + d k (k - 1) / 2 over 2^56."""
    if n_samples >= 1 << 32:
        raise ValueError("timeline too long for the uint64 phase products")
    phase = np.zeros(n_samples, dtype=np.float64)
    for start, end, freq, drift in _segments(retunes, n_samples):
        k = np.arange(end - start, dtype=np.uint64)
        # k - 1 wraps at k = 0 but is multiplied by zero, and uint64 products wrap
        # modulo 2^64, which keeps the value exact modulo 2^56
        pairs = k * (k - np.uint64(1)) // np.uint64(2)
        total = k * np.uint64((freq << 24) & 0xFFFFFFFFFFFFFFFF) + pairs * np.uint64(drift & 0xFFFFFFFFFFFFFFFF)
        phase[start:end] = (total & np.uint64(MASK56)).astype(np.float64) / float(1 << 56)
    return phase


@lru_cache(maxsize=4)
def _mixer(retunes, n_samples, exact):
    if exact:
        rotation = np.exp(-2j * np.pi * nco_phase_exact(retunes, n_samples))
    else:
        rotation = rotation_table()[nco_phase(retunes, n_samples) >> (32 - WAVE_BITS)] / (1 << 15)
    rotation.setflags(write=False)
    return rotation


def mixer(retunes, n_samples, exact=False):
    # kept, because both groups and every trial of a loss run retune alike
    return _mixer(tuple((int(i), int(f), int(d)) for i, f, d in retunes), n_samples, exact)


def _check_shape(x, n_samples):
    x = np.asarray(x)
    if x.ndim != 2 or x.shape[0] != 4:
        raise ValueError(f"expected shape (4, L), got {x.shape}")
    if n_samples is None:
        n_samples = x.shape[1]
    if n_samples > x.shape[1]:
        raise ValueError(f"{n_samples} samples requested, {x.shape[1]} given")
    return x[:, :n_samples], n_samples


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def _round(y, bits):
    # every part is an integer below 2^53 over the power of two that the coefficients were
    # divided by, so floor(y + 1/2) is exactly the rounding shift of the hardware
    parts = y.view(np.float64)
    parts += 0.5
    np.floor(parts, out=parts)
    np.clip(parts, -(1 << (bits - 1)), (1 << (bits - 1)) - 1, out=parts)
    return y


def _scaled(coefficients, shift):
    return tuple(h / (1 << shift) for h in coefficients)


def _decimate(x, coefficients, factor, finish=None, block=8192):
    # y[j] = sum_m h[m] x[factor j + factor - 1 - m], zero history before index 0
    taps = len(coefficients)
    count = x.shape[-1] // factor
    # input offsets of tap m and of its mirror within a block's span
    pairs = [(coefficients[m], factor + taps - 2 - m, factor - 1 + m)
             for m in range((taps + 1) // 2) if coefficients[m] != 0]
    y = np.empty(x.shape[:-1] + (count,), dtype=x.dtype)
    term = np.empty(x.shape[:-1] + (block,), dtype=x.dtype)

    # outputs go in blocks that stay in the cache, each from its own span of the input
    for first in range(0, count, block):
        size = min(block, count - first)
        low = factor * first - (taps - 1)
        high = factor * (first + size)
        if low < 0:
            span = np.concatenate([np.zeros(x.shape[:-1] + (-low,), dtype=x.dtype),
                                   x[..., :high]], axis=-1)
        else:
            span = x[..., low:high]
        acc = y[..., first:first + size]
        acc[...] = 0
        product = term[..., :size]
        for h, tap, mirror in pairs:
            if tap != mirror:
                np.add(span[..., tap:tap + factor * size:factor],
                       span[..., mirror:mirror + factor * size:factor], out=product)
                np.multiply(h, product, out=product)
            else:
                np.multiply(h, span[..., tap:tap + factor * size:factor], out=product)
            acc += product
        if finish is not None:
            finish(acc)
    return y


def frontend_fixed(x, retunes, n_samples=None):
    """Bit-exact front end of one group.

    x is complex with integer I and Q (16-bit), shape (4, L), link index 0 at a
    millisecond marker. retunes is a list of (i_apply, freq_word, drift_word).
    Returns complex integer-valued samples, shape (4, n_samples // 12).

    Every value is an integer below 2^36, or one over a power of two, and is held in
    complex128, where the sums and products are exact.
    """
    x, n_samples = _check_shape(x, n_samples)
    rotation = mixer(retunes, n_samples)
    y = np.empty(x.shape, dtype=np.complex128)
    for first in range(0, n_samples, MIX_BLOCK):
        mixed = y[:, first:first + MIX_BLOCK]
        mixed[...] = x[:, first:first + MIX_BLOCK]
        parts = mixed.view(np.float64)
        if np.any(np.floor(parts) != parts):
            raise ValueError("fixed-point input must have integer I and Q")
        if parts.min() < -32768 or parts.max() > 32767:
            raise ValueError("fixed-point input exceeds 16 bits")
        mixed *= rotation[first:first + MIX_BLOCK]
        _round(mixed, 17)

    for coefficients, factor in zip(STAGES[:2], FACTORS[:2]):
        y = _decimate(y, _scaled(coefficients, COEF_SHIFT), factor, lambda acc: _round(acc, 17))

    shift = COEF_SHIFT - constants.DEC_GAIN_SHIFT
    return _decimate(y, _scaled(STAGES[2], shift), FACTORS[2], lambda acc: _round(acc, 16))


def frontend_float(x, retunes, n_samples=None):
    """Floating-point front end with the same structure, exact rotation and no rounding."""
    x, n_samples = _check_shape(x, n_samples)
    x = np.asarray(x, dtype=np.complex128)
    y = x * mixer(retunes, n_samples, exact=True)
    for coefficients, factor in zip(STAGES, FACTORS):
        y = _decimate(y, np.asarray(coefficients, dtype=np.float64) / (1 << COEF_SHIFT), factor)
    return y * 2.0 ** constants.DEC_GAIN_SHIFT
