# ============================================================================
# guard_replay.py
# Frame-size guard against worst-case stream sizes
# ============================================================================
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import Settings, minimum_frame_words  # noqa: E402
from model.bitstream import header_bits  # noqa: E402
from model.ratecontrol import (FALLBACK_BITS, IN_FLIGHT_BITS, MAX_SLICES, PCM_LIMIT_BITS,  # noqa: E402
                               SLICE_END_BITS, SLICE_END_SIZE, ActivityMap,
                               RateController, code_weight)

# ----------------------------------------------------------------------------
# Worst cases of the stream
# ----------------------------------------------------------------------------
# Sizes are counted as the packer's own rule allows: an emulation prevention
# byte needs two zero bytes of its own, so n completed bytes carry at most
# ceil(n / 2) of them. Each byte is charged to the macroblock in which its
# second zero byte ends, and the measured position E(k) may still lack one.
SMALL_BITS = SLICE_END_SIZE - 1
SLICE_END_RAW = SLICE_END_BITS - 8
PENDING_BITS = 8


def escaped_bits(raw):
    completed = (raw + 7) // 8
    return raw + 8 * ((completed + 1) // 2)


KINDS = ('big', 'small', 'fallback')


def make_map(width, height, seed):
    """Region codes from a seed, or the flat map for seed None."""
    regions = ((height + 1) // 2, (width + 1) // 2)
    if seed is None:
        codes = np.zeros(regions, dtype=np.int64)
    else:
        codes = np.random.default_rng(seed).integers(0, 168, regions)
    weights = [code_weight(int(codes[n // width // 2, n % width // 2])) for n in range(width * height)]
    return ActivityMap(codes, sum(weights), width, height, flat=seed is None)


# ----------------------------------------------------------------------------
# Replay
# ----------------------------------------------------------------------------
def replay(settings, kinds, activity, idr_id=0, cuts=()):
    """Guard decisions for a frame whose coded macroblocks take the given kinds,
    with a source pause after each macroblock in cuts.

    Returns one record a macroblock (qp, fallback, reported bits, E(k), pause
    cut, coded without input, slice room) and the worst frame size in bits.
    A small macroblock without slice room is coded in 64 bits or more and
    ends no slice, counted here at the coded limit. A cut is asked only with slice
    room, and one refused by the guard codes the next macroblock at once
    without input.
    """
    count = settings.width_mbs * settings.height_mbs
    header = header_bits(settings.width_mbs, settings.height_mbs, idr_id, settings.frame_qp)
    rc = RateController(settings, header, activity)
    total = header
    records = []
    bounds = []
    extra_ends = 0
    refused = False
    for n in range(count):
        if n >= 2:
            old = records[n - 2]
            rc.update(n - 2, old['bits'], old['qp'], old['fallback'], old['cut'])
        qp = rc.qp(n)
        before = records[n - 3]['position'] if n >= 3 else header
        recent_cuts = sum(record['cut'] for record in records[max(n - 2, 0):n])
        fallback = refused or rc.allowance(n, before, bounds[max(n - 2, 0):n], recent_cuts) < IN_FLIGHT_BITS
        kind = 'fallback' if fallback else kinds[n]
        slice_room = rc.slice_room(extra_ends)
        if kind == 'small' and not rc.grid_end(n) and not slice_room:
            kind = 'big'

        if kind == 'fallback':
            bits = FALLBACK_BITS
            total += FALLBACK_BITS
            position = total
        else:
            bits = {'big': PCM_LIMIT_BITS, 'small': SMALL_BITS}[kind]
            total += escaped_bits(bits)
            position = total - PENDING_BITS

        bounds.append(FALLBACK_BITS if fallback else IN_FLIGHT_BITS)
        record = {'qp': qp, 'fallback': fallback, 'bits': bits, 'position': position, 'cut': False,
                  'no_input': refused, 'room': slice_room}
        records.append(record)
        slice_end = bits < SLICE_END_SIZE or rc.grid_end(n)
        if bits < SLICE_END_SIZE and not rc.grid_end(n):
            extra_ends += 1

        # the model's rule: a pause cut is asked only with slice room, and
        # taken only where A(n + 1) still holds a fallback, else n + 1 goes
        # at once
        refused = False
        if n in cuts and not slice_end and rc.slice_room(extra_ends):
            following = n + 1
            emitted = records[following - 3]['position'] if following >= 3 else header
            room = rc.allowance(following, emitted, bounds[max(following - 2, 0):following],
                                sum(r['cut'] for r in records[max(following - 2, 0):following]) + 1)
            record['cut'] = room >= FALLBACK_BITS
            refused = not record['cut']
            extra_ends += int(record['cut'])
            slice_end = record['cut']
        if slice_end:
            total += SLICE_END_RAW
    return records, total


def scenarios(seed=0, pauses=False):
    """Frame sizes, slice grids and maps near the minimum and around the tail
    reserve. With pauses, every other frame asks for a cut after about a third
    of its macroblocks."""
    rng = np.random.default_rng(seed)
    pause_rng = np.random.default_rng(seed + 1)
    number = 0
    shapes = [(4, 1, 1), (6, 4, 1), (8, 6, 2), (13, 9, 3), (5, 7, 7), (20, 3, 1)]
    for width, height, slice_rows in shapes:
        settings = Settings(width, height, 0, slice_rows, 30, rc_enable=True)
        minimum = minimum_frame_words(settings)
        roomy = width * height * 150
        for extra in (0, 1, 2, 40, 123, 124, 125, 126, 250, 371, 372, 373, 500, 700, 1000, roomy):
            for map_seed in (None, int(rng.integers(1 << 16))):
                settings = Settings(width, height, minimum + extra, slice_rows, 30, rc_enable=True)
                kinds = [KINDS[int(k)] for k in rng.choice(3, size=width * height, p=(0.6, 0.3, 0.1))]
                cuts = set()
                if pauses and number % 2:
                    cuts = {n for n in range(width * height - 1) if pause_rng.random() < 0.35}
                number += 1
                yield settings, kinds, make_map(width, height, map_seed), cuts

    # A picture of small macroblocks past the level's slice limit, with pauses
    # after coded macroblocks on both sides of it.
    width, height = 48, 31
    count = width * height
    settings = Settings(width, height, 0, height, 30, rc_enable=True)
    settings.frame_words = minimum_frame_words(settings) + 4000
    kinds = ['small'] * count
    for n in range(MAX_SLICES - 8, count, 2):
        kinds[n] = 'big'
    cuts = {n for n in range(MAX_SLICES - 8, count - 1, 2)} if pauses else set()
    yield settings, kinds, make_map(width, height, None), cuts


def run(seed=0):
    """Every scenario's worst frame against its size; returns the problems, the
    least margin, and the pause cuts taken and asked for."""
    problems = []
    margin = None
    cases = 0
    taken = 0
    asked = 0
    for settings, kinds, activity, cuts in scenarios(seed, pauses=True):
        records, total = replay(settings, kinds, activity, cuts=cuts)
        taken += sum(record['cut'] for record in records)
        asked += len(cuts)
        spare = 64 * settings.frame_words - total
        margin = spare if margin is None else min(margin, spare)
        cases += 1
        if spare < 0:
            problems.append('%dx%d, %d rows, %d words: worst frame %d bits over'
                            % (settings.width_mbs, settings.height_mbs, settings.slice_rows,
                               settings.frame_words, -spare))
    return problems, cases, margin, taken, asked


if __name__ == '__main__':
    found, total_cases, least, cut_count, asked_count = run()
    for problem in found:
        print(problem)
    print('%d frames, %d over size, least margin %d bits, %d of %d pause cuts taken'
          % (total_cases, len(found), least, cut_count, asked_count))
    sys.exit(1 if found else 0)
