#!/usr/bin/env python3
# ============================================================================
# model_vectors.py
# Stage 1 vectors from the reference model's frame trace
# ============================================================================
"""Encodes a few small pictures with the reference model and writes, for each
macroblock, the command that stage 1 receives, its input bank words and what
stage 1 must hand over: the coefficient bank words, the record and done_bits.

The output is one hex word of 64 bits a line, read by model_tb.sv. Each
macroblock takes STRIDE words:

    0        command: mb_x, mb_y, qp, fallback, no_input, frame_first, frame_last,
             slice room
    1        settings: width, height, slice rows, frame QP
    2        record: kind, chroma mode, cbp, qp_delta, slice and neighbour flags
    3        prev_intra_pred_mode_flag (16) and rem_intra_pred_mode (48)
    4        top_total_coeff (40) and a flag that it is compared
    5        mb_bits of the record, done_bits
    8-135    input bank
    136-263  coefficient bank, or the I_PCM samples that stage 2 sends from
             the kept input bank
    264-283  reconstructed edges, four samples a word: luma right column and
             bottom row, Cb and Cr right columns, Cb and Cr bottom rows
"""
import argparse
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import Settings, encode_frame, mb_beats, pictures  # noqa: E402
from model import macroblock, ratecontrol  # noqa: E402
from model.tables import LUMA4X4_INDEX  # noqa: E402

STRIDE = 284
PCM_REPORTED_BITS = 9 + 7 + 5120

# picture, size, settings, options; each a case of its own frame. The option
# slices lowers the level's slice limit, so that small pictures run out of
# slice room and code their small macroblocks in 64 bits or more.
CASES = [
    ('gradient', 4, 3, dict(frame_words=4000, slice_rows=2, frame_qp=28), {}),
    ('natural', 5, 3, dict(frame_words=6000, slice_rows=1, frame_qp=24), {}),
    ('edges', 4, 2, dict(frame_words=3000, slice_rows=1, frame_qp=34), {}),
    ('noise', 4, 2, dict(frame_words=12000, slice_rows=2, frame_qp=0, rc_enable=False), {}),
    ('flat', 4, 2, dict(frame_words=300, slice_rows=2, frame_qp=30), {}),
    ('natural', 4, 3, dict(frame_words=330, slice_rows=3, frame_qp=26), {'seed': 3}),
    ('natural', 4, 3, dict(frame_words=130, slice_rows=3, frame_qp=30), {'seed': 5}),
    ('noise_patches', 4, 2, dict(frame_words=4000, slice_rows=1, frame_qp=20), {'present': 5}),
    ('flat', 4, 3, dict(frame_words=9000, slice_rows=3, frame_qp=30), {'slices': 4}),
    ('letterbox', 4, 3, dict(frame_words=9000, slice_rows=3, frame_qp=40), {'slices': 2}),
]


def disable_8x8():
    """Takes the 8x8 path out of the decision while the RTL has none."""
    def no_8x8(original, frame_luma, origin, near, qp):
        recon, modes4, modes8, levels, _ = original_8x8(original, frame_luma, origin, near, qp)
        return recon, modes4, modes8, levels, float('inf')
    original_8x8 = macroblock.luma8x8_path
    macroblock.luma8x8_path = no_8x8


def counts(record):
    """TotalCoeff of the 16 luma and 2 x 8 chroma blocks, as neighbours see them."""
    if record.kind == 'IPCM':
        return [16] * 16, [[16] * 8, [16] * 8]
    levels = record.levels
    if record.kind == 'I8x8':
        luma = [0] * 16
        for block in range(4):
            for sub in range(4):
                luma[4 * block + sub] = sum(1 for v in levels['luma'][block][sub::4] if v)
    else:
        luma = [sum(1 for v in block if v) for block in levels['luma']]
    if (record.cbp >> 4) == 2:
        chroma = [[sum(1 for v in block if v) for block in component] for component in levels['chroma_ac']]
    else:
        chroma = [[0] * 8, [0] * 8]
    return luma, chroma


