# ============================================================================
# ienc_model.py
# Bit-exact frame encoder of the block
# ============================================================================
from dataclasses import dataclass

import numpy as np

from . import bitstream, ratecontrol
from .bitstream import NAL_FILLER, NAL_IDR, NAL_PPS, NAL_SPS, Packer
from .cavlc import BitWriter
from .macroblock import Neighbours, code_macroblock, make_pcm, write_macroblock
from .ratecontrol import (FALLBACK_BITS, IN_FLIGHT_BITS, PCM_LIMIT_BITS, PCM_REPORTED_BITS, SLICE_END_SIZE,
                          ActivityMap, RateController, pause_cuts)

NO_INPUT_SAMPLE = 512


@dataclass
class Settings:
    width_mbs: int
    height_mbs: int
    frame_words: int
    slice_rows: int
    frame_qp: int
    qp_min: int = 0
    qp_max: int = 51
    rc_enable: bool = True
    deblock: bool = False


@dataclass
class Flags:
    fallback: bool = False
    pcm: bool = False
    flat_map: bool = False
    overflow: bool = False

    def get(self, name, default=None):
        return getattr(self, name, default)


@dataclass
class MacroblockRecord:
    """One macroblock as stage 1 decided it and the packer placed it.

    qp is the rate controller's QP, qp_y the coded QPY. luma_modes holds 16
    modes for I4x4, 4 for I8x8 and none for I_PCM. bits is the exact size of
    macroblock_layer(), emitted the bits that the packer added for it
    (emulation prevention included), end_position is E(k) and end_byte the
    number of stream bytes up to its last bit. levels holds 'luma' (16 lists
    of 16 in zig-zag order, or 4 lists of 64 for 8x8), 'chroma_dc' (2 lists
    in the order c0 to c7) and 'chroma_ac' (2 x 8 lists of zig-zag positions
    1 to 15), or 'pcm' with the three sample blocks. input_dropped marks a
    macroblock coded without input after a refused pause cut.
    """
    mb_x: int
    mb_y: int
    qp: int
    qp_y: int
    kind: str
    fallback: bool
    no_input: bool
    luma_modes: list
    chroma_mode: int
    cbp: int
    bits: int
    emitted: int
    end_position: int
    slice_first: bool
    slice_last: bool
    levels: dict
    end_byte: int = 0
    slice_cut: bool = False
    input_dropped: bool = False


@dataclass
class FrameResult:
    words: list
    stream: bytes
    trace: list
    recon: tuple
    flags: Flags
    header_bits: int = 0
    payload_bytes: int = 0


# ----------------------------------------------------------------------------
# Pre-analysis
# ----------------------------------------------------------------------------
def activity_map(isp_luma, settings):
    """Activity codes of every 32x32 region and the total weight, for the
    picture size of the settings that the ISP frame was analysed under."""
    codes = ratecontrol.region_codes(isp_luma)
    total = ratecontrol.total_weight(codes, settings.width_mbs, settings.height_mbs)
    return ActivityMap(codes, total, settings.width_mbs, settings.height_mbs)


def flat_map(settings):
    """The map of a frame without a complete complexity map: every code 0."""
    return ratecontrol.flat_map(settings.width_mbs, settings.height_mbs)


def minimum_frame_words(settings):
    return ratecontrol.minimum_frame_words(settings.width_mbs, settings.height_mbs, settings.slice_rows)


# ----------------------------------------------------------------------------
# Port format
# ----------------------------------------------------------------------------
def mb_beats(luma, cb, cr, mb_x, mb_y):
    """The 128 input beats of one macroblock, four 10-bit samples a beat."""
    samples = np.concatenate([
        np.asarray(luma)[16 * mb_y:16 * mb_y + 16, 16 * mb_x:16 * mb_x + 16].ravel(),
        np.asarray(cb)[16 * mb_y:16 * mb_y + 16, 8 * mb_x:8 * mb_x + 8].ravel(),
        np.asarray(cr)[16 * mb_y:16 * mb_y + 16, 8 * mb_x:8 * mb_x + 8].ravel(),
    ]).astype(np.int64)
    beats = []
    for index in range(0, 512, 4):
        word = 0
        for lane in range(4):
            word |= (int(samples[index + lane]) & 0x3FF) << (16 * lane)
        beats.append(word)
    return beats


def words_from_bytes(data):
    return [int.from_bytes(data[i:i + 8], 'little') for i in range(0, len(data), 8)]


# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------
def _levels_record(mb):
    if mb.kind == 'IPCM':
        return {'pcm': tuple(np.array(p) for p in mb.pcm_samples)}
    return {
        'luma': [list(levels) for levels in mb.luma_levels],
        'chroma_dc': [list(dc) for dc in mb.chroma_dc],
        'chroma_ac': [[list(levels) for levels in component] for component in mb.chroma_ac],
    }


def encode_frame(luma, cb, cr, settings, activity, idr_id, present_mbs=None, slice_cuts=None):
    """Encode one frame exactly as the block does.

    luma is (16 h, 16 w), cb and cr (16 h, 8 w), all 10-bit. activity is the
    newest complete ActivityMap at frame start, or None. A missing map, or one
    made for another picture size, gives the flat map. Macroblocks from
    present_mbs on have no input. slice_cuts holds the macroblocks whose
    successor the source delays past the pause limit (pause_cuts), including
    the last one with input when the frame is cut short after that limit.
    """
    s = settings
    width = s.width_mbs
    height = s.height_mbs
    count = width * height
    present = count if present_mbs is None else present_mbs
    cuts = set(slice_cuts or ())
    flags = Flags()
    if activity is None or not activity.fits(width, height):
        activity = ratecontrol.flat_map(width, height)
    flags.flat_map = activity.flat

    luma = np.asarray(luma, dtype=np.int64)
    cb = np.asarray(cb, dtype=np.int64)
    cr = np.asarray(cr, dtype=np.int64)
    frame = (np.zeros((16 * height, 16 * width), dtype=np.int64),
             np.zeros((16 * height, 8 * width), dtype=np.int64),
             np.zeros((16 * height, 8 * width), dtype=np.int64))

    # parameter sets
    packer = Packer()
    packer.start_nal(NAL_SPS)
    packer.put_writer(bitstream.sps_bits(width, height))
    packer.trailing_bits()
    packer.start_nal(NAL_PPS)
    packer.put_writer(bitstream.pps_bits())
    packer.trailing_bits()

    header_bits = bitstream.header_bits(width, height, idr_id, s.frame_qp)
    rc = RateController(s, header_bits, activity)

    coded = [None] * count
    slice_of = [-1] * count
    end_position = [0] * count
    bounds = [0] * count
    cut_of = [False] * count
    trace = []
    extra_ends = 0
    refused = False
    slice_number = -1
    slice_open = False
    qp_pred = s.frame_qp

    for n in range(count):
        mb_x, mb_y = n % width, n // width

        # slice start
        slice_first = not slice_open
        if slice_first:
            slice_number += 1
            slice_open = True
            qp_pred = s.frame_qp
            packer.start_nal(NAL_IDR)
            packer.put_writer(bitstream.slice_header_bits(n, idr_id, s.frame_qp, s.deblock))
            if n == 0:
                assert packer.position() == header_bits
        slice_of[n] = slice_number

        # rate control, two macroblocks late
        if n >= 2:
            old = coded[n - 2]
            # stage 1 can't see the stream position, so an I_PCM macroblock
            # counts with its alignment taken at the most
            size = PCM_REPORTED_BITS if old.kind == 'IPCM' else trace[n - 2].bits
            rc.update(n - 2, size, trace[n - 2].qp, old.fallback, cut_of[n - 2])
        qp = rc.qp(n)

        # guard
        emitted_before = end_position[n - 3] if n >= 3 else header_bits
        allowance = rc.allowance(n, emitted_before, bounds[max(n - 2, 0):n], sum(cut_of[max(n - 2, 0):n]))
        # A refused pause cut issues n at once, without waiting for its input.
        no_input = n >= present or refused
        refused_before = refused
        fallback = no_input or allowance < IN_FLIGHT_BITS
        if fallback and (n < present or refused):
            flags.fallback = True

        # neighbours
        def neighbour(dx, dy):
            x, y = mb_x + dx, mb_y + dy
            if 0 <= x < width and 0 <= y < height:
                index = y * width + x
                if index < n and slice_of[index] == slice_number:
                    return coded[index]
            return None

        near = Neighbours(neighbour(-1, 0), neighbour(0, -1), neighbour(1, -1), neighbour(-1, -1))

        # stage 1
        if no_input:
            original = (np.full((16, 16), NO_INPUT_SAMPLE, dtype=np.int64),
                        np.full((16, 8), NO_INPUT_SAMPLE, dtype=np.int64),
                        np.full((16, 8), NO_INPUT_SAMPLE, dtype=np.int64))
        else:
            original = (luma[16 * mb_y:16 * mb_y + 16, 16 * mb_x:16 * mb_x + 16],
                        cb[16 * mb_y:16 * mb_y + 16, 8 * mb_x:8 * mb_x + 8],
                        cr[16 * mb_y:16 * mb_y + 16, 8 * mb_x:8 * mb_x + 8])
        # Without slice room a macroblock may not end its slice early: its 4x4
        # modes are all sent explicitly, and its 8x8 coding wins only when it
        # is 64 bits or more for certain, so that it completes the word
        # before it.
        barred = not fallback and not rc.grid_end(n) and not rc.slice_room(extra_ends)
        mb = code_macroblock(*original, frame, (mb_x, mb_y), near, qp, fallback, barred)
        qp_delta = ((qp - qp_pred + 32) % 64) - 32
        writer = BitWriter()
        bits = write_macroblock(mb, near, qp_delta, writer, packer.pending)
        assert not barred or bits >= SLICE_END_SIZE
        if bits > PCM_LIMIT_BITS:
            mb = make_pcm(*original)
            flags.pcm = True
            writer = BitWriter()
            bits = write_macroblock(mb, near, 0, writer, packer.pending)
        coded[n] = mb
        bounds[n] = FALLBACK_BITS if fallback else IN_FLIGHT_BITS
        if mb.kind != 'IPCM' and mb.cbp != 0:
            qp_pred = qp
        qp_y = qp_pred

        # reconstruction
        frame[0][16 * mb_y:16 * mb_y + 16, 16 * mb_x:16 * mb_x + 16] = mb.recon[0]
        frame[1][16 * mb_y:16 * mb_y + 16, 8 * mb_x:8 * mb_x + 8] = mb.recon[1]
        frame[2][16 * mb_y:16 * mb_y + 16, 8 * mb_x:8 * mb_x + 8] = mb.recon[2]

        # packing
        before = end_position[n - 1] if n >= 1 else header_bits
        packer.put_writer(writer)
        packer.mark(n)
        end_position[n] = packer.position()

        # slice end
        slice_last = bits < SLICE_END_SIZE or rc.grid_end(n)
        if bits < SLICE_END_SIZE and not rc.grid_end(n):
            extra_ends += 1

        # A pause cut is asked while the next macroblock waits for its input
        # and the picture has slice room left. It is taken only where the
        # allowance still holds a fallback after the slice end, so that the
        # frame keeps its size. A cut refused by the guard codes n + 1 at once
        # as a fallback.
        refused = False
        if n in cuts and not slice_last and n + 1 < count and rc.slice_room(extra_ends):
            following = n + 1
            emitted_next = end_position[following - 3] if following >= 3 else header_bits
            room = rc.allowance(following, emitted_next, bounds[max(following - 2, 0):following],
                                sum(cut_of[max(following - 2, 0):following]) + 1)
            cut_of[n] = room >= FALLBACK_BITS
            slice_last = cut_of[n]
            refused = not cut_of[n]
            extra_ends += int(cut_of[n])

        if slice_last:
            packer.trailing_bits()
            slice_open = False

        trace.append(MacroblockRecord(
            mb_x=mb_x, mb_y=mb_y, qp=qp, qp_y=qp_y, kind=mb.kind, fallback=fallback,
            no_input=no_input, luma_modes=list(mb.luma_modes), chroma_mode=mb.chroma_mode,
            cbp=mb.cbp, bits=bits, emitted=end_position[n] - before,
            end_position=end_position[n], slice_first=slice_first, slice_last=slice_last,
            levels=_levels_record(mb), slice_cut=cut_of[n], input_dropped=refused_before))

    # filler
    data = packer.out
    total_bytes = 8 * s.frame_words
    payload_bytes = len(data)
    remaining = total_bytes - len(data)
    if remaining < 0:
        flags.overflow = True
        data = data[:total_bytes]
    elif remaining >= 6:
        data += bitstream.START_CODE + bytes([NAL_FILLER]) + b'\xff' * (remaining - 6) + b'\x80'
    else:
        data += bytes(remaining)
    data = bytes(data)
    for n, record in enumerate(trace):
        record.end_byte = packer.last_bytes[n] + 1

    recon = tuple(plane.astype(np.uint16) for plane in frame)
    return FrameResult(words=words_from_bytes(data), stream=data, trace=trace, recon=recon,
                       flags=flags, header_bits=header_bits, payload_bytes=payload_bytes)
