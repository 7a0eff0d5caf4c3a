=====================
Ranchi-IENC Interface
=====================

1 Ports
=======

The block is described in Ranchi-IENC Specification, cited below as the
Specification. The ports are grouped by interface and placed on the edge given
in each table. The budget is the largest external delay in functional mode,
relative to the clock at the pin, and the smallest is 0. For an input it is the
input delay and for an output the output delay. The ready of each stream takes
its stream's figure. In shift mode every port has a budget of 3.0 ns. Every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

Every input is captured by a flop near its pin, and every output is driven from
a flop, or from a flop and the gate that drops a ready or valid in reset
(section 3).
The supplies VDD and VSS are pins on M9 and are not RTL ports.

1.1 Core clock and test
-----------------------

The core clock, its reset and the scan ports are on the south edge.

=================  ===  =====  ============  =====  ======  ========================================
Name               Dir  Width  Clock         Edge   Budget  Description
=================  ===  =====  ============  =====  ======  ========================================
``clk``            in   1                    south          core clock, 943 ps
``rst_n``          in   1      async         south  50 ps   core reset, active low (section 3)
``scan_en``        in   1      ``clk``       south  shift   scan shift enable, 0 in ``func``
``test_mode``      in   1      static        south  shift   1 in ``shift``, 0 in ``func``
``scan_in``        in   16     chain         south  shift   scan chain inputs
``scan_out``       out  16     chain         south  shift   scan chain outputs, 0 before scan insertion
=================  ===  =====  ============  =====  ======  ========================================

1.2 Macroblock input
--------------------

The macroblock input is an AXI4-Stream slave on the lower half of the west
edge.

=================  ===  =====  ============  =====  ======  ========================================
Name               Dir  Width  Clock         Edge   Budget  Description
=================  ===  =====  ============  =====  ======  ========================================
``s_mb_tdata``     in   64     ``clk``       west   380 ps  four samples (section 2.1)
``s_mb_tvalid``    in   1      ``clk``       west   380 ps  beat valid
``s_mb_tready``    out  1      ``clk``       west   380 ps  beat accepted when high with tvalid
``s_mb_tlast``     in   1      ``clk``       west   380 ps  last beat of a macroblock
``s_mb_tuser``     in   1      ``clk``       west   380 ps  first beat of a frame
=================  ===  =====  ============  =====  ======  ========================================

1.3 ISP luma input
------------------

The ISP luma input is an AXI4-Stream slave with its own clock and reset on the
upper half of the west edge. ``isp_clk`` must run while ``isp_rst_n`` is high.

=================  ===  =====  ============  =====  ======  ========================================
Name               Dir  Width  Clock         Edge   Budget  Description
=================  ===  =====  ============  =====  ======  ========================================
``isp_clk``        in   1                    west           ISP clock, 1.666 ns
``isp_rst_n``      in   1      async         west   50 ps   ISP reset, active low (section 3)
``s_isp_tdata``    in   32     ``isp_clk``   west   830 ps  two luma samples (section 2.2)
``s_isp_tvalid``   in   1      ``isp_clk``   west   830 ps  beat valid
``s_isp_tready``   out  1      ``isp_clk``   west   830 ps  low only in reset
``s_isp_tlast``    in   1      ``isp_clk``   west   830 ps  last beat of a line
``s_isp_tuser``    in   1      ``isp_clk``   west   830 ps  first beat of a frame
=================  ===  =====  ============  =====  ======  ========================================

1.4 Bitstream output
--------------------

The bitstream output is an AXI4-Stream master on the east edge.

=================  ===  =====  ============  =====  ======  ========================================
Name               Dir  Width  Clock         Edge   Budget  Description
=================  ===  =====  ============  =====  ======  ========================================
``m_bs_tdata``     out  64     ``clk``       east   425 ps  eight stream bytes (section 2.3)
``m_bs_tvalid``    out  1      ``clk``       east   425 ps  word valid
``m_bs_tready``    in   1      ``clk``       east   425 ps  word taken when high with tvalid
``m_bs_tlast``     out  1      ``clk``       east   425 ps  last word of a frame
=================  ===  =====  ============  =====  ======  ========================================

1.5 Registers and interrupt
---------------------------

The register interface is an AXI4-Lite slave with a 12-bit byte address and
32-bit data, on the north edge with the interrupt. Its ports are timed to
``axil_clk`` at the pins.

