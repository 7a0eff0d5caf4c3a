5 Encoding rules
================

Every encoder decision is fixed here, so that the reference model (``model/``)
and the RTL produce the same bitstream bit for bit. Only the pause cut of
section 5.4 depends on timing, that of the macroblock source, and the model
takes it as a list of the macroblocks after which the source paused. The QP of
macroblock n depends only on the complexity map, the settings, those cuts and
the exact sizes of macroblocks up to n-2. The guard of macroblock n uses the bits
emitted up to macroblock n-3 and the in-flight bounds of n-2 and n-1, and stage
1 waits for macroblock n-3 to be emitted before it takes macroblock n.

Macroblocks are numbered n = 0 to N-1 in raster order, with
N = WIDTH_MBS x HEIGHT_MBS. The syntax element names are those of the H.264
standard (ITU-T Rec. H.264), and its tables are used where a rule says so.

5.1 Stream structure
--------------------

Every frame is one access unit in byte-stream format. Every NAL unit starts with
the four-byte start code ``00 00 00 01``. A frame contains, in order: SPS, PPS,
one or more coded slices (IDR, ``nal_unit_type`` 5, ``nal_ref_idc`` 3), and
either one filler-data NAL unit or a few zero bytes. Emulation prevention is
applied to every NAL payload.

The sequence parameter set is fixed except for the picture size:
``profile_idc`` 122, ``constraint_set3_flag`` 1 (High 4:2:2 Intra), other
constraint flags 0, ``level_idc`` 52, ``seq_parameter_set_id`` 0,
``chroma_format_idc`` 2, ``bit_depth_luma_minus8`` 2,
``bit_depth_chroma_minus8`` 2, ``qpprime_y_zero_transform_bypass_flag`` 0,
``seq_scaling_matrix_present_flag`` 0, ``log2_max_frame_num_minus4`` 0,
``pic_order_cnt_type`` 2, ``max_num_ref_frames`` 0,
``gaps_in_frame_num_value_allowed_flag`` 0, ``pic_width_in_mbs_minus1``,
``pic_height_in_map_units_minus1``, ``frame_mbs_only_flag`` 1,
``direct_8x8_inference_flag`` 1, ``frame_cropping_flag`` 0,
``vui_parameters_present_flag`` 0.

The picture parameter set: ``pic_parameter_set_id`` 0,
``seq_parameter_set_id`` 0, ``entropy_coding_mode_flag`` 0,
``bottom_field_pic_order_in_frame_present_flag`` 0,
``num_slice_groups_minus1`` 0, ``num_ref_idx_l0_default_active_minus1`` 0,
``num_ref_idx_l1_default_active_minus1`` 0, ``weighted_pred_flag`` 0,
``weighted_bipred_idc`` 0, ``pic_init_qp_minus26`` 0,
``pic_init_qs_minus26`` 0, ``chroma_qp_index_offset`` 0,
``deblocking_filter_control_present_flag`` 1,
``constrained_intra_pred_flag`` 0, ``redundant_pic_cnt_present_flag`` 0,
``transform_8x8_mode_flag`` 1, ``pic_scaling_matrix_present_flag`` 0,
``second_chroma_qp_index_offset`` 0.

Each slice header: ``first_mb_in_slice``, ``slice_type`` 7,
``pic_parameter_set_id`` 0, ``frame_num`` 0 (4 bits), ``idr_pic_id`` equal to
the frame's ``idr_id`` bit (it alternates from frame to frame, starting at 0
after a core reset), ``no_output_of_prior_pics_flag`` 0,
``long_term_reference_flag`` 0, ``slice_qp_delta`` equal to FRAME_QP less 26,
``disable_deblocking_filter_idc`` 0 when DEBLOCK is 1 and 1 otherwise, and,
when it is 0, ``slice_alpha_c0_offset_div2`` 0 and ``slice_beta_offset_div2``
0. A slice ends with ``rbsp_slice_trailing_bits``.

