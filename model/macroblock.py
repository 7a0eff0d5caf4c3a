# ============================================================================
# macroblock.py
# Stage 1 decisions and macroblock_layer coding
# ============================================================================
from dataclasses import dataclass, field

import numpy as np

from . import intra, tables, transform
from .cavlc import residual_block, ue_length
from .ratecontrol import SLICE_END_SIZE
from .tables import LUMA4X4_INDEX, LUMA4X4_XY, ZIGZAG4, ZIGZAG8

MAX_SAMPLE = 1023


@dataclass
class CodedMacroblock:
    """What a coded macroblock leaves for its neighbours and for the bitstream."""
    kind: str = 'I4x4'
    transform8x8: bool = False
    fallback: bool = False
    modes4: list = field(default_factory=lambda: [2] * 16)
    luma_modes: list = field(default_factory=list)
    chroma_mode: int = 0
    cbp: int = 0
    luma_levels: list = field(default_factory=list)
    chroma_dc: list = field(default_factory=list)
    chroma_ac: list = field(default_factory=list)
    luma_counts: list = field(default_factory=lambda: [0] * 16)
    chroma_counts: list = field(default_factory=lambda: [[0] * 8, [0] * 8])
    pcm_samples: tuple = None
    recon: tuple = None


class Neighbours:
    """Availability and stored context of the macroblocks around one macroblock."""

    def __init__(self, left, top, top_right, top_left):
        self.left = left
        self.top = top
        self.top_right = top_right
        self.top_left = top_left


def _clip(values):
    return np.clip(values, 0, MAX_SAMPLE)


def _rem_mode(mode, predicted):
    return mode if mode < predicted else mode - 1


# ----------------------------------------------------------------------------
# Luma reference samples
# ----------------------------------------------------------------------------
def _luma_references(recon, frame_luma, origin, near, x, y, size, above_right_ok):
    """Top (2 x size), left and corner samples of a block at (x, y) in the macroblock."""
    mx, my = origin
    base_x = 16 * mx
    base_y = 16 * my

    def sample(sx, sy):
        if 0 <= sx < 16 and 0 <= sy < 16:
            return int(recon[sy, sx])
        return int(frame_luma[base_y + sy, base_x + sx])

    top_ok = y > 0 or near.top is not None
    left_ok = x > 0 or near.left is not None
    if x > 0 and y > 0:
        corner_ok = True
    elif x == 0 and y > 0:
        corner_ok = near.left is not None
    elif x > 0:
        corner_ok = near.top is not None
    else:
        corner_ok = near.top_left is not None

    top = None
    if top_ok:
        top = [sample(x + i, y - 1) for i in range(size)]
        if above_right_ok:
            top += [sample(x + size + i, y - 1) for i in range(size)]
        else:
            top += [top[-1]] * size
    left = [sample(x - 1, y + i) for i in range(size)] if left_ok else None
    corner = sample(x - 1, y - 1) if corner_ok else None
    return top, left, corner


def _above_right_4x4(block, near):
    if block in (0, 1, 4):
        return near.top is not None
    if block == 5:
        return near.top_right is not None
    return block in intra.ABOVE_RIGHT_4X4


def _above_right_8x8(block, near):
    if block == 0:
        return near.top is not None
    if block == 1:
        return near.top_right is not None
    return block == 2


# ----------------------------------------------------------------------------
# Predicted intra mode
# ----------------------------------------------------------------------------
def _neighbour_mode(mb, bx, by):
    if mb.kind == 'IPCM':
        return 2
    return mb.modes4[LUMA4X4_INDEX[(bx, by)]]


def predicted_mode(near, modes4, bx, by):
    """Predicted mode of the 4x4 or 8x8 block whose top-left 4x4 is (bx, by)."""
    if bx > 0:
        mode_a = modes4[LUMA4X4_INDEX[(bx - 1, by)]]
    elif near.left is None:
        return 2
    else:
        mode_a = _neighbour_mode(near.left, 3, by)
    if by > 0:
        mode_b = modes4[LUMA4X4_INDEX[(bx, by - 1)]]
    elif near.top is None:
        return 2
    else:
        mode_b = _neighbour_mode(near.top, bx, 3)
    return min(mode_a, mode_b)