===================  ===  =====  ============  =====  ========  ======================================
Name                 Dir  Width  Clock         Edge   Budget    Description
===================  ===  =====  ============  =====  ========  ======================================
``axil_clk``         in   1                    north            register clock, ``clk`` divided by two
``axil_rst_n``       in   1      async         north  50 ps     register reset, active low (section 3)
``s_axil_awaddr``    in   12     ``axil_clk``  north  1,040 ps  write address
``s_axil_awvalid``   in   1      ``axil_clk``  north  1,040 ps  write address valid
``s_axil_awready``   out  1      ``axil_clk``  north  1,040 ps  write address ready
``s_axil_wdata``     in   32     ``axil_clk``  north  1,040 ps  write data
``s_axil_wstrb``     in   4      ``axil_clk``  north  1,040 ps  ignored, every write is a full word
``s_axil_wvalid``    in   1      ``axil_clk``  north  1,040 ps  write data valid
``s_axil_wready``    out  1      ``axil_clk``  north  1,040 ps  write data ready
``s_axil_bresp``     out  2      ``axil_clk``  north  1,040 ps  always OKAY
``s_axil_bvalid``    out  1      ``axil_clk``  north  1,040 ps  write response valid
``s_axil_bready``    in   1      ``axil_clk``  north  1,040 ps  write response ready
``s_axil_araddr``    in   12     ``axil_clk``  north  1,040 ps  read address
``s_axil_arvalid``   in   1      ``axil_clk``  north  1,040 ps  read address valid
``s_axil_arready``   out  1      ``axil_clk``  north  1,040 ps  read address ready
``s_axil_rdata``     out  32     ``axil_clk``  north  1,040 ps  read data
``s_axil_rresp``     out  2      ``axil_clk``  north  1,040 ps  always OKAY
``s_axil_rvalid``    out  1      ``axil_clk``  north  1,040 ps  read data valid
``s_axil_rready``    in   1      ``axil_clk``  north  1,040 ps  read data ready
``irq``              out  1      ``axil_clk``  north  1,040 ps  interrupt, level, active high
===================  ===  =====  ============  =====  ========  ======================================

2 Stream formats
================

2.1 Macroblock input
--------------------

A beat carries four samples in 16-bit lanes. Lane i is bits 16i+15 to 16i, and
its sample is right-aligned in bits 16i+9 to 16i. Bits 16i+15 to 16i+10 are
ignored. Lane 0 holds the leftmost of the four samples. A macroblock is 128
beats, laid out as follows.

=======  ====================================================================
Beats    Content
=======  ====================================================================
0-63     luma, beat 4r+c holds row r, columns 4c to 4c+3
64-95    Cb (8 wide, 16 high), beat 64+2r+c holds row r, columns 4c to 4c+3
96-127   Cr, beat 96+2r+c, as Cb
=======  ====================================================================

A frame is ``WIDTH_MBS`` x ``HEIGHT_MBS`` macroblocks of the settings of the
frame, in raster order. ``s_mb_tlast`` marks beat 127 of every macroblock, and
``s_mb_tuser`` marks beat 0 of the first macroblock of a frame. Frames are
aligned by ``s_mb_tuser`` alone, by the following rules.

* A frame starts only at a beat that carries ``s_mb_tuser``. Beats before it
  are dropped and set INPUT_ERROR. This holds for the first frame after a core
  reset and for beats after the last macroblock of a frame.
* A ``s_mb_tuser`` on any other beat of a frame ends that frame early and sets
  INPUT_ERROR. The macroblock being received and all later macroblocks of the
  frame are coded as fallbacks with no input (Specification, section 5.5), so
  the frame keeps its size. The beat then starts the next frame.
* A ``s_mb_tlast`` on any beat but beat 127, or missing on beat 127, sets
  INPUT_ERROR. The block counts beats, so a macroblock is always 128 beats.

``s_mb_tready`` is low while the core is in reset. It also falls, after at most
two more beats have been taken into the input buffer, while no input bank is
free and while the first beat of a frame waits for the last word of the
previous frame to leave, so at most two beats of a frame are taken before the
last word of the previous frame has left. The 128th beat of a macroblock itself
is held at the port, with ``s_mb_tready`` low, until 32 cycles before stage 1
is free. Otherwise a beat is taken every cycle. A source must follow the
handshake and must not rely on when ``s_mb_tready`` is high.

