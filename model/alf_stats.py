"""Synthetic CTU statistics: correlations of a signal through known filters, in block floating point."""

import numpy as np

from alf_model import (LUMA_CLASSES, LUMA_TAPS, CHROMA_TAPS, ClassStats, CtuStats)

MANTISSA_MAX = (1 << 19) - 1


def to_block_float(R, y):
    """Mantissas and the smallest exponent that fits every term in 20 bits."""
    peak = max(np.abs(R).max(), np.abs(y).max())
    for exponent in range(16):
        scale = float(1 << exponent)
        if np.rint(peak / scale) <= MANTISSA_MAX:
            Rm = np.rint(R / scale).astype(np.int64)
            ym = np.rint(y / scale).astype(np.int64)
            return Rm, ym, exponent
    raise ValueError("statistics too large for a 4-bit exponent")


def class_stats(rng, target, level, noise=0.3, samples=192):
    """Statistics of one class whose error signal is the taps filtered by target (units of 1/128).

    level sets the sample amplitude as a power of two, which moves the class exponent:
    about 2 * level - 10 for 192 samples.
    """
    taps = len(target)
    mix = np.eye(taps) + 0.35 * rng.standard_normal((taps, taps))
    amplitude = 2.0 ** level
    x = rng.standard_normal((samples, taps)) @ mix * amplitude
    d = x @ (np.asarray(target, dtype=float) / 128.0)
    d += noise * amplitude * rng.standard_normal(samples)
    R = x.T @ x
    y = x.T @ d
    Rm, ym, exponent = to_block_float(R, y)
    return ClassStats(Rm.tolist(), ym.tolist(), exponent)


def ctu_stats(rng, luma_targets, cb_target, cr_target, levels=None, noise=0.3):
    """A whole CTU: 25 luma targets of 13 taps, Cb and Cr targets of 7."""
    if levels is None:
        levels = list(rng.uniform(3.5, 11.5, LUMA_CLASSES)) + list(rng.uniform(8.5, 11.5, 2))
    classes = []
    for c in range(LUMA_CLASSES):
        assert len(luma_targets[c]) == LUMA_TAPS
        classes.append(class_stats(rng, luma_targets[c], levels[c], noise))
    for m, target in enumerate((cb_target, cr_target)):
        assert len(target) == CHROMA_TAPS
        classes.append(class_stats(rng, target, levels[LUMA_CLASSES + m], noise))
    return CtuStats(classes)


def random_filter(rng, taps, spread=40, extremes=False):
    coeffs = rng.integers(-spread, spread + 1, taps)
    if extremes:
        coeffs[rng.integers(taps)] = -128
        coeffs[rng.integers(taps)] = 127
    return [int(v) for v in coeffs]


def nudge(rng, coeffs, amount=3):
    return [int(np.clip(v + rng.integers(-amount, amount + 1), -128, 127)) for v in coeffs]


def booth_digits(coefficient):
    """Radix-4 Booth digits (-2 to 2) of a signed 8-bit coefficient, lowest first."""
    bits = (coefficient & 0xFF) << 1
    digits = []
    for k in range(4):
        window = bits >> (2 * k) & 0b111
        digits.append((window & 1) + (window >> 1 & 1) - 2 * (window >> 2))
    return digits


def covering_filters(rng, taps, count=1, extremes=True):
    """count random filters whose coefficients, taken together, put every nonzero digit at every
    position (the lowest digit is never +2). With extremes each filter has one tap at -128 and
    another at 127."""
    wanted = {(k, d) for k in range(4) for d in (-2, -1, 1, 2)} - {(0, 2)}
    while True:
        filters = []
        for _ in range(count):
            coeffs = [int(v) for v in rng.integers(-128, 128, taps)]
            if extremes:
                low, high = rng.choice(taps, 2, replace=False)
                coeffs[low] = -128
                coeffs[high] = 127
            filters.append(coeffs)
        seen = {(k, d) for coeffs in filters for c in coeffs for k, d in enumerate(booth_digits(c))}
        if wanted <= seen:
            return filters


def sparse_ctu_stats(rng, active, noise=0.3):
    """A CTU whose classes are all zero except those in active, a dict of class: (target, level)."""
    classes = []
    for index in range(LUMA_CLASSES + 2):
        taps = LUMA_TAPS if index < LUMA_CLASSES else CHROMA_TAPS
        if index in active:
            target, level = active[index]
            classes.append(class_stats(rng, target, level, noise))
        else:
            zero = np.zeros((taps, taps), dtype=np.int64)
            classes.append(ClassStats(zero.tolist(), [0] * taps, int(rng.integers(0, 16))))
    return CtuStats(classes)
