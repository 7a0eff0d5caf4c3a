#!/usr/bin/env python3
# ============================================================================
# run_conformance.py
# Decoder conformance of the reference model
# ============================================================================
import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, field

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import Settings, activity_map, encode_frame, minimum_frame_words  # noqa: E402
from model import pictures  # noqa: E402
from model.bitstream import NAL_IDR  # noqa: E402
from model.ratecontrol import (FALLBACK_BITS, IN_FLIGHT_BITS, MAX_SLICES, PCM_LIMIT_BITS,  # noqa: E402
                               SLICE_END_BITS, SLICE_END_SIZE, RateController)

import guard_replay  # noqa: E402

OUTPUT = os.path.join(ROOT, 'build', 'model', 'conformance')
MB_RATE = 32400 * 60


@dataclass
class Case:
    name: str
    picture: str
    width: int
    height: int
    qp: int
    slice_rows: int = 1
    qp_min: int = 0
    rc: bool = False
    deblock: bool = False
    words: int = 0
    rate_mbps: float = 0.0
    present: int = None
    flat_map: bool = False
    seed: int = 1
    idr_id: int = 0
    cuts: tuple = ()
    options: dict = field(default_factory=dict)
    expect: dict = field(default_factory=dict)


# reason shown with a failure that the encoding rules explain
NOTES = {
    'rate_150': 'at 77 bits a macroblock, every macroblock under 64 bits also pays a slice end '
                'of about 116 bits (encoding rules, section 5.7.4, guard)',
}


# ----------------------------------------------------------------------------
# Pictures of the guard cases
# ----------------------------------------------------------------------------
MAX_SAMPLE = 1023
SIGNS = np.array([1, -1, 1, -1])
BLOCK_PATTERNS = (np.outer(SIGNS, SIGNS), np.outer(SIGNS, np.ones(4)), np.outer(np.ones(4), SIGNS))


def escape_patterns(width_mbs, height_mbs, seed=0):
    """Luma 4x4 blocks of one or two alternating patterns, with large
    high-frequency levels whose escape codes hold long zero runs."""
    rng = np.random.default_rng(seed)
    luma = np.full((16 * height_mbs, 16 * width_mbs), 512.0)
    for y in range(0, luma.shape[0], 4):
        for x in range(0, luma.shape[1], 4):
            for index in rng.choice(3, size=rng.integers(1, 3), replace=False):
                luma[y:y + 4, x:x + 4] += rng.integers(20, 500) * BLOCK_PATTERNS[index]
    chroma = np.full((16 * height_mbs, 8 * width_mbs), 512, dtype=np.uint16)
    return np.clip(luma, 0, MAX_SAMPLE).astype(np.uint16), chroma, chroma.copy()