A pause of the source inside a frame can add a slice. When the last beat of a
macroblock is taken more than 546 cycles after the last beat of the macroblock
before it, the earlier macroblock can end its slice, so that its last word
leaves within the latency limit (Specification, sections 5.4 and 6.2). A beat
refused by the input (``s_mb_tvalid`` high with ``s_mb_tready`` low) holds the
cut back only while it is refused, and a picture without slice room takes no
cut. The frame keeps its size, but its bitstream differs from that of the same
frame fed without the pause. The Specification, section 6.2, gives the exact
window and the latency of a picture without slice room.

2.2 ISP luma input
------------------

A beat carries two horizontally adjacent luma samples. Lane 0 (bits 15:0) holds
the left sample and lane 1 (bits 31:16) the right one, each right-aligned in
its low 10 bits. A line is ``WIDTH_MBS`` x 8 beats, the last one with
``s_isp_tlast``. A frame is ``HEIGHT_MBS`` x 16 lines, its first beat with
``s_isp_tuser``. The picture size is that of the staging set at the frame's
first beat.

The ISP source does not stall. ``s_isp_tready`` is high except while either
side of the ISP FIFO is in reset, and beats offered while it is low are lost.
Beats before the first ``s_isp_tuser`` after a reset are ignored without an
error. An ISP frame sets ISP_ERROR and gives no complete map when any of the
following holds.

* A line ends with ``s_isp_tlast`` at a beat other than its last, or its last
  beat lacks ``s_isp_tlast``.
* The frame has fewer lines than expected, because the next ``s_isp_tuser``
  came early or an ISP reset cut it.
* Beats arrive after the last line of the frame and before the next
  ``s_isp_tuser``.
* Beats were lost because the ISP FIFO was full.

2.3 Bitstream output
--------------------

A word carries eight stream bytes. Byte k is in bits 8k+7 to 8k, and byte 0 is
the earliest in the stream. The content of the stream is given in the
Specification, section 5.1. Every frame is exactly ``FRAME_WORDS`` words of its
own settings, and ``m_bs_tlast`` marks its last word.

``m_bs_tvalid`` may be low between words. Once it is high, ``m_bs_tdata`` and
``m_bs_tlast`` hold until the word is taken. The sink may hold ``m_bs_tready``
low at any time, which stalls the pipeline and in turn the input. The
throughput and latency figures of the Specification assume ``m_bs_tready``
high. A core reset in the middle of a frame ends the output at once, and that
frame gets no ``m_bs_tlast``. The sink must discard a frame cut in this way.

3 Resets at the ports
=====================

A reset port may fall at any time, and it must then stay low for at least four
cycles of the slowest clock that it reaches (Specification, section 4.2). A
reset ends at the first rising edge of its clock at which the port is high.
Every reset port must stay high during scan shift. The ports held idle by each
reset are listed below.

================  ===================================================  =================================
Reset port        Ports held idle                                      Unaffected
================  ===================================================  =================================
``rst_n``         ``s_mb_tready``, ``s_isp_tready`` and                AXI4-Lite and ``irq``
                  ``m_bs_tvalid`` low
``axil_rst_n``    ``s_axil_awready``, ``s_axil_wready``,               the three streams
                  ``s_axil_arready``, ``s_axil_bvalid``,
                  ``s_axil_rvalid`` and ``irq`` low
``isp_rst_n``     ``s_isp_tready`` low                                 the macroblock input, the output
                                                                       and AXI4-Lite
================  ===================================================  =================================

The following rules apply to every reset.

* When a reset port falls no later than 50 ps after a rising edge of its
  clock, every ready and valid behind it is low before the next rising edge,
  within the port's output budget, so no transfer completes at that edge or until the reset has
  ended. The port drives these gates without a clock. ``rst_n`` also closes
  ``s_isp_tready`` at once, but as ``isp_clk`` has no phase relation to
  ``clk``, the ISP write side is closed by its synchronized copy of the core
  reset at the ``isp_clk`` edge from which it is held in reset.
* ``irq`` falls at the third rising edge of ``axil_clk`` after ``axil_rst_n``
  falls, or at the fourth when the port falls within the setup time of the
  first edge.
