=========================
Ranchi-IENC Specification
=========================

1 Function
==========

Ranchi-IENC is an H.264 High 4:2:2 Intra encoder block for a broadcast
camcorder SoC. It codes 10-bit 4:2:2 video of up to 3840x2160 at 60 frames a
second as IDR frames with CAVLC entropy coding. Each frame has the fixed length
of ``FRAME_WORDS`` 64-bit words, because the recorder writes fixed slots.
Macroblocks arrive on one stream and coded words leave on another, while a
second input carries the live ISP luma of the next frame for pre-analysis.

The block is one flat level named ``ienc`` on ASAP7, whose top module is
``ienc``. The picture size is programmable in macroblocks, so that benches can
run small pictures with the full-size hardware. The ports and registers are
specified in Ranchi-IENC Interface.

The main characteristics are listed below.

=========================  =====================================================
Characteristic             Value
=========================  =====================================================
Profile and level          High 4:2:2 Intra, level 5.2 (section 5.1)
Picture size               4x1 to 240x135 macroblocks
Sample format              10-bit 4:2:2, luma and chroma
Macroblock types           I_NxN with 4x4 or 8x8 transform, I_PCM
Frame size                 ``FRAME_WORDS`` words of 64 bits, fixed
Core clock                 1.06 GHz (943 ps) at SS, 0.63 V, 100 C
Macroblock rate            one per 512 cycles, 464 within a frame
Latency                    at most 1,080 cycles, last input beat to last word,
                           with the exception of section 6.2
Technology                 ASAP7, about 50,000 placed cells, 21 SRAM macros
=========================  =====================================================

2 Pipeline and units
====================

2.1 Macroblock stages
---------------------

The encoder is a macroblock-stage pipeline after the four-stage encoder of
reference [2] (its Figure 15.6.1). Three macroblock stages run behind the input
buffer, and each stage hands a macroblock to the next through a pair of banks
that alternate between writer and reader. The stages and their budgets are
given in the following table.

=====  ================  ===================================================  =====================
Stage  Unit              Work per macroblock                                  Budget (cycles)
=====  ================  ===================================================  =====================
0      macroblock input  128 beats into the free input bank                   source-paced
1      mode decision     luma 4x4, luma 8x8 and chroma decision, transform,   464
                         quantization, reconstruction, exact coded size
2      CAVLC coder       syntax and residual codes from the coefficient       440 worst case
                         bank, two levels a cycle
3      packer            NAL headers, emulation prevention, 64-bit words,     streaming
                         filler
=====  ================  ===================================================  =====================

Stage 2 handles two levels a cycle and codes the coefficient token, total_zeros
and runs of a block alongside its levels. Its worst case, 512 nonzero levels in
34 blocks at the lowest QP, is 440 cycles, so it is done before stage 1 hands
over the next macroblock. The packer takes bit chunks from stage 2 as they
come.

The settings of a frame travel with it through the pipeline, so that the packer
pads the frame to its own size.

2.2 Stage 1 budget
------------------

The stage 1 budget of an I8x8 macroblock, the longest coded case, is built up
as shown below. Cycles are counted from the cycle in which stage 1 takes the
command, and the hand-over cycle is included.

==================================================  ======  =======
Step                                                Cycles  Total
==================================================  ======  =======
Line reads and neighbour availability               3       3
16 luma 4x4 blocks at 23 cycles                     368     371
End of the chroma and 8x8 paths                     10      381
Write-back of 16 level blocks, one every 4 cycles   61      442
Size count of the last block                        14      456
Size sum and hand-over to stage 2                   4       460
Reserve                                             4       464
==================================================  ======  =======

The write-back starts once the 8x8 path has won and is done and the chroma
path is writing its last word, because every block of the write-back needs the
write port and the counter. In the stage 1 unit bench both paths end within
381 cycles. With left and top neighbours the 8x8 path scores all nine modes and
ends last, so its first eight input bank reads go ahead of the chroma path.
Each block is counted as it passes, 11 cycles from the counter's input to its
result, and it can wait up to 3 cycles for a count already in the counter. An
I4x4 macroblock is handed over within about 400 cycles.

The 4x4 path is a closed loop. The nine predictions of a block are scored, and
the winner is transformed, quantized, dequantized, inverse transformed and
reconstructed before the next block can be predicted. The reconstruction must
reach the prediction of the next block within 24 cycles. The budget allows 23,
which keeps one cycle in reserve. If the loop cannot close in 23 cycles with
three cost units, the fourth unit goes to the 4x4 path.

The 8x8 path does the same over the four 8x8 blocks with filtered references.
The chroma path scores the four chroma modes on Cb and Cr together and codes
the 2x4 DC and 4x4 AC blocks. The macroblock then takes the cheaper luma path.
Only the chosen luma levels go to the coefficient bank. The 8x8 path therefore
keeps its four modes, the edge samples of its reconstruction and its levels,
and writes the levels back when it wins.

Each luma cost unit is an ``ienc_mode_cost`` instance. Their number with the
chroma path's own cost lane is the sizing parameter ``COST_UNITS``, from 3 to
5, with 3 as the first value and at least one unit on each path. The chroma
path takes its DC, horizontal and vertical costs from the Hadamard sums of the
source samples with small corrections and runs only plane mode through its
lane, so it needs no ``ienc_mode_cost``. Neighbour samples are registered once for each path,
close to the prediction generators of that path, so that no net fans out to all
of them. Prediction outputs are registered before the cost units.

Stage 1 counts the exact CAVLC size of each macroblock from its levels and
contexts. The count serves three rules of sections 5.4 and 5.7. A macroblock
over 5,248 bits is coded as I_PCM (section 7.3), a macroblock under 64 bits
ends its slice (section 6.2), and the rate controller uses the count as the
size of a macroblock still in flight (section 7.1).