# ----------------------------------------------------------------------------
# Luma paths
# ----------------------------------------------------------------------------
EXPLICIT_HEADER_BITS = 4


def luma4x4_path(original, frame_luma, origin, near, qp, fallback=False, explicit=False):
    """Closed-loop 4x4 luma. A fallback sends every mode explicitly and never
    as rem_intra4x4_pred_mode 0, and has no residual. With explicit set (no
    slice room) a block may take its predicted mode only while a lower bound
    of the macroblock's size stays at 64 bits or more with every later block
    sent explicitly; the bound counts 4 header bits, the modes so far and
    TotalCoeff + 2 for each block with levels."""
    recon = np.zeros((16, 16), dtype=np.int64)
    modes4 = [2] * 16
    levels = []
    total_cost = 0
    lam = tables.LAMBDA[qp]
    qp_scaled = qp + tables.QP_BD_OFFSET
    floor = EXPLICIT_HEADER_BITS

    for block in range(16):
        x, y = LUMA4X4_XY[block]
        bx, by = x // 4, y // 4
        top, left, corner = _luma_references(recon, frame_luma, origin, near, x, y, 4,
                                             _above_right_4x4(block, near))
        predicted = predicted_mode(near, modes4, bx, by)
        block_original = original[y:y + 4, x:x + 4]
        forced = explicit and floor + 1 + 4 * (15 - block) < SLICE_END_SIZE

        best_mode = None
        best_cost = None
        best_prediction = None
        candidates = [mode for mode in intra.available_luma_modes(top is not None, left is not None,
                                                                  corner is not None)
                      if not (fallback and (mode == predicted or _rem_mode(mode, predicted) == 0))
                      and not (forced and mode == predicted)]
        if candidates:
            predictions = np.stack([intra.predict_luma(4, mode, top, left, corner) for mode in candidates])
            costs = transform.satd_batch(block_original[None, :, :] - predictions)
            for mode, prediction, cost in zip(candidates, predictions, costs):
                if not fallback:
                    cost += lam * (1 if mode == predicted else 4)
                if best_cost is None or cost < best_cost:
                    best_mode, best_cost, best_prediction = mode, cost, prediction
        if best_mode is None:
            best_mode = predicted
            best_cost = 0
            best_prediction = intra.predict_luma(4, predicted, top, left, corner)
        modes4[block] = best_mode
        total_cost += best_cost

        if fallback:
            recon[y:y + 4, x:x + 4] = best_prediction
            levels.append([0] * 16)
            continue
        coefficients = transform.forward4x4(block_original - best_prediction)
        block_levels = transform.quantize4x4(coefficients, qp_scaled)
        residual = transform.inverse4x4(transform.dequantize4x4(block_levels, qp_scaled))
        recon[y:y + 4, x:x + 4] = _clip(best_prediction + residual)
        levels.append([int(v) for v in block_levels.flat[ZIGZAG4]])
        count = _count(levels[-1])
        floor += (1 if best_mode == predicted else 4) + (count + 2 + (count < 16) if count else 0)

    return recon, modes4, levels, total_cost


def luma8x8_path(original, frame_luma, origin, near, qp):
    recon = np.zeros((16, 16), dtype=np.int64)
    modes4 = [2] * 16
    modes8 = []
    levels = []
    total_cost = 0
    lam = tables.LAMBDA[qp]
    qp_scaled = qp + tables.QP_BD_OFFSET

    for block in range(4):
        x = 8 * (block & 1)
        y = 8 * (block >> 1)
        bx, by = x // 4, y // 4
        top, left, corner = _luma_references(recon, frame_luma, origin, near, x, y, 8,
                                             _above_right_8x8(block, near))
        filtered = intra.filter_references_8x8(top, left, corner)
        predicted = predicted_mode(near, modes4, bx, by)
        block_original = original[y:y + 8, x:x + 8]

        best_mode = None
        best_cost = None
        best_prediction = None
        for mode in intra.available_luma_modes(top is not None, left is not None, corner is not None):
            prediction = intra.predict_luma(8, mode, *filtered)
            cost = transform.satd(block_original - prediction) + lam * (1 if mode == predicted else 4)
            if best_cost is None or cost < best_cost:
                best_mode, best_cost, best_prediction = mode, cost, prediction
        modes8.append(best_mode)
        for sub in range(4):
            modes4[4 * block + sub] = best_mode
        total_cost += best_cost

        coefficients = transform.forward8x8(block_original - best_prediction)
        block_levels = transform.quantize8x8(coefficients, qp_scaled)
        residual = transform.inverse8x8(transform.dequantize8x8(block_levels, qp_scaled))
        recon[y:y + 8, x:x + 8] = _clip(best_prediction + residual)
        levels.append([int(v) for v in block_levels.flat[ZIGZAG8]])

    return recon, modes4, modes8, levels, total_cost


