#!/usr/bin/env python3
# ============================================================================
# check_luma4x4.py
# Luma 4x4 reference check of the path test log
# ============================================================================
"""Recomputes the 4x4 path of one macroblock from the samples that the
testbench prints and compares levels, modes and edges with its log."""

import sys

QP = 28
LAMBDA = 23
LAMBDA_TABLE = [1, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 4, 4, 5, 5, 6, 7, 7, 8,
                9, 10, 12, 13, 15, 17, 19, 21, 23, 26, 29, 33, 37, 42, 47, 52,
                59, 66, 74, 83, 93, 105, 118, 132, 148, 167, 187, 210, 236,
                264, 297, 333]
TOP = [400 + 20 * i for i in range(16)]
TOP_RIGHT = TOP[:4]
LEFT = [600 - 10 * i for i in range(16)]
TOP_LEFT = 500
ZIGZAG = [0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15]
MF = [[13107, 5243, 8066], [11916, 4660, 7490], [10082, 4194, 6554],
      [9362, 3647, 5825], [8192, 3355, 5243], [7282, 2893, 4559]]
V = [[10, 16, 13], [11, 18, 14], [13, 20, 16],
     [14, 23, 18], [16, 25, 20], [18, 29, 23]]


def position_class(x, y):
    if x % 2 == 0 and y % 2 == 0:
        return 0
    if x % 2 == 1 and y % 2 == 1:
        return 1
    return 2


def predict(mode, top, left, corner, top_ok, left_ok):
    """top holds 8 samples, left 4, all as the standard's p[x,-1] and p[-1,y]."""
    def p(x, y):
        if y == -1 and x == -1:
            return corner
        if y == -1:
            return top[x]
        return left[y]

    out = [[0] * 4 for _ in range(4)]
    for y in range(4):
        for x in range(4):
            if mode == 0:
                v = p(x, -1)
            elif mode == 1:
                v = p(-1, y)
            elif mode == 2:
                if top_ok and left_ok:
                    v = (sum(top[:4]) + sum(left) + 4) >> 3
                elif top_ok:
                    v = (sum(top[:4]) + 2) >> 2
                elif left_ok:
                    v = (sum(left) + 2) >> 2
                else:
                    v = 512
            elif mode == 3:
                if x == 3 and y == 3:
                    v = (p(6, -1) + 3 * p(7, -1) + 2) >> 2
                else:
                    v = (p(x + y, -1) + 2 * p(x + y + 1, -1) + p(x + y + 2, -1) + 2) >> 2
            elif mode == 4:
                if x > y:
                    v = (p(x - y - 2, -1) + 2 * p(x - y - 1, -1) + p(x - y, -1) + 2) >> 2
                elif x < y:
                    v = (p(-1, y - x - 2) + 2 * p(-1, y - x - 1) + p(-1, y - x) + 2) >> 2
                else:
                    v = (p(0, -1) + 2 * p(-1, -1) + p(-1, 0) + 2) >> 2
            elif mode == 5:
                z = 2 * x - y
                if z >= 0 and z % 2 == 0:
                    v = (p(x - (y >> 1) - 1, -1) + p(x - (y >> 1), -1) + 1) >> 1
                elif z >= 0:
                    v = (p(x - (y >> 1) - 2, -1) + 2 * p(x - (y >> 1) - 1, -1) + p(x - (y >> 1), -1) + 2) >> 2
                elif z == -1:
                    v = (p(-1, 0) + 2 * p(-1, -1) + p(0, -1) + 2) >> 2
                else:
                    v = (p(-1, y - 1) + 2 * p(-1, y - 2) + p(-1, y - 3) + 2) >> 2
            elif mode == 6:
                z = 2 * y - x
                if z >= 0 and z % 2 == 0:
                    v = (p(-1, y - (x >> 1) - 1) + p(-1, y - (x >> 1)) + 1) >> 1
                elif z >= 0:
                    v = (p(-1, y - (x >> 1) - 2) + 2 * p(-1, y - (x >> 1) - 1) + p(-1, y - (x >> 1)) + 2) >> 2
                elif z == -1:
                    v = (p(-1, 0) + 2 * p(-1, -1) + p(0, -1) + 2) >> 2
                else:
                    v = (p(x - 1, -1) + 2 * p(x - 2, -1) + p(x - 3, -1) + 2) >> 2
            elif mode == 7:
                if y % 2 == 0:
                    v = (p(x + (y >> 1), -1) + p(x + (y >> 1) + 1, -1) + 1) >> 1
                else:
                    v = (p(x + (y >> 1), -1) + 2 * p(x + (y >> 1) + 1, -1) + p(x + (y >> 1) + 2, -1) + 2) >> 2
            else:
                z = x + 2 * y
                if z > 5:
                    v = p(-1, 3)
                elif z == 5:
                    v = (p(-1, 2) + 3 * p(-1, 3) + 2) >> 2
                elif z % 2 == 0:
                    v = (p(-1, y + (x >> 1)) + p(-1, y + (x >> 1) + 1) + 1) >> 1
                else:
                    v = (p(-1, y + (x >> 1)) + 2 * p(-1, y + (x >> 1) + 1) + p(-1, y + (x >> 1) + 2) + 2) >> 2
            out[y][x] = v
    return out