After the last slice, r bytes remain to the end of the frame. When r is 6 or
more, a filler-data NAL unit (``nal_unit_type`` 12, ``nal_ref_idc`` 0) is
written: the start code, the byte ``0C``, r - 6 bytes ``FF`` and the byte
``80``. When r is 0 to 5, r bytes ``00`` are written. The output is 64-bit
words with byte 0 in bits 7:0, ``m_bs_tlast`` marks the last word, and a frame
is exactly FRAME_WORDS words.

The header bits H of a frame are the bits before the first macroblock: SPS, PPS
and the first slice's start code, NAL header and slice header. With ue(v) and
se(v) lengths written as ``ue_len`` and ``se_len``:

.. code-block:: text

   H = 8 x (8 + ceil((23 + ue_len(WIDTH_MBS - 1) + ue_len(HEIGHT_MBS - 1)) / 8))
     + 64 + 40 + 18 + ue_len(idr_id) + se_len(FRAME_QP - 26)

H is at most 256 bits. No header contains a run of zero bits long enough to
need an emulation prevention byte.

5.2 Quantizer
-------------

The macroblock QP (QPY) lies in 0 to 51. Luma uses qP = QPY + 12. Chroma uses
QPc from the standard's table for qPI = QPY, and qP = QPc + 12. The chroma DC of
4:2:2 uses qPdc = qP + 3.

Forward transforms follow the customary integer forms, with rows transformed
before columns:

* 4x4 (luma and chroma): W = C X C' with
  C = [[1,1,1,1],[2,1,-1,-2],[1,-1,-1,1],[1,-2,2,-1]].
* 8x8 luma: the butterfly below on each row, then on each column, with
  arithmetic shifts.
* Chroma DC of one component: the DC terms of its eight 4x4 blocks form a
  matrix D of 4 rows and 2 columns (block (x, y) at row y, column x), and
  F = H4 D H2 with H4 = [[1,1,1,1],[1,1,-1,-1],[1,-1,-1,1],[1,-1,1,-1]] and
  H2 = [[1,1],[1,-1]].

.. code-block:: text

   s07 = x0 + x7   s16 = x1 + x6   s25 = x2 + x5   s34 = x3 + x4
   d07 = x0 - x7   d16 = x1 - x6   d25 = x2 - x5   d34 = x3 - x4
   a0 = s07 + s34  a1 = s16 + s25  a2 = s07 - s34  a3 = s16 - s25
   a4 = d16 + d25 + d07 + (d07 >> 1)
   a5 = d07 - d34 - d25 - (d25 >> 1)
   a6 = d07 + d34 - d16 - (d16 >> 1)
   a7 = d16 - d25 + d34 + (d34 >> 1)
   y0 = a0 + a1         y4 = a0 - a1
   y1 = a4 + (a7 >> 2)  y5 = a6 - (a5 >> 2)
   y2 = a2 + (a3 >> 1)  y6 = (a2 >> 1) - a3
   y3 = a5 + (a6 >> 2)  y7 = (a4 >> 2) - a7

Forward quantization uses ``MF`` and the shifts of the customary integer
transform. MF4 and MF8 are the tables below, indexed by qP % 6 and by the
position class of the standard's normAdjust4x4 and normAdjust8x8.

* 4x4 (luma and chroma AC): qbits = 15 + qP/6, f = (1 << qbits) / 3 (integer
  division), level = sign(c) x ((abs(c) x MF4[qP%6][pos] + f) >> qbits).
* 8x8: qbits = 16 + qP/6, f = (1 << qbits) / 3, with MF8.
* Chroma DC (F above): qbits = 16 + qPdc/6, f = (1 << qbits) / 3,
  level = sign(c) x ((abs(c) x MF4[qPdc%6][0] + f) >> qbits).

.. code-block:: text

   MF4  class 0  class 1  class 2     MF8  class 0  1      2      3      4      5
   0    13107    5243     8066        0    13107   11428  20972  12222  16777  15481
   1    11916    4660     7490        1    11916   10826  19174  11058  14980  14290
   2    10082    4194     6554        2    10082    8943  15978   9675  12710  11985
   3     9362    3647     5825        3     9362    8228  14913   8931  11984  11259
   4     8192    3355     5243        4     8192    7346  13159   7740  10486   9777
   5     7282    2893     4559        5     7282    6428  11570   6830   9118   8640

