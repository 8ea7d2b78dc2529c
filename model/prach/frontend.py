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


def _check_input(x, n_samples, integer):
    x = np.asarray(x)
    if x.ndim != 2 or x.shape[0] != 4:
        raise ValueError(f"expected shape (4, L), got {x.shape}")
    if n_samples is None:
        n_samples = x.shape[1]
    if n_samples > x.shape[1]:
        raise ValueError(f"{n_samples} samples requested, {x.shape[1]} given")
    x = x[:, :n_samples]
    if integer:
        re, im = np.real(x), np.imag(x)
        if np.any(re != np.round(re)) or np.any(im != np.round(im)):
            raise ValueError("fixed-point input must have integer I and Q")
        re, im = re.astype(np.int64), im.astype(np.int64)
        if min(re.min(initial=0), im.min(initial=0)) < -32768 or max(re.max(initial=0), im.max(initial=0)) > 32767:
            raise ValueError("fixed-point input exceeds 16 bits")
        return re, im, n_samples
    return x.astype(np.complex128), None, n_samples


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def _decimate(x, coefficients, factor):
    # y[j] = sum_m h[m] x[factor j + factor - 1 - m], zero history before index 0
    taps = len(coefficients)
    count = x.shape[-1] // factor
    padded = np.concatenate([np.zeros(x.shape[:-1] + (taps - 1,), dtype=x.dtype), x], axis=-1)

    def tap(m):
        first = factor - 1 - m + taps - 1
        return padded[..., first:first + factor * count:factor]

    acc = np.zeros(x.shape[:-1] + (count,), dtype=x.dtype)
    for m in range((taps + 1) // 2):
        h = coefficients[m]
        if h == 0:
            continue
        mirror = taps - 1 - m
        acc += h * (tap(m) + tap(mirror)) if mirror != m else h * tap(m)
    return acc


def mix_fixed(re, im, retunes, n_samples):
    cos, sin = wave(nco_phase(retunes, n_samples) >> (32 - WAVE_BITS))
    mixed_re = saturate((re * cos + im * sin + (1 << 14)) >> 15, 17)
    mixed_im = saturate((im * cos - re * sin + (1 << 14)) >> 15, 17)
    return mixed_re, mixed_im


def frontend_fixed(x, retunes, n_samples=None):
    """Bit-exact front end of one group.

    x is complex with integer I and Q (16-bit), shape (4, L), link index 0 at a
    millisecond marker. retunes is a list of (i_apply, freq_word, drift_word).
    Returns complex integer-valued samples, shape (4, n_samples // 12).
    """
    re, im, n_samples = _check_input(x, n_samples, integer=True)
    mixed_re, mixed_im = mix_fixed(re, im, retunes, n_samples)
    y = np.concatenate([mixed_re, mixed_im])

    for coefficients, factor in zip(STAGES[:2], FACTORS[:2]):
        y = saturate((_decimate(y, coefficients, factor) + (1 << (COEF_SHIFT - 1))) >> COEF_SHIFT, 17)

    shift = COEF_SHIFT - constants.DEC_GAIN_SHIFT
    y = saturate((_decimate(y, STAGES[2], FACTORS[2]) + (1 << (shift - 1))) >> shift, 16)
    return (y[:4] + 1j * y[4:]).astype(np.complex128)


def frontend_float(x, retunes, n_samples=None):
    """Floating-point front end with the same structure, exact rotation and no rounding."""
    x, _, n_samples = _check_input(x, n_samples, integer=False)
    y = x * np.exp(-2j * np.pi * nco_phase_exact(retunes, n_samples))
    for coefficients, factor in zip(STAGES, FACTORS):
        y = _decimate(y, np.asarray(coefficients, dtype=np.float64) / (1 << COEF_SHIFT), factor)
    return y * 2.0 ** constants.DEC_GAIN_SHIFT
