# ============================================================================
# cavlc_ref.py
# Reference CAVLC, header and byte-stream coding for unit tests
# ============================================================================
"""Bit-exact reference for the CAVLC coder, its block counter and the packer.

The tables are those of the H.264 standard, clause 9.2 (Tables 9-5, 9-7, 9-8,
9-9 and 9-10) and Table 9-4 for the intra coded_block_pattern mapping.
"""

# ----------------------------------------------------------------------------
# coeff_token, rows by TotalCoeff, columns by TrailingOnes 0 to 3
# ----------------------------------------------------------------------------
COEFF_TOKEN_0 = [
    ["1"],
    ["000101", "01"],
    ["00000111", "000100", "001"],
    ["000000111", "00000110", "0000101", "00011"],
    ["0000000111", "000000110", "00000101", "000011"],
    ["00000000111", "0000000110", "000000101", "0000100"],
    ["0000000001111", "00000000110", "0000000101", "00000100"],
    ["0000000001011", "0000000001110", "00000000101", "000000100"],
    ["0000000001000", "0000000001010", "0000000001101", "0000000100"],
    ["00000000001111", "00000000001110", "0000000001001", "00000000100"],
    ["00000000001011", "00000000001010", "00000000001101", "0000000001100"],
    ["000000000001111", "000000000001110", "00000000001001", "00000000001100"],
    ["000000000001011", "000000000001010", "000000000001101", "00000000001000"],
    ["0000000000001111", "000000000000001", "000000000001001", "000000000001100"],
    ["0000000000001011", "0000000000001110", "0000000000001101", "000000000001000"],
    ["0000000000000111", "0000000000001010", "0000000000001001", "0000000000001100"],
    ["0000000000000100", "0000000000000110", "0000000000000101", "0000000000001000"],
]

COEFF_TOKEN_2 = [
    ["11"],
    ["001011", "10"],
    ["000111", "00111", "011"],
    ["0000111", "001010", "001001", "0101"],
    ["00000111", "000110", "000101", "0100"],
    ["00000100", "0000110", "0000101", "00110"],
    ["000000111", "00000110", "00000101", "001000"],
    ["00000001111", "000000110", "000000101", "000100"],
    ["00000001011", "00000001110", "00000001101", "0000100"],
    ["000000001111", "00000001010", "00000001001", "000000100"],
    ["000000001011", "000000001110", "000000001101", "00000001100"],
    ["000000001000", "000000001010", "000000001001", "00000001000"],
    ["0000000001111", "0000000001110", "0000000001101", "000000001100"],
    ["0000000001011", "0000000001010", "0000000001001", "0000000001100"],
    ["0000000000111", "00000000001011", "0000000000110", "0000000001000"],
    ["00000000001001", "00000000001000", "00000000001010", "0000000000001"],
    ["00000000000111", "00000000000110", "00000000000101", "00000000000100"],
]

COEFF_TOKEN_4 = [
    ["1111"],
    ["001111", "1110"],
    ["001011", "01111", "1101"],
    ["001000", "01100", "01110", "1100"],
    ["0001111", "01010", "01011", "1011"],
    ["0001011", "01000", "01001", "1010"],
    ["0001001", "001110", "001101", "1001"],
    ["0001000", "001010", "001001", "1000"],
    ["00001111", "0001110", "0001101", "01101"],
    ["00001011", "00001110", "0001010", "001100"],
    ["000001111", "00001010", "00001101", "0001100"],
    ["000001011", "000001110", "00001001", "00001100"],
    ["000001000", "000001010", "000001101", "00001000"],
    ["0000001101", "000000111", "000001001", "000001100"],
    ["0000001001", "0000001100", "0000001011", "0000001010"],
    ["0000000101", "0000001000", "0000000111", "0000000110"],
    ["0000000001", "0000000100", "0000000011", "0000000010"],
]

COEFF_TOKEN_DC422 = [
    ["1"],
    ["0001111", "01"],
    ["0001110", "0001101", "001"],
    ["000000111", "0001100", "0001011", "00001"],
    ["000000110", "000000101", "0001010", "000001"],
    ["0000000111", "0000000110", "000000100", "0001001"],
    ["00000000111", "00000000110", "0000000101", "0001000"],
    ["000000000111", "000000000110", "00000000101", "0000000100"],
    ["0000000000111", "000000000101", "000000000100", "00000000100"],
]