The chroma DC levels are sent in the order c0 to c7 of the standard's 4:2:2
chroma DC (c0 at row 0 column 0, c1 at 1/0, c2 at 0/1, c3 at 2/0, c4 at 3/0,
c5 at 1/1, c6 at 2/1 and c7 at 3/1). The chroma AC levels of a 4x4 block are its
zig-zag positions 1 to 15. Dequantization, inverse transforms and
reconstruction follow the standard exactly, with samples clipped to 0 to 1023.

``mb_qp_delta`` is sent only when the coded block pattern is not zero. Its
value is ((QPY - QPpred + 32) mod 64) - 32, where QPpred is the QPY of the
previous macroblock in the slice, or FRAME_QP for the first. The decoder wraps
QP'Y modulo 64, so every QPY in 0 to 51 is reached in one step. A macroblock
that sends no ``mb_qp_delta`` (coded block pattern 0, I_PCM or fallback) takes
QPY = QPpred, although stage 1 quantized it at the rate controller's QP (its
levels are then all zero, so the difference is not visible).

5.3 Mode decision
-----------------

Costs use the Hadamard SATD of a 4x4 residual block d = original - prediction:
H = T d T' with T = [[1,1,1,1],[1,1,-1,-1],[1,-1,-1,1],[1,-1,1,-1]],
SATD = (sum of abs(H)) >> 1. An 8x8 block's SATD is the sum of the SATD of its
four 4x4 blocks. The mode cost weight lambda(QP) is taken from the table below,
which holds max(1, round(3.68 x 2^((QP - 12) / 6))) for QP = 0 to 51.

.. code-block:: text

   QP  0- 9:   1   1   1   1   1   2   2   2   2   3
   QP 10-19:   3   3   4   4   5   5   6   7   7   8
   QP 20-29:   9  10  12  13  15  17  19  21  23  26
   QP 30-39:  29  33  37  42  47  52  59  66  74  83
   QP 40-49:  93 105 118 132 148 167 187 210 236 264
   QP 50-51: 297 333

The QP used here is the rate controller's QP for the macroblock.

* Luma 4x4: for each block in decoding order, every available mode (0 to 8) is
  scored as SATD + lambda x bits, with bits = 1 when the mode equals the
  predicted mode and 4 otherwise. The lowest cost wins, the lower mode number
  on a tie. Prediction uses the reconstruction of the blocks before it in this
  path.
* Luma 8x8: the same over the four 8x8 blocks with the standard's filtered
  references, using this path's own reconstruction.
* The macroblock takes the 8x8 path when the sum of its four costs is lower than
  the sum of the 4x4 path's sixteen costs, and the 4x4 path otherwise.
* Chroma: modes 0 (DC), 1 (horizontal), 2 (vertical) and 3 (plane), where
  available, are scored as the SATD over the sixteen 4x4 blocks of Cb and Cr
  against their predictions, plus lambda times the ``ue(v)`` length of the mode
  (1, 3, 3, 5). The lowest cost wins, the lower mode on a tie.

A neighbouring macroblock is available only inside the picture and in the same
slice. The availability of each mode follows from the samples that it needs,
as the following table gives for the 4x4 and 8x8 luma modes.

=========================  ===========================================
Modes                      Needed
=========================  ===========================================
2 (DC)                     nothing
0, 3, 7                    the row above (above-right is replaced by
                           the last sample above when not available)
1, 8                       the column to the left
4, 5, 6                    the row above, the column to the left and
                           the sample above-left
=========================  ===========================================

The above-right samples of a 4x4 block are available for blocks 2, 6, 8, 9, 10,
12 and 14 (inside the macroblock), for blocks 0, 1 and 4 when the top
macroblock is available, and for block 5 when the above-right macroblock is
available. Those of an 8x8 block are available for block 2, for block 0 with
the top macroblock and for block 1 with the above-right macroblock.

Chroma DC needs nothing, horizontal needs the left macroblock, vertical the top
one, and plane needs the left, top and top-left macroblocks.