An I_PCM macroblock is not copied. Its samples stay in its input bank, which
stage 1 releases to stage 2 instead of the macroblock input (section 3.1).
Stage 1 still reads the 53 words that hold the right column and the bottom row
of the macroblock again, and writes them into the neighbour state of the 4x4
and chroma paths, one word a cycle. The 19 luma words go to the 4x4 path as
soon as that path is over the limit or has lost to the 8x8 path, because its
edges then serve only an I_PCM macroblock. Each luma word waits for the last
4x4 block that writes it. The 34 chroma words wait until I_PCM is certain,
which is when the 4x4 path wins over the limit or when the running count of
the 8x8 write-back passes it. An I_PCM macroblock decided in the 4x4 loop is
handed over after about 425 cycles. When the 8x8 count passes the limit only
with its last block, the chroma words follow that count, and the macroblock
takes up to about 495 cycles, which the budget above does not hold.

Once the picture has no slice room, a macroblock off the grid must be 64 bits
or more, which stage 1 holds with two size bounds instead of the count
(section 5.4). The 4x4 path keeps a floor of its size from the
modes and level counts of its blocks, and drops the predicted mode from a
block's scoring while the floor needs that block's four bits. The 8x8 path
wins only when a bound formed from its modes and level counts in its done
cycle is 64 bits or more, so past the room its cost is compared a cycle later.
The 4x4 candidate is therefore whole whenever it is needed, and the macroblock
runs through the same steps and cycles as before the room, its I_PCM decision
included.

2.3 Units
---------

Besides the three stages, the block contains the units listed below. The
front-end units stand in the top-level instance ``u_front``.

=================  ==========================  =============================================
Unit               Clock                       Function
=================  ==========================  =============================================
Macroblock input   ``clk``                     frame alignment, 128 beats into the free
                                               input bank, hold rules of section 6.2
ISP FIFO           ``isp_clk`` to ``clk``      16 entries, Gray-coded pointers, two-flop
                                               synchronizers
Pre-analysis       ``clk``                     luma gradient activity per 32x32 region of
                                               the next frame, into a complexity map
Rate controller    ``clk``                     frame budget split by activity, QP of each
                                               macroblock, frame-size guard, pause cut
Mode decision      ``clk``                     stage 1 (``u_mode_decision``)
CAVLC coder        ``clk``                     stage 2 (``u_cavlc``)
Packer             ``clk``                     stage 3 (``u_packer``)
Register unit      ``axil_clk``                AXI4-Lite registers, staging set, interrupt
=================  ==========================  =============================================

Pre-analysis sums the absolute horizontal and vertical luma gradients over each
32x32 region and writes an 8-bit logarithmic activity code for the region. The
rate controller reads the code of the region of the current macroblock, splits
the frame budget over the macroblocks in proportion to it and sets the QP of
each macroblock. The gradient, the code and the QP rules are in sections 5.6
and 5.7.

The rate control is pipelined after reference [2] (its Figure 15.6.5). When the
QP of macroblock n is set, macroblocks n-1 and n-2 are still in stage 2 or in
the packer. Their bits are therefore taken from the exact counts of stage 1
until the packer reports the bytes emitted.

The register unit holds the settings and the status. A commit copies the
settings into a staging set, and the core takes the staging set at the next
frame start.

3 Memories
==========

All 21 memories are kit macros behind the wrappers ``ienc_sram_256x64`` and
``ienc_sram_128x64``. Each is single-ported. Read data appears at the wrapper
output two cycles after the read request, one cycle in the macro and one in the
output register of the wrapper. The kit gives the macros a typical view only,
with 218 ps from clock to output, so timing derates them by 10% and figures
that rest on them are estimates. The memories are listed below.

======================  ===================  =====  =================================  =========================
Group                   Macro                Count  Content                            Users
======================  ===================  =====  =================================  =========================
Input banks             ``fakeram7_128x64``  2      samples of one macroblock          input, stage 1, stage 2
Coefficient banks       ``fakeram7_128x64``  2      512 levels                         stage 1, stage 2
Reconstructed line      ``fakeram_256x64``   5      bottom row of each column          stage 1
Coding context line     ``fakeram_256x64``   1      modes, total_coeff, slice number   stage 1
Pre-analysis line       ``fakeram_256x64``   3      previous luma line, region sums    pre-analysis
Complexity maps         ``fakeram_256x64``   8      two maps of 8,160 codes            pre-analysis, rate control
======================  ===================  =====  =================================  =========================

The line memories are indexed by macroblock column. Their order of writes and
reads is given in Ranchi-IENC Interface, section 5.

3.1 Input banks
---------------

An input bank holds one macroblock as 128 words, each word a beat as received
(four samples, sample i in bits 16i+9 to 16i). The words are laid out as
follows.

=======  ===============================================================
Words    Content
=======  ===============================================================
0-63     luma, raster order, word 4r+c holds row r, columns 4c to 4c+3
64-95    Cb (8 wide, 16 high), word 64+2r+c holds row r, columns 4c to 4c+3
96-127   Cr, word 96+2r+c, as Cb
=======  ===============================================================

The macroblock input fills a free bank and stage 1 reads it. Stage 1 releases
the bank with its hand-over. The bank of a coded macroblock then goes back to
the macroblock input, while the bank of an I_PCM macroblock is kept for stage
2, which reads its 128 words in order as the samples of the macroblock. Stage 2
drops the bits above each sample and sends a sample of 0 as 1 (section 5.4).
It returns the bank to the macroblock input together with the coefficient bank
of the macroblock, after the last read. Kept banks are read in the order in
which stage 1 released them, and a core reset returns them at once.

