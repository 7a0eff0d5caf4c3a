#!/usr/bin/env python3
# ============================================================================
# chroma_vectors.py
# Chroma path vectors from the reference model's frame trace
# ============================================================================
"""Encodes the stage 1 test pictures with the reference model, then a run of
synthetic macroblocks with random neighbours, availability, QP and content,
and writes for each macroblock what the chroma path receives and what it
must produce. One hex word of 64 bits a line, STRIDE words a macroblock:

    0        qp, fallback, no_input, availability, I_PCM, lambda, chroma mode
             and coded block pattern
    1        top_total_coeff (20) and top_left_sample (20)
    2-4      top_row (160)
    5-68     input bank words 64 to 127
    69-132   coefficient bank words 64 to 127
    133-222  18 count requests of five words: DC flag and nC, then 256 levels
    223-225  bottom_row (160)
    226      bottom_total_coeff (20)
    227-290  I_PCM samples in input bank order, for I_PCM macroblocks
"""
import argparse
import random
import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np

root = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(root))
sys.path.insert(0, str(root / 'tests' / 'unit' / 'stage1'))

from model import Settings, encode_frame, mb_beats, pictures  # noqa: E402
from model import macroblock  # noqa: E402
from model.tables import LAMBDA  # noqa: E402
from model_vectors import CASES, bank_words, counts  # noqa: E402

STRIDE = 291


def pack(values, width):
    total = 0
    for i, value in enumerate(values):
        total |= (int(value) & ((1 << width) - 1)) << (width * i)
    return total


def split(value, words):
    return [(value >> (64 * w)) & ((1 << 64) - 1) for w in range(words)]


def n_c(left, top):
    if left is not None and top is not None:
        return (left + top + 1) >> 1
    if left is not None:
        return left
    if top is not None:
        return top
    return 0


def case_vectors(name, width, height, options, extra):
    seed = extra.get('seed', 1)
    luma, cb, cr = pictures.GENERATORS[name](width, height, seed=seed)
    settings = Settings(width_mbs=width, height_mbs=height, **options)
    result = encode_frame(luma, cb, cr, settings, None, 0, present_mbs=extra.get('present'))
    trace = result.trace
    planes = result.recon[1:]

    slice_of = []
    number = -1
    for record in trace:
        if record.slice_first:
            number += 1
        slice_of.append(number)

    def available(n, dx, dy):
        x, y = trace[n].mb_x + dx, trace[n].mb_y + dy
        if 0 <= x < width and 0 <= y < height:
            index = y * width + x
            return index < n and slice_of[index] == slice_of[n]
        return False

    lines = []
    for n, record in enumerate(trace):
        x0, y0 = 8 * record.mb_x, 16 * record.mb_y
        left_ok = available(n, -1, 0)
        top_ok = available(n, 0, -1)
        corner_ok = available(n, -1, -1)
        pcm = record.kind == 'IPCM'
        cbp = 0 if pcm else record.cbp >> 4
        command = (record.qp | (int(record.fallback) << 6) | (int(record.no_input) << 7)
                   | (int(left_ok) << 8) | (int(top_ok) << 9) | (int(corner_ok) << 10) | (int(pcm) << 11)
                   | (LAMBDA[record.qp] << 16) | ((0 if pcm else record.chroma_mode) << 32) | (cbp << 34))

        # neighbours as the line memory holds them
        top_counts = [[0, 0], [0, 0]]
        top_row = [0] * 16
        top_left = [0, 0]
        if record.mb_y > 0:
            above = counts(trace[n - width])[1]
            top_counts = [[above[c][6], above[c][7]] for c in range(2)]
            top_row = [int(v) for c in range(2) for v in planes[c][y0 - 1, x0:x0 + 8]]
            if record.mb_x > 0:
                top_left = [int(planes[c][y0 - 1, x0 - 1]) for c in range(2)]
        block = [0] * STRIDE
        block[0] = command
        block[1] = pack(top_counts[0] + top_counts[1], 5) | (pack(top_left, 10) << 20)
        block[2:5] = split(pack(top_row, 10), 3)

        beats = [0] * 128 if record.no_input else mb_beats(luma, cb, cr, record.mb_x, record.mb_y)
        block[5:69] = beats[64:128]

        if not pcm:
            block[69:133] = bank_words(record)[64:128]
            own = counts(record)[1]
            left = counts(trace[n - 1])[1] if left_ok else None
            above = counts(trace[n - width])[1] if top_ok else None
            requests = []
            for c in range(2):
                requests.append((1, 0, list(record.levels['chroma_dc'][c]) + [0] * 8))
            for c in range(2):
                for b in range(8):
                    bx, by = b & 1, b >> 1
                    if bx:
                        count_a = own[c][b - 1]
                    else:
                        count_a = left[c][2 * by + 1] if left is not None else None
                    if by:
                        count_b = own[c][b - 2]
                    else:
                        count_b = above[c][6 + bx] if above is not None else None
                    levels = [0] + list(record.levels['chroma_ac'][c][b])
                    requests.append((0, n_c(count_a, count_b), levels))
            for r, (dc, nc, levels) in enumerate(requests):
                base = 133 + 5 * r
                block[base] = dc | ((nc & 0x3F) << 8)
                block[base + 1:base + 5] = split(pack(levels, 16), 4)
            block[226] = pack([own[c][6 + x] for c in range(2) for x in range(2)], 5)
        else:
            block[226] = pack([16] * 4, 5)

        bottom = [int(v) for c in range(2) for v in planes[c][y0 + 15, x0:x0 + 8]]
        block[223:226] = split(pack(bottom, 10), 3)
        if pcm:
            for c in range(2):
                for r in range(16):
                    for half in range(2):
                        samples = planes[c][y0 + r, x0 + 4 * half:x0 + 4 * half + 4]
                        block[227 + 32 * c + 2 * r + half] = pack(samples, 16)
        lines.extend(block)
    return lines, trace