* ``s_mb_tready`` is high again after the fourth rising edge of ``clk``,
  counting the edge at which ``rst_n`` ends, provided the logic can take a
  transfer, because the core reset synchronizer has three stages. A ready
  behind ``axil_rst_n`` or ``isp_rst_n`` is high again after the third rising
  edge of its clock, counted in the same way. ``s_isp_tready`` needs both
  ``rst_n`` and ``isp_rst_n`` to have ended. It is high again after the third
  rising edge of ``isp_clk``, counting the first edge at which both ports are
  high, since the ISP side has a two-stage copy of the core reset.
* A transfer offered from the first cycle after a reset ends is held by its
  handshake and completes like any other. An AXI4-Lite read then returns the
  values given in section 4.5.
* No event is raised by a reset itself, and events of one side are masked until
  both sides of the crossing are out of reset. An ISP frame cut by an ISP reset
  still sets ISP_ERROR, as a short frame, when the next ISP frame starts. A
  core reset clears pre-analysis, which then waits for the next ``s_isp_tuser``
  without an error.

4 Registers
===========

4.1 Register map
----------------

The register unit is an AXI4-Lite slave on ``axil_clk`` with a 12-bit byte
address and 32-bit data. Every access is a full word (``s_axil_wstrb`` is
ignored), and responses are always OKAY. An address that holds no register
reads as 0 and ignores writes. The registers are listed below.

=======  ===============  ======  ===============================================
Offset   Name             Access  Fields
=======  ===============  ======  ===============================================
0x000    ID               RO      31:0 constant 0x49454E43
0x004    CONTROL          RW      0 RC_ENABLE (reset 1), 1 DEBLOCK (reset 0)
0x008    PICTURE          RW      7:0 WIDTH_MBS (reset 240), 15:8 HEIGHT_MBS (reset 135)
0x00C    FRAME_WORDS      RW      23:0 FRAME_WORDS (reset 104167)
0x010    SLICE_ROWS       RW      7:0 SLICE_ROWS (reset 1)
0x014    QP               RW      5:0 FRAME_QP (reset 30), 13:8 QP_MIN (reset 0), 21:16 QP_MAX (reset 51)
0x018    COMMIT           WO      0 COMMIT: writing 1 copies CONTROL to QP into the staging set
0x01C    STATUS           RO      0 COMMIT_PENDING, 1 CONFIG_VALID (the core holds a taken set)
0x020    IRQ_STATUS       W1C     0 FRAME_DONE, 1 INPUT_ERROR, 2 SIZE_ERROR, 3 FLAT_MAP,
                                  4 OVERFLOW, 5 FALLBACK, 6 PCM, 7 ISP_ERROR
0x024    IRQ_ENABLE       RW      7:0 one enable for each IRQ_STATUS bit (reset 0)
0x028    FRAME_COUNT      RO      31:0 frames whose last word has left
0x02C    FRAME_BYTES      RO      26:0 bytes before filler of the last frame that left
=======  ===============  ======  ===============================================

Bits that hold no field read as 0. The decode uses address bits 11:2, so bits
1:0 are ignored. Writes to RO registers are ignored, and COMMIT reads as 0.

4.2 Access timing
-----------------

The unit takes one write and one read at a time, and the read and write
channels are independent. The write address and the write data can arrive in
either order or together. A write takes effect at the edge at which
``s_axil_bvalid`` rises. A read returns the value of the register from just
before the edge at which ``s_axil_rvalid`` rises. No other cycle counts are
specified, so a testbench must follow the handshakes.

A COMMIT is checked after its write response. It takes effect, or is refused,
within 16 ``axil_clk`` cycles of the edge at which ``s_axil_bvalid`` rose. No
further write is accepted until then, so the set that is copied is the one held
at the COMMIT write. Reads go on during the check.

4.3 Settings and commit
-----------------------

The settings registers (CONTROL to QP) are plain storage. COMMIT copies them
into the staging set and sets COMMIT_PENDING. The core takes the staging set at
the next frame start (the first beat with ``s_mb_tuser``) and clears
COMMIT_PENDING. A frame is coded with exactly one set, which travels with it to
the packer. RC_ENABLE, DEBLOCK and the QP fields act as given in the
Specification, section 5.

A COMMIT is refused when any setting is outside the range given below. The
refusal sets SIZE_ERROR and leaves the staging set and COMMIT_PENDING
unchanged.