A kept bank is held while stage 2 codes the I_PCM macroblock, up to about 175
cycles after its hand-over when stage 2 is idle (bench run pcm). The macroblock
input then has the rest of the stage 1 time of the next macroblock, about 250
cycles, to fill the bank again. That takes 128 cycles at one beat a cycle and
256 cycles at one beat every second cycle. A source at half rate that sends
I_PCM content therefore has no margin left, and no bench run combines the two.

3.2 Coefficient banks
---------------------

A coefficient bank holds 512 levels of 16 bits, four to a word. Level 4w+i is
in bits 16i+15 to 16i of word w. The level indices are assigned as follows.

=========  ====================================================================
Levels     Content
=========  ====================================================================
0-255      luma, block k (levels 16k to 16k+15) in decoding order, each block in
           zigzag scan order
256-263    Cb DC, in the scan order of the 2x4 chroma DC
264-271    Cr DC, as Cb
272-391    Cb AC, block j (chroma4x4BlkIdx) at 272+15j, scan coefficients 1 to 15
392-511    Cr AC, block j at 392+15j, as Cb
=========  ====================================================================

Each bank also keeps one flag a word, set by a write of a nonzero level and
cleared when the bank is released. Stage 2 reads only flagged words, and a word
that stage 1 leaves unwritten reads as zero.

An 8x8 luma block b is stored as its four interleaved CAVLC sets, which take
the places of blocks 4b to 4b+3. Coefficient k of the 8x8 zigzag scan is
therefore at level 64b + 16(k mod 4) + (k div 4).

An I_PCM macroblock leaves its samples in its input bank (section 3.1). Stage
1 hands over a coefficient bank for it all the same, because the bank carries
the macroblock record, but stage 2 reads none of its words.

3.3 Reconstructed neighbour line
--------------------------------

The reconstructed line holds the bottom row of the last macroblock coded in
each column, 16 luma, 8 Cb and 8 Cr samples of 10 bits, 320 bits in all. The
five macros together form one 320-bit entry at the address of the column.
Sample s is in bits 10s+9 to 10s of the entry, and macro m holds bits 64m+63 to
64m. The samples are numbered as follows.

=======  =========================================
Samples  Content
=======  =========================================
0-15     luma bottom row, left to right
16-23    Cb bottom row, left to right
24-31    Cr bottom row, left to right
=======  =========================================

3.4 Coding context line
-----------------------

The context line holds, for each column, what the macroblock below needs from
the last macroblock coded there. Stage 1 passes the total_coeff fields to stage
2 with the macroblock. The fields of an entry are given below.

=======  ==================================================================
Bits     Field
=======  ==================================================================
15:0     prediction modes of the four bottom 4x4 blocks, block i in bits
         4i+3 to 4i, left to right (an 8x8 block gives its mode to both of
         its 4x4 positions, and I_PCM gives mode 2)
35:16    luma total_coeff of the four bottom 4x4 blocks, 5 bits each
45:36    Cb total_coeff of the two bottom 4x4 blocks, 5 bits each
55:46    Cr total_coeff of the two bottom 4x4 blocks, 5 bits each
63:56    slice number, modulo 256
=======  ==================================================================

An I_PCM macroblock records a total_coeff of 16 in each field. The slice number
needs only 8 bits, because the farthest neighbour, the one above and to the
left, is at most 241 macroblocks back and each slice holds at least one
macroblock.

3.5 Pre-analysis line
---------------------

The three pre-analysis macros form 768 words, of which word w is in macro w div
256 at address w mod 256. Words 0 to 639 hold the previous luma line of up to
3,840 samples, six to a word, sample 6w+i in bits 10i+9 to 10i. Words 640 to
759 hold the running gradient sums of the region row, one word for each region
column. A sum is 21 bits wide (section 5.6).

3.6 Complexity maps
-------------------

A 3840x2160 picture has 120x68 regions of 32x32 luma samples, the last region
row 16 lines high. A map holds their 8,160 codes, eight to a word, in 1,020
words. Map k is macros 4k to 4k+3. Region column c of region row r is in word w
= 15r + (c div 8), at bits 8(c mod 8)+7 to 8(c mod 8), and word w is in macro
4k + (w div 256) at address w mod 256. The total weight W of each map (section
5.6), which the budget split needs, is held in flops beside it. Section 8 gives
the hand-over of the two maps.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The block has three clocks, which the constraints name as in the first column
below. All use 28 ps of setup and 8 ps of hold uncertainty.

============  =========  =========  ========  ===================================
Clock         Port       Frequency  Period    Relation
============  =========  =========  ========  ===================================
``clk``       clk        1.06 GHz   0.943 ns  core clock
``axil_clk``  axil_clk   530 MHz    1.886 ns  ``clk`` divided by two, rising edges
                                              aligned at the pins
``isp_clk``   isp_clk    600 MHz    1.666 ns  asynchronous to both
============  =========  =========  ========  ===================================

Paths between ``clk`` and ``axil_clk`` are synchronous and single-cycle at the
0.943 ns spacing of their edges. The ``axil_clk`` tree must therefore be built
to the insertion delay of the ``clk`` tree (section 10.1). A core event that
crosses to ``axil_clk`` is held for two ``clk`` cycles or sent as a toggle,
because a one-cycle pulse can fall between ``axil_clk`` edges.

The only asynchronous crossings are the ISP FIFO and the reset synchronizers.
Their paths are bounded to 0.943 ns.

4.2 Resets
----------

Each clock has its own active-low reset port (``rst_n``, ``axil_rst_n``,
``isp_rst_n``). A reset port may fall and rise at any time. It is sampled by an
``ienc_reset_sync`` in each domain that it resets, plain flops without a reset
of their own, so that a synchronized reset both asserts and releases on an edge
of its clock. The core synchronizer has one first stage, one second stage, and
a third-stage copy for each unit (front, mode decision, coefficient banks,
coder, packer) and one for the bitstream valid mask. All copies sample the one
second stage on the same edge, so they resolve from one flop and assert and
release together. Each copy is placed by its own loads, so that no reset net
spans the die. The other synchronizers have two stages. A reset that asserted
without a clock would reach the flops of a live domain as a late data change,
and one flop could take it while another missed it or went metastable. ASAP7
scan flops have no asynchronous reset, so each control flop is reset
synchronously from the synchronized reset of its domain. Datapath flops have no
reset.