# ----------------------------------------------------------------------------
# total_zeros, rows by TotalCoeff, columns by total_zeros
# ----------------------------------------------------------------------------
TOTAL_ZEROS_4X4 = [
    None,
    ["1", "011", "010", "0011", "0010", "00011", "00010", "000011", "000010",
     "0000011", "0000010", "00000011", "00000010", "000000011", "000000010",
     "000000001"],
    ["111", "110", "101", "100", "011", "0101", "0100", "0011", "0010",
     "00011", "00010", "000011", "000010", "000001", "000000"],
    ["0101", "111", "110", "101", "0100", "0011", "100", "011", "0010",
     "00011", "00010", "000001", "00001", "000000"],
    ["00011", "111", "0101", "0100", "110", "101", "100", "0011", "011",
     "0010", "00010", "00001", "00000"],
    ["0101", "0100", "0011", "111", "110", "101", "100", "011", "0010",
     "00001", "0001", "00000"],
    ["000001", "00001", "111", "110", "101", "100", "011", "010", "0001",
     "001", "000000"],
    ["000001", "00001", "101", "100", "011", "11", "010", "0001", "001",
     "000000"],
    ["000001", "0001", "00001", "011", "11", "10", "010", "001", "000000"],
    ["000001", "000000", "0001", "11", "10", "001", "01", "00001"],
    ["00001", "00000", "001", "11", "10", "01", "0001"],
    ["0000", "0001", "001", "010", "1", "011"],
    ["0000", "0001", "01", "1", "001"],
    ["000", "001", "1", "01"],
    ["00", "01", "1"],
    ["0", "1"],
]

TOTAL_ZEROS_DC422 = [
    None,
    ["1", "010", "011", "0010", "0011", "0001", "00001", "00000"],
    ["000", "01", "001", "100", "101", "110", "111"],
    ["000", "001", "01", "10", "110", "111"],
    ["110", "00", "01", "10", "111"],
    ["00", "01", "10", "11"],
    ["00", "01", "1"],
    ["0", "1"],
]

# ----------------------------------------------------------------------------
# run_before, rows by zerosLeft (7 for more than 6), columns by run
# ----------------------------------------------------------------------------
RUN_BEFORE = [
    None,
    ["1", "0"],
    ["1", "01", "00"],
    ["11", "10", "01", "00"],
    ["11", "10", "01", "001", "000"],
    ["11", "10", "011", "010", "001", "000"],
    ["11", "000", "001", "011", "010", "101", "100"],
    ["111", "110", "101", "100", "011", "010", "001", "0001", "00001",
     "000001", "0000001", "00000001", "000000001", "0000000001",
     "00000000001"],
]

# Table 9-4, intra column: codeNum to coded_block_pattern
GOLOMB_TO_INTRA_CBP = [
    47, 31, 15, 0, 23, 27, 29, 30, 7, 11, 13, 14, 39, 43, 45, 46,
    16, 3, 5, 10, 12, 19, 21, 26, 28, 35, 37, 42, 44, 1, 2, 4,
    8, 17, 18, 20, 24, 6, 9, 22, 25, 32, 33, 34, 36, 40, 38, 41,
]
INTRA_CBP_TO_GOLOMB = {cbp: code for code, cbp in enumerate(GOLOMB_TO_INTRA_CBP)}

# block kinds of the counter
KIND_4X4 = 0
KIND_AC = 1
KIND_DC422 = 2


# ----------------------------------------------------------------------------
# Exp-Golomb and fixed fields
# ----------------------------------------------------------------------------
def ue(value):
    code = value + 1
    return "0" * (code.bit_length() - 1) + format(code, "b")


def se(value):
    return ue(2 * value - 1 if value > 0 else -2 * value)


def u(value, width):
    return format(value, "0%db" % width) if width else ""


# ----------------------------------------------------------------------------
# Residual block
# ----------------------------------------------------------------------------
def coeff_token(nc, total, trailing):
    if nc == -2:
        return COEFF_TOKEN_DC422[total][trailing]
    if nc >= 8:
        return "000011" if total == 0 else u(((total - 1) << 2) | trailing, 6)
    table = COEFF_TOKEN_0 if nc < 2 else COEFF_TOKEN_2 if nc < 4 else COEFF_TOKEN_4
    return table[total][trailing]


def level_bits(level, suffix_length, first_adjust):
    code = 2 * level - 2 if level > 0 else -2 * level - 1
    if first_adjust:
        code -= 2
    if suffix_length == 0 and code < 14:
        return "0" * code + "1"
    if suffix_length == 0 and code < 30:
        return "0" * 14 + "1" + u(code - 14, 4)
    if suffix_length > 0 and code < (15 << suffix_length):
        return ("0" * (code >> suffix_length) + "1"
                + u(code & ((1 << suffix_length) - 1), suffix_length))
    base = (15 << suffix_length) + (15 if suffix_length == 0 else 0)
    escape = code - base + 4096
    prefix = escape.bit_length() + 2
    return "0" * prefix + format(escape, "b")