The predicted mode of a luma block is 2 when the macroblock holding its left
neighbour (A) or its upper neighbour (B) is not available. Otherwise it is the
lower of the two neighbour modes, each taken as follows:

* 2 when the neighbour's macroblock is I_PCM.
* The mode of the 4x4 or 8x8 block that holds the neighbouring sample, when
  the neighbour's macroblock has the same transform size.
* For a 4x4 block next to an I8x8 macroblock, the mode of the 8x8 block that
  holds the neighbouring sample.
* For an 8x8 block next to an I4x4 macroblock, the mode of 4x4 block 8x8 index
  x 4 + 1 of the left neighbour's 8x8 block, or 8x8 index x 4 + 2 of the upper
  neighbour's 8x8 block.

A fallback macroblock counts as I4x4 with the modes it sends.

5.4 Size limits, I_PCM and slice ends
-------------------------------------

Stage 1 counts the exact size in bits of each macroblock's
``macroblock_layer()``. A macroblock of more than 5,248 bits (128 + RawMbBits
for 10-bit 4:2:2) is coded as I_PCM instead. Its samples are the original
samples with the value 0 replaced by 1, and these samples are also its
reconstruction. Without a zero sample an I_PCM macroblock holds no run of more
than 18 zero bits, so its samples never need emulation prevention. The
``pcm_alignment_zero_bit`` values follow ``mb_type`` as the standard requires.
An I_PCM macroblock is 5,129 to 5,136 bits.

A slice ends after a macroblock when any of these holds:

* the macroblock is under 64 bits and the picture has slice room (below),
* the macroblock is the last of a row whose number plus one is a multiple of
  SLICE_ROWS (the slice grid),
* the macroblock is the frame's last,
* the rate controller takes a pause cut after the macroblock.

The next macroblock starts a new slice at FRAME_QP. Slices therefore never hold
more than SLICE_ROWS macroblock rows, and the frame has G = ceil(HEIGHT_MBS /
SLICE_ROWS) grid slice ends, the frame end included. L = SLICE_ROWS x WIDTH_MBS
is the number of macroblocks between grid ends.

A picture holds at most 1,440 slices, the limit of level 5.2 at 60 frames a
second (specification, section 7.4). The slice ends off the grid, early ends and
pause cuts, are counted from the frame start, and the picture has slice room
for one more while that count plus 1 plus G is at most 1,440.

Once the picture has no slice room, a macroblock that is neither at a grid
slice end nor the frame's last must be 64 bits or more. Mode decision, the
quantizer and the residual are those of section 5.3, at the macroblock's own
QP, with two limits that keep each candidate at 64 bits or more:

* The 4x4 path keeps a floor of the size, which starts at 4 (``mb_type``, the
  transform flag, and at least one bit each for the chroma mode and the coded
  block pattern). Each block adds its mode (1 or 4 bits) and, when it has
  levels, TotalCoeff + 3, or 18 for sixteen levels (``coeff_token``, at least
  one bit a level, and ``total_zeros``). Block k (0 to 15) may take its
  predicted mode only while floor + 1 + 4 x (15 - k) is 64 or more, that is,
  while the floor of the blocks before it is at least 4k + 3. Otherwise the
  predicted mode is not scored and the block sends its mode explicitly.
* The 8x8 coding may win only when a bound of its size, taken when the 8x8
  path is done, is 64 or more. The bound is 4, plus the modes (1 or 4 bits
  each), plus 1 for ``mb_qp_delta`` when a luma 8x8 block is coded, plus, in
  each coded 8x8 block, 1 for each 4x4 block without levels and TotalCoeff + 3,
  or 18 for sixteen levels, for each other.

The 4x4 floor never bars block 0, so a block whose only mode is DC keeps it.
Every coding that can win is therefore at least 64 bits, which completes the
word before it and needs no slice end. Over 5,248 bits a macroblock is coded as
I_PCM, as any macroblock.

A pause cut completes the last word of a macroblock whose successor is late
(section 6.2). The pause count of macroblock n runs from the cycle after its
last beat is taken and holds at 546. The cut is asked in the first cycle, from
the count of 546 on, in which all of the following hold:

* the last beat of macroblock n+1 has not been taken,
* no beat is being refused at the input (``s_mb_tvalid`` high with
  ``s_mb_tready`` low, seen one cycle late),
* the picture has slice room,
* n is 64 bits or more and not at a grid slice end, since it would otherwise
  end its slice anyway,
* no ``s_mb_tuser`` has cut the frame short before n+1, and a cut or refusal
  made before a later ``s_mb_tuser`` cuts it short stands,
* stage 1 has reported the size of n and the packer has taken macroblock n-1.

A refused beat therefore holds the cut back only while it is being refused.
Without slice room no cut is asked, and macroblock n+1 waits for its own input.

The rate controller takes the cut when the guard holds the slice end, which is
A(n+1) - S >= F with the cut counted (section 5.7.4), and refuses it otherwise.
Only the guard refuses cuts. A refusal means A(n+1) < F + S, which is below
B_IF, so n+1 would be a fallback whatever its input. Macroblock n+1 is then
issued at once as a fallback without input (section 5.5), and its 69 or 72
bits complete the last word of n. The beats of n+1 are taken at the port when
they come and dropped, and the pause count for a cut after n+1 starts from its
last beat.

A cut that is taken starts n+1 as a new slice (``slice_start`` of its command),
with the next slice number, its neighbours' availability and its predicted QP
reset to FRAME_QP. Stage 2 ends the open slice after n on the ``slice_cut``
pulse, at once when n is already coded.

The model takes the cuts from the pause schedule of a case, as every gap of
more than 546 cycles from one last beat to the next. A case keeps every gap at
least 3 cycles away from 546, so that its cuts do not rest on the exact window
of section 6.2, and the model refuses a schedule that does not.

5.5 Fallback macroblocks
------------------------

A fallback macroblock is I_NxN with ``transform_size_8x8_flag`` 0, DC chroma
(mode 0) and a coded block pattern of 0, so it sends no ``mb_qp_delta`` and no
residual. Each 4x4 block sends its mode explicitly. The mode is the lowest SATD
mode among the available modes that are neither the predicted mode nor the mode
coded as ``rem_intra4x4_pred_mode`` 0 (the lower mode number on a tie). When
DC is the only available mode, the block sends the predicted mode (one bit).
Its reconstruction is the prediction.

Because no block sends ``rem_intra4x4_pred_mode`` 0, a fallback macroblock
holds no run of more than five zero bits. It is 72 bits, or 69 bits when its
first block has neither neighbour, so it never ends a slice.

A macroblock that has no input, because its frame was cut short or the guard
refused a pause cut before it (section 5.4), is coded as a fallback with every
original sample taken as 512.

5.6 Pre-analysis
----------------

Pre-analysis computes an 8-bit activity code for each 32x32 luma region of the
ISP frame, which has the coded picture's size. Region (rx, ry) holds the samples
x = 32 rx to 32 rx + 31 and y = 32 ry to 32 ry + 31 that lie inside the
picture. There are ceil(WIDTH_MBS / 2) x ceil(HEIGHT_MBS / 2) regions, and
macroblock (mx, my) uses region (mx >> 1, my >> 1).

The activity sum of a region adds, for every sample p(x, y) of the region, the
term abs(p(x, y) - p(x - 1, y)) when x > 0 and the term abs(p(x, y) - p(x,
y - 1)) when y > 0. The left and upper samples may lie in the neighbouring
region. A region that is 16 samples wide or 16 samples high (at the right or
bottom edge of a picture with an odd WIDTH_MBS or HEIGHT_MBS) has its sum
shifted left by one bit, and a region that is both has it shifted left by two
bits, so that every sum is on the scale of a full region. The largest sum is
2,095,104, which needs 21 bits.

The code of a sum s is 0 for s = 0. Otherwise, with e = floor(log2(s)), the code
is 8 e + m, where m is the three bits of s below its leading one
(m = ((s << 3) >> e) & 7). The largest code is 167.