def zero_runs(width_mbs, height_mbs, seed=0, run=8):
    """Full-range noise with every other run of samples in a row set to 0."""
    rng = np.random.default_rng(seed)
    planes = []
    for width in (16 * width_mbs, 8 * width_mbs, 8 * width_mbs):
        plane = rng.integers(1, MAX_SAMPLE + 1, (16 * height_mbs, width))
        plane[:, (np.arange(width) // run) % 2 == 0] = 0
        planes.append(plane.astype(np.uint16))
    return tuple(planes)


# ----------------------------------------------------------------------------
# Quality past the slice room
# ----------------------------------------------------------------------------
# Row 15 is coded with slice room and row 32 of the same content without it.
# Past the room a 4x4 block may have to send in four bits a mode that row 15
# sends as predicted in one, so row 32 may take up to 48 bits a macroblock
# more. The model gives at most 26 more on the room cases. The slice end of
# about 116 bits that each gradient macroblock of row 15 also pays is not
# part of its record bits, so it stays out of the comparison.
ROOM_ROWS = (15, 32)
ROOM_MODE_BITS = 48
ROOM_PSNR_DB = 1.0


def room_rows(width_mbs, height_mbs, seed=0, kind='gradient'):
    """Luma and chroma at 512, with the same luma in the two macroblock rows
    of ROOM_ROWS: a gradient, or a diagonal texture with noise."""
    rng = np.random.default_rng(seed)
    x = np.arange(16 * width_mbs)[None, :]
    y = np.arange(16)[:, None]
    if kind == 'gradient':
        content = 400 + x // 8 + y
    else:
        content = 300 + (7 * x + 5 * y) % 300 + rng.integers(0, 40, (16, 16 * width_mbs))
    luma = np.full((16 * height_mbs, 16 * width_mbs), 512, dtype=np.int64)
    for row in ROOM_ROWS:
        luma[16 * row:16 * row + 16] = content
    chroma = np.full((16 * height_mbs, 8 * width_mbs), 512, dtype=np.uint16)
    return luma.astype(np.uint16), chroma, chroma.copy()


def row_figures(result, luma, width_mbs, row):
    """Luma PSNR, largest luma error and macroblock bits of one macroblock row."""
    lines = slice(16 * row, 16 * row + 16)
    error = result.recon[0][lines].astype(np.int64) - np.asarray(luma)[lines].astype(np.int64)
    mse = float(np.mean(error * error))
    psnr = 10 * np.log10(MAX_SAMPLE ** 2 / mse) if mse else float('inf')
    bits = sum(record.bits for record in result.trace[row * width_mbs:(row + 1) * width_mbs])
    return psnr, int(np.abs(error).max()), bits


def room_quality_problems(result, luma, settings, rows):
    """The later of two rows of the same content, coded past the slice room,
    against the earlier one."""
    before, after = rows
    width = settings.width_mbs
    count = width * settings.height_mbs
    grid = settings.slice_rows * width
    groups = -(-settings.height_mbs // settings.slice_rows)
    trace = result.trace
    problems = []

    extra_ends = sum(1 for n, record in enumerate(trace[:after * width])
                     if record.slice_last and (n + 1) % grid != 0)
    if extra_ends + 1 + groups <= MAX_SLICES:
        problems.append('row %d starts with slice room left' % after)

    for n in range(after * width, (after + 1) * width):
        record = trace[n]
        grid_end = (n + 1) % grid == 0 or n == count - 1
        if record.no_input:
            continue
        if record.fallback or record.kind not in ('I4x4', 'I8x8'):
            problems.append('mb %d past the slice room is %s%s'
                            % (n, record.kind, ', a fallback' if record.fallback else ''))
        elif not grid_end and (record.bits < SLICE_END_SIZE or record.slice_last):
            problems.append('mb %d past the slice room is %d bits, slice end %s'
                            % (n, record.bits, record.slice_last))

    psnr_before, error_before, bits_before = row_figures(result, luma, width, before)
    psnr_after, error_after, bits_after = row_figures(result, luma, width, after)
    if psnr_after < psnr_before - ROOM_PSNR_DB:
        problems.append('row %d luma PSNR %.1f dB against %.1f dB in row %d'
                        % (after, psnr_after, psnr_before, before))
    if error_after > 2 * error_before:
        problems.append('row %d largest luma error %d against %d in row %d'
                        % (after, error_after, error_before, before))
    if bits_after > bits_before + ROOM_MODE_BITS * width:
        problems.append('row %d takes %d bits against %d in row %d, %d more allowed'
                        % (after, bits_after, bits_before, before, ROOM_MODE_BITS * width))
    return problems


LOCAL_GENERATORS = {
    'escape_patterns': escape_patterns,
    'zero_runs': zero_runs,
    'room_rows': room_rows,
}


def escape_counts(stream, trace):
    """Emulation prevention bytes found in the stream, by the macroblock
    whose bytes they stand among."""
    positions = []
    zeros = 0
    for index, byte in enumerate(stream):
        if zeros >= 2 and byte == 3:
            positions.append(index)
            zeros = 0
            continue
        zeros = zeros + 1 if byte == 0 else 0
    counts = [0] * len(trace)
    number = 0
    for position in positions:
        while number < len(trace) and trace[number].end_byte <= position:
            number += 1
        if number < len(trace):
            counts[number] += 1
    return counts


def nal_count(stream, nal_type):
    """NAL units of one type in a byte stream."""
    count = 0
    start = stream.find(b'\x00\x00\x01')
    while start >= 0 and start + 3 < len(stream):
        if stream[start + 3] & 0x1F == nal_type & 0x1F:
            count += 1
        start = stream.find(b'\x00\x00\x01', start + 3)
    return count


def frame_words_for(rate_mbps, width, height):
    return int(rate_mbps * 1e6 / MB_RATE * width * height / 64)


CASES = [
    Case('natural_qp26', 'natural', 16, 8, 26),
    Case('natural_qp40_rows3', 'natural', 12, 9, 40, slice_rows=3, idr_id=1),
    Case('edges_qp12_rows2', 'edges', 8, 6, 12, slice_rows=2),
    Case('gradient_qp34', 'gradient', 6, 4, 34),
    Case('noise_qp0_pcm', 'noise', 4, 3, 0, expect={'pcm': True}),
    Case('pcm_neighbours', 'noise_patches', 8, 6, 0, slice_rows=2, expect={'pcm': True, 'coded': True}),
    Case('qp_delta_wrap', 'natural', 8, 6, 51, rc=True, rate_mbps=1800, expect={'wrap': True}),
    Case('noise_qp20', 'noise', 4, 2, 20, options={'low': 400, 'high': 600}),
    Case('flat_qp30', 'flat', 8, 4, 30, expect={'early_ends': True}),
    Case('letterbox_qp28', 'letterbox', 10, 8, 28, slice_rows=2, expect={'early_ends': True}),
    Case('cut_short', 'natural', 8, 4, 28, present=13, expect={'no_input': True}),
    Case('small_frame_words', 'natural', 8, 4, 20, rc=True, words=-1, expect={'fallback': True}),
    Case('odd_size_rc', 'natural', 13, 9, 30, rc=True, rate_mbps=900, seed=4),
    Case('guard_rc_off', 'edges', 8, 6, 4, rc=False, words=-2, expect={'fallback': True, 'coded': True}),
    Case('flat_map_rc', 'edges', 8, 6, 30, rc=True, rate_mbps=900, flat_map=True),
    Case('deblock_on', 'natural', 8, 4, 30, deblock=True),
    Case('deblock_on_rc', 'letterbox', 8, 6, 30, rc=True, deblock=True, rate_mbps=900),
    Case('rate_900', 'natural', 30, 20, 30, slice_rows=2, rc=True, rate_mbps=900,
         expect={'no_fallback': True}),
    Case('rate_400', 'natural', 30, 20, 30, slice_rows=2, rc=True, rate_mbps=400,
         expect={'no_fallback': True}),
    Case('rate_150', 'natural', 96, 54, 30, slice_rows=54, rc=True, rate_mbps=150,
         expect={'no_fallback': True}),
    Case('minimum_flat', 'flat', 240, 135, 26, rc=True, words=-3, options={'level': 512},
         expect={'all_fallback': True}),
    Case('pcm_zero_runs', 'zero_runs', 8, 6, 0, words=-4, seed=3,
         expect={'pcm': True, 'fallback': True, 'coded': True}),
    Case('escape_runs', 'escape_patterns', 8, 2, 3, seed=9, expect={'escapes_over_two': True}),
    Case('pause_cuts', 'natural', 8, 4, 30, rc=True, cuts=(0, 3, 4, 9, 14, 20, 26, 30),
         expect={'cuts': True}),
    Case('refused_cut', 'natural', 4, 1, 37, slice_rows=2, qp_min=1, rc=True, words=257, flat_map=True,
         cuts=(1,), expect={'refused': True}),
    Case('slice_limit', 'flat', 48, 31, 30, slice_rows=31, words=-5, options={'level': 600},
         expect={'no_pcm': True, 'slice_limit': True, 'past_room': True}),
    Case('slice_limit_pause', 'flat', 48, 31, 30, slice_rows=31, words=-5, options={'level': 600},
         cuts=tuple(range(1436, 1480, 3)), expect={'no_pcm': True, 'slice_limit': True, 'past_room': True}),
    Case('room_gradient', 'room_rows', 48, 33, 28, slice_rows=33, words=-6,
         expect={'slice_limit': True, 'past_room': True, 'room_quality': ROOM_ROWS}),
    Case('room_texture_qp24', 'room_rows', 48, 33, 24, slice_rows=33, words=-6,
         options={'kind': 'texture'}, expect={'slice_limit': True, 'past_room': True, 'room_quality': ROOM_ROWS}),
    Case('room_texture_qp32', 'room_rows', 48, 33, 32, slice_rows=33, words=-6,
         options={'kind': 'texture'}, expect={'slice_limit': True, 'past_room': True, 'room_quality': ROOM_ROWS}),
]


def decode(stream_path, yuv_path):
    command = ['ffmpeg', '-hide_banner', '-nostdin', '-y', '-v', 'error', '-err_detect', 'explode',
               '-i', stream_path, '-f', 'rawvideo', '-pix_fmt', 'yuv422p10le', yuv_path]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stderr.strip()


def read_planes(path, width, height, frames):
    data = np.fromfile(path, dtype='<u2')
    luma = 256 * width * height
    chroma = 128 * width * height
    size = luma + 2 * chroma
    planes = []
    for frame in range(frames):
        base = frame * size
        if data.size < base + size:
            return None
        planes.append((data[base:base + luma].reshape(16 * height, 16 * width),
                       data[base + luma:base + luma + chroma].reshape(16 * height, 8 * width),
                       data[base + luma + chroma:base + size].reshape(16 * height, 8 * width)))
    return planes


def frame_checks(case, settings, result, problems):
    trace = result.trace
    escapes = escape_counts(result.stream[:result.payload_bytes], trace)
    escape_limit = (IN_FLIGHT_BITS - PCM_LIMIT_BITS) // 8
    count = settings.width_mbs * settings.height_mbs
    grid = settings.slice_rows * settings.width_mbs

    if len(result.words) != settings.frame_words or len(result.stream) != 8 * settings.frame_words:
        problems.append('frame is %d words, expected %d' % (len(result.words), settings.frame_words))
    if result.flags.overflow:
        problems.append('frame overflowed FRAME_WORDS')
    if len(trace) != count:
        problems.append('trace holds %d macroblocks' % len(trace))

    # slice room after each macroblock: off-grid slice ends so far, plus one,
    # plus the grid's ends, within the level's limit
    groups = -(-settings.height_mbs // settings.slice_rows)
    room_after = []
    extra_ends = 0
    for n, record in enumerate(trace):
        if record.slice_last and not ((n + 1) % grid == 0 or n == count - 1):
            extra_ends += 1
        room_after.append(extra_ends + 1 + groups <= MAX_SLICES)

    # A pause asked after n must not leave n's last word waiting for the input
    # of n + 1: n ends its slice, or n + 1 is coded at once without input.
    # Without slice room n + 1 waits for its input, the latency's one stated
    # exception, and is never coded without it.
    for n in case.cuts:
        if n + 1 >= len(trace):
            continue
        if not room_after[n]:
            if trace[n + 1].input_dropped:
                problems.append('mb %d was coded without its input for lack of slice room' % (n + 1))
            continue
        if not trace[n].slice_last and not trace[n + 1].input_dropped:
            problems.append('mb %d waits for the input of mb %d after a pause' % (n, n + 1))

    slices = nal_count(result.stream[:result.payload_bytes], NAL_IDR)
    if slices != sum(r.slice_last for r in trace):
        problems.append('%d slice NAL units for %d slice ends' % (slices, sum(r.slice_last for r in trace)))
    if slices > MAX_SLICES:
        problems.append('%d slices, the level allows %d' % (slices, MAX_SLICES))

    for n, record in enumerate(trace):
        where = 'mb %d (%d,%d)' % (n, record.mb_x, record.mb_y)
        if record.input_dropped and (not record.fallback or n == 0 or n - 1 not in case.cuts
                                     or trace[n - 1].slice_cut):
            problems.append('%s was coded without its input after no refused cut' % where)
        if record.bits > PCM_LIMIT_BITS:
            problems.append('%s is %d bits' % (where, record.bits))
        if record.bits < SLICE_END_SIZE and not record.slice_last:
            problems.append('%s is %d bits and does not end its slice' % (where, record.bits))
        grid_end = (n + 1) % grid == 0 or n == count - 1
        if record.slice_last and record.bits >= SLICE_END_SIZE and not grid_end and not record.slice_cut:
            problems.append('%s is %d bits and ends its slice' % (where, record.bits))
        if record.slice_cut and (n not in case.cuts or not record.slice_last):
            problems.append('%s has a pause cut that was not asked for or kept' % where)
        if record.fallback and not 69 <= record.bits <= FALLBACK_BITS:
            problems.append('%s is a fallback of %d bits' % (where, record.bits))
        # a slice end, or an escape byte that the macroblock before left open
        bound = FALLBACK_BITS if record.fallback else IN_FLIGHT_BITS
        if n and trace[n - 1].slice_last:
            bound += SLICE_END_BITS
        elif n and not trace[n - 1].fallback:
            bound += 8
        if record.emitted > bound:
            problems.append('%s emitted %d bits over its bound of %d' % (where, record.emitted, bound))
        if record.fallback and escapes[n] > (0 if n == 0 or trace[n - 1].fallback else 1):
            problems.append('%s is a fallback with %d emulation prevention bytes' % (where, escapes[n]))
        if record.kind == 'IPCM' and escapes[n]:
            problems.append('%s is I_PCM with %d emulation prevention bytes' % (where, escapes[n]))
        if record.kind != 'IPCM' and not record.fallback and escapes[n] > escape_limit:
            problems.append('%s needs %d emulation prevention bytes, the in-flight bound allows %d'
                            % (where, escapes[n], escape_limit))

    fallbacks = sum(1 for r in trace if r.fallback and not r.no_input)
    early = sum(1 for n, r in enumerate(trace) if r.bits < SLICE_END_SIZE)
    expect = case.expect
    if expect.get('pcm') and not any(r.kind == 'IPCM' for r in trace):
        problems.append('no I_PCM macroblock')
    if expect.get('no_pcm') and any(r.kind == 'IPCM' for r in trace):
        problems.append('%d I_PCM macroblocks' % sum(r.kind == 'IPCM' for r in trace))
    if expect.get('past_room'):
        # past the slice room a macroblock off the grid ends no slice and is
        # coded in 64 bits or more, not as I_PCM
        past = [n for n in range(1, count) if not room_after[n - 1] and not ((n + 1) % grid == 0 or n == count - 1)]
        if not past:
            problems.append('no macroblock past the slice room')
        for n in past:
            if trace[n].slice_last or trace[n].bits < SLICE_END_SIZE or trace[n].kind == 'IPCM':
                problems.append('mb %d past the slice room is %s of %d bits, slice end %s'
                                % (n, trace[n].kind, trace[n].bits, trace[n].slice_last))
    if expect.get('early_ends') and not early:
        problems.append('no slice ended early')
    if expect.get('fallback') and not fallbacks:
        problems.append('no fallback macroblock')
    if expect.get('coded') and all(r.fallback or r.kind == 'IPCM' for r in trace):
        problems.append('no coded macroblock besides fallback and I_PCM')
    if expect.get('wrap'):
        deltas = [r.qp - p.qp_y for p, r in zip(trace, trace[1:]) if r.cbp and not r.slice_first]
        deltas += [r.qp - settings.frame_qp for r in trace if r.cbp and r.slice_first]
        if not any(abs(d) > 26 for d in deltas):
            problems.append('no mb_qp_delta needed wrapping')
    if expect.get('no_input') and not all(r.no_input for r in trace[case.present:]):
        problems.append('macroblocks after the cut are not marked without input')
    if expect.get('no_fallback') and fallbacks:
        problems.append('%d fallback macroblocks' % fallbacks)
    if expect.get('all_fallback') and fallbacks != count:
        problems.append('%d of %d macroblocks are fallbacks' % (fallbacks, count))
    if expect.get('cuts'):
        # every cut asked for where the macroblock would have left its slice open
        missing = [n for n in case.cuts if not trace[n].slice_cut
                   and trace[n].bits >= SLICE_END_SIZE and not (n + 1) % grid == 0]
        if missing:
            problems.append('pause cuts not taken after macroblocks %s' % missing)
    if expect.get('refused') and not any(r.input_dropped for r in trace):
        problems.append('no pause cut was refused')
    if expect.get('slice_limit') and slices != MAX_SLICES:
        problems.append('%d slices, the case should reach the limit of %d' % (slices, MAX_SLICES))
    if expect.get('escapes_over_two') and not any(
            escaped > 2 for escaped, r in zip(escapes, trace) if r.kind != 'IPCM' and not r.fallback):
        problems.append('no coded macroblock needs more than two emulation prevention bytes')
    return fallbacks, early


def run_case(case, corrupt=None):
    os.makedirs(OUTPUT, exist_ok=True)
    generator = LOCAL_GENERATORS.get(case.picture) or pictures.GENERATORS[case.picture]
    luma, cb, cr = generator(case.width, case.height, seed=case.seed, **case.options)
    words = case.words
    if case.rate_mbps:
        words = frame_words_for(case.rate_mbps, case.width, case.height)
    settings = Settings(case.width, case.height, max(words, 1), case.slice_rows, case.qp,
                        qp_min=case.qp_min, rc_enable=case.rc, deblock=case.deblock)
    minimum = minimum_frame_words(settings)
    if words == 0:
        settings.frame_words = 6 * minimum + 200 * case.width * case.height
    elif words == -1:
        settings.frame_words = minimum + 40
    elif words == -3:
        settings.frame_words = minimum
    elif words == -4:
        settings.frame_words = minimum + case.width * case.height * PCM_LIMIT_BITS // 256
    elif words == -5:
        settings.frame_words = minimum + 4000
    elif words == -6:
        settings.frame_words = minimum + 8000
    elif words < 0:
        settings.frame_words = 3 * minimum
    activity = None if case.flat_map else activity_map(luma, settings)
    result = encode_frame(luma, cb, cr, settings, activity, case.idr_id, case.present, slice_cuts=case.cuts)

    if corrupt == 'size':
        result.words = result.words[:-1]
    elif corrupt == 'slice':
        record = next(r for r in result.trace if r.bits < SLICE_END_SIZE or not r.slice_last)
        record.slice_last = not record.slice_last
    elif corrupt == 'bits':
        result.trace[0].bits = PCM_LIMIT_BITS + 1

    problems = []
    if settings.frame_words < minimum:
        problems.append('FRAME_WORDS %d is below the minimum %d' % (settings.frame_words, minimum))
    fallbacks, early = frame_checks(case, settings, result, problems)
    rows = case.expect.get('room_quality')
    if rows:
        problems += room_quality_problems(result, luma, settings, rows)

    # excess at frame start, negative when the frame cannot hold the tail reserve
    controller = RateController(settings, result.header_bits, activity or activity_map(luma, settings))
    excess = controller.excess

    stream_path = os.path.join(OUTPUT, case.name + '.264')
    yuv_path = os.path.join(OUTPUT, case.name + '.yuv')
    with open(stream_path, 'wb') as handle:
        handle.write(result.stream)
    code, messages = decode(stream_path, yuv_path)
    if code != 0 or messages:
        problems.append('decoder: exit %d %s' % (code, messages[:300]))
    else:
        planes = read_planes(yuv_path, case.width, case.height, 1)
        if planes is None:
            problems.append('decoder gave no complete frame')
        elif not case.deblock:
            recon = [plane.copy() for plane in result.recon]
            if corrupt == 'recon':
                recon[0][0, 0] ^= 1
            for name, decoded, model_plane in zip('YUV', planes[0], recon):
                mismatches = int(np.count_nonzero(decoded != model_plane))
                if mismatches:
                    y, x = np.argwhere(decoded != model_plane)[0]
                    problems.append('%s differs in %d samples, first at (%d,%d)' % (name, mismatches, x, y))

    kinds = {kind: sum(1 for r in result.trace if r.kind == kind) for kind in ('I4x4', 'I8x8', 'IPCM')}
    qps = [r.qp for r in result.trace]
    summary = ('words %d used %d bytes, %s, fallbacks %d, early ends %d, qp %d..%d, excess %d'
               % (settings.frame_words, result.payload_bytes, kinds, fallbacks, early,
                  min(qps), max(qps), excess))
    if case.cuts:
        summary += ', pause cuts %d' % sum(r.slice_cut for r in result.trace)
    for row in rows or ():
        summary += ', row %d %.1f dB, error %d, %d bits' % ((row,) + row_figures(result, luma, case.width, row))
    return case.name, problems, summary


def run_guard_replay(corrupt=None):
    """The guard's decisions with every admitted macroblock at its worst size."""
    problems, cases, margin, taken, asked = guard_replay.run()
    return 'guard_replay', problems, '%d frames, least margin %d bits, %d of %d pause cuts taken' % (
        cases, margin, taken, asked)


def run_sequence(corrupt=None):
    """Two frames in one stream, idr_id 0 then 1, decoded together."""
    width, height = 6, 4
    settings = Settings(width, height, 900, 1, 32, rc_enable=True)
    first = pictures.natural(width, height, seed=7)
    second = pictures.edges(width, height, seed=8)
    results = [encode_frame(*picture, settings, activity_map(picture[0], settings), idr_id)
               for idr_id, picture in enumerate((first, second))]
    problems = []
    stream_path = os.path.join(OUTPUT, 'sequence.264')
    yuv_path = os.path.join(OUTPUT, 'sequence.yuv')
    with open(stream_path, 'wb') as handle:
        handle.write(results[0].stream + results[1].stream)
    code, messages = decode(stream_path, yuv_path)
    if code != 0 or messages:
        problems.append('decoder: exit %d %s' % (code, messages[:300]))
    else:
        planes = read_planes(yuv_path, width, height, 2)
        if planes is None:
            problems.append('decoder gave fewer than two frames')
        else:
            for index, result in enumerate(results):
                for name, decoded, model_plane in zip('YUV', planes[index], result.recon):
                    if np.any(decoded != model_plane):
                        problems.append('frame %d %s differs' % (index, name))
    return 'two_frame_sequence', problems, 'frames of %d and %d bytes' % (
        results[0].payload_bytes, results[1].payload_bytes)


def main():
    global OUTPUT
    parser = argparse.ArgumentParser(description='Decode the model\'s streams and compare.')
    parser.add_argument('--corrupt', choices=['recon', 'size', 'slice', 'bits'],
                        help='damage every result before the checks: one reconstructed sample, '
                             'the last word, one slice end, or one macroblock size')
    parser.add_argument('--only', nargs='*', help='case names to run')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--out', help='folder for the streams and decoded pictures (default %s)' % OUTPUT)
    arguments = parser.parse_args()
    if arguments.out:
        OUTPUT = os.path.abspath(arguments.out)

    if shutil.which('ffmpeg') is None:
        print('ffmpeg not found')
        print('0 passed, 1 failed')
        return 1

    cases = [case for case in CASES if not arguments.only or case.name in arguments.only]
    outcomes = []
    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        ordered = sorted(cases, key=lambda case: -case.width * case.height)
        futures = [pool.submit(run_case, case, arguments.corrupt) for case in ordered]
        if not arguments.only:
            futures.append(pool.submit(run_sequence, arguments.corrupt))
        if not arguments.only or 'guard_replay' in arguments.only:
            futures.append(pool.submit(run_guard_replay, arguments.corrupt))
        for future in futures:
            try:
                outcomes.append(future.result())
            except Exception as error:  # a crash is a failure
                outcomes.append(('crash', ['%s: %s' % (type(error).__name__, error)], ''))

    # known misses stand in signoff/pending as conformance/CASE
    pending = read_pending()
    passed = 0
    failed = 0
    listed = 0
    for name, problems, summary in outcomes:
        key = 'conformance/' + name
        if problems and key in pending:
            status = 'OPEN'
        elif problems:
            status = 'FAIL'
        elif key in pending:
            status = 'FAIL'
            problems = ['passes, so its pending row must be removed']
        else:
            status = 'PASS'
        print('%-22s %s  %s' % (name, status, summary))
        for problem in problems[:8]:
            print('    %s' % problem)
        if problems and name in NOTES:
            print('    note: %s' % NOTES[name])
        if status == 'OPEN':
            listed += 1
            failed += 1
        elif status == 'FAIL':
            failed += 1
        else:
            passed += 1
    print('%d listed as open in signoff/pending' % listed)
    print('%d passed, %d failed' % (passed, failed))
    return 0 if failed == listed else 1


def read_pending():
    path = os.path.join(os.path.dirname(__file__), '..', '..', 'signoff', 'pending')
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields and not fields[0].startswith('#'):
                    keys.add(fields[0])
    return keys


if __name__ == '__main__':
    sys.exit(main())