def residual_block(coeffs, max_num, nc):
    """coeffs: the block's coefficients in scan order (max_num of them)."""
    nonzero = [i for i in range(max_num) if coeffs[i] != 0]
    total = len(nonzero)
    levels = [coeffs[i] for i in reversed(nonzero)]
    trailing = 0
    for level in levels:
        if abs(level) != 1 or trailing == 3:
            break
        trailing += 1
    bits = coeff_token(nc, total, trailing)
    if total == 0:
        return bits, 0
    suffix_length = 1 if total > 10 and trailing < 3 else 0
    for index, level in enumerate(levels):
        if index < trailing:
            bits += "1" if level < 0 else "0"
            continue
        bits += level_bits(level, suffix_length, index == trailing and trailing < 3)
        if suffix_length == 0:
            suffix_length = 1
        if abs(level) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1
    total_zeros = nonzero[-1] + 1 - total
    if total < max_num:
        table = TOTAL_ZEROS_DC422 if max_num == 8 else TOTAL_ZEROS_4X4
        bits += table[total][total_zeros]
    zeros_left = total_zeros
    positions = list(reversed(nonzero))
    for index in range(total - 1):
        if zeros_left == 0:
            break
        run = positions[index] - positions[index + 1] - 1
        bits += RUN_BEFORE[min(zeros_left, 7)][run]
        zeros_left -= run
    return bits, total


def block_bits(kind, nc, coeffs16):
    """The counter's view: 16 coefficients as presented on in_coeffs."""
    if kind == KIND_4X4:
        return residual_block(coeffs16, 16, nc)
    if kind == KIND_AC:
        return residual_block(coeffs16[1:16], 15, nc)
    return residual_block(coeffs16[0:8], 8, -2)


# ----------------------------------------------------------------------------
# Parameter sets and slice header
# ----------------------------------------------------------------------------
def sps_bits(width_mbs, height_mbs):
    return (u(122, 8) + u(0x10, 8) + u(52, 8) + ue(0) + ue(2) + ue(2) + ue(2)
            + "0" + "0" + ue(0) + ue(2) + ue(0) + "0"
            + ue(width_mbs - 1) + ue(height_mbs - 1) + "1" + "1" + "0" + "0")


def pps_bits():
    return (ue(0) + ue(0) + "0" + "0" + ue(0) + ue(0) + ue(0) + "0" + "00"
            + se(0) + se(0) + se(0) + "1" + "0" + "0" + "1" + "0" + se(0))


def slice_header_bits(first_mb, frame_qp, deblock, idr_id):
    bits = ue(first_mb) + ue(7) + ue(0) + u(0, 4) + ue(idr_id) + "0" + "0"
    bits += se(frame_qp - 26)
    bits += ue(0) + se(0) + se(0) if deblock else ue(1)
    return bits


# ----------------------------------------------------------------------------
# Macroblock layer
# ----------------------------------------------------------------------------
# luma 4x4 block index to (x, y) in blocks
LUMA_XY = [(0, 0), (1, 0), (0, 1), (1, 1), (2, 0), (3, 0), (2, 1), (3, 1),
           (0, 2), (1, 2), (0, 3), (1, 3), (2, 2), (3, 2), (2, 3), (3, 3)]
LUMA_INDEX = {xy: index for index, xy in enumerate(LUMA_XY)}


class Context:
    """Neighbour total_coeff values kept between macroblocks."""

    def __init__(self):
        # right column of the previous macroblock: luma rows 0-3, Cb rows 0-3, Cr rows 0-3
        self.left = [0] * 12

    @staticmethod
    def top_from_record(top_total_coeff):
        return [(top_total_coeff >> (5 * i)) & 31 for i in range(8)]


def predict_nc(available_a, count_a, available_b, count_b):
    if available_a and available_b:
        return (count_a + count_b + 1) >> 1
    if available_a:
        return count_a
    if available_b:
        return count_b
    return 0