A reset of one domain also resets the far end of every crossing from or to that
domain. Between ``clk`` and ``axil_clk`` the synchronized reset is used
directly, which is a single-cycle path between the two synchronous clocks. Into
or out of ``isp_clk`` the reset port passes another reset synchronizer in the
receiving domain. Both ends of each toggle pair and both pointers of the ISP
FIFO therefore clear together, and events are masked until both sides are out
of reset. A reset port must stay low for at least four cycles of the slowest
clock that it reaches (7.6 ns for ``rst_n`` and ``axil_rst_n``, 6.7 ns for
``isp_rst_n``), so that every synchronizer takes it.

The logic behind ``axil_rst_n`` or ``isp_rst_n`` enters reset at the second
rising edge of its clock after the port falls, or at the third when the port
falls within the setup time of the first edge. The core logic behind ``rst_n``
takes one edge more, the third or the fourth. The reset port itself gates the
readies and valids of its interfaces, so no port accepts a transfer from the
moment the port falls until the logic behind it is out of reset. The reset
ports reach these gates and the first stage of each reset synchronizer, and no
other flop.

What a reset of each domain alone does is summarized below. Ranchi-IENC
Interface, sections 3 and 4.5, gives what is seen at the ports and registers.

==============  ===========================================  ===========================================
Reset           Clears                                       Keeps
==============  ===========================================  ===========================================
``rst_n``       all core units, the frame in progress at     the settings, the staging set, the status
                the output, both complexity maps, both       and interrupt registers and the counters
                pointers of the ISP FIFO and the taken set   of the register unit
``axil_rst_n``  the register unit (settings and staging set  the set taken by the core, so the frame
                to their reset values), the core ends of     in progress finishes with its settings
                its crossings
``isp_rst_n``   both sides of the ISP FIFO and the map that  the complete maps and all coding
                pre-analysis is writing
==============  ===========================================  ===========================================

A core reset marks a commit pending, so that the first frame start after it
takes the staging set. A reset of the register unit also marks a commit
pending, so that the next frame runs on the settings that the registers read
back.

4.3 Modes and scan
------------------

Two modes are signed off, as shown below.

=========  ====================================  ===========  =============
Mode       Clocks                                ``scan_en``  ``test_mode``
=========  ====================================  ===========  =============
``func``   as in section 4.1                     0            0
``shift``  all three clock ports at 100 MHz      1            1
=========  ====================================  ===========  =============

In ``test_mode`` all clock gates are enabled by ``scan_en``, and each
synchronized reset is replaced by its reset port. Full scan uses 16 chains,
each in one clock domain, balanced in length and stitched by placement. The
flow swaps flops for ``SDFH`` cells with a script, because the ASAP7 scan flops
have only a QN output and ``scan_replace`` fails on this kit. No chain ends on
the first stage of a synchronizer, and the flops of the reset synchronizers are
not scanned.

The constraints of the flow leave ``scan_en`` and ``test_mode`` free, since
OpenSTA passes no clock edge through an ``ICG`` whose enable is held at 1.
Sign-off holds them by case analysis in each mode. A shift simulation flushes
each chain.

.. include:: encoding.rst

6 Throughput and latency
========================

6.1 Throughput
--------------

The throughput is derived below for 3840x2160 at 60 frames a second.

===================================  ==========  =================================
Quantity                             Value       Derivation
===================================  ==========  =================================
Macroblocks a frame                  32,400      240 x 135
Macroblocks a second                 1,944,000   32,400 x 60
Cycles a frame                       17,674,000  1 s / 60 at 943 ps
Cycles a macroblock, available       545         17,674,000 / 32,400
Cycles a macroblock, design point    512         6% below 545
Cycles a macroblock, stage 1         464         section 2.2
Spare cycles a frame at 512          1,555,200   32,400 x (512 - 464)
===================================  ==========  =================================

With input offered continuously and the output always ready, a macroblock
leaves every 464 cycles within a frame. The workload run of the testbench
prints ``FIGURE mb_cycles``, the mean interval between macroblocks within a
frame, and ``FIGURE mb_latency_cycles``, the worst latency seen. They must stay
within 512 and 1,080 cycles.

6.2 Latency
-----------

The last coded word of a macroblock must leave within 1,080 cycles of its last
input beat. That word is completed by the bits of the next macroblock, unless
the macroblock ends a slice or the frame. Three rules bound the wait. A
macroblock of 64 bits or more fills any open word alone. A macroblock under 64
bits ends its slice, and the trailing bits of the slice and the next slice
header complete the word at once. Once the picture has no slice room, a
macroblock that would end its slice early is coded in 64 bits or more instead
(section 5.4). A macroblock whose successor has not arrived 546 cycles after
it ends its slice as well (the pause cut of section 5.4), or, when the guard
refuses the cut, has its successor coded at once as a fallback without input.
Each slice starts at the frame QP, so its header is ready as soon as the
previous slice ends.

The input accepts beats into the free bank at any time. It holds the 128th beat
of a macroblock until 32 cycles before stage 1 is free, which bounds the wait
after the last beat. The first beat of a frame is held in the input buffer
until the last word of the previous frame has left, so that no macroblock waits
behind filler.
The latency then adds up as follows.

==============================================  ======
Step                                            Cycles
==============================================  ======
Wait after the last input beat                  32
Stage 1, the macroblock itself                  464
Stage 1, next macroblock                        464
CAVLC coder to the bits that complete the word  33
Packer and output register                      32
Total                                           1,025
==============================================  ======

