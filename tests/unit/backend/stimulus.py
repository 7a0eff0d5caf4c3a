# ============================================================================
# stimulus.py
# Random macroblock records and levels for backend tests
# ============================================================================
import random

from cavlc_ref import (Context, GOLOMB_TO_INTRA_CBP, LUMA_XY, LUMA_INDEX,
                       macroblock_bits, nal_unit, pad_frame, pps_bits, sps_bits,
                       slice_header_bits)

# mb_rec_t fields, most significant first
RECORD_FIELDS = [
    ("width_mbs", 8), ("height_mbs", 8), ("frame_words", 24), ("slice_rows", 8),
    ("frame_qp", 6), ("qp_min", 6), ("qp_max", 6), ("rc_enable", 1),
    ("deblock", 1), ("idr_id", 1),
    ("mb_x", 8), ("mb_y", 8), ("frame_first", 1), ("frame_last", 1),
    ("slice_first", 1), ("slice_last", 1), ("left_available", 1),
    ("top_available", 1), ("mb_kind", 2), ("prev_mode_flag", 16),
    ("rem_mode", 48), ("chroma_mode", 2), ("cbp", 6), ("qp_delta", 7),
    ("top_total_coeff", 40), ("mb_bits", 13),
]
RECORD_BITS = sum(width for _, width in RECORD_FIELDS)


def pack_record(rec):
    value = 0
    for name, width in RECORD_FIELDS:
        field = rec[name]
        if name == "prev_mode_flag":
            field = sum(1 << i for i, flag in enumerate(field) if flag)
        elif name == "rem_mode":
            field = sum(mode << (3 * i) for i, mode in enumerate(field))
        value = (value << width) | (field & ((1 << width) - 1))
    return value


def late_levels(rng, style):
    """Levels that put a macroblock's bits as late as the coding order allows.

    'late' codes only the last Cr AC block, 'comb' adds a single +-1 to the
    last 4x4 block of every 8x8 luma block, as a coded_block_pattern of 47
    needs at least, and 'comb_high' puts that level at the highest position.
    'first8x8' puts a level of 1 at the first scan position of every 8x8
    block, which lands in the first of its four interleaved sets.
    """
    levels = [0] * 512
    sign = lambda: 1 if rng.random() < 0.5 else -1
    if style in ("comb", "comb_high"):
        for group in range(4):
            position = 15 if style == "comb_high" else 0
            levels[16 * (4 * group + 3) + position] = sign()
    if style == "first8x8":
        for block in range(4):
            levels[64 * block] = 1
    count = rng.randint(1, 15)
    for position in rng.sample(range(15), count):
        levels[497 + position] = sign() * rng.choice([1, 1, 2, 3, 5, 9])
    return levels


def random_levels(rng, style):
    levels = [0] * 512
    if style == "empty":
        return levels
    if style == "single":
        # +-1 at the first position of each luma 4x4 block or 8x8 set, the
        # fewest bits for a block that has to be read
        for block in range(16):
            levels[16 * block] = rng.choice([1, -1])
        return levels
    if style == "single_wide":
        # the same, except that block 13 has a +-1 in each of its four words,
        # so that the block after 52 bits of singles takes four reads
        for block in range(16):
            levels[16 * block] = rng.choice([1, -1])
        for position in (4, 8, 12):
            levels[16 * 13 + position] = rng.choice([1, -1])
        return levels
    if style == "ac_chain":
        # +-1 at AC position 1, which shares its word with the block before,
        # so that most AC blocks also read a last word that holds only the
        # next block's level. Every fourth block starts on a word of its own
        # and stays empty, and block 13 adds a level at position 12.
        for block in range(15):
            if block % 4 == 0 and block > 0:
                continue
            base = 272 + 15 * block if block < 8 else 392 + 15 * (block - 8)
            levels[base] = rng.choice([1, -1])
        base = 392 + 15 * 5
        levels[base + 11] = rng.choice([1, -1])
        return levels
    if style in ("late", "comb", "comb_high", "first8x8"):
        return late_levels(rng, style)
    density = {"sparse": 0.06, "medium": 0.35, "dense": 1.0, "heavy": 1.0,
               "mixed": rng.random()}[style]
    for index in range(512):
        if rng.random() < density:
            if style == "dense":
                magnitude = rng.choice([1, 1, 2, 2, 3, 4, 6, 9, 13])
            elif style == "heavy":
                magnitude = rng.choice([5, 9, 14, 20, 28, 40])
            elif rng.random() < 0.03:
                magnitude = rng.randint(1, 32767)
            else:
                magnitude = rng.choice([1, 1, 1, 1, 2, 2, 3, 4, 5, 8, 15, 30, 60, 200])
            levels[index] = magnitude if rng.random() < 0.5 else -magnitude
    return levels