The weight of a code c is w = (16 + (c & 15)) << (c >> 4), which is 16 to
23,552 and approximates 16 x 2^(c / 16), the square root of the activity. The
frame's total weight W is the sum of w over all N macroblocks, each macroblock
taking its region's weight, so W is below 2^30. Pre-analysis computes W for
each map, and the rate controller reads it at frame start.

A frame is coded with the newest complete map, which the memory section of this
specification defines. Each map records the WIDTH_MBS and HEIGHT_MBS that its
ISP frame was analysed under. The frame uses the flat map, in which every code
is 0, and FLAT_MAP is raised, when no complete map exists, when the ISP frame
that made it was short, long or cut by a reset, or when the map's picture size
differs from the frame's. A map of another size is dropped at the frame start
like an older one. With RC_ENABLE 0 the map is not used.

5.7 Rate control
----------------

The rate controller sets each macroblock's QP from a bit model, and a guard
turns a macroblock into a fallback when the frame might otherwise pass its size.
The constants are given in the following table.

===========  ======  ==========================================================
Name         Value   Meaning
===========  ======  ==========================================================
B_IF         7,872   in-flight bound: 5,248 bits and the emulation prevention
                     bytes that they can need, 1.5 x 5,248 (section 5.7.4)
F            72      fallback bits, the most that a fallback macroblock emits
S            116     slice end bound: 8 trailing bits, one emulation
                     prevention byte, 32 start code bits, 8 NAL header bits
                     and at most 60 slice header bits
R_T          23,732  tail reserve, 3 x B_IF + S
PRIOR_SHIFT  5       weight of the prior, 2^-5 of the frame
===========  ======  ==========================================================

Piecewise-linear logarithm. For x >= 1 with e = floor(log2(x)),
LOG(x) = 64 e + (((x << 6) >> e) & 63), which is log2(x) in units of 1/64.
The quantizer scale table is QS = {65536, 58386, 52016, 46341, 41285, 36781},
with QS[r] = round(2^16 x 2^(-r/6)), and SCALE(w, q) = (w x QS[q mod 6]) >>
(q div 6).

5.7.1 Frame start
~~~~~~~~~~~~~~~~~

At frame start the rate controller forms the values below from the frame's
settings, its H (section 5.1) and its map's W. All values are integers and the
divisions round down.

.. code-block:: text

   B     = 64 x FRAME_WORDS
   POOL  = B - H - R_T - S x G
   EXCESS = POOL - F x N                       (signed)
   SUM_BITS   = max(POOL, 32) >> PRIOR_SHIFT
   SUM_SCALED = max(SCALE(W >> PRIOR_SHIFT, FRAME_QP), 1)
   WEIGHT_LEFT = W

POOL is the part of the frame that the macroblocks may use. The tail reserve
R_T holds what the guard keeps back beyond the fallbacks and the grid slice
ends (section 5.7.4), so that the guard acts only after a model miss, and the
grid slice ends are reserved at S each. EXCESS is the part of POOL above a
fallback for every macroblock, which is split over the macroblocks in
proportion to their weights. SUM_BITS and SUM_SCALED start as a prior that
equals the frame coded at FRAME_QP with exactly its budget.

5.7.2 Macroblock QP
~~~~~~~~~~~~~~~~~~~

With RC_ENABLE 0 every macroblock has QP = FRAME_QP. With RC_ENABLE 1 the QP
of macroblock n, whose weight is w, is:

.. code-block:: text

   T  = F + (max(EXCESS, 0) x w) / WEIGHT_LEFT
   LQ = LOG(SUM_BITS) + LOG(w) + 1024 - LOG(SUM_SCALED) - LOG(T)
   QP = min(QP_MAX, max(QP_MIN, (6 x LQ + 32) >> 6))

Because W is the sum over exactly the frame's macroblocks, WEIGHT_LEFT still
holds the weights of macroblocks n - 1 and n when the QP of macroblock n is
formed (section 5.7.3), so the divisor is never below w.

T is the macroblock's target in bits. The bit model takes a macroblock's size as
X x w x 2^(-QP/6), with X = SUM_BITS / SUM_SCALED x 2^16 estimated from the
macroblocks coded so far, and QP inverts it for the target. The shift of
6 x LQ + 32 is arithmetic (it rounds towards minus infinity). The product
EXCESS x w needs 46 bits and the division can be serial, because the rate
controller has a whole macroblock time for each QP.