# ----------------------------------------------------------------------------
# Chroma
# ----------------------------------------------------------------------------
def _chroma_references(frame_plane, origin, near):
    mx, my = origin
    x0 = 8 * mx
    y0 = 16 * my
    top = [int(v) for v in frame_plane[y0 - 1, x0:x0 + 8]] if near.top is not None else None
    left = [int(v) for v in frame_plane[y0:y0 + 16, x0 - 1]] if near.left is not None else None
    corner = int(frame_plane[y0 - 1, x0 - 1]) if near.top_left is not None else None
    return top, left, corner


def chroma_mode_decision(originals, references, near, qp, fallback=False):
    if fallback:
        return 0
    lam = tables.LAMBDA[qp]
    top_ok = near.top is not None
    left_ok = near.left is not None
    corner_ok = near.top_left is not None
    best_mode = None
    best_cost = None
    for mode in intra.available_chroma_modes(top_ok, left_ok, corner_ok):
        cost = lam * ue_length(mode)
        for original, refs in zip(originals, references):
            cost += transform.satd(original - intra.predict_chroma(mode, *refs))
        if best_cost is None or cost < best_cost:
            best_mode, best_cost = mode, cost
    return best_mode


def code_chroma(original, refs, mode, qp, fallback=False):
    """Prediction, levels and reconstruction of one chroma component."""
    prediction = intra.predict_chroma(mode, *refs)
    if fallback:
        return prediction, [0] * 8, [[0] * 15 for _ in range(8)]
    qp_c = tables.chroma_qp(qp) + tables.QP_BD_OFFSET
    qp_dc = qp_c + 3
    residual = original - prediction
    coefficient_blocks = []
    dc = np.zeros((4, 2), dtype=np.int64)
    for block in range(8):
        cx, cy = block & 1, block >> 1
        coefficients = transform.forward4x4(residual[4 * cy:4 * cy + 4, 4 * cx:4 * cx + 4])
        coefficient_blocks.append(coefficients)
        dc[cy, cx] = coefficients[0, 0]
    dc_levels = transform.quantize_chroma_dc(transform.forward_chroma_dc(dc), qp_dc)
    dc_scaled = transform.dequantize_chroma_dc(dc_levels, qp_dc)

    recon = np.zeros((16, 8), dtype=np.int64)
    ac_levels = []
    for block in range(8):
        cx, cy = block & 1, block >> 1
        block_levels = transform.quantize4x4(coefficient_blocks[block], qp_c)
        block_levels[0, 0] = 0
        scaled = transform.dequantize4x4(block_levels, qp_c)
        scaled[0, 0] = dc_scaled[cy, cx]
        area = (slice(4 * cy, 4 * cy + 4), slice(4 * cx, 4 * cx + 4))
        recon[area] = _clip(prediction[area] + transform.inverse4x4(scaled))
        ac_levels.append([int(v) for v in block_levels.flat[ZIGZAG4[1:]]])
    dc_list = [int(dc_levels[row, column]) for row, column in transform.CHROMA_DC_SCAN]
    return recon, dc_list, ac_levels


# ----------------------------------------------------------------------------
# Contexts
# ----------------------------------------------------------------------------
def _luma_n_c(near, counts, bx, by):
    values = []
    if bx > 0:
        values.append(counts[LUMA4X4_INDEX[(bx - 1, by)]])
    elif near.left is not None:
        values.append(near.left.luma_counts[LUMA4X4_INDEX[(3, by)]])
    if by > 0:
        values.append(counts[LUMA4X4_INDEX[(bx, by - 1)]])
    elif near.top is not None:
        values.append(near.top.luma_counts[LUMA4X4_INDEX[(bx, 3)]])
    if len(values) == 2:
        return (values[0] + values[1] + 1) >> 1
    return values[0] if values else 0