The total holds while the next macroblock is in the input when stage 1 is
free. When it arrives later, stage 1 takes it about 5 cycles after its last
beat, and the latency is that gap plus 5 + 464 + 33 + 32 cycles. The bound
then holds while the last beat of each macroblock arrives within 546 cycles
(1,080 - 5 - 464 - 33 - 32) of the one before, with no margin left at 546.
This covers the design point of 512 cycles and the real-time feed of 545
cycles, at which the worst latency is 1,079 cycles.

A longer gap is covered by the pause cut. The rate controller counts the gap
from the cycle after the last beat of macroblock n is taken, and the count
holds at 546. The cut is asked in the first cycle from the count of 546 on in
which the last beat of n+1 has not been taken, no beat is being refused at the
input and the picture has slice room (section 5.4). The rate controller sees
the last beat and a refused beat in the cycle after they occur, so a gap of 546
cycles or less between the two last beats is never cut. Such a gap is within
the bound above, and on a longer gap the slice end of the cut completes the
word. In the directed run pause, gaps of 560 to 2,000 cycles are cut, and those
macroblocks leave 562 to 566 cycles after their last beat. The worst latency of
the run is 1,029 cycles.

A refused beat holds the cut back only while it is being refused. Such a wait
comes from a busy stage 1, because the input holds the last beat of n+1 until
32 cycles before stage 1 is free, and the table above covers it. Only the gaps
in which the input holds the last beat of n+1 for a busy stage 1 stay uncut. A
wait caused by back-pressure at the output is excluded from the latency
figures.

A cut refused by the guard issues the next macroblock at once, as a fallback
without input. Stage 1 codes a fallback within 391 cycles in its unit bench,
so with the cut asked at the count of 546 the last word of the macroblock
before it leaves within 547 + 5 + 391 + 33 + 32 = 1,008 cycles of its last
beat. The bench case flat holds such a refusal, at 948 cycles.

The latency requirement has one stated exception. In a picture without slice
room no cut is asked, and macroblock n+1 waits for its own input, so no
macroblock is coded without input for lack of slice room. A gap of more than
546 cycles between the two last beats then holds the last word of macroblock n
beyond 1,080 cycles. The requirement yields here to the slice limit of level 5.2
(section 7.4), because a stream of more than 1,440 slices breaks the level,
while a late word only delays the output. The last word of n leaves once n+1
has arrived and been coded, which is the gap between the two last beats plus
about 5 + 464 + 33 + 32 = 534 cycles. The directed run slice_pace measures
this case at 1,140 cycles at most, 60 over the limit, for the 48 macroblocks
of its last row.

The word that completes a macroblock can need 63 bits of the next one. The
accumulator of stage 2 passes a full 32-bit chunk only while more than 32 bits
wait, so the 63rd bit leaves once 65 bits of the macroblock are coded. The
coder issues one group of codes a cycle. A group holds the token and first two
levels of a nonzero block behind up to four empty blocks, or the next two
levels of a block, or four empty blocks alone, and a block's total_zeros and
run_before codes go with its last two levels. Every group carries at least 4
bits, and a nonzero block gives at least 4 bits for each bank word that it
reads. Both minimums come from a single level of 1 at the first scan position
(2 bits of coeff_token, the sign and 1 bit of total_zeros), and they hold for
every pattern of nonzero levels in luma, chroma DC and chroma AC blocks.

The step is therefore set by the bank reads. The coder reads one word a cycle
from cycle 2 after the hand-over and keeps up to three blocks in flight. A
block whose last word is read in cycle r issues its first group in cycle r + 4,
and that group's bits leave in cycle r + 9. The shortest header is 9 bits
(I8x8 with predicted modes, DC chroma, coded_block_pattern 47 and mb_qp_delta
0), so at most 13 words of earlier blocks are read before the block that
holds the 65th bit, which itself takes up to four reads in luma. The cases
that set the bound are given below.

============================================================  ============  ======
Case                                                          Reads up to   Cycles
                                                              the 65th bit
============================================================  ============  ======
16 luma blocks with a single level                            14            24
13 such blocks, then a block with a level in each word        17            27
AC blocks with a level at position 1, coded_block_pattern 32  23            33
============================================================  ============  ======

The chroma case comes from the packing of the AC blocks 15 levels apart, so
that neighbouring blocks share a word. The coefficient bank keeps one flag a
word, so a word that holds only the next block's level is read for the block
before it as well, and a single level at position 1 costs two reads for 4 bits.
The worst arrangement of such AC blocks holds 23 reads up to the 65th bit. A
nonzero flag for each AC block beside the word flags would remove these reads
and bring the bound to 27 cycles. The 24 cycles once planned for this step
therefore hold only while at most 14 words are read ahead of the 65th bit.

The unit benches of stage 2 measure the following tails, with a macroblock
every 545 cycles.

============================================================  ======
Case                                                          Cycles
============================================================  ======
I8x8, one level per 8x8 block, chroma in the last AC block    20
16 luma blocks with a single level, I8x8                      24
16 luma blocks with a single level, I4x4                      21
13 such blocks and a block of four words                      27
AC blocks with a level at position 1, coded_block_pattern 32  33
============================================================  ======

6.3 Frame boundaries
--------------------

At a frame boundary stage 1 waits for the last macroblock to drain, for the
filler words to leave at one a cycle, and for the first macroblock of the next
frame. This costs at most 1,080 + F + 128 cycles for F filler words. A frame
can be nearly all filler, so F is bounded only by ``FRAME_WORDS``. The
1,555,200 spare cycles of a frame at the design point therefore hold the
512-cycle average for any ``FRAME_WORDS`` up to about 1,550,000. That is five
times the largest frame that level 5.2 allows at 60 frames a second (section
7.4).