==========================  ====================================================================
Setting                     Accepted range
==========================  ====================================================================
WIDTH_MBS                   4 to 240
HEIGHT_MBS                  1 to 135
FRAME_WORDS                 the minimum for the picture size and slice rows (Specification,
                            section 5.8) and above
SLICE_ROWS                  1 and above, and ``SLICE_ROWS`` x ``WIDTH_MBS`` at most 9,216 when
                            ``WIDTH_MBS`` x ``HEIGHT_MBS`` is over 1,620 (Specification,
                            section 7.4)
FRAME_QP, QP_MIN, QP_MAX    0 to 51 each, with QP_MIN at most QP_MAX
==========================  ====================================================================

COMMIT_PENDING is also 1 from a reset of either the core or the register unit
until the next frame start, so that the next frame start takes the staging
set. CONFIG_VALID is 0 from a core reset until the next frame start.

4.4 Status and interrupt
------------------------

The events in IRQ_STATUS are the following.

* FRAME_DONE: the last word of a frame has left.
* INPUT_ERROR: beats were dropped before a frame start, ``s_mb_tlast`` was
  misplaced, or a frame was ended early by ``s_mb_tuser``.
* SIZE_ERROR: a COMMIT was refused because FRAME_WORDS is below the minimum for
  the picture size and slice rows (Specification, section 5.8), or a setting is
  out of range (section 4.3). The staging set and COMMIT_PENDING are unchanged.
* FLAT_MAP: the frame was coded with a flat complexity map, never with
  RC_ENABLE 0.
* OVERFLOW: the packer had to cut a frame at FRAME_WORDS.
* FALLBACK: the frame-size guard coded at least one fallback macroblock that
  has input or follows a refused pause cut (Specification, section 5.4). The
  other fallbacks of a frame cut short by ``s_mb_tuser`` never raise it.
* PCM: at least one macroblock was coded as I_PCM.
* ISP_ERROR: an ISP frame was short, long or cut by a reset, or lost beats to a
  full ISP FIFO (section 2.2).

An event sets its bit within 4 ``axil_clk`` cycles of its cause in the core. A
bit stays 1 until a write of 1 clears it. ``irq`` is high while any IRQ_STATUS
bit and its enable are both 1. It is driven from a flop, so it follows a change
of either register one ``axil_clk`` cycle later.

FRAME_COUNT counts up and FRAME_BYTES is loaded in the cycle that FRAME_DONE is
set. FRAME_BYTES counts every byte of the frame before its filler-data NAL unit
or its trailing zero bytes, so ``FRAME_WORDS`` x 8 less FRAME_BYTES is the
padding. 27 bits hold any frame, since 8 x (2^24 - 1) is below 2^27.
FRAME_COUNT wraps at 2^32.

4.5 Registers across resets
---------------------------

The value of each register after a reset of each domain alone is given below.

===================  ======================  ===========================  ============
Register             ``axil_rst_n``          ``rst_n``                    ``isp_rst_n``
===================  ======================  ===========================  ============
ID                   constant                constant                     constant
CONTROL to QP        reset values            kept                         kept
staging set          reset values            kept                         kept
COMMIT_PENDING       1                       1                            kept
CONFIG_VALID         kept                    0                            kept
IRQ_STATUS           0                       kept                         kept
IRQ_ENABLE           0                       kept                         kept
FRAME_COUNT          0                       kept                         kept
FRAME_BYTES          0                       kept                         kept
===================  ======================  ===========================  ============

Core events that occur while the register unit is in reset are lost. A frame in
progress during a reset of the register unit finishes with the set it took.

5 Ordering and shared resources
===============================

This section gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

5.1 Register accesses
---------------------

The outcomes of requests that meet in the register unit are the following.

* When a read and a write to the same register fall in the same ``axil_clk``
  cycle, the read returns the value from before the write. The cycle is the
  same when the write takes effect at the edge at which the read samples.
* When a write of 1 to an IRQ_STATUS bit falls in the cycle that its event
  rises, the bit stays 1.
* When a COMMIT takes effect in the cycle that the core takes the staging set
  for a frame start, that frame uses the set from before the write, and
  COMMIT_PENDING stays 1 for the next frame start.
* A COMMIT while COMMIT_PENDING is 1 replaces the staging set, and the next
  frame start takes the newer set.
* A COMMIT during a core reset is checked as usual and taken at the first frame
  start after the reset.
