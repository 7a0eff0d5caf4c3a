# ============================================================================
# ratecontrol.py
# Pre-analysis codes, bit model and frame-size guard
# ============================================================================
from dataclasses import dataclass

import numpy as np

# A coded macroblock of 5,248 bits touches at most 656 stream bytes, and
# emulation prevention adds at most one byte for every two of them.
IN_FLIGHT_BITS = 7872
FALLBACK_BITS = 72
SLICE_END_BITS = 116
HEADER_BITS_MAX = 256
TAIL_RESERVE_BITS = 3 * IN_FLIGHT_BITS + SLICE_END_BITS
PRIOR_SHIFT = 5
SLICE_END_SIZE = 64
PCM_LIMIT_BITS = 5248
PCM_REPORTED_BITS = 9 + 7 + 5120

# Slices a picture of level 5.2 at 60 frames a second (2,073,600 / 60 / 24)
MAX_SLICES = 1440

# A macroblock ends its slice when the last beat of the next one is not in
# this many cycles after its own, no beat is being refused at the input and
# the picture has slice room, provided that the guard can hold the slice end.
PAUSE_CUT_CYCLES = 546

QP_SCALE = [65536, 58386, 52016, 46341, 41285, 36781]


# ----------------------------------------------------------------------------
# Pre-analysis
# ----------------------------------------------------------------------------
@dataclass
class ActivityMap:
    codes: np.ndarray
    total_weight: int
    width_mbs: int
    height_mbs: int
    flat: bool = False

    def fits(self, width_mbs, height_mbs):
        return (self.width_mbs, self.height_mbs) == (width_mbs, height_mbs)


def activity_sums(luma):
    """Activity sum of every 32x32 region, scaled to a full region at the edges."""
    samples = np.asarray(luma, dtype=np.int64)
    height, width = samples.shape
    gradient = np.zeros_like(samples)
    gradient[:, 1:] += np.abs(samples[:, 1:] - samples[:, :-1])
    gradient[1:, :] += np.abs(samples[1:, :] - samples[:-1, :])
    rows = (height + 31) // 32
    columns = (width + 31) // 32
    padded = np.zeros((rows * 32, columns * 32), dtype=np.int64)
    padded[:height, :width] = gradient
    sums = padded.reshape(rows, 32, columns, 32).sum(axis=(1, 3))
    if width % 32:
        sums[:, -1] <<= 1
    if height % 32:
        sums[-1, :] <<= 1
    return sums


def activity_code(total):
    total = int(total)
    if total == 0:
        return 0
    exponent = total.bit_length() - 1
    return 8 * exponent + (((total << 3) >> exponent) & 7)


def code_weight(code):
    return (16 + (code & 15)) << (code >> 4)


def region_codes(luma):
    sums = activity_sums(luma)
    return np.vectorize(activity_code, otypes=[np.int64])(sums)


def total_weight(codes, width_mbs, height_mbs):
    weights = np.vectorize(code_weight, otypes=[np.int64])(np.asarray(codes))
    per_mb = np.repeat(np.repeat(weights, 2, axis=0), 2, axis=1)[:height_mbs, :width_mbs]
    return int(per_mb.sum())


def flat_map(width_mbs, height_mbs):
    codes = np.zeros(((height_mbs + 1) // 2, (width_mbs + 1) // 2), dtype=np.int64)
    return ActivityMap(codes, 16 * width_mbs * height_mbs, width_mbs, height_mbs, flat=True)


# ----------------------------------------------------------------------------
# Rate controller
# ----------------------------------------------------------------------------
def log64(value):
    """Piecewise-linear log2 in units of 1/64, for value >= 1."""
    value = max(int(value), 1)
    exponent = value.bit_length() - 1
    return 64 * exponent + (((value << 6) >> exponent) & 63)


def scaled_weight(weight, qp):
    return (weight * QP_SCALE[qp % 6]) >> (qp // 6)


def slice_groups(height_mbs, slice_rows):
    return -(-height_mbs // slice_rows)


def minimum_frame_words(width_mbs, height_mbs, slice_rows):
    total = HEADER_BITS_MAX + FALLBACK_BITS * width_mbs * height_mbs \
        + SLICE_END_BITS * slice_groups(height_mbs, slice_rows)
    return -(-total // 64)


class RateController:
    """QP of each macroblock from the bit model, updated two macroblocks late."""

    def __init__(self, settings, header_bits, activity):
        self.settings = settings
        width = settings.width_mbs
        height = settings.height_mbs
        self.count = width * height
        self.groups = slice_groups(height, settings.slice_rows)
        self.grid = settings.slice_rows * width
        codes = np.asarray(activity.codes)
        self.weights = [code_weight(int(codes[n // width // 2, n % width // 2]))
                        for n in range(self.count)]

        budget = 64 * settings.frame_words
        pool = budget - header_bits - TAIL_RESERVE_BITS - SLICE_END_BITS * self.groups
        self.budget = budget
        self.excess = pool - FALLBACK_BITS * self.count
        self.sum_bits = max(pool, 32) >> PRIOR_SHIFT
        self.sum_scaled = max(scaled_weight(activity.total_weight >> PRIOR_SHIFT,
                                            settings.frame_qp), 1)
        self.weight_left = activity.total_weight

    def grid_end(self, n):
        return (n + 1) % self.grid == 0 or n == self.count - 1

    def slice_room(self, extra_ends):
        """Whether one more slice end off the grid keeps the picture within the
        level's slice count, extra_ends being those taken so far."""
        return extra_ends + 1 + self.groups <= MAX_SLICES

    def ends_left(self, n):
        """Grid slice ends at or after macroblock n - 2."""
        return self.groups - max(n - 2, 0) // self.grid

    def qp(self, n):
        s = self.settings
        if not s.rc_enable:
            return s.frame_qp
        weight = self.weights[n]
        assert self.weight_left >= weight, "map of another picture size"
        target = FALLBACK_BITS + (max(self.excess, 0) * weight) // self.weight_left
        lq = log64(self.sum_bits) + log64(weight) + 1024 - log64(self.sum_scaled) - log64(target)
        return min(s.qp_max, max(s.qp_min, (6 * lq + 32) >> 6))

    def update(self, n, bits, qp, fallback, cut=False):
        early = (bits < SLICE_END_SIZE and not self.grid_end(n)) or cut
        self.excess -= bits - FALLBACK_BITS + (SLICE_END_BITS if early else 0)
        self.weight_left -= self.weights[n]
        if not fallback:
            self.sum_bits += bits
            self.sum_scaled += scaled_weight(self.weights[n], qp)

    def allowance(self, n, emitted_before, in_flight, cuts=0):
        """A(n): emitted_before is E(n - 3), in_flight the bounds of n - 2 and
        n - 1, cuts the pause slice ends after n - 2 and n - 1."""
        # One slice end bound stands for what can follow E(n - 3) before
        # n - 2 starts: that slice end, or an emulation prevention byte
        # still waiting for its next byte.
        return (self.budget - emitted_before - SLICE_END_BITS - sum(in_flight)
                - FALLBACK_BITS * (self.count - 1 - n) - SLICE_END_BITS * self.ends_left(n)
                - SLICE_END_BITS * cuts)


def pause_cuts(pauses):
    """Macroblocks that a pause schedule {n: cycles from the last beat of n to
    that of n + 1} asks to end their slice."""
    for number, cycles in pauses.items():
        assert abs(cycles - PAUSE_CUT_CYCLES) > 2, \
            f"pause of {cycles} cycles after macroblock {number} is too close to the cut"
    return {number for number, cycles in pauses.items() if cycles > PAUSE_CUT_CYCLES}