def macroblock_bits(rec, levels, context, bit_position):
    """Code one macroblock.

    rec: dict with keys mb_kind, transform_8x8, prev_mode_flag (list), rem_mode
    (list), chroma_mode, cbp, qp_delta, left_available, top_available,
    top_total_coeff.  levels: the 512 bank entries.  bit_position: bits already
    in the NAL payload, for the I_PCM alignment.  Returns the bits, and updates
    context.left.  Also returns the bottom row totals for the context line.
    """
    left_ok = rec["left_available"]
    top_ok = rec["top_available"]
    top = Context.top_from_record(rec["top_total_coeff"])
    left = context.left
    if rec["mb_kind"] == 2:
        # the bank holds beats as received: bits above the sample are ignored
        # and a sample of 0 is sent as 1
        bits = ue(25)
        while (bit_position + len(bits)) % 8:
            bits += "0"
        for sample in levels[0:512]:
            bits += u((sample & 1023) or 1, 10)
        context.left = [16] * 12
        return bits, [16] * 8

    transform_8x8 = rec["mb_kind"] == 1
    bits = ue(0) + ("1" if transform_8x8 else "0")
    for index in range(4 if transform_8x8 else 16):
        if rec["prev_mode_flag"][index]:
            bits += "1"
        else:
            bits += "0" + u(rec["rem_mode"][index], 3)
    bits += ue(rec["chroma_mode"])
    cbp = rec["cbp"]
    bits += ue(INTRA_CBP_TO_GOLOMB[cbp])
    if cbp:
        bits += se(rec["qp_delta"])

    luma_total = [0] * 16
    for block in range(16):
        if not (cbp >> (block // 4)) & 1:
            continue
        x, y = LUMA_XY[block]
        if x > 0:
            count_a, avail_a = luma_total[LUMA_INDEX[(x - 1, y)]], True
        else:
            count_a, avail_a = left[y], left_ok
        if y > 0:
            count_b, avail_b = luma_total[LUMA_INDEX[(x, y - 1)]], True
        else:
            count_b, avail_b = top[x], top_ok
        nc = predict_nc(avail_a, count_a, avail_b, count_b)
        block_levels = levels[16 * block:16 * block + 16]
        code, luma_total[block] = residual_block(block_levels, 16, nc)
        bits += code

    chroma_cbp = cbp >> 4
    if chroma_cbp:
        for component in range(2):
            dc = levels[256 + 8 * component:264 + 8 * component]
            bits += residual_block(dc, 8, -2)[0]
    chroma_total = [[0] * 8, [0] * 8]
    if chroma_cbp == 2:
        for component in range(2):
            for block in range(8):
                x, y = block & 1, block >> 1
                if x > 0:
                    count_a, avail_a = chroma_total[component][block - 1], True
                else:
                    count_a, avail_a = left[4 + 4 * component + y], left_ok
                if y > 0:
                    count_b, avail_b = chroma_total[component][block - 2], True
                else:
                    count_b, avail_b = top[4 + 2 * component + x], top_ok
                nc = predict_nc(avail_a, count_a, avail_b, count_b)
                start = 272 + 120 * component + 15 * block
                code, chroma_total[component][block] = residual_block(
                    levels[start:start + 15], 15, nc)
                bits += code

    context.left = ([luma_total[LUMA_INDEX[(3, y)]] for y in range(4)]
                    + [chroma_total[0][2 * y + 1] for y in range(4)]
                    + [chroma_total[1][2 * y + 1] for y in range(4)])
    bottom = ([luma_total[LUMA_INDEX[(x, 3)]] for x in range(4)]
              + [chroma_total[0][6 + x] for x in range(2)]
              + [chroma_total[1][6 + x] for x in range(2)])
    return bits, bottom


# ----------------------------------------------------------------------------
# Byte stream
# ----------------------------------------------------------------------------
def rbsp_to_bytes(bits):
    bits = bits + "1"
    bits += "0" * (-len(bits) % 8)
    return bytes(int(bits[i:i + 8], 2) for i in range(0, len(bits), 8))


def escape(payload):
    out = bytearray()
    zeros = 0
    for byte in payload:
        if zeros == 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def nal_unit(header, rbsp_bits):
    return b"\x00\x00\x00\x01" + bytes([header]) + escape(rbsp_to_bytes(rbsp_bits))


def pad_frame(data, frame_words):
    """Pad or cut a frame to frame_words 64-bit words; returns (bytes, overflow)."""
    limit = 8 * frame_words
    if len(data) > limit:
        return data[:limit], True
    remaining = limit - len(data)
    if remaining >= 6:
        return data + b"\x00\x00\x00\x01\x0c" + b"\xff" * (remaining - 6) + b"\x80", False
    return data + bytes(remaining), False
