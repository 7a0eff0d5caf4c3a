#!/usr/bin/env python3
# ============================================================================
# gen_cavlc_vectors.py
# Macroblock records, banks and expected streams for the coder bench
# ============================================================================
import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../.."))

from model.bitstream import Packer  # noqa: E402

from stimulus import RECORD_BITS, make_frame, pack_record  # noqa: E402


def mark_positions(frame):
    """Stream position E in bits at the end of each macroblock, as the model counts it."""
    packer = Packer()
    limit = 8 * (len(frame["data"]) // 8)
    positions = []
    for index, (header, bits) in enumerate(frame["nals"]):
        packer.start_nal(header)
        done = 0
        for nal, offset in frame["mb_ends"]:
            if nal != index:
                continue
            for start in range(done, offset, 32):
                piece = bits[start:min(offset, start + 32)]
                packer.put(len(piece), int(piece, 2))
            done = offset
            positions.append(8 * limit if len(packer.out) > limit else packer.position())
        for start in range(done, len(bits), 32):
            piece = bits[start:start + 32]
            packer.put(len(piece), int(piece, 2))
        packer.trailing_bits()
    return positions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", default="random",
                        choices=["random", "worst", "headers", "stream", "tail", "tail8x8",
                                 "reads"])
    parser.add_argument("--corrupt", action="store_true",
                        help="change one level in the bank after the reference is coded")
    parser.add_argument("prefix")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    frames = []
    if args.case == "random":
        frames.append(make_frame(rng, 4, 3, 1, 30, 1, 0, 3000,
                                 ["sparse", "medium", "dense", "mixed", "empty"]))
        frames.append(make_frame(rng, 5, 4, 2, 0, 0, 1, 4000,
                                 ["sparse", "medium", "dense", "mixed"], pcm_share=0.2))
        frames.append(make_frame(rng, 6, 2, 3, 51, 1, 0, 2000,
                                 ["empty", "sparse"], pcm_share=0.0))
    elif args.case == "stream":
        frames.append(make_frame(rng, 4, 3, 1, 30, 1, 0, 3000,
                                 ["sparse", "medium", "dense", "mixed", "empty"]))
        frames.append(make_frame(rng, 5, 2, 2, 12, 0, 1, 120,
                                 ["medium", "dense"], pcm_share=0.2))
        frames.append(make_frame(rng, 4, 2, 1, 40, 1, 0, 600,
                                 ["sparse", "empty"], pcm_share=0.1))
        frames.append(make_frame(rng, 6, 3, 3, 22, 0, 1, 5000,
                                 ["sparse", "medium", "dense", "mixed"], pcm_share=0.1))
    elif args.case == "headers":
        for index, (width, height, rows, qp) in enumerate(
                [(4, 1, 1, 26), (240, 1, 1, 0), (4, 2, 2, 51), (7, 3, 1, 25)]):
            frames.append(make_frame(rng, width, height, rows, qp, index & 1, index & 1,
                                     8000, ["empty", "sparse"], pcm_share=0.05))
    elif args.case == "tail":
        # bits placed as late as possible: empty coded blocks ahead of the
        # last chroma AC block, with and without one level in each 8x8
        frames.append(make_frame(rng, 8, 4, 4, 26, 0, 0, 8000, ["late"], pcm_share=0.0, cbp=32))
        frames.append(make_frame(rng, 8, 4, 4, 26, 0, 1, 8000, ["comb", "comb_high"],
                                 pcm_share=0.0, cbp=47))
        frames.append(make_frame(rng, 8, 4, 4, 26, 0, 0, 8000, ["late"], pcm_share=0.0, cbp=47))
    elif args.case == "tail8x8":
        # I8x8 with predicted modes, one level in each 8x8 block and chroma
        # levels only in the last Cr AC block, so that the bits that complete
        # the word come from the last of the 34 blocks
        frames.append(make_frame(rng, 8, 4, 4, 26, 0, 0, 8000, ["first8x8"], pcm_share=0.0,
                                 cbp=47, kind=1, predicted_only=True))
        # A +-1 in each of the 16 luma blocks, with the shortest header. Under
        # I8x8 with a coded_block_pattern of 47 the header is 9 bits, so the
        # 14th block completes the word, and every block is a bank read.
        for kind, cbp in ((1, 47), (1, 15), (0, 47), (0, 15)):
            frames.append(make_frame(rng, 8, 4, 4, 26, 0, kind & 1, 8000, ["single"],
                                     pcm_share=0.0, cbp=cbp, kind=kind, predicted_only=True,
                                     shortest_header=True))
    elif args.case == "reads":
        # The most bank reads ahead of the bits that complete the word, with
        # the shortest header: 13 single-word luma blocks and then a block of
        # four words, and chroma AC blocks whose shared words are flagged by
        # their neighbours.
        for cbp in (47, 15):
            frames.append(make_frame(rng, 8, 4, 4, 26, 0, cbp & 1, 8000, ["single_wide"],
                                     pcm_share=0.0, cbp=cbp, kind=1, predicted_only=True,
                                     shortest_header=True))
        frames.append(make_frame(rng, 8, 4, 4, 26, 0, 0, 8000, ["ac_chain"], pcm_share=0.0,
                                 cbp=32, kind=1, predicted_only=True, shortest_header=True))
    else:
        # every macroblock coded with all 512 levels nonzero, short and long codes
        frames.append(make_frame(rng, 4, 2, 1, 0, 0, 0, 8000, ["dense"], pcm_share=0.0, cbp=47))
        frames.append(make_frame(rng, 4, 2, 1, 0, 0, 1, 12000, ["heavy"], pcm_share=0.0, cbp=47))

    records = open(args.prefix + "_records.hex", "w")
    banks = open(args.prefix + "_banks.hex", "w")
    expected = []
    corrupt_done = False
    for frame in frames:
        for rec, levels in zip(frame["records"], frame["banks"]):
            records.write("%0*x\n" % ((RECORD_BITS + 3) // 4, pack_record(rec)))
            levels = list(levels)
            if args.corrupt and not corrupt_done and rec["mb_kind"] != 2 and rec["cbp"] & 1:
                levels[3] = levels[3] + 1 if levels[3] != -1 else 2
                corrupt_done = True
            for word in range(128):
                value = 0
                for lane in reversed(range(4)):
                    value = (value << 16) | (levels[4 * word + lane] & 0xffff)
                banks.write("%016x\n" % value)
        expected.append(dict(data=frame["data"].hex(), nals=[[h, b] for h, b in frame["nals"]],
                             mb_ends=frame["mb_ends"], overflow=frame["overflow"],
                             positions=mark_positions(frame),
                             mb_count=len(frame["records"])))
    records.write("%0*x\n" % ((RECORD_BITS + 3) // 4, (1 << RECORD_BITS) - 1))
    records.close()
    banks.close()
    with open(args.prefix + "_expected.json", "w") as handle:
        json.dump(expected, handle)
    print(sum(frame["mb_count"] for frame in expected), "macroblocks", len(expected), "frames",
          sum(frame["overflow"] for frame in expected), "cut")


if __name__ == "__main__":
    main()