def synthetic_vectors(count, seed):
    """Macroblocks in a row of their own: each one's left neighbour is the
    edge that the path rebuilt for the one before, so the run is coded in
    order. The top row, corner and top counts are random port values. The
    last macroblock has the largest chroma DC levels: QP 0, a residual of
    1023 in every Cb sample and -1023 in every Cr sample."""
    rng = random.Random(seed)
    lines = []
    left_edge = [[512] * 16, [512] * 16]
    left_counts = [[0] * 8, [0] * 8]
    for n in range(count + 1):
        style = rng.choice(['noise', 'flat', 'ramp', 'ramp', 'extreme', 'blocks', 'rows', 'rows'])
        qp = rng.choice([0, 0, 3, 10, 17, 24, 29, 30, 36, 42, 47, 51, rng.randrange(52)])
        fallback = rng.random() < 0.06
        no_input = fallback and rng.random() < 0.5
        pcm = not fallback and rng.random() < 0.06
        left_ok = n > 0 and rng.random() < 0.8
        top_ok = rng.random() < 0.8
        corner_ok = left_ok and top_ok and rng.random() < 0.85

        # top rows of 0 and 1023 predict every mode
        saturated = n == count
        if saturated:
            style, qp = 'saturated', 0
            fallback, no_input, pcm = False, False, False
            left_ok, top_ok, corner_ok = False, True, False
            component = 0

        def picture():
            nonlocal component
            if style == 'saturated':
                top, value = (0, 1023) if component == 0 else (1023, 0)
                component += 1
                return np.array([[top] * 8] + [[value] * 8 for _ in range(16)])
            if style == 'noise':
                return np.array([[rng.randrange(1024) for _ in range(8)] for _ in range(17)])
            if style == 'flat':
                value = rng.randrange(1024)
                return np.array([[min(1023, max(0, value + rng.randrange(-2, 3))) for _ in range(8)]
                                 for _ in range(17)])
            if style == 'extreme':
                return np.array([[rng.choice([0, 1023]) for _ in range(8)] for _ in range(17)])
            if style == 'rows':
                values = left_edge[0] if rng.random() < 0.5 else [rng.randrange(1024) for _ in range(16)]
                return np.array([[rng.randrange(1024) for _ in range(8)]]
                                + [[min(1023, max(0, values[y] + rng.randrange(-3, 4))) for _ in range(8)]
                                   for y in range(16)])
            if style == 'blocks':
                values = [rng.randrange(1024) for _ in range(16)]
                return np.array([[values[4 * (y // 5) + x // 2] for x in range(8)] for y in range(17)])
            base = rng.randrange(1024)
            gx, gy = rng.uniform(-70, 70), rng.uniform(-40, 40)
            return np.array([[int(min(1023, max(0, base + gx * x + gy * y + rng.uniform(-6, 6))))
                              for x in range(8)] for y in range(17)])

        originals, tops, corners = [], [], []
        for c in range(2):
            area = picture()
            originals.append(np.full((16, 8), 512) if no_input else area[1:, :])
            tops.append([int(v) for v in area[0, :]])
            corners.append(rng.randrange(1024))
        refs = [(tops[c] if top_ok else None, left_edge[c] if left_ok else None,
                 corners[c] if corner_ok else None) for c in range(2)]
        near = SimpleNamespace(top=True if top_ok else None, left=True if left_ok else None,
                               top_left=True if corner_ok else None)
        mode = macroblock.chroma_mode_decision(originals, refs, near, qp, fallback)
        coded = [macroblock.code_chroma(originals[c], refs[c], mode, qp, fallback) for c in range(2)]
        dc = [coded[c][1] for c in range(2)]
        ac = [coded[c][2] for c in range(2)]
        ac_any = any(v for c in range(2) for block in ac[c] for v in block)
        dc_any = any(v for c in range(2) for v in dc[c])
        cbp = 2 if ac_any else (1 if dc_any else 0)
        own = [[sum(1 for v in block if v) if cbp == 2 else 0 for block in ac[c]] for c in range(2)]
        top_counts = [[rng.randrange(17), rng.randrange(17)] for _ in range(2)]

        command = (qp | (int(fallback) << 6) | (int(no_input) << 7) | (int(left_ok) << 8) | (int(top_ok) << 9)
                   | (int(corner_ok) << 10) | (int(pcm) << 11) | (LAMBDA[qp] << 16)
                   | ((0 if pcm else mode) << 32) | ((0 if pcm else cbp) << 34))
        block = [0] * STRIDE
        block[0] = command
        block[1] = pack(top_counts[0] + top_counts[1], 5) | (pack(corners, 10) << 20)
        block[2:5] = split(pack(tops[0] + tops[1], 10), 3)
        samples = [int(v) for c in range(2) for v in np.asarray(originals[c]).ravel()]
        block[5:69] = [pack(samples[4 * w:4 * w + 4], 16) for w in range(64)]

        levels_dc = [list(dc[c]) + [0] * 8 for c in range(2)]
        words = []
        for c in range(2):
            words += [pack(levels_dc[c][4 * k:4 * k + 4], 16) for k in range(2)]
        stream = [v for c in range(2) for b in range(8) for v in ac[c][b]]
        words += [pack(stream[4 * w:4 * w + 4], 16) for w in range(60)]
        block[69:133] = words
        requests = [(1, 0, levels_dc[c]) for c in range(2)]
        for c in range(2):
            for b in range(8):
                bx, by = b & 1, b >> 1
                count_a = own[c][b - 1] if bx else (left_counts[c][b + 1] if left_ok else None)
                count_b = own[c][b - 2] if by else (top_counts[c][bx] if top_ok else None)
                requests.append((0, n_c(count_a, count_b), [0] + list(ac[c][b])))
        for r, (is_dc, nc, levels) in enumerate(requests):
            base = 133 + 5 * r
            block[base] = is_dc | ((nc & 0x3F) << 8)
            block[base + 1:base + 5] = split(pack(levels, 16), 4)

        if pcm:
            recon = [np.where(np.asarray(originals[c]) == 0, 1, np.asarray(originals[c])) for c in range(2)]
            for c in range(2):
                for r in range(16):
                    for half in range(2):
                        block[227 + 32 * c + 2 * r + half] = pack(recon[c][r, 4 * half:4 * half + 4], 16)
            block[226] = pack([16] * 4, 5)
            left_counts = [[16] * 8, [16] * 8]
        else:
            recon = [coded[c][0] for c in range(2)]
            block[226] = pack([own[c][6 + x] for c in range(2) for x in range(2)], 5)
            left_counts = own
        block[223:226] = split(pack([int(v) for c in range(2) for v in recon[c][15, :]], 10), 3)
        left_edge = [[int(v) for v in recon[c][:, 7]] for c in range(2)]
        lines.extend(block)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('output')
    parser.add_argument('--synthetic', type=int, default=230, help='synthetic macroblocks after the pictures')
    args = parser.parse_args()

    words = []
    for name, width, height, options, extra in CASES:
        lines, _ = case_vectors(name, width, height, options, extra)
        words.extend(lines)
    words.extend(synthetic_vectors(args.synthetic, seed=7))
    with open(args.output, 'w') as out:
        for word in words:
            out.write('%016x\n' % word)
    print('macroblocks %d' % (len(words) // STRIDE))


if __name__ == '__main__':
    main()
