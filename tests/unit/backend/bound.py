#!/usr/bin/env python3
# ============================================================================
# bound.py
# Bank reads ahead of the 63rd bit, and the coder's tail
# ============================================================================
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../.."))

from model import cavlc, tables  # noqa: E402

# 65 bits must be coded before the accumulator passes the 63rd
NEEDED_BITS = 65
# first bank read in cycle 2, and a group leaves 9 cycles after its last read
FIRST_READ = 2
READ_TO_CHUNK = 9


def slot_bits(coeffs, n_c):
    """Bits of each group of two levels, as the coder forms them."""
    positions = [index for index, level in enumerate(coeffs) if level]
    total = len(positions)
    reverse = [coeffs[index] for index in reversed(positions)]
    ones = 0
    for level in reverse:
        if abs(level) != 1 or ones == 3:
            break
        ones += 1

    lanes = []
    suffix = 1 if total > 10 and ones < 3 else 0
    for index, level in enumerate(reverse):
        if index < ones:
            lanes.append(1)
            continue
        code = 2 * level - 2 if level > 0 else -2 * level - 1
        if index == ones and ones < 3:
            code -= 2
        prefix, size, _ = cavlc.level_code_bits(code, suffix)
        lanes.append(prefix + 1 + size)
        if suffix == 0:
            suffix = 1
        if abs(level) > (3 << (suffix - 1)) and suffix < 6:
            suffix += 1

    zeros = positions[-1] + 1 - total
    tail = 0
    if total < len(coeffs):
        tail += tables.total_zeros(total, zeros, n_c == -2)[0]
    for index in range(total - 1):
        if zeros == 0:
            break
        run = positions[total - 1 - index] - positions[total - 2 - index] - 1
        tail += tables.run_before(zeros, run)[0]
        zeros -= run

    slots = [sum(lanes[s:s + 2]) for s in range(0, total, 2)]
    slots[0] += tables.coeff_token(tables.coeff_token_table(n_c), total, ones)[0]
    slots[-1] += tail
    return slots


def ac_level(block, position):
    """Level index of AC position 1-15 of AC block 0-15 in the coefficient bank."""
    base = 272 + 15 * block if block < 8 else 392 + 15 * (block - 8)
    return base + position - 1