5.7.3 Model update
~~~~~~~~~~~~~~~~~~

When stage 1 reports the exact size b of macroblock k, with weight w and the QP
q that the rate controller gave it, the values are updated as follows. The
update of macroblock k is applied before the QP of macroblock k + 2 is formed
and after that of k + 1. For an I_PCM macroblock b is 5,136 (9 + 7 + 5,120),
its alignment bits taken at the most, because stage 1 can't see the stream
position that sets them.

.. code-block:: text

   EXCESS      = EXCESS - (b - F) - (S when k ends a slice early)
   WEIGHT_LEFT = WEIGHT_LEFT - w
   SUM_BITS    = SUM_BITS + b                (not for a fallback)
   SUM_SCALED  = SUM_SCALED + SCALE(w, q)    (not for a fallback)

A slice ends early when b is under 64 and k is not at a grid slice end, and
when k has a pause cut. The
sizes of I_PCM macroblocks enter the model like any other. Fallback macroblocks,
including those without input, change only EXCESS and WEIGHT_LEFT.

5.7.4 Guard
~~~~~~~~~~~

E(k) is the number of bits that the packer has written into the frame once it
has taken the last bit of macroblock k. It counts start codes, headers, slice
ends and the emulation prevention bytes placed before every byte completed so
far. For k < 0, E(k) = H. The in-flight bound b(k) is B_IF when macroblock k is
coded and F when it is a fallback. R(n) = G - floor(max(n - 2, 0) / L) is the
number of grid slice ends at or after macroblock n - 2. C(n) is the number of
pause cuts taken after macroblocks n - 2 and n - 1. Before macroblock n starts,
its allowance is:

.. code-block:: text

   A(n) = B - E(n - 3) - S - b(n - 2) - b(n - 1) - F x (N - 1 - n) - S x R(n) - S x C(n)

The terms b(n - 2) and b(n - 1) are left out where n - 2 or n - 1 is below 0.
When A(n) is below B_IF, macroblock n is coded as a fallback, whatever its QP.
The FALLBACK event is raised for the frame when n has input or follows a
refused pause cut, so the other fallbacks of a frame cut short (section 5.5)
never raise it.

A pause cut after macroblock n is taken only when A(n+1), with the cut counted
in C(n+1), is at least F, so that n+1 can still be coded as a fallback. The
slice end of the cut is reserved in A(n+1) and A(n+2), until macroblock n+2
is issued. From A(n+3) on it is held by the single S term, as any other slice
end after n.

The bounds count emulation prevention bytes as follows. A byte ``03`` is
placed only after two zero bytes that no earlier ``03`` used, so a stretch of m
completed bytes carries at most ceil(m / 2) of them. Each such byte is charged
to the item (macroblock, header or slice end) in which the second of its two
zero bytes ends. The charges are then bounded as given below.

==========================  ==========  ============================================
Item                        Bound       Reason
==========================  ==========  ============================================
Coded or I_PCM macroblock   B_IF        at most 5,248 bits, which end at most 656
                                        bytes, and at most 328 bytes ``03``
Macroblock under 64 bits    B_IF        at most 95 bits, plus its early slice end
                                        at S
Pause cut                   S           a slice end, reserved by C(n) until
                                        E(n - 3) holds it
Fallback macroblock         F           it starts with a one bit and holds no run
                                        of more than five zero bits, so no zero
                                        byte ends in it
Slice end                   S           no zero run of 22 bits in any header
==========================  ==========  ============================================

E(n - 3) can lack two things that belong to macroblocks up to n - 3: a byte
``03`` that waits for the byte after it, and the slice end after n - 3 when
n - 3 ends its slice (grid, early or by a pause cut). Together they are at
most S, which is the single S term of A(n). A macroblock coded past the slice
room (section 5.4) is bounded by B_IF like any coded macroblock. With these bounds, each coded macroblock is admitted
only when the frame holds its worst case and the worst cases of everything
after it, and each fallback uses no more than the F reserved for it, so the
frame never passes FRAME_WORDS. At frame start A(0) = B - H - S - F x (N - 1) -
S x G, so a frame at the minimum of section 5.8 is all fallbacks.

