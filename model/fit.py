import numpy as np


def saturate(value, bits=16):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def normalize(numerator, denominator):
    shift = 0
    while (numerator << shift) < denominator:
        shift += 1
    return (numerator << (shift + 10)) // denominator, shift


def gain(n):
    if n == 0:
        return 1024, 0, 0, 0
    if n == 1:
        return 0, 0, 1024, 0
    denominator = (n + 1) * (n + 2)
    mantissa_a, shift_a = normalize(2 * (n - 1), denominator)
    mantissa_b, shift_b = normalize(6, denominator)
    return -mantissa_a, shift_a, mantissa_b, shift_b


def encode(mantissa, shift):
    return ((shift & 31) << 12) | (mantissa & 0xFFF)


def log_magnitude(i, q):
    absolute_i = np.abs(i)
    absolute_q = np.abs(q)
    larger = np.maximum(absolute_i, absolute_q)
    smaller = np.minimum(absolute_i, absolute_q)
    magnitude = larger + (smaller >> 2) + (smaller >> 3)
    position = np.zeros_like(magnitude)
    for bit in range(1, 17):
        position += magnitude >= (1 << bit)
    fraction = np.where(position >= 8,
                        magnitude >> np.maximum(position - 8, 0),
                        magnitude << np.maximum(8 - position, 0)) & 0xFF
    return np.where(magnitude == 0, 0, position * 256 + fraction)


def log_byte(m):
    return np.minimum(255, m >> 4)


def dround(product, shift, dither):
    extended = (product << 16) >> shift
    return (extended >> 16) + (((extended & 0xFFFF) + dither) >> 16)


def nearest(product, shift):
    return dround(product, shift, 0x8000)


def step(m, a, b, n, gains, dither_a, dither_b, rounding=dround):
    mantissa_a, shift_a, mantissa_b, shift_b = gains
    error = m * 16 - a * 4 - ((b * n) >> 8)
    error = saturate(error, 18)
    if rounding is dround:
        increment_a = dround(mantissa_a * error, 12 + shift_a, dither_a)
        increment_b = dround(mantissa_b * error, 2 + shift_b, dither_b)
    else:
        increment_a = rounding(mantissa_a * error, 12 + shift_a)
        increment_b = rounding(mantissa_b * error, 2 + shift_b)
    return saturate(a + increment_a), saturate(b + increment_b)
