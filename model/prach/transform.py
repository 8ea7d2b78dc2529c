from functools import lru_cache

import numpy as np

WIDTH = 17
TWIDDLE_ONE = 1 << 15
TWIDDLE_HALF = 1 << 14


def saturate(value, bits=WIDTH):
    top = (1 << (bits - 1)) - 1
    return np.clip(value, -top - 1, top)


def butterfly_round(value, scale):
    if scale:
        value = (value + 1) >> 1
    return saturate(value)


def levels(n):
    if n == 2048:
        return 11
    if n == 1024:
        return 10
    count = int(np.log2(n))
    if 1 << count != n or count % 2:
        raise ValueError(f"transform size {n} is not a power of four or 2048")
    return count


def scale_bits(mask, n):
    count = levels(n)
    if mask < 0 or mask >> count:
        raise ValueError(f"scale mask {mask:#x} has bits beyond {count} levels")
    return [(mask >> level) & 1 for level in range(count)]


def bitrev(index, bits):
    index = np.asarray(index, dtype=np.int64)
    result = np.zeros_like(index)
    for bit in range(bits):
        result |= ((index >> bit) & 1) << (bits - 1 - bit)
    return result


def output_positions(n):
    """Position of X[k] in the transform output order, for k = 0 .. n-1."""
    return bitrev(np.arange(n), levels(n))


def twiddles(length, count, inverse):
    angle = 2 * np.pi * np.arange(count) / length
    if not inverse:
        angle = -angle
    real = np.round(TWIDDLE_ONE * np.cos(angle)).astype(np.int64)
    imag = np.round(TWIDDLE_ONE * np.sin(angle)).astype(np.int64)
    return real, imag


def twiddle_product(re, im, w_re, w_im):
    product_re = re * w_re - im * w_im
    product_im = re * w_im + im * w_re
    return (saturate((product_re + TWIDDLE_HALF) >> 15),
            saturate((product_im + TWIDDLE_HALF) >> 15))


def read_only(*arrays):
    for array in arrays:
        array.setflags(write=False)
    return arrays


@lru_cache(maxsize=None)
def output_order(n):
    return read_only(output_positions(n))[0]


def rotate(z, w):
    """Twiddle product of complex128 integers z, rounded and saturated in place.

    w holds the twiddles divided by 2^15. Every product and sum is an integer below 2^34
    scaled by a power of two, which complex128 holds exactly, so floor(z w + 1/2) equals
    the (p + 2^14) >> 15 of the hardware.
    """
    z *= w
    parts = z.view(np.float64)
    parts += 0.5
    np.floor(parts, out=parts)
    top = (1 << (WIDTH - 1)) - 1
    np.clip(parts, -top - 1, top, out=parts)
    return z


class Fixed:
    def round(self, value, scale):
        # value is always a fresh sum, so it is rounded and saturated in place
        if scale:
            value += 1
            value >>= 1
        top = (1 << (WIDTH - 1)) - 1
        return np.clip(value, -top - 1, top, out=value)

    def column(self, length, index, inverse):
        real, imag = twiddles(length, length, inverse)
        return read_only(((real[index] + 1j * imag[index]) / TWIDDLE_ONE)[..., None])[0]

    def product_into(self, re, im, w):
        z = np.empty(re.shape, dtype=np.complex128)
        z.real = re
        z.imag = im
        rotate(z, w)
        re[...] = z.real
        im[...] = z.imag


class Exact:
    def round(self, value, scale):
        if scale:
            value *= 0.5
        return value

    def column(self, length, index, inverse):
        angle = 2 * np.pi * np.arange(length) / length
        if not inverse:
            angle = -angle
        return read_only(np.cos(angle)[index][..., None], np.sin(angle)[index][..., None])

    def product_into(self, re, im, w):
        w_re, w_im = w
        re[...], im[...] = re * w_re - im * w_im, re * w_im + im * w_re


FIXED = Fixed()
EXACT = Exact()


@lru_cache(maxsize=None)
def rotations(arithmetic, length, count, multiple, inverse):
    """Twiddles w_L(n multiple) for n = 1 .. count - 1, as a column over the frames."""
    return arithmetic.column(length, multiple * np.arange(1, count), inverse)


@lru_cache(maxsize=None)
def quarter_rotations(arithmetic, length, inverse):
    """Twiddles (3, L/4 - 1, 1) of the quarters q = 1, 2, 3, which take e_q = 2, 1, 3."""
    quarter = length // 4
    index = np.array([2, 1, 3])[:, None] * np.arange(1, quarter)
    return arithmetic.column(length, index, inverse)


def _butterfly(u_re, u_im, v_re, v_im, scale, arithmetic):
    return (arithmetic.round(u_re + v_re, scale), arithmetic.round(u_im + v_im, scale),
            arithmetic.round(u_re - v_re, scale), arithmetic.round(u_im - v_im, scale))


def _butterfly_into(pairs, scale, arithmetic):
    for u, v, total, difference in pairs:
        arithmetic.round(np.add(u, v, out=total), scale)
        arithmetic.round(np.subtract(u, v, out=difference), scale)