# ----------------------------------------------------------------------------
# Fewest bits a read and a group
# ----------------------------------------------------------------------------
def minimums():
    kinds = [("luma", 16, lambda p: p // 4, (0, 2, 4, 8)),
             ("chroma DC", 8, lambda p: p // 4, (-2,))]
    for block in range(4):
        kinds.append(("chroma AC %d" % block, 15,
                      lambda p, block=block: ac_level(block, p + 1) // 4, (0, 2, 4, 8)))
    worst_word, worst_slot = None, None
    for name, size, word_of, contexts in kinds:
        for mask in range(1, 1 << size):
            positions = [p for p in range(size) if mask >> p & 1]
            words = len({word_of(p) for p in positions})
            # magnitudes 1 and 2, with and without trailing ones
            for pattern in ("ones", "first two", "twos"):
                coeffs = [0] * size
                for rank, position in enumerate(reversed(positions)):
                    two = pattern == "twos" or (pattern == "first two" and rank == 0)
                    coeffs[position] = 2 if two else 1
                for n_c in contexts:
                    slots = slot_bits(coeffs, n_c)
                    per_word = sum(slots) / words
                    if worst_word is None or per_word < worst_word[0]:
                        worst_word = (per_word, name, positions, pattern, n_c)
                    done = 0
                    for count, bits in enumerate(slots, 1):
                        done += bits
                        if worst_slot is None or done / count < worst_slot[0]:
                            worst_slot = (done / count, name, positions, pattern, n_c)
    return worst_word, worst_slot


# ----------------------------------------------------------------------------
# Most reads ahead of the 65th bit
# ----------------------------------------------------------------------------
def chroma_reads():
    """Most AC reads up to a block whose earlier AC bits fit each budget.

    An AC block is empty, holds one level at any position, or holds levels in
    its first and last words. A word is read for a block when it holds a level
    of that block or of a neighbour sharing it.
    """
    shapes = [()] + [(p,) for p in range(1, 16)]
    shapes += [(first, last) for first in range(1, 5) for last in range(12, 16)]
    bits = {}
    for shape in shapes:
        coeffs = [0] * 15
        for position in shape:
            coeffs[position - 1] = 1
        bits[shape] = sum(slot_bits(coeffs, 0)) if shape else 1

    def words(block, shape):
        return {ac_level(block, p) // 4 for p in shape}

    spans = [{ac_level(block, p) // 4 for p in range(1, 16)} for block in range(16)]
    best = [0] * NEEDED_BITS
    # state: shapes of the block before and of this block, AC bits so far
    states = {(None, shape): {0: 0} for shape in shapes}
    for block in range(16):
        following = shapes if block < 15 else [()]
        nxt = {}
        for (before, shape), table in states.items():
            for after in following:
                flagged = words(block, shape)
                if before is not None:
                    flagged |= words(block - 1, before) & spans[block]
                if block < 15:
                    flagged |= words(block + 1, after) & spans[block]
                for used, reads in table.items():
                    total = reads + len(flagged)
                    for budget in range(used, NEEDED_BITS):
                        best[budget] = max(best[budget], total)
                    spent = used + bits[shape]
                    if spent < NEEDED_BITS:
                        slot = nxt.setdefault((shape, after), {})
                        slot[spent] = max(slot.get(spent, 0), total)
        states = nxt
    return best


def most_reads():
    """Worst reads over coded block patterns and the block that holds the 65th bit.

    Luma and DC blocks are empty (1 bit) or hold a single level (4 bits, one
    read), and every coded quadrant holds a level. The block with the 65th
    bit takes four reads in luma, two in DC, or the AC reads above.
    """
    ac = chroma_reads()
    worst = (0, None)
    for cbp in range(48):
        quads = bin(cbp & 15).count("1")
        chroma = cbp >> 4
        if chroma == 3:
            continue
        header = 1 + 1 + 4 + 1 + cavlc.ue_length(tables.INTRA_CBP_TO_GOLOMB[cbp]) + 1
        cases = []
        # a luma block of four words after single-level luma blocks
        if quads:
            singles = min((NEEDED_BITS - 1 - header) // 4, 4 * quads - 1)
            if singles >= 0:
                cases.append((singles + 4, "luma block after %d singles" % singles))
        for singles in range(quads, 4 * quads + 1):
            luma = header + 4 * singles + (4 * quads - singles)
            # DC block 1 of two words after DC block 0
            if chroma:
                for first in (0, 1):
                    before = luma + (4 if first else 1)
                    if before < NEEDED_BITS:
                        cases.append((singles + first + 2, "DC after %d luma singles" % singles))
            if chroma == 2:
                for dc in range(3):
                    before = luma + 4 * dc + (2 - dc)
                    if before < NEEDED_BITS:
                        cases.append((singles + dc + ac[NEEDED_BITS - 1 - before],
                                      "AC after %d luma and %d DC singles" % (singles, dc)))
        for reads, what in cases:
            if reads > worst[0]:
                worst = (reads, "coded_block_pattern %d, %s" % (cbp, what))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=33, help="tail that must not be passed")
    args = parser.parse_args()

    worst_word, worst_slot = minimums()
    print("fewest bits a read  %.2f (%s, positions %s, %s, nC %d)" % worst_word)
    print("fewest bits a group %.2f (%s, positions %s, %s, nC %d)" % worst_slot)
    reads, case = most_reads()
    tail = FIRST_READ + reads - 1 + READ_TO_CHUNK
    print("most reads up to the 65th bit %d (%s)" % (reads, case))
    print("FIGURE tail_bound_cycles %d" % tail)
    if worst_word[0] < 4 or worst_slot[0] < 4:
        print("FAIL a read or a group gives fewer than 4 bits")
        return 1
    if tail > args.limit:
        print("FAIL tail bound of %d cycles over %d" % (tail, args.limit))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