7 Frame size
============

7.1 Frame budget and guard
--------------------------

A frame is always ``FRAME_WORDS`` words, and its coded data must never need
more. The macroblocks share what is left after the headers, less a tail reserve
of three in-flight bounds and one slice-end bound, and less a slice-end bound
for each slice of the grid.
Each macroblock is given a fallback's 72 bits and a share of the rest in
proportion to the weight of its region. The sizes that enter the calculation
are given below (section 5.7).

==============================  ======  =========================================
Quantity                        Bits    Content
==============================  ======  =========================================
In-flight bound (B_IF)          7,872   5,248 and at most one emulation
                                        prevention byte for every two bytes
Fallback macroblock (F)         72      69 when the first block has no neighbour
Slice-end bound (S)             116     trailing bits, start code, NAL and slice
                                        headers, one emulation prevention byte
Headers (H)                     256     at most, SPS, PPS and the first slice
                                        header before the first macroblock
Tail reserve                    23,732  3 x B_IF + S, 371 words
==============================  ======  =========================================

At the reset value of ``FRAME_WORDS`` (104,167 words, 400 Mbit/s at 60 frames a
second) the tail reserve is 0.36% of the frame. An unused reserve ends as
filler.

Before macroblock n starts, the guard computes its allowance. This is the
frame, less the bits emitted up to macroblock n-3, less one slice-end bound for
what can still follow them, less one in-flight bound for each of macroblocks
n-2 and n-1, less a fallback for each macroblock after n, less a slice-end
bound for each grid slice end still to come, and less a slice-end bound for
each pause cut after n-2 or n-1. If the allowance is below one in-flight bound,
macroblock n is coded as a fallback. A fallback sends all 16 of its 4x4 modes
explicitly, DC chroma and no residual, so it never ends a slice. With the
reserve in place the guard acts only after the bit model has missed, and each
act sets FALLBACK in the status.

A pause cut after macroblock n (section 6.2) is taken only when the allowance
of n+1, less the S of the cut, still holds a fallback. Its S stays reserved
until macroblock n+2 is issued, and after that the single slice-end bound for
what follows the emitted bits holds it. The bit model charges S to EXCESS, as
for an early slice end. A cut refused by the guard codes n+1 as a fallback at
once, which uses only the F already reserved for it. In the conformance case
guard_replay, which holds every admitted macroblock at its worst size, cuts
are refused in frames up to 1,000 words above the minimum ``FRAME_WORDS``.

Every bound is a worst case after emulation prevention (section 5.7.4). A coded
macroblock can need many emulation prevention bytes, because escape-coded
levels hold long zero runs, so B_IF is 1.5 times its 5,248 bits. Fallback and
I_PCM macroblocks need none by their coding rules (sections 5.4 and 5.5). The
frame therefore never passes ``FRAME_WORDS``. The packer still cuts a frame
there and sets OVERFLOW, which serves as a check.

The packer ends the frame with one filler-data NAL unit where six bytes or more
remain, and with zero bytes otherwise (section 5.1). It raises ``m_bs_tlast``
on the last word.

7.2 Minimum FRAME_WORDS
-----------------------

The smallest frame is the one in which all macroblocks are fallbacks. Section
5.8 gives its size in words as ceil((H + F N + S G) / 64) with H at its
largest, for N macroblocks and G grid slices, from the same figures as the
guard. At 240x135 with one macroblock row a slice this is ceil(2,348,716 / 64)
= 36,699 words, or 141 Mbit/s at 60 frames a second. A commit with a
``FRAME_WORDS`` below it is refused with SIZE_ERROR.

7.3 Macroblock size limit
-------------------------

The standard limits the macroblock_layer() of any macroblock to 128 + RawMbBits
bits in these profiles (reference [1], Annex A, subclause A.3.2, item j).
RawMbBits is defined with the sequence parameter set semantics (reference [1],
clause 7.4.2.1.1). The limit is derived below for 10-bit 4:2:2.

===========  =========================  =======
Term         Expression                 Bits
===========  =========================  =======
Luma         256 x 10                   2,560
Chroma       2 x 8 x 16 x 10            2,560
RawMbBits    sum of the above           5,120
Limit        128 + RawMbBits            5,248
===========  =========================  =======

A macroblock whose exact coded size would pass 5,248 bits is coded as I_PCM.
Its samples are used as its reconstruction, and stage 2 reads them from the
input bank of the macroblock (section 3.1).
An I_PCM macroblock_layer() is at most 5,136 bits (9 bits of mb_type, up to 7
alignment bits and 5,120 bits of samples), so it is always within the limit.

7.4 Level limits
----------------

The stream is signalled at level 5.2. The limits of reference [1], Annex A,
that bear on the settings are listed below.

==============================  ===================  ========================================
Limit                           Value                Effect on the settings
==============================  ===================  ========================================
MaxFS (Table A-1)               36,864 macroblocks   240x135 = 32,400 fits
MaxMBPS (Table A-1)             2,073,600 a second   1,944,000 at 60 frames a second fits
Macroblocks a slice (A.3.3 k)   MaxFS / 4 = 9,216    ``SLICE_ROWS`` x ``WIDTH_MBS`` at most
                                                     9,216 in pictures over 1,620 macroblocks
Slices a picture (A.3.3 b)      1,440 at 60 frames   MaxMBPS / 60 / SliceRate of 24
                                a second
Bit rate (A.3.3 h)              1,152 Mbit/s         MaxBR 240,000 x cpbBrNalFactor 4,800
                                                     (Table A-2), 300,000 words a frame at 60
                                                     frames a second
==============================  ===================  ========================================