class ModeTracker:
    """Valid luma and chroma prediction modes, so that a decoder accepts them."""

    def __init__(self, width):
        self.bottom = [None] * width      # per column: (kind, grid) of the macroblock above
        self.right = None                 # (kind, grid) of the left macroblock

    @staticmethod
    def neighbour_mode(kind, grid, block4, current_8x8, is_left):
        if kind == 2:
            return 2
        if current_8x8 and kind == 0:
            return grid[(block4 // 4) * 4 + (1 if is_left else 2)]
        return grid[block4]

    def choose(self, rng, kind, left_ok, top_ok, mb_x, predicted_only=False):
        grid = [2] * 16
        flags, rems = [1] * 16, [0] * 16
        if kind == 2:
            return grid, flags, rems
        step = 4 if kind == 1 else 1
        for index in range(0, 16, step):
            x, y = LUMA_XY[index]
            has_left = x > 0 or left_ok
            has_top = y > 0 or top_ok
            if x > 0:
                mode_a = grid[LUMA_INDEX[(x - 1, y)]]
            elif left_ok:
                neighbour = self.right
                mode_a = self.neighbour_mode(neighbour[0], neighbour[1],
                                             LUMA_INDEX[(3, y)], kind == 1, True)
            else:
                mode_a = None
            if y > 0:
                mode_b = grid[LUMA_INDEX[(x, y - 1)]]
            elif top_ok:
                neighbour = self.bottom[mb_x]
                mode_b = self.neighbour_mode(neighbour[0], neighbour[1],
                                             LUMA_INDEX[(x, 3)], kind == 1, False)
            else:
                mode_b = None
            predicted = 2 if mode_a is None or mode_b is None else min(mode_a, mode_b)
            allowed = [2] + ([0] if has_top else []) + ([1, 8] if has_left else [])
            mode = predicted if predicted_only else rng.choice(allowed)
            slot = index // step
            if mode == predicted:
                flags[slot] = 1
            else:
                flags[slot] = 0
                rems[slot] = mode if mode < predicted else mode - 1
            for sub in range(step):
                grid[index + sub] = mode
        return grid, flags, rems

    def commit(self, kind, grid, mb_x):
        self.right = (kind, grid)
        self.bottom[mb_x] = (kind, grid)


def make_frame(rng, width, height, slice_rows, frame_qp, deblock, idr_id,
               frame_words, styles, pcm_share=0.1, context=None, cbp=None, kind=None,
               predicted_only=False, shortest_header=False):
    """One frame of records and banks with its reference stream, padded or cut."""
    context = context or Context()
    fixed_cbp = cbp
    fixed_kind = kind
    modes = ModeTracker(width)
    bottoms = [[0] * 8 for _ in range(width)]
    records, banks, mb_ends, nals = [], [], [], [(0x67, sps_bits(width, height)), (0x68, pps_bits())]
    stream = nal_unit(0x67, sps_bits(width, height)) + nal_unit(0x68, pps_bits())
    total = width * height
    slice_mbs = slice_rows * width
    slice_bits = ""
    slice_start = 0
    for address in range(total):
        mb_x, mb_y = address % width, address // width
        slice_first = address == slice_start
        slice_last = address == total - 1 or address - slice_start + 1 == slice_mbs
        left_ok = mb_x > 0 and address - 1 >= slice_start
        top_ok = address - width >= slice_start
        roll = rng.random()
        kind = 2 if roll < pcm_share else (1 if roll < 0.5 else 0)
        if fixed_kind is not None:
            kind = fixed_kind
        grid, flags, rems = modes.choose(rng, kind, left_ok, top_ok, mb_x, predicted_only)
        chroma_allowed = [0] + ([1] if left_ok else []) + ([2] if top_ok else [])
        if left_ok and top_ok and address - width - 1 >= slice_start:
            chroma_allowed.append(3)
        if kind == 2:
            # raw beats of the kept input bank, with zero samples and junk in
            # the six bits above each sample
            levels = [rng.choice([0, 1, rng.randint(0, 1023)]) | (rng.randint(0, 63) << 10)
                      for _ in range(512)]
            cbp = 0
        else:
            levels = random_levels(rng, rng.choice(styles))
            cbp = rng.choice(GOLOMB_TO_INTRA_CBP) if fixed_cbp is None else fixed_cbp
        top_total = 0
        if top_ok:
            top_total = sum(count << (5 * i) for i, count in enumerate(bottoms[mb_x]))
        rec = dict(width_mbs=width, height_mbs=height, frame_words=frame_words,
                   slice_rows=slice_rows, frame_qp=frame_qp, qp_min=0, qp_max=51,
                   rc_enable=1, deblock=deblock, idr_id=idr_id, mb_x=mb_x, mb_y=mb_y,
                   frame_first=int(address == 0), frame_last=int(address == total - 1),
                   slice_first=int(slice_first), slice_last=int(slice_last),
                   left_available=int(left_ok), top_available=int(top_ok),
                   mb_kind=kind, prev_mode_flag=flags, rem_mode=rems,
                   chroma_mode=0 if shortest_header else rng.choice(chroma_allowed), cbp=cbp,
                   qp_delta=0 if shortest_header else rng.randint(-4, 4),
                   top_total_coeff=top_total, mb_bits=0)
        if slice_first:
            slice_bits = slice_header_bits(address, frame_qp, deblock, idr_id)
        if not left_ok:
            context.left = [0] * 12
        bits, bottom = macroblock_bits(rec, levels, context, len(slice_bits))
        rec["mb_bits"] = min(len(bits), 8191)
        slice_bits += bits
        mb_ends.append((len(nals), len(slice_bits)))
        bottoms[mb_x] = bottom
        modes.commit(kind, grid, mb_x)
        records.append(rec)
        banks.append(levels)
        if slice_last:
            nals.append((0x65, slice_bits))
            stream += nal_unit(0x65, slice_bits)
            slice_start = address + 1
    padded, overflow = pad_frame(stream, frame_words)
    return dict(records=records, banks=banks, data=padded, overflow=overflow,
                raw_length=len(stream), mb_ends=mb_ends, nals=nals)