def _chroma_n_c(near, counts, component, cx, cy):
    values = []
    if cx > 0:
        values.append(counts[2 * cy])
    elif near.left is not None:
        values.append(near.left.chroma_counts[component][2 * cy + 1])
    if cy > 0:
        values.append(counts[2 * (cy - 1) + cx])
    elif near.top is not None:
        values.append(near.top.chroma_counts[component][6 + cx])
    if len(values) == 2:
        return (values[0] + values[1] + 1) >> 1
    return values[0] if values else 0


def _count(levels):
    return sum(1 for v in levels if v != 0)


def set_counts(mb):
    """TotalCoeff of every 4x4 luma and chroma AC block, as neighbours see them."""
    if mb.kind == 'IPCM':
        mb.luma_counts = [16] * 16
        mb.chroma_counts = [[16] * 8, [16] * 8]
        return
    if mb.transform8x8:
        counts = [0] * 16
        for block in range(4):
            for sub in range(4):
                counts[4 * block + sub] = _count(mb.luma_levels[block][sub::4])
        mb.luma_counts = counts
    else:
        mb.luma_counts = [_count(levels) for levels in mb.luma_levels]
    mb.chroma_counts = [[_count(levels) for levels in component] for component in mb.chroma_ac]
    if (mb.cbp >> 4) < 2:
        mb.chroma_counts = [[0] * 8, [0] * 8]