A commit that breaks the slice size limit is refused with SIZE_ERROR. The bit
rate depends on the frame rate, which the block does not know, so it is left to
software. The slice count of a picture is kept within its limit by the slice
room of section 5.4. Once the early slice ends and pause cuts have used the
room that the grid leaves, a macroblock that would end its slice early is
coded in 64 bits or more from the usual mode decision and residual, with the
size bounds of section 5.4, and no pause cut is asked. A flat
picture of more than 1,440 macroblocks therefore holds exactly 1,440 slices,
and its later small macroblocks cost about 70 bits each. A source that pauses in such a
picture can hold a last word beyond 1,080 cycles, the exception of section
6.2.

8 Complexity map hand-over
==========================

Pre-analysis works on the ISP frame that will be coded next, while the rate
controller codes the current frame from the map of an earlier one. The two maps
are handed over by region row, so that each frame is coded with the map of its
own ISP frame for any lag between one and two frame times from the ISP frame to
its macroblock feed. A map is complete when pre-analysis has written it from an
ISP frame of the expected size without a stop, and it stays complete until a
frame start takes it or drops it. The rules are the following.

* At each ISP frame start, pre-analysis chooses the map that it writes by the
  first of the following cases that applies.

  1. A map that is neither complete nor held. If both maps qualify, it is the
     map that did not complete last.
  2. The older map, when both maps are complete. That map stops being complete
     at the ISP frame start.
  3. The held map, written only into the region rows that the rate controller
     has freed.

* At each frame start, the rate controller takes the newest complete map and
  holds it until the end of the frame. The other map, if complete, is dropped.
  If no map is complete, the frame is coded with a flat map and FLAT_MAP is
  set, unless RC_ENABLE is 0.
* The rate controller frees the region rows of the held map in order, once both
  macroblock rows that use a region row have their QP.
* If pre-analysis must write a region row of the held map that is not yet
  freed, it stops that map, which then never completes.
* The newest complete map is never overwritten until a frame start takes it.

A held map is never complete, so the three cases cover every state and each ISP
frame is written into a map. Pre-analysis therefore keeps the maps of the last
two ISP frames while no macroblock frame runs, as before recording starts.

The map that a frame takes follows from these rules. Frame k is coded with the
map of the last ISP frame whose map completed after the last core reset and
before the cycle of the frame start of k. It is coded with the flat map instead
when no such ISP frame exists, when an earlier frame start has already taken or
dropped that map, or when the map was made for another picture size. A map that
completes in the cycle of a frame start counts as completed after it.

For example, the ISP may run from its frame 0 while no macroblock frame is fed,
and recording may start with frame 1000 at a lag of 1.5 frame times. ISP frame
1001 then overwrites the map of ISP frame 999, frame 1000 takes the map of ISP
frame 1000, and frame 1001 takes the map of ISP frame 1001.

At a steady lag, frame k is coded with the map of ISP frame k when it starts
after the last line of that ISP frame has been analysed and before the last line
of ISP frame k+1 has been, and the rate controller frees each region row before
pre-analysis needs it. A frame that starts less than one frame time after its
ISP frame finds the map of that ISP frame incomplete, and takes the map of the
previous one, which is then the newest complete map. Beyond two frame times
pre-analysis overtakes the rate controller in the held map and stops, so frames
are coded with the map of another ISP frame. The maps are lost after a core
reset, so the first frame after it is coded with a flat map unless a whole ISP
frame has been analysed since.

Pre-analysis expects the picture size of the staging set at the first beat of
the ISP frame. An ISP frame that is short, long or cut by a reset sets
ISP_ERROR and leaves its map incomplete. Each map records the picture size it
was made for, and a frame never takes a map of another size: it is coded with
the flat map and FLAT_MAP instead (Encoding rules, section 5.6).

A long ISP frame is found only at its first extra beat, a beat other than
``s_isp_tuser`` after the last line. Its map completes at the last line, and
the extra beat withdraws it unless a frame start has already taken it. A frame
that starts between the last line and the extra beat is coded with that map,
and ISP_ERROR is still set. A withdrawal in the cycle of a frame start counts
as before it. Test cases keep frame starts out of that window, because the
model decides the map from the ISP frame as a whole.

9 Floorplan
===========

9.1 Core size
-------------

The die is a rectangle of 2.2:1 with its long axis west to east, and the core
is drawn inside it. The core is sized so that the synthesized netlist with its
scan flops and the macros fill 54% of it at the floorplan stage. Placement, the
clock tree and repair then raise the utilization to about 60%, which is
reported separately. The first figures below are estimates, to be recomputed
from the first synthesis.

======================  ==============  ================================================
Item                    Value (um2)     Derivation
======================  ==============  ================================================
Scan flops              4,374           12,000 at 0.3645 um2 (estimate)
Other cells             2,380           28,000 at 0.085 um2 (estimate)
256x64 macros           11,938          17 at 16.72 x 42.0 um
128x64 macros           1,445           4 at 16.72 x 21.6 um
Core                    37,300          (6,750 + 13,383) / 0.54
======================  ==============  ================================================

With a core margin of 2 um on each side, the die is about 292.8 x 133.1 um and
the core about 288.8 x 129.1 um (estimate).

9.2 Placement
-------------

The data flows west to east along a logic band between two macro rows. The
placement is given below.

===========================  ======================================================
Place                        Content, west to east
===========================  ======================================================
North row, on the core edge  pre-analysis line (3), reconstructed line (5), coding
                             context line (1)
Middle band                  ISP FIFO and pre-analysis, macroblock input, mode
                             decision, CAVLC coder, packer
South row, on the core edge  input banks (2, stacked), complexity maps (8),
                             coefficient banks (2, stacked)
North edge, east of the row  AXI4-Lite pins above the register unit
===========================  ======================================================