* A write to a settings register after a COMMIT and before the frame start that
  takes it does not reach the staging set until the next COMMIT.
* The order of the write address and the write data is free, and so is the
  order between the read and write channels.

5.2 Frame starts
----------------

A frame start takes the staging set only after the last word of the previous
frame has left and the previous take has completed. The take happens at an
``axil_clk`` edge.

5.3 Complexity maps
-------------------

Pre-analysis writes only a map that the rate controller does not read, or rows
of the held map that it has freed, so the two units never meet on one word. The
Specification, section 8, gives the hand-over.

The times at which a map changes state are given below as rising edges of
``clk`` after the ``isp_clk`` edge at which the ISP beat is accepted at the
port, with both clocks at the periods of section 1.

=================================================  ==============================
Change                                             ``clk`` edge after the beat
=================================================  ==============================
Map complete, after the last beat of its frame     14th to 16th
Map withdrawn, after the extra beat of a long      6th or 7th, and at least the
frame                                              2nd after the map completed
=================================================  ==============================

A frame start takes a map at the fourth ``clk`` edge after the ``axil_clk`` edge
of its take (section 5.2). That is the sixth or seventh ``clk`` edge after its
first beat is accepted, when the frame start does not wait. Where the requests
of the two units meet in one cycle, the outcomes are the following.

* A map that completes in the cycle of a frame start is not taken by that
  frame. It stays complete for the next frame start.
* A region row freed in the cycle in which pre-analysis writes it counts as not
  yet freed, and the map stops.
* The extra beat of a long ISP frame withdraws that frame's map. A withdrawal
  in the cycle of a frame start counts as before it, so the frame does not take
  the map. A frame that started earlier keeps it (Specification, section 8).
* When a pre-analysis write and a rate controller read meet on one map macro in
  the same cycle, the write goes first and the read is retried in the next
  cycle, because the ISP stream cannot wait.

5.4 Line memories
-----------------

Only stage 1 uses the reconstructed line and the context line. Stage 2 gets the
context it needs with the macroblock record. Macroblock (x, y) writes the
entries of column x during its hand-over. The first macroblock of the next row
to read them is (x-1, y+1), which needs them as its upper-right neighbour.
Stage 1 reads the entries of a macroblock no earlier than it takes the
macroblock before it. With at least 4 macroblocks in a row, at least one
macroblock runs between the write and that read, so a read always returns the
new entry without a bypass.

Macroblock (x, y) also needs the lower-right sample and the slice number of
macroblock (x-1, y-1). The entry of that macroblock in column x-1 has already
been rewritten by macroblock (x-1, y), so stage 1 keeps these values from the
entry it read for macroblock (x-1, y) as the upper neighbour. The order of a
read and a write of one line macro within stage 1 is free, because the macros
are single-ported and stage 1 issues one request a cycle to each.

5.5 Input and coefficient banks
-------------------------------

Each pair of banks passes between a writer and a reader. For the input banks
the writer is the macroblock input and the reader is stage 1. For the
coefficient banks the writer is stage 1 and the reader is stage 2. The rules
are the following.

* The writer owns only an empty bank and the reader only a full one, so the two
  never meet on one macro. Assertions in the bank pair check this.
* The writer hands a bank over with its last write, the 128th beat or the
  macroblock record of stage 1. The reader takes the banks in the order they
  were written.
* The reader releases a bank with or after its last read request. The writer
  can write the bank from the next cycle. Read data of a request made in the
  release cycle still arrives two cycles later, because the macro reads the
  word at the release edge and the wrapper captures it before the first write
  can change the macro output.
* Stage 1 releases the input bank of an I_PCM macroblock to stage 2 instead of
  the writer. Stage 2 reads it as a second reader and releases it with the
  coefficient bank of the macroblock, after which the writer owns it as above.
  A kept bank is never the bank that stage 1 reads, so stage 1 and stage 2
  never meet on one macro either.
* Stage 1 takes macroblock n only after macroblock n-3 has been emitted
  (Specification, section 5).

5.6 Streams
-----------

The macroblock and ISP streams are independent, and their order is free. Their
relative timing only decides which map a frame is coded with (Specification,
section 8). The timing of the macroblock stream alone can add slices (section
2.1). Back-pressure on the bitstream output holds the pipeline, and no
data is lost.