def _radix4_pass(re, im, length, scale_first, scale_second, inverse, arithmetic):
    frames = re.shape[-1]
    quarter = length // 4
    shape = (-1, 2, 2, quarter, frames)
    re = re.reshape(shape)
    im = im.reshape(shape)

    # bf2i
    top_re, top_im, bottom_re, bottom_im = _butterfly(
        re[:, 0], im[:, 0], re[:, 1], im[:, 1], scale_first, arithmetic)

    # bf2ii, the second half rotated by -j (forward) or +j (inverse) through the choice of
    # sum and difference
    out_re = np.empty(top_re.shape[:1] + (4, quarter, frames), dtype=top_re.dtype)
    out_im = np.empty(out_re.shape, dtype=top_re.dtype)
    _butterfly_into(((top_re[:, 0], top_re[:, 1], out_re[:, 0], out_re[:, 1]),
                     (top_im[:, 0], top_im[:, 1], out_im[:, 0], out_im[:, 1])),
                    scale_second, arithmetic)
    if inverse:
        rotated = ((bottom_re[:, 0], bottom_im[:, 1], out_re[:, 3], out_re[:, 2]),
                   (bottom_im[:, 0], bottom_re[:, 1], out_im[:, 2], out_im[:, 3]))
    else:
        rotated = ((bottom_re[:, 0], bottom_im[:, 1], out_re[:, 2], out_re[:, 3]),
                   (bottom_im[:, 0], bottom_re[:, 1], out_im[:, 3], out_im[:, 2]))
    _butterfly_into(rotated, scale_second, arithmetic)

    # twiddles w_L(n e_q) with e_q = 0, 2, 1, 3
    if length > 4:
        arithmetic.product_into(out_re[:, 1:, 1:], out_im[:, 1:, 1:],
                                quarter_rotations(arithmetic, length, inverse))

    return out_re.reshape(-1, frames), out_im.reshape(-1, frames)


def _columns(re, im, scale, inverse, arithmetic):
    """Transform of every column of (N, frames) arrays, output rows in natural order."""
    n = re.shape[0]
    bits = scale_bits(scale, n)
    level = 0

    # radix-2 stage of the 2048-point transform
    if n == 2048:
        half = n // 2
        top_re, top_im, bottom_re, bottom_im = _butterfly(
            re[:half], im[:half], re[half:], im[half:], bits[0], arithmetic)
        arithmetic.product_into(bottom_re[1:], bottom_im[1:],
                                rotations(arithmetic, n, half, 1, inverse))
        re = np.concatenate([top_re, bottom_re])
        im = np.concatenate([top_im, bottom_im])
        level = 1

    length = 1024 if n == 2048 else n
    while length >= 4:
        re, im = _radix4_pass(re, im, length, bits[level], bits[level + 1], inverse, arithmetic)
        level += 2
        length //= 4

    order = output_order(n)
    return re[order], im[order]


def _transform(re, im, scale, inverse, arithmetic):
    # frames go on the last axis, so every butterfly reads long contiguous rows
    lead = re.shape[:-1]
    n = re.shape[-1]
    re, im = _columns(np.ascontiguousarray(re.reshape(-1, n).T),
                      np.ascontiguousarray(im.reshape(-1, n).T), scale, inverse, arithmetic)
    return re.T.reshape(lead + (n,)), im.T.reshape(lead + (n,))


def check_width(*parts):
    top = (1 << (WIDTH - 1)) - 1
    for part in parts:
        if part.size and (part.min() < -top - 1 or part.max() > top):
            raise ValueError("transform input exceeds 17 bits")


def fixed_columns(re, im, scale, inverse=False):
    """Bit-exact transform of the columns of (N, frames) integer arrays, as int32.

    Butterfly values stay within 18 bits, so they are held in int32 to halve the memory
    traffic.
    """
    if re.shape != im.shape:
        raise ValueError("real and imaginary parts differ in shape")
    check_width(re, im)
    return _columns(np.ascontiguousarray(re, dtype=np.int32),
                    np.ascontiguousarray(im, dtype=np.int32), scale, inverse, FIXED)


def fixed_transform(re, im, scale, inverse=False):
    """Bit-exact transform of frames (..., N) of integers, output in natural order."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    if re.shape != im.shape:
        raise ValueError("real and imaginary parts differ in shape")
    check_width(re, im)
    out_re, out_im = _transform(re.astype(np.int32), im.astype(np.int32), scale, inverse, FIXED)
    return out_re.astype(np.int64, order="C"), out_im.astype(np.int64, order="C")


def exact_transform(x, scale, inverse=False):
    x = np.asarray(x, dtype=np.complex128)
    re, im = _transform(x.real.copy(), x.imag.copy(), scale, inverse, EXACT)
    return re + 1j * im


def scale_factor(scale, n):
    return 2.0 ** -sum(scale_bits(scale, n))


def float_transform(x, scale, inverse=False):
    x = np.asarray(x, dtype=np.complex128)
    n = x.shape[-1]
    gain = scale_factor(scale, n)
    if inverse:
        return np.fft.ifft(x, axis=-1) * (n * gain)
    return np.fft.fft(x, axis=-1) * gain
