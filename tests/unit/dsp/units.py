#!/usr/bin/env python3
# ============================================================================
# units.py
# Unit tests of the stage 1 signal-processing modules
# ============================================================================
import argparse
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from harness import Port, Unit, with_gaps  # noqa: E402
from model import intra, transform  # noqa: E402

TESTS = {}

# clock gate wrapper and the behavioural cell behind it, relative to rtl/
CLOCK_GATE = ["ienc_clock_gate.sv", "../tests/unit/stage1/ICGx1_ASAP7_75t_L.sv"]


def unit_test(function):
    TESTS[function.__name__] = function
    return function


def corner_blocks(generator, count, size=16):
    """All-zero, all-maximum and alternating blocks, then random ones."""
    blocks = [[0] * size, [1023] * size, [1023 * (i % 2) for i in range(size)],
              [1023 * ((i // 4 + i) % 2) for i in range(size)]]
    while len(blocks) < count:
        blocks.append([generator.randrange(1024) for _ in range(size)])
    return blocks


# ----------------------------------------------------------------------------
# Cost unit
# ----------------------------------------------------------------------------
@unit_test
def mode_cost(inject, seed):
    generator = random.Random(seed)
    unit = Unit("ienc_mode_cost", ["ienc_mode_cost.sv"],
                inputs=[Port("in_tag", 8), Port("original", 10, 16), Port("predicted", 10, 16)],
                outputs=[Port("out_tag", 8), Port("satd", 15)],
                latency=3)
    originals = corner_blocks(generator, 3000)
    predictions = corner_blocks(generator, 3000)
    generator.shuffle(predictions)

    # largest SATD (32,736): a bent sign pattern puts every transformed value
    # at the same magnitude
    bent = [(-1) ** bin(row & column).count("1") for row in range(4) for column in range(4)]
    originals[4] = [1023 if b > 0 else 0 for b in bent]
    predictions[4] = [0 if b > 0 else 1023 for b in bent]
    originals[5], predictions[5] = [1023] * 16, [0] * 16
    originals[6], predictions[6] = [0] * 16, [1023] * 16

    difference = np.array(originals[4]) - np.array(predictions[4])
    if transform.satd4x4(difference.reshape(4, 4)) != 32736:
        return ["the largest-SATD case does not reach 32,736"]

    beats = []
    for index, (original, predicted) in enumerate(zip(originals, predictions)):
        beats.append({"in_tag": index & 255, "original": original, "predicted": predicted})
    driven, slots = with_gaps(beats, seed)
    expected = []
    for slot, beat in zip(slots, beats):
        difference = np.array(beat["original"]).reshape(4, 4) - np.array(beat["predicted"]).reshape(4, 4)
        expected.append((slot, {"out_tag": beat["in_tag"], "satd": transform.satd4x4(difference)}))
    return unit.run("mode_cost", driven, expected, inject)


# ----------------------------------------------------------------------------
# Luma 8x8 prediction
# ----------------------------------------------------------------------------
def random_flags(generator, index, count):
    """Every combination of the availability flags first, then random ones."""
    if index < 16:
        return [(index >> bit) & 1 for bit in range(count)]
    return [generator.randrange(2) for _ in range(count)]


@unit_test
def pred8x8_filter(inject, seed):
    generator = random.Random(seed)
    unit = Unit("ienc_pred8x8_filter", ["ienc_pred8x8_filter.sv"] + CLOCK_GATE,
                inputs=[Port("left", 10, 8), Port("top", 10, 8), Port("top_right", 10, 8),
                        Port("top_left", 10), Port("left_available", 1), Port("top_available", 1),
                        Port("top_right_available", 1), Port("top_left_available", 1)],
                outputs=[Port("filtered_left", 10, 8), Port("filtered_top", 10, 16),
                         Port("filtered_top_left", 10), Port("dc_value", 10)],
                latency=2, ties={"scan_en": "1'b0"})
    beats = []
    for index, edge in enumerate(corner_blocks(generator, 3000, size=25)):
        left_ok, top_ok, right_ok, corner_ok = random_flags(generator, index, 4)
        beats.append({"left": edge[0:8], "top": edge[8:16], "top_right": edge[16:24],
                      "top_left": edge[24], "left_available": left_ok, "top_available": top_ok,
                      "top_right_available": right_ok, "top_left_available": corner_ok})
    driven, slots = with_gaps(beats, seed)
    expected = []
    for slot, beat in zip(slots, beats):
        top = None
        if beat["top_available"]:
            right = beat["top_right"] if beat["top_right_available"] else [beat["top"][7]] * 8
            top = beat["top"] + right
        left = beat["left"] if beat["left_available"] else None
        corner = beat["top_left"] if beat["top_left_available"] else None
        new_top, new_left, new_corner = intra.filter_references_8x8(top, left, corner)
        dc = int(intra.predict_luma(8, 2, new_top, new_left, new_corner)[0, 0])
        values = {"dc_value": dc}
        if new_top is not None:
            values["filtered_top"] = new_top
        if new_left is not None:
            values["filtered_left"] = new_left
        if new_corner is not None:
            values["filtered_top_left"] = new_corner
        expected.append((slot, values))
    return unit.run("pred8x8_filter", driven, expected, inject)


@unit_test
def pred8x8(inject, seed):
    generator = random.Random(seed)
    unit = Unit("ienc_pred8x8", ["ienc_pred8x8.sv"],
                inputs=[Port("mode", 4), Port("quarter", 2), Port("filtered_left", 10, 8),
                        Port("filtered_top", 10, 16), Port("filtered_top_left", 10),
                        Port("dc_value", 10), Port("left_available", 1), Port("top_available", 1),
                        Port("top_left_available", 1)],
                outputs=[Port("mode_available", 1), Port("predicted", 10, 16)],
                latency=1)
    beats = []
    for index, edge in enumerate(corner_blocks(generator, 120, size=26)):
        left_ok, top_ok, corner_ok = random_flags(generator, index % 8, 3)
        for mode in range(9):
            for quarter in range(4):
                beats.append({"mode": mode, "quarter": quarter, "filtered_left": edge[0:8],
                              "filtered_top": edge[8:24], "filtered_top_left": edge[24],
                              "dc_value": edge[25], "left_available": left_ok,
                              "top_available": top_ok, "top_left_available": corner_ok})
    driven, slots = with_gaps(beats, seed)
    expected = []
    for slot, beat in zip(slots, beats):
        modes = intra.available_luma_modes(beat["top_available"], beat["left_available"],
                                           beat["top_left_available"])
        values = {"mode_available": int(beat["mode"] in modes)}
        if beat["mode"] == 2:
            values["predicted"] = [beat["dc_value"]] * 16
        elif beat["mode"] in modes:
            block = intra.predict_luma(8, beat["mode"], beat["filtered_top"], beat["filtered_left"],
                                       beat["filtered_top_left"])
            x0 = 4 * (beat["quarter"] % 2)
            y0 = 4 * (beat["quarter"] // 2)
            values["predicted"] = [int(v) for v in block[y0:y0 + 4, x0:x0 + 4].flat]
        expected.append((slot, values))
    return unit.run("pred8x8", driven, expected, inject)


# ----------------------------------------------------------------------------
# Chroma prediction
# ----------------------------------------------------------------------------
# cycles from setup to plane_ready[0] and plane_ready[1]
PLANE_READY = (17, 33)

RISING_PLANE = [0] * 8 + [1023] * 8 + [0] * 4 + [1023] * 4 + [0]
FALLING_PLANE = [1023] * 8 + [0] * 8 + [1023] * 4 + [0] * 4 + [1023]


def chroma_expectations(edge, left_ok, top_ok):
    """Model prediction of each mode and the block terms, for both components."""
    hadamard = transform._HADAMARD4
    predictions = []
    terms = []
    for component in range(2):
        samples = edge[25 * component:25 * component + 25]
        left, top, corner = samples[0:16], samples[16:24], samples[24]

        # only DC sees the flags, the other modes take the samples as given
        modes = [intra.predict_chroma(0, top if top_ok else None, left if left_ok else None,
                                      corner)]
        modes += [intra.predict_chroma(mode, top, left, corner) for mode in (1, 2, 3)]
        predictions.append(modes)

        # A horizontal or vertical block transforms to one column or row,
        # at four times the module's term.
        block_terms = []
        for block in range(8):
            y0 = 4 * (block >> 1)
            x0 = 4 * (block & 1)
            horizontal = hadamard @ modes[1][y0:y0 + 4, x0:x0 + 4] @ hadamard.T
            vertical = hadamard @ modes[2][y0:y0 + 4, x0:x0 + 4] @ hadamard.T
            block_terms.append({"term_left": [int(v) // 4 for v in horizontal[:, 0]],
                                "term_top": [int(v) // 4 for v in vertical[0, :]],
                                "term_dc": int(modes[0][y0, x0])})
        terms.append(block_terms)
    return predictions, terms


@unit_test
def pred_chroma(inject, seed):
    generator = random.Random(seed)
    unit = Unit("ienc_pred_chroma", ["ienc_pred_chroma.sv"],
                inputs=[Port("setup", 1), Port("row_valid", 1), Port("row_mode", 2),
                        Port("row_component", 1), Port("row_block", 3), Port("row_index", 2),
                        Port("term_valid", 1), Port("term_component", 1), Port("term_block", 3),
                        Port("term_index", 2), Port("left_available", 1),
                        Port("top_available", 1), Port("left", 10, 32), Port("top_left", 10, 2),
                        Port("top", 10, 16)],
                outputs=[Port("plane_ready", 2), Port("predicted", 10, 4),
                         Port("term_left", 13, signed=True), Port("term_top", 13, signed=True),
                         Port("term_dc", 10)],
                latency=2, handshake=False, ties={"rst_n": "rst_n"})

    # steepest planes, clipped at both ends
    edges = corner_blocks(generator, 200, size=50)
    edges[4] = RISING_PLANE + FALLING_PLANE
    edges[5] = FALLING_PLANE + RISING_PLANE
    steep = intra.predict_chroma(3, RISING_PLANE[16:24], RISING_PLANE[0:16], 0)
    if steep.min() != 0 or steep.max() != 1023:
        return ["the steepest plane does not reach both clip levels"]

    quiet = {"setup": 0, "row_valid": 0, "row_mode": 0, "row_component": 0, "row_block": 0,
             "row_index": 0, "term_valid": 0, "term_component": 0, "term_block": 0,
             "term_index": 0}
    beats = []
    row_requests = []
    term_requests = []
    setups = []
    for index, edge in enumerate(edges):
        left_ok, top_ok = random_flags(generator, index % 4, 2)
        held = {"left": edge[0:16] + edge[25:41], "top": edge[16:24] + edge[41:49],
                "top_left": [edge[24], edge[49]], "left_available": left_ok,
                "top_available": top_ok}
        predictions, terms = chroma_expectations(edge, left_ok, top_ok)
        start = len(beats)
        frame = []

        def request(offset, **fields):
            while len(frame) <= offset:
                frame.append(dict(quiet))
            frame[offset].update(fields)

        def row(offset, mode, component, block, row_index):
            request(offset, row_valid=1, row_mode=mode, row_component=component,
                    row_block=block, row_index=row_index)
            y0 = 4 * (block >> 1) + row_index
            x0 = 4 * (block & 1)
            values = [int(v) for v in predictions[component][mode][y0, x0:x0 + 4]]
            row_requests.append((start + offset, values))

        def term(offset, component, block, term_index):
            request(offset, term_valid=1, term_component=component, term_block=block,
                    term_index=term_index)
            values = terms[component][block]
            term_requests.append((start + offset, term_index, values))

        # score phase: terms of all 16 blocks, plane rows as each plane_ready rises
        request(0, setup=1)
        setups.append(start)
        offset = 0
        for component in range(2):
            for block in range(8):
                for term_index in range(4):
                    while generator.random() < 0.2:
                        offset += 1
                    term(offset, component, block, term_index)
                    offset += 1

        plane_rows = [(0, block, row_index) for block in range(8) for row_index in range(4)]
        offset = PLANE_READY[0]
        while offset < PLANE_READY[1]:
            row(offset, 3, *plane_rows.pop(0))
            offset += 1
        plane_rows = [(1, block, row_index) for block in range(8)
                      for row_index in range(4)] + plane_rows
        for component, block, row_index in plane_rows:
            row(offset, 3, component, block, row_index)
            offset += 1

        # code phase: 16 DC terms back to back, then the rows of every mode
        offset = len(frame) + generator.randrange(4)
        for block in range(16):
            term(offset + block, block >> 3, block & 7, 0)
        offset += 16

        # A block's first row must follow the last row of the block before by
        # two cycles, because it reloads the neighbour group that row still reads.
        for mode in range(4):
            for component in range(2):
                for block in range(8):
                    offset += 1 + generator.randrange(3)
                    for row_index in range(4):
                        while generator.random() < 0.2:
                            offset += 1
                        row(offset, mode, component, block, row_index)
                        offset += 1

        # neighbours held until the last outputs have left
        request(offset + 4)
        beats += [dict(beat, **held) for beat in frame]

    # Every beat is logged two cycles later. A row lands one entry after its
    # request, its terms on the request's own entry and term_dc one after.
    expected = [{} for _ in beats]
    for slot, values in row_requests:
        expected[slot + 1]["predicted"] = values
    for slot, term_index, values in term_requests:
        expected[slot]["term_left"] = values["term_left"][term_index]
        expected[slot]["term_top"] = values["term_top"][term_index]
        if term_index == 0:
            expected[slot + 1]["term_dc"] = values["term_dc"]

    setup_index = 0
    for entry in range(len(beats)):
        cycle = entry + 2
        while setup_index + 1 < len(setups) and setups[setup_index + 1] < cycle:
            setup_index += 1
        elapsed = cycle - setups[setup_index]
        expected[entry]["plane_ready"] = sum(1 << bit for bit in range(2)
                                             if elapsed >= PLANE_READY[bit])
    return unit.run("pred_chroma", beats, list(enumerate(expected)), inject)


# ----------------------------------------------------------------------------
# 4x4 transforms
# ----------------------------------------------------------------------------
def residual_blocks(generator, count, size=16):
    """Largest positive, largest negative and checkered residuals, then random."""
    blocks = [[1023] * size, [-1023] * size, [0] * size,
              [1023 if (i + i // 4) % 2 else -1023 for i in range(size)],
              [1023 if i % 2 else -1023 for i in range(size)]]
    while len(blocks) < count:
        scale = generator.choice([1023, 255, 15])
        blocks.append([generator.randint(-scale, scale) for _ in range(size)])
    return blocks


# The transform takes no row while a block's columns drain. The 8x8 path's
# next rows wait for the reconstruction, so blocks come ten idle cycles apart
# at the closest.
DRAIN_CYCLES = 10


def row_stream(blocks, port, seed):
    """Rows of each block as consecutive beats, blocks at the closest spacing or apart."""
    generator = random.Random(seed)
    driven = []
    last_rows = []
    for block in blocks:
        if driven:
            driven += [None] * DRAIN_CYCLES
        if generator.random() < 0.5:
            driven += [None] * generator.randrange(1, 12)
        for row in range(8):
            driven.append({port: [int(v) for v in block[row]]})
        last_rows.append(len(driven) - 1)
    return driven, last_rows


@unit_test
def fwd8x8(inject, seed):
    generator = random.Random(seed)
    unit = Unit("ienc_fwd8x8", ["ienc_fwd8x8.sv"] + CLOCK_GATE,
                inputs=[Port("residual", 11, 8)],
                outputs=[Port("out_column", 3), Port("coeff", 17, 8, signed=True)],
                latency=6, ties={"scan_en": "1'b0"})
    blocks = [np.array(block).reshape(8, 8) for block in residual_blocks(generator, 600, 64)]
    driven, last_rows = row_stream(blocks, "residual", seed)
    expected = []
    for block, last in zip(blocks, last_rows):
        coefficients = transform.forward8x8(block)
        for column in range(8):
            expected.append((last + column, {"out_column": column,
                                             "coeff": [int(v) for v in coefficients[:, column]]}))
    return unit.run("fwd8x8", driven, expected, inject)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="tests to run, all by default")
    parser.add_argument("--inject", action="store_true",
                        help="flip one stimulus bit after the reference has used it")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    names = arguments.names or list(TESTS)
    passed = 0
    failed = 0
    for name in names:
        errors = TESTS[name](arguments.inject, arguments.seed)
        if errors:
            failed += 1
            print(f"FAIL {name}")
            for error in errors[:8]:
                print(f"  {error}")
        else:
            passed += 1
            print(f"PASS {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