# ----------------------------------------------------------------------------
# macroblock_layer
# ----------------------------------------------------------------------------
def write_macroblock(mb, near, qp_delta, writer, bit_offset=0):
    """Write macroblock_layer(); bit_offset is the stream position modulo 8."""
    start = writer.length
    if mb.kind == 'IPCM':
        writer.ue(25)
        align = (8 - (bit_offset + writer.length - start) % 8) % 8
        writer.put(align, 0)
        luma, cb, cr = mb.pcm_samples
        for plane in (luma, cb, cr):
            for value in plane.flat:
                writer.put(10, int(value))
        return writer.length - start

    writer.ue(0)
    writer.put(1, 1 if mb.transform8x8 else 0)
    modes = mb.luma_modes
    if mb.transform8x8:
        positions = [(2 * (b & 1), 2 * (b >> 1)) for b in range(4)]
    else:
        positions = [(x // 4, y // 4) for x, y in LUMA4X4_XY]
    working = [2] * 16
    for index, (bx, by) in enumerate(positions):
        predicted = predicted_mode(near, working, bx, by)
        mode = modes[index]
        if mode == predicted:
            writer.put(1, 1)
        else:
            writer.put(1, 0)
            writer.put(3, _rem_mode(mode, predicted))
        if mb.transform8x8:
            for sub in range(4):
                working[4 * index + sub] = mode
        else:
            working[index] = mode
    writer.ue(mb.chroma_mode)
    writer.ue(tables.INTRA_CBP_TO_GOLOMB[mb.cbp])
    if mb.cbp == 0:
        return writer.length - start
    writer.se(qp_delta)

    # luma residual
    counts = mb.luma_counts
    for block8 in range(4):
        if not (mb.cbp >> block8) & 1:
            continue
        for sub in range(4):
            index = 4 * block8 + sub
            bx, by = LUMA4X4_XY[index][0] // 4, LUMA4X4_XY[index][1] // 4
            n_c = _luma_n_c(near, counts, bx, by)
            if mb.transform8x8:
                residual_block(mb.luma_levels[block8][sub::4], n_c, writer)
            else:
                residual_block(mb.luma_levels[index], n_c, writer)

    # chroma residual
    chroma = mb.cbp >> 4
    if chroma:
        for component in range(2):
            residual_block(mb.chroma_dc[component], -2, writer)
    if chroma == 2:
        for component in range(2):
            for block in range(8):
                n_c = _chroma_n_c(near, mb.chroma_counts[component], component, block & 1, block >> 1)
                residual_block(mb.chroma_ac[component][block], n_c, writer)
    return writer.length - start


# ----------------------------------------------------------------------------
# Stage 1
# ----------------------------------------------------------------------------
def code_macroblock(luma, cb, cr, frame, origin, near, qp, fallback, barred=False):
    """Mode decision, transform and size count of one macroblock.

    luma (16x16), cb and cr (16 rows by 8) are the original samples, frame the
    reconstructed planes so far. Returns a CodedMacroblock whose recon holds
    the three reconstructed blocks. For a barred macroblock (no slice room)
    the 4x4 path sends every mode explicitly, and the 8x8 coding wins only
    when its lower bound (luma8x8_bound) is 64 bits or more, so that the
    macroblock is at least 64 bits.
    """
    frame_luma, frame_cb, frame_cr = frame
    mb = CodedMacroblock(fallback=fallback)

    if fallback:
        recon, modes4, levels, cost = luma4x4_path(luma, frame_luma, origin, near, qp, fallback=True)
        mb.kind = 'I4x4'
        mb.modes4 = modes4
        mb.luma_modes = list(modes4)
        mb.luma_levels = levels
        luma_recon = recon
    else:
        recon4, modes4, levels4, cost4 = luma4x4_path(luma, frame_luma, origin, near, qp, explicit=barred)
        recon8, modes48, modes8, levels8, cost8 = luma8x8_path(luma, frame_luma, origin, near, qp)
        big8 = luma8x8_bound(modes8, levels8, near) >= SLICE_END_SIZE
        if cost8 < cost4 and (big8 or not barred):
            mb.kind = 'I8x8'
            mb.transform8x8 = True
            mb.modes4 = modes48
            mb.luma_modes = modes8
            mb.luma_levels = levels8
            luma_recon = recon8
        else:
            mb.kind = 'I4x4'
            mb.modes4 = modes4
            mb.luma_modes = list(modes4)
            mb.luma_levels = levels4
            luma_recon = recon4

    references = [_chroma_references(frame_cb, origin, near), _chroma_references(frame_cr, origin, near)]
    mb.chroma_mode = chroma_mode_decision([cb, cr], references, near, qp, fallback)
    chroma_recon = []
    mb.chroma_dc = []
    mb.chroma_ac = []
    for original, refs in zip((cb, cr), references):
        recon, dc, ac = code_chroma(original, refs, mb.chroma_mode, qp, fallback)
        chroma_recon.append(recon)
        mb.chroma_dc.append(dc)
        mb.chroma_ac.append(ac)

    # coded block pattern
    cbp = 0
    for block8 in range(4):
        if mb.transform8x8:
            nonzero = any(mb.luma_levels[block8])
        else:
            nonzero = any(any(mb.luma_levels[4 * block8 + sub]) for sub in range(4))
        if nonzero:
            cbp |= 1 << block8
    if any(any(levels) for component in mb.chroma_ac for levels in component):
        cbp |= 2 << 4
    elif any(any(dc) for dc in mb.chroma_dc):
        cbp |= 1 << 4
    mb.cbp = cbp
    set_counts(mb)
    mb.recon = (luma_recon, chroma_recon[0], chroma_recon[1])
    return mb


def luma8x8_bound(modes8, levels8, near):
    """A lower bound of the size of an I8x8 coding from its modes and levels:
    mb_type and the transform flag, the modes, one bit each for the chroma
    mode and the coded block pattern, one for mb_qp_delta when an 8x8 block is
    coded, and in each coded 8x8 block one bit for each 4x4 block without
    levels and its count of levels plus two for each other."""
    bits = 4
    working = [2] * 16
    for block in range(4):
        bx, by = 2 * (block & 1), 2 * (block >> 1)
        bits += 1 if modes8[block] == predicted_mode(near, working, bx, by) else 4
        for sub in range(4):
            working[4 * block + sub] = modes8[block]
    coded = [any(levels8[block]) for block in range(4)]
    if any(coded):
        bits += 1
    for block in range(4):
        if coded[block]:
            for sub in range(4):
                count = _count(levels8[block][sub::4])
                bits += count + 2 + (count < 16) if count else 1
    return bits


def make_pcm(luma, cb, cr):
    mb = CodedMacroblock(kind='IPCM')
    samples = tuple(np.where(np.asarray(p) == 0, 1, np.asarray(p)).astype(np.int64) for p in (luma, cb, cr))
    mb.pcm_samples = samples
    mb.recon = samples
    mb.modes4 = [2] * 16
    mb.luma_modes = []
    mb.cbp = 0
    set_counts(mb)
    return mb