def modes4(record):
    if record.kind == 'IPCM':
        return [2] * 16
    if record.kind == 'I8x8':
        return [record.luma_modes[b // 4] for b in range(16)]
    return list(record.luma_modes)


def mode_fields(record, near):
    """prev_intra_pred_mode_flag and rem_intra_pred_mode as stage 2 reads them."""
    flags = 0
    rem = 0
    if record.kind == 'IPCM':
        return 0, 0
    if record.kind == 'I8x8':
        positions = [(2 * (b & 1), 2 * (b >> 1)) for b in range(4)]
    else:
        positions = [(x // 4, y // 4) for x, y in macroblock.LUMA4X4_XY]
    working = [2] * 16
    for index, (bx, by) in enumerate(positions):
        predicted = macroblock.predicted_mode(near, working, bx, by)
        mode = record.luma_modes[index]
        if mode == predicted:
            flags |= 1 << index
        else:
            rem |= (mode if mode < predicted else mode - 1) << (3 * index)
        if record.kind == 'I8x8':
            for sub in range(4):
                working[4 * index + sub] = mode
        else:
            working[index] = mode
    return flags, rem


def bank_words(record):
    levels = [0] * 512
    if record.kind == 'IPCM':
        luma, cb, cr = record.levels['pcm']
        samples = [int(v) for v in luma.flat] + [int(v) for v in cb.flat] + [int(v) for v in cr.flat]
        levels = samples
    else:
        if record.kind == 'I8x8':
            for block, scan in enumerate(record.levels['luma']):
                for k, value in enumerate(scan):
                    levels[64 * block + 16 * (k % 4) + k // 4] = value
        else:
            for block, scan in enumerate(record.levels['luma']):
                levels[16 * block:16 * block + 16] = scan
        for component in range(2):
            levels[256 + 8 * component:264 + 8 * component] = record.levels['chroma_dc'][component]
            for block in range(8):
                start = 272 + 120 * component + 15 * block
                levels[start:start + 15] = record.levels['chroma_ac'][component][block]
    words = []
    for w in range(128):
        word = 0
        for i in range(4):
            word |= (int(levels[4 * w + i]) & 0xFFFF) << (16 * i)
        words.append(word)
    return words


def case_vectors(name, width, height, options, extra):
    seed = extra.get('seed', 1)
    luma, cb, cr = pictures.GENERATORS[name](width, height, seed=seed)
    settings = Settings(width_mbs=width, height_mbs=height, **options)
    present = extra.get('present')
    limit = ratecontrol.MAX_SLICES
    ratecontrol.MAX_SLICES = extra.get('slices', limit)
    try:
        result = encode_frame(luma, cb, cr, settings, None, 0, present_mbs=present)
    finally:
        ratecontrol.MAX_SLICES = limit
    trace = result.trace

    # slice room as the rate controller gives it for each macroblock
    groups = ratecontrol.slice_groups(height, settings.slice_rows)
    grid = settings.slice_rows * width
    room = []
    extra_ends = 0
    for n, record in enumerate(trace):
        room.append(extra_ends + 1 + groups <= extra.get('slices', limit))
        grid_end = (n + 1) % grid == 0 or n == width * height - 1
        if record.slice_last and not grid_end:
            extra_ends += 1

    slice_of = []
    slice_number = -1
    for record in trace:
        if record.slice_first:
            slice_number += 1
        slice_of.append(slice_number)

    def neighbour(n, dx, dy):
        x, y = trace[n].mb_x + dx, trace[n].mb_y + dy
        if 0 <= x < width and 0 <= y < height:
            index = y * width + x
            if index < n and slice_of[index] == slice_of[n]:
                other = trace[index]
                return SimpleNamespace(kind=other.kind, modes4=modes4(other))
        return None

    lines = []
    qp_pred = settings.frame_qp
    count = width * height
    for n, record in enumerate(trace):
        if record.slice_first:
            qp_pred = settings.frame_qp
        near = SimpleNamespace(left=neighbour(n, -1, 0), top=neighbour(n, 0, -1))
        kind = {'I4x4': 0, 'I8x8': 1, 'IPCM': 2}[record.kind]
        coded = record.kind != 'IPCM' and record.cbp != 0
        qp_delta = (((record.qp - qp_pred + 32) % 64) - 32) if coded else 0
        bits = PCM_REPORTED_BITS if record.kind == 'IPCM' else record.bits
        flags, rem = mode_fields(record, near)
        cbp = 0 if record.kind == 'IPCM' else record.cbp

        top_compared = 0
        top_counts = 0
        if record.mb_y > 0:
            luma_counts, chroma_counts = counts(trace[n - width])
            for x in range(4):
                top_counts |= luma_counts[LUMA4X4_INDEX[(x, 3)]] << (5 * x)
            for component in range(2):
                for x in range(2):
                    top_counts |= chroma_counts[component][6 + x] << (20 + 10 * component + 5 * x)
            top_compared = 1 if near.top is not None else 0

        command = (record.mb_x | (record.mb_y << 8) | (record.qp << 16) | (int(record.fallback) << 22)
                   | (int(record.no_input) << 23) | (int(n == 0) << 24) | (int(n == count - 1) << 25)
                   | (int(room[n]) << 26))
        config = width | (height << 8) | (settings.slice_rows << 16) | (settings.frame_qp << 24)
        rec = (kind | (record.chroma_mode << 2) | (cbp << 4) | ((qp_delta & 0x7F) << 10)
               | (int(record.slice_first) << 17) | (int(record.slice_last) << 18)
               | (int(near.left is not None) << 19) | (int(near.top is not None) << 20))
        block = [0] * STRIDE
        block[0] = command
        block[1] = config
        block[2] = rec
        block[3] = flags | (rem << 16)
        block[4] = top_counts | (top_compared << 40)
        block[5] = bits | (bits << 16)
        if record.no_input:
            beats = [0] * 128
        else:
            beats = mb_beats(luma, cb, cr, record.mb_x, record.mb_y)
        block[8:136] = beats
        block[136:264] = bank_words(record)
        x0, y0 = 16 * record.mb_x, 16 * record.mb_y
        luma_plane, cb_plane, cr_plane = result.recon
        edges = (list(luma_plane[y0:y0 + 16, x0 + 15]) + list(luma_plane[y0 + 15, x0:x0 + 16])
                 + list(cb_plane[y0:y0 + 16, x0 // 2 + 7]) + list(cr_plane[y0:y0 + 16, x0 // 2 + 7])
                 + list(cb_plane[y0 + 15, x0 // 2:x0 // 2 + 8]) + list(cr_plane[y0 + 15, x0 // 2:x0 // 2 + 8]))
        for w in range(20):
            block[264 + w] = sum(int(edges[4 * w + i]) << (16 * i) for i in range(4))
        lines.extend(block)

        if coded:
            qp_pred = record.qp
    return lines, trace


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('output')
    parser.add_argument('--without-8x8', action='store_true', help='take the 8x8 path out of the decision')
    args = parser.parse_args()
    if args.without_8x8:
        disable_8x8()

    words = []
    summary = []
    for name, width, height, options, extra in CASES:
        lines, trace = case_vectors(name, width, height, options, extra)
        words.extend(lines)
        kinds = {}
        for record in trace:
            label = 'fallback' if record.fallback else record.kind
            kinds[label] = kinds.get(label, 0) + 1
        summary.append('%s %dx%d %s' % (name, width, height, kinds))
    with open(args.output, 'w') as out:
        for word in words:
            out.write('%016x\n' % word)
    print('macroblocks %d' % (len(words) // STRIDE))
    for line in summary:
        print(line)


if __name__ == '__main__':
    main()
