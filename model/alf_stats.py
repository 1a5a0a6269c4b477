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