def satd(block, pred):
    d = [[block[y][x] - pred[y][x] for x in range(4)] for y in range(4)]
    h = [[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]]
    t = [[sum(h[i][k] * d[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
    r = [[sum(t[i][k] * h[j][k] for k in range(4)) for j in range(4)] for i in range(4)]
    return sum(abs(v) for row in r for v in row) >> 1


def forward(d):
    c = [[1, 1, 1, 1], [2, 1, -1, -2], [1, -1, -1, 1], [1, -2, 2, -1]]
    t = [[sum(c[i][k] * d[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
    return [[sum(t[i][k] * c[j][k] for k in range(4)) for j in range(4)] for i in range(4)]


def inverse_1d(v):
    e = v[0] + v[2]
    f = v[0] - v[2]
    g = (v[1] >> 1) - v[3]
    h = v[1] + (v[3] >> 1)
    return [e + h, f + g, f - g, e - h]


def inverse(d):
    rows = [inverse_1d(d[y]) for y in range(4)]
    cols = [inverse_1d([rows[y][x] for y in range(4)]) for x in range(4)]
    return [[(cols[x][y] + 32) >> 6 for x in range(4)] for y in range(4)]


def main(path):
    bank = {}
    levels = {}
    modes = right = bottom = None
    qp_setting = QP
    lambda_setting = LAMBDA
    for line in open(path):
        f = line.split()
        if not f:
            continue
        if f[0] == "SETTINGS":
            qp_setting = int(f[2])
            lambda_setting = int(f[4])
        elif f[0] == "BANK":
            bank[int(f[1])] = [int(v) for v in f[2:6]]
        elif f[0] == "LEVELS":
            levels[int(f[1])] = [int(v) for v in f[2:18]]
        elif f[0] == "MODES":
            modes = [int(v) for v in f[1:]]
        elif f[0] == "RIGHT":
            right = [int(v) for v in f[1:]]
        elif f[0] == "BOTTOM":
            bottom = [int(v) for v in f[1:]]

    orig = [[bank[4 * y + x // 4][x % 4] for x in range(16)] for y in range(16)]
    recon = [[None] * 16 for _ in range(16)]
    if lambda_setting != LAMBDA_TABLE[qp_setting]:
        print(f"lambda {lambda_setting} for QP {qp_setting}, table {LAMBDA_TABLE[qp_setting]}")
        return 1
    qp = qp_setting + 12
    qbits = 15 + qp // 6
    rounding = (1 << qbits) // 3
    block_mode = [[2] * 4 for _ in range(4)]
    errors = 0

    def sample(x, y):
        if y < 0 and x < 0:
            return TOP_LEFT
        if y < 0:
            return TOP[x] if x < 16 else TOP_RIGHT[x - 16]
        if x < 0:
            return LEFT[y]
        return recon[y][x]

    for n in range(16):
        bx = ((n >> 2) & 1) * 2 + (n & 1)
        by = ((n >> 3) & 1) * 2 + ((n >> 1) & 1)
        x0, y0 = 4 * bx, 4 * by
        inner_tr = n in (2, 6, 8, 9, 10, 12, 14)
        tr_ok = (by == 0) or inner_tr
        top = [sample(x0 + i, y0 - 1) for i in range(4)]
        if tr_ok:
            top += [sample(x0 + 4 + i, y0 - 1) for i in range(4)]
        else:
            top += [top[3]] * 4
        left = [sample(x0 - 1, y0 + i) for i in range(4)]
        corner = sample(x0 - 1, y0 - 1)
        mode_a = block_mode[by][bx - 1] if bx > 0 else 2
        mode_b = block_mode[by - 1][bx] if by > 0 else 2
        predicted = min(mode_a, mode_b)
        block = [[orig[y0 + y][x0 + x] for x in range(4)] for y in range(4)]
        best = None
        for mode in range(9):
            pred = predict(mode, top, left, corner, True, True)
            cost = satd(block, pred) + lambda_setting * (1 if mode == predicted else 4)
            if best is None or cost < best[0]:
                best = (cost, mode, pred)
        _, mode, pred = best
        block_mode[by][bx] = mode
        w = forward([[block[y][x] - pred[y][x] for x in range(4)] for y in range(4)])
        q = [[0] * 4 for _ in range(4)]
        d = [[0] * 4 for _ in range(4)]
        for y in range(4):
            for x in range(4):
                cls = position_class(x, y)
                mag = (abs(w[y][x]) * MF[qp % 6][cls] + rounding) >> qbits
                q[y][x] = -mag if w[y][x] < 0 else mag
                d[y][x] = q[y][x] * V[qp % 6][cls] << (qp // 6)
        r = inverse(d)
        for y in range(4):
            for x in range(4):
                recon[y0 + y][x0 + x] = min(1023, max(0, pred[y][x] + r[y][x]))
        expected = [q[i // 4][i % 4] for i in ZIGZAG]
        if levels.get(n) != expected:
            print(f"block {n}: levels {levels.get(n)} expected {expected}")
            errors += 1

    expected_modes = []
    for n in range(16):
        bx = ((n >> 2) & 1) * 2 + (n & 1)
        by = ((n >> 3) & 1) * 2 + ((n >> 1) & 1)
        expected_modes.append(block_mode[by][bx])
    if modes != expected_modes:
        print(f"modes {modes} expected {expected_modes}")
        errors += 1
    if right != [recon[y][15] for y in range(16)]:
        print(f"right column {right} expected {[recon[y][15] for y in range(16)]}")
        errors += 1
    if bottom != recon[15]:
        print(f"bottom row {bottom} expected {recon[15]}")
        errors += 1
    print(f"{19 - errors} passed, {errors} failed")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