The middle band is about 44 um high (129.1 - 42.0 - 43.2, estimate). Macros
keep R0 or MY, so that their M4 pins face a channel shared with their unit, and
they never rotate. Macros stand at least 15 um from the west and east core
edges, so that the stream pins reach their logic on M4. The logic band, the
channel mouths and the macro halos get placement blockages where global routing
shows overflow. Port pins use M4 on the west and east edges and M5 on the north
and south edges. Floorplan, macro and pin placement are scripts that find
macros by master and instance name.

9.3 Cell budget
---------------

The planned size is about 50,000 placed cells. The first estimate, given below,
comes to about 54,000 with three cost units, because hold and scan-shift repair
alone need several thousand buffers.

================================================================  =======
Unit                                                              Cells
================================================================  =======
Mode decision with 3 cost units, transforms, quantizers,          25,000
reconstruction, size count
CAVLC coder                                                       5,000
Packer                                                            3,000
Rate controller                                                   2,500
Pre-analysis and ISP FIFO                                         3,000
Macroblock input, registers and interrupt                         2,500
Clock tree, repair, hold and scan-shift buffers                   13,000
Total (estimate)                                                  54,000
================================================================  =======

Each further cost unit adds about 3,000 cells. ``COST_UNITS`` is set first by
the closure of the 4x4 loop and then to the value that comes nearest 50,000
placed cells. The sign-off limit on synthesized cells (100,000) is a ceiling,
and the placed count is reported against 50,000.

``COST_UNITS`` is 4: with three units the 4x4 loop takes 26 cycles, over its
bound of 24, and with four it takes 23 (run 07). The design is far above the
estimate, because stage 1 holds three parallel datapaths with their own
transforms, quantizers and level stores. The measured sizes of the main parts
are given below (Yosys against the ASAP7 LVT SS Liberty, each part flattened
alone).

==========================================  ==========  ==========
Part                                        First RTL   Now
==========================================  ==========  ==========
Luma 4x4 path with two cost units           45,646      32,398
Luma 8x8 path with one cost unit            58,560      54,857
Chroma path                                 39,090      29,077
CAVLC coder                                 14,101      23,358
Whole design, synthesized (runs 08, 12)     207,332     197,750
==========================================  ==========  ==========

The 4x4 path's two cost units are now 57% of it. The 8x8 path forms its
residual on one quarter at a time and its quantizer (9,800 cells) multiplies
by radix-4 Booth digits, while its inverse (15,000) is fixed by its 360-cycle
window. The coder grew by the cost of its 33-cycle word bound (section 6.2).
The whole-design count of run 12 predates the 8x8 change. Sharing one
transform and quantizer datapath between the 8x8 and chroma paths, and a
narrower 8x8 quantizer with the next block's modes scored during the previous
block's transform, are the next steps toward the planned size.

10 Clock tree and power grid
============================

10.1 Clock tree
---------------

``clk`` enters at the centre of the south edge and drives about 12,000 flops
and 21 macro clock pins (estimate). Among the flops of one clock the skew must
stay within 30 ps at each corner, and the insertion delay within 300 ps.

The SRAM clock pins are clocked about 50 ps after the flops that drive them
(25 to 75 ps at every corner). Their read paths have about 650 ps to spare
(943 ps less 240 ps of derated clock-to-output, the uncertainty and the capture
setup). Note that a late SRAM clock adds to the hold requirement of the SRAM
inputs instead of removing it: on a trial netlist this offset cost 4,423 hold
buffers, against 1,943 with the SRAMs one tree level earlier. The offset is kept
as planned until the change is reviewed (Ranchi-IENC Design Review, row 19).

Skew and insertion delay are measured at the flops' clock pins as the mean of
the early and late arrival, and the utilization figure at the floorplan is held
to 54% within 0.5 points.

The ``axil_clk`` tree is built to within 30 ps of the insertion delay of the
``clk`` tree at the register unit, at each corner. Clock gates are ``ICG``
cells behind ``ienc_clock_gate``, one for the idle time of each unit and one
for each wide enable register.

10.2 Power grid
---------------

Signals route on M1 to M7. The supply grid uses M1 and M2 rails, M5 and M6
straps, macro grids on M5 over the M4 supply pins of each SRAM, and a mesh on
M8 and M9, which carries the VDD and VSS pins of the block. Static IR drop must
stay within 3% of the supply on each rail.

The analysis loads each 256x64 macro with 3 mW and each 128x64 macro with 2 mW,
59 mW in all. The macro Liberty of the kit already carries 1.345 pJ a clock
edge, about 2.9 mW at 1.06 GHz. The kit set-up therefore writes a run-time copy
of the Liberty of each macro without its power groups, and sign-off adds the
whole figure to that copy.

11 Implementation targets
=========================

The targets of the implementation that are not covered above are listed below.
Each is measured on the final run.

=================================  ================================================
Target                             Value
=================================  ================================================
Setup corner                       SS, 0.63 V, 100 C, with OCV
Hold corners                       SS and FF
OCV                                5%, 10% on the typical-only SRAM macros
SLVT cells                         at most 32% of cells, LVT free
Routing layers                     signals M1 to M7, power M8 and M9
Starting utilization               54%
Die aspect ratio                   2.18 to 2.22
Layer R and C                      global-route delay on the 500 worst paths within
                                   5% of extracted delay on average
Setup margin a stage               post-placement and post-CTS WNS, less margin,
                                   within 25 ps of routed WNS
=================================  ================================================

The kit set-up, the don't-use list and the clock cell list are generated from
the installed kit at build time, and they only remove or tighten.

12 References
=============

[1] ITU-T H.264, Advanced video coding for generic audiovisual services, an
edition that defines levels 6 to 6.2. Clause 7.4.2.1.1, Annex A subclauses
A.3.2 and A.3.3, Tables A-1 and A-2.

[2] H.-C. Chang et al., A 7mW-to-183mW Dynamic Quality-Scalable H.264 Video
Encoder Chip, ISSCC, paper 15.6. Figures 15.6.1 and 15.6.5.