A fallback that follows a coded macroblock can still receive one ``03`` of
that macroblock (80 bits emitted), and a macroblock after a slice end also
emits that slice end. The packer cuts a frame at FRAME_WORDS and raises
OVERFLOW, which these bounds leave unreachable.

With the model on target, E(n - 3) follows H + F (n - 2) plus the weighted part
of EXCESS, and A(n) stays about 3 F above the fallback threshold, so the guard
acts only after a model miss.

Note that a macroblock under 64 bits costs a slice end as well, about 116 bits
more. When EXCESS is small against F x N, as at 150 Mbit/s for a 3840x2160
frame (77 bits a macroblock), content with many macroblocks near 64 bits cannot
meet the budget at any QP, because a higher QP makes more of them end slices.
The guard then codes fallbacks, which stay at 72 bits and end no slice.

Past the slice room, a macroblock that would be under 64 bits is coded in 65
to about 75 bits, against its coding of 12 bits or so and a slice end of about
116 bits, so a picture past its slice room keeps its budget for its content.

5.8 Minimum frame size
----------------------

A COMMIT is refused with SIZE_ERROR when FRAME_WORDS is below the minimum for
the committed WIDTH_MBS, HEIGHT_MBS and SLICE_ROWS:

.. code-block:: text

   FRAME_WORDS_MIN = ceil((256 + 72 x N + 116 x G) / 64)

The formula holds the largest header (256 bits), every macroblock as a fallback
and every grid slice end at its bound, which are the figures of the guard
(section 5.7.4). At 240x135 macroblocks with SLICE_ROWS 1 it is
ceil(2,348,716 / 64) = 36,699 words, below the 39,063 words of a 150 Mbit/s
frame at 60 frames a second. At the minimum every macroblock is a fallback, and
a macroblock can be coded only with about (B_IF + S - F) / 64 = 124 words
more. A pause cut needs S more than a fallback in A(n+1), so near the minimum
most cuts are refused, and the macroblock after each refused cut is a fallback
without input.

5.9 Changes from the first draft
--------------------------------

The following rules differ from the first draft of this section.

=============================  ============================================
Rule                           Change
=============================  ============================================
Slice end by size (5.4)        Slices end on a fixed grid of SLICE_ROWS
                               rows instead of after SLICE_ROWS rows
                               counted from the slice start, so that the
                               guard knows every later slice end.
I_PCM samples (5.4)            The sample value 0 is sent as 1, so that
                               I_PCM never needs emulation prevention and
                               the in-flight bound holds.
Fallback modes (5.5)           The mode coded as rem_intra4x4_pred_mode 0
                               is excluded, so that a fallback holds no
                               long run of zero bits and stays at 72 bits
                               after emulation prevention.
In-flight bound (5.7)          B_IF is 7,872 bits, the worst case after
                               emulation prevention, instead of 5,264 bits,
                               which held only up to two bytes ``03`` in a
                               coded macroblock. The guard also keeps back
                               one S for the slice end or the byte ``03``
                               that E(n - 3) can still lack.
mb_qp_delta (5.2)              The value is wrapped modulo 64 into -32 to
                               31.
Map of another size (5.6)      A map made for another picture size gives
                               the flat map, because its W can be below the
                               frame's weights and WEIGHT_LEFT can reach 0.
Pause cut (5.4)                A macroblock whose successor's last beat is
                               over 546 cycles late ends its slice, or has
                               its successor coded at once as a fallback
                               when the guard refuses the cut, so that its
                               last word leaves within the latency limit
                               while the picture has slice room. The first
                               draft had no rule for a pausing source.
Slice room (5.4)               Once the picture has no room for another
                               slice, mode decision keeps each candidate
                               at 64 bits or more by size bounds, with its
                               residual, and no pause cut is asked, so that
                               every picture stays within the 1,440 slices
                               of level 5.2.
=============================  ============================================
