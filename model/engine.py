"""Transform engine arithmetic: radix-2 DIF stages, twiddle table, bit-reversed output."""

import math

import numpy as np

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def saturate(value):
    """sat16, for ints and integer arrays."""
    if isinstance(value, np.ndarray):
        return np.clip(value, SAMPLE_MIN, SAMPLE_MAX)
    return min(max(value, SAMPLE_MIN), SAMPLE_MAX)


def round_half_even(value, shift):
    """rhe(value / 2^shift), exact for ints and integer arrays."""
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def twiddle(n, length=64):
    """Forward twiddle W_length^n as (wr, wi), 16-bit."""
    angle = 2 * math.pi * n / length
    real = round(32768 * math.cos(angle))
    imag = round(-32768 * math.sin(angle))
    return saturate(real), saturate(imag)


def twiddle_table(length=64):
    """ROM contents: W_length^n for n = 0 to length/2 - 1. Entry 0 is never used (exact 1)."""
    return [twiddle(n, length) for n in range(length // 2)]


def butterfly_stage(real, imag, size, inverse):
    """One DIF stage on blocks of `size` samples along the last axis, output in stream order."""
    half = size // 2
    shape = real.shape
    real = real.reshape(shape[:-1] + (-1, 2, half))
    imag = imag.reshape(shape[:-1] + (-1, 2, half))
    x0r, x1r = real[..., 0, :], real[..., 1, :]
    x0i, x1i = imag[..., 0, :], imag[..., 1, :]

    # sum half
    sum_real = round_half_even(x0r + x1r, 1)
    sum_imag = round_half_even(x0i + x1i, 1)

    # difference half, twiddled
    diff_real = x0r - x1r
    diff_imag = x0i - x1i
    table = np.array(twiddle_table(size), dtype=np.int64)
    wr, wi = table[:, 0], table[:, 1]
    if inverse:
        product_real = diff_real * wr + diff_imag * wi
        product_imag = diff_imag * wr - diff_real * wi
    else:
        product_real = diff_real * wr - diff_imag * wi
        product_imag = diff_real * wi + diff_imag * wr
    out_real = saturate(round_half_even(product_real, 16))
    out_imag = saturate(round_half_even(product_imag, 16))

    # n = 0 bypasses the multiply; 32767 - (-32768) halves to 32768 and saturates
    out_real[..., 0] = saturate(round_half_even(diff_real[..., 0], 1))
    out_imag[..., 0] = saturate(round_half_even(diff_imag[..., 0], 1))

    real = np.stack([sum_real, out_real], axis=-2).reshape(shape)
    imag = np.stack([sum_imag, out_imag], axis=-2).reshape(shape)
    return real, imag


def transform(real, imag, inverse=False):
    """64- or 32-point transform along the last axis.

    Input in natural order, output in stream (bit-reversed) order: output o is bin
    bitrev(o). The result is scaled by 1/N.
    """
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    length = real.shape[-1]
    assert length in (32, 64)
    size = length
    while size >= 2:
        real, imag = butterfly_stage(real, imag, size, inverse)
        size //= 2
    return real, imag


def natural_order(real, imag):
    """Reorder stream-order outputs to bin order along the last axis."""
    length = real.shape[-1]
    bits = length.bit_length() - 1
    order = [bitrev(bin_index, bits) for bin_index in range(length)]
    return real[..., order], imag[..., order]
