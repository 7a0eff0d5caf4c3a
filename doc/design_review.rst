=========================
Ranchi-IENC Design Review
=========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Every fault found is listed in the table below
with its failing case, its severity, the fix now in the design and the test or
run that covers it. The Specification and the Interface are Ranchi-IENC
Specification and Ranchi-IENC Interface. A row stays open until its test exists
and has run.

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 28 26 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A flat macroblock codes in 12 bits (I8x8 with predicted modes, DC
       chroma, no residual). If macroblock n leaves 63 bits of its last word
       open, macroblocks n+1 to n+6 are needed to fill it, and the latency of n
       is 32 + 7 x 464 + 56 = 3,336 cycles against 1,080.
     - High
     - A macroblock under 64 bits ends its slice, so its trailing bits and the
       next slice header complete the word at once. Stage 1 counts every
       macroblock's exact size. A fallback macroblock sends its 4x4 modes
       explicitly (69 to 72 bits) and never ends a slice. The context line
       keeps each column's slice number for neighbour availability.
     - Bench run flat, with the latency of every macroblock checked
       against 1,080 cycles. The model's conformance check, which requires
       every macroblock under 64 bits and no other to end a slice by this rule.
     - Closed: bench run flat passes (every latency within 1,080); conformance checks the rule

   * - 2
     - A dark frame in a 400 Mbit/s slot codes about 6,000 of its 104,167
       words, so about 98,000 filler words leave at one a cycle. The next
       frame's first macroblock, already taken in, waits about 98,500 cycles
       behind them. A frame only about 0.5% under its size breaks the latency
       bound.
     - High
     - The input holds a frame's first beat until the previous frame's last
       word has left. The drain and the filler at a frame boundary are held
       against the 1,555,200 spare cycles of a 4K frame at 512 cycles a
       macroblock (Specification, section 6.3).
     - Bench run filler, with the latency of the second frame's first
       macroblocks. Bench run workload, with ``mb_cycles`` measured within
       frames.
     - Closed: bench run filler passes

   * - 3
     - No macroblock is held to 128 + RawMbBits, which is 5,248 bits for
       10-bit 4:2:2. A detailed object on a flat backdrop gets about 6,900 bits
       a macroblock from the proportional split, and 10-bit texture near QP 0
       takes about 10 bits a level over 512 levels.
     - High
     - A macroblock whose exact size would pass 5,248 bits is coded as I_PCM,
       with its samples written to the coefficient bank and used as its
       reconstruction. The limit is confirmed for High 4:2:2 Intra by the
       standard's Annex A, subclause A.3.2, item j (Specification, section
       7.3). The guard's in-flight bound is the I_PCM size.
     - Model case and bench run pcm (noise at the lowest QP), which
       check that every macroblock is at most 5,248 bits, take the I_PCM path
       and decode with the reference decoder.
     - Closed: the model holds every case to 5,248 bits and decodes; bench run pcm passes (row 21)

   * - 4
     - With 90 lines of ISP blanking, a macroblock feed that starts its frame
       0.3 ms after the ISP's next frame begins leaves pre-analysis no free
       map. One map is held for the frame still being coded and the other is
       complete and not yet taken. Either a map is overwritten or every other
       frame is coded with a flat map.
     - High
     - The maps are handed over by region row (Specification, section 8). The
       rate controller frees a region row once both macroblock rows that use
       it have their QP. Pre-analysis writes the held map only in freed rows
       and never overwrites a complete map that has not been taken. This
       serves any lag between one and two frame times.
     - Bench runs lag105 and lag190, with the feed 1.05 and 1.9 frame times behind the
       ISP and every frame coded with its own map. Bench run lag050, at
       0.5 frame times, with the newest complete map used.
     - Closed: bench runs lag105, lag190 and lag050 pass

   * - 5
     - A controller on target reaches the last k macroblocks with about
       (k+2) x 206 bits at 400 Mbit/s, while the guard needs the in-flight
       bounds and the reserve of the later macroblocks. The guard then
       overrides the QP of about the last 60 macroblocks and forces fallbacks
       for the last few, which degrades the lower right of every frame.
     - Medium
     - The bit model splits the budget less a tail reserve of three in-flight
       bounds, so the guard acts only after a model miss. An unused reserve
       ends as filler.
     - The model's conformance check at 150, 400 and 900 Mbit/s on natural
       test pictures, with no fallback macroblock while the model is on
       target. Bench run guard, in which a forced model miss leaves the
       frame at its size.
     - Open: guard passes and 400 and 900 Mbit/s give no fallbacks; 150 Mbit/s misses (row 17)

   * - 6
     - ``rst_n`` pulses while the source holds beat 60 of a macroblock. The
       input takes it as beat 0, and with frames counted by macroblocks every
       later frame is shifted and never recovers. A source that drops one
       macroblock fails in the same way.
     - High
     - A frame starts only at a beat that carries ``s_mb_tuser``, and beats
       before it are dropped with INPUT_ERROR. A ``s_mb_tuser`` inside a frame
       ends that frame early with fallback macroblocks, so the frame keeps its
       size (Interface, section 2.1).
     - Bench run core_reset, with a reset in mid-macroblock followed by an
       aligned and complete frame, and a source that drops one macroblock.
     - Closed: bench run core_reset passes

   * - 7
     - After a commit and some frames, ``rst_n`` alone clears the core's copy
       of the settings. No commit follows, so later frames run on reset values
       while the registers read back the programmed ones.
     - High
     - A core reset marks a commit pending, so the first frame start after it
       takes the staging set.
     - Bench run core_reset, with the programmed size and settings checked on
       the frames after the reset, and an access in the first cycle after the
       reset ends.
     - Closed: bench run core_reset passes

   * - 8
     - The core's frame-done toggle reads 1 when ``rst_n`` alone clears it to
       0, and its receiver on ``axil_clk``, not in reset, raises a false
       FRAME_DONE. A core reset clears the ISP FIFO's read pointer while the
       write pointer is at 20, so the read side counts 20 words in a 16-entry
       FIFO, and the ISP side keeps taking beats that are lost.
     - Medium
     - A reset of one domain also resets the far end of every crossing from or
       to it. Both ends of each toggle pair and both FIFO pointers clear
       together, events are masked until both sides are out of reset, and
       ``s_isp_tready`` is low while either side is in reset.
     - Bench run side_reset, which resets each domain alone in mid-traffic
       and checks that no interrupt or status event is raised falsely, that
       the FIFO restarts empty, and an access in the first cycle after each
       reset ends.
     - Closed: bench run side_reset passes

   * - 9
     - With beats accepted only from 160 cycles before stage 1 is free, a
       source at one beat every second cycle completes a macroblock 95 cycles
       after stage 1 frees. The period is then about 560 cycles, over the 512
       of the design point and the 545 of a real-time feed.
     - High
     - Beats enter the free bank at any time, and only a macroblock's 128th
       beat is held, until 32 cycles before stage 1 is free.
     - Bench run paced, with one beat every second cycle,
       ``mb_cycles`` at most 512 and every latency at most 1,080.
     - Closed: bench run paced passes

   * - 10
     - The sign-off limit of 100,000 cells lets the size check pass a
       synthesized netlist of up to 150,000 logic cells, against about 50,000
       planned placed cells.
     - Medium
     - None to the limit. It is a ceiling on purpose, because the cell count
       is an estimate and synthesis settings alone move it by half. The placed
       count is reported against 50,000, and ``COST_UNITS`` is set to come
       nearest it.
     - The sign-off run's figures and the run records, with the placed cells
       of every run, and the README's table of targets against 50,000.
     - Closed: README reports the cells against 50,000

   * - 11
     - Sign-off adds the macro power to each macro's Liberty power, and the
       kit's macro Liberty already carries 1.345 pJ a clock edge, about 2.9 mW
       at 1.06 GHz. The analysis would see about 6 mW for each 256x64 macro and
       5 mW for each 128x64 macro, 122 mW in all against the required 59 mW.
     - Medium
     - The kit set-up writes a run-time copy of each macro's Liberty without
       its power groups, sign-off's macro entries name those copies, and the
       macro power carries the whole figure.
     - The sign-off run's figures, with macro_power_mw at 59 mW.
     - Closed: the power check passes on run 17 with macro_power_mw 59.0 of
       117.9 mW

   * - 12
     - The first estimate counted the clock tree, repair and hold buffers,
       which do not exist at the floorplan stage, so the core would start at
       49 to 52% instead of 54%.
     - Medium
     - The core is sized from the synthesized netlist with its scan flops at
       54%, and the final utilization is reported separately (Specification,
       section 9.1).
     - The CI floorplan check, which holds the floorplan's utilization to 54%.
     - Closed: CI floorplan check, 54.00%

   * - 13
     - With the core drawn at 2.2:1, a 2 um core margin gives a die of
       297 x 137 um, a ratio of 2.168, outside the locked 2.18 to 2.22.
     - Medium
     - The die is drawn at 2.2:1 and the core derived inside it.
     - Sign-off's die_aspect_ratio goal and the CI floorplan check.
     - Closed: CI floorplan check, ratio 2.2003

   * - 14
     - The 1,550 SRAM inputs each need 25 to 55 ps of hold at FF against the
       macros' 50 ps hold, two to four buffers each. Scan-shift hold on 12,000
       flops needs about 3,300 more and the clock tree about 600. That is over
       11,000 cells before setup repair, beyond an allowance of 10,000 and a
       total of 50,000.
     - Medium
     - The SRAM clock pins are clocked about 50 ps after their driving flops,
       using the 650 ps of slack on the read paths. The buffer allowance is
       13,000 cells and the estimate about 54,000 with three cost units, and
       ``COST_UNITS`` is set by the closure of the 4x4 loop first.
     - The run records, with hold buffers and placed cells, and the clock tree
       report, with the offset of the SRAM clock pins.
     - Open: run 17 (RTL of 93ea8fe) needed 19,428 hold buffers with the
       SRAM clocks 38.8 to 103.4 ps after their flops, and still missed
       hold by 67.3 ps at FF at sign-off (run 12: 21,158 buffers, 92 ps)

   * - 15
     - A worst-case macroblock at the lowest QP has 512 nonzero levels and 34
       blocks of tokens, more than 464 cycles at one symbol a cycle.
     - Medium
     - The CAVLC coder handles two levels a cycle, with each block's token,
       total_zeros and runs alongside, 440 cycles worst case, so stage 2 is
       done before the next hand-over.
     - Bench run pcm, with ``mb_cycles`` and latency at the lowest QP.
       Its noise must include macroblocks with all 512 levels nonzero that
       stay under 5,248 bits, because stronger noise goes to I_PCM and
       bypasses the coder's level path.
     - Open: bench run pcm passes, but its frames are all I_PCM, so the
       coder's dense unit case (290 cycles a macroblock) stands in for the
       512-level macroblock that the run should hold

   * - 16
     - Software commits and then writes new values before the frame start
       that takes the commit, so the frame sees part of each set. A packer
       that read the next frame's ``FRAME_WORDS`` would pad the current frame
       to the wrong size.
     - Medium
     - A commit copies the settings into a staging set, the core takes it at
       the next frame start, and each frame's settings travel with it through
       the pipeline.
     - Bench run registers, which writes new settings after a commit and
       checks that each frame uses exactly one set.
     - Closed: bench run registers passes

   * - 17
     - A flat 4K frame codes most macroblocks under 64 bits, and the fix of
       row 1 ends a slice after each of them, so the frame can hold tens of
       thousands of slices. Level 5.2 at 60 frames a second allows
       MaxMBPS x (1/60) / SliceRate = 2,073,600 / 60 / 24 = 1,440 slices a
       picture (ITU-T H.264, Annex A, subclause A.3.3), and the rule also
       applies to the High 4:2:2 Intra profile.
     - High
     - The rate controller keeps the slice room left under 1,440 after the
       grid ends. An early end or a pause cut uses one. Without room, a
       macroblock off the grid is coded in 64 bits or more (rows 31 and 35),
       and no pause cut is asked (row 32) (Specification, sections 5.4 and
       7.4).
     - Conformance case slice_limit (48x31, SLICE_ROWS 31, flat), rate
       controller unit bench with a 48x31 picture past the limit, stage 1
       model bench with a lowered limit, and the last frame of bench run
       flat (the same 48x31 picture), whose monitor fails a picture of more
       than 1,440 slices.
     - Closed for the slice count: slice_limit gives 1,440 slices (1,488
       before the rule) in conformance and in bench run flat, with every
       macroblock past the room coded by the rule of row 35. rate_150 stays
       open (content near 64 bits can't meet 150 Mbit/s).
   * - 18
     - The word that completes macroblock n can need up to 63 bits of
       macroblock n+1, and those bits can sit behind its empty blocks. The
       plan allowed 24 cycles for this step. Measured tails reach 57 cycles and
       the argued bound is 88, so with a source at 512 cycles a macroblock the
       worst latency is 32 + 464 + 464 + 88 + 32 = 1,080 only while the next
       last beat arrives within 496 cycles, and 1,096 at 512.
     - Medium
     - The coder codes runs of empty blocks with the next block's token and
       two levels a group, with three blocks in flight (row 24). The argued
       tail is 33 cycles, and the table adds to 1,025 cycles while each last
       beat follows the one before within 546 cycles, 1,079 at a real-time
       feed of 545 (Specification, section 6.2).
     - Unit bench of the coder with its tail limit of 33 cycles on constructed
       worst cases and the bound search; bench runs workload and paced, with
       every latency checked.
     - Closed: all pass; a source that pauses longer is row 25
   * - 19
     - The plan clocks the SRAMs about 50 ps after the flops that drive them to
       spare the macros' 50 ps input hold. A late capture clock adds to the
       hold requirement of those inputs instead: on a trial netlist the offset
       cost 4,423 hold buffers, against 1,943 with the SRAM clock pins one tree
       level earlier (which raised clk skew to 100 ps).
     - Medium
     - None yet. The candidate fix is an SRAM clock branch built to a negative
       offset, which spends the read paths' spare time instead of adding hold
       buffers; the flow's clock tree script accepts a negative offset.
     - The clock tree check's SRAM offset and the hold buffer count of the
       final run.
     - Open

2 Second review
===============

A second reading of the plan worked six more cases through it. Each held for
the plan as written and is listed below in the same form. The fixes of rows
21, 24 and 25, and the chroma path's cost from the Hadamard sums of its
samples, change the architecture and have not yet had a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 28 26 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 20
     - The plan's in-flight bound of 5,264 bits allowed two
       emulation-prevention bytes a macroblock. At the minimum ``FRAME_WORDS``
       a fallback choosing rem_intra4x4_pred_mode 0 would hold 65 zero bits
       and gain three bytes, and an I_PCM macroblock with runs of zero samples
       about 160 bytes. In the design the fallback never sends rem 0 and
       I_PCM sends a zero sample as 1, so those two cases hold, but a coded
       macroblock of 1,874 bits needed three bytes, and a replay of the guard
       at worst-case sizes put 37 of 180 frames over by up to 7,743 bits.
     - High
     - The in-flight bound is 7,872 bits (1.5 x 5,248), the allowance keeps
       back one more slice end of 116 bits and the tail reserve is three
       in-flight bounds and one slice end (Specification, sections 5.7 to
       5.9). The minimum ``FRAME_WORDS`` stays 36,699 words
       at 240x135 with one-row slices.
     - Conformance cases minimum_flat, pcm_zero_runs, escape_runs and
       guard_replay (every admitted macroblock at its worst size), and the
       rate controller's unit test against the model (9,216 macroblocks).
     - Closed: all pass; rate_150 stays open under row 17

   * - 21
     - A noisy macroblock at a low QP passes 5,248 bits only after start-up,
       the 4x4 loop and the 8x8 write-back, about 456 cycles, and the plan
       then copied its 128 sample words into the coefficient bank. Stage 1
       took up to 673 cycles, a run of such macroblocks at one every 545
       cycles waited 128 cycles each, and one alone broke the latency limit
       (bench run pcm, 1,217 cycles).
     - High
     - Stage 1 releases an I_PCM macroblock's input bank to stage 2, which
       reads the samples from it, and the bank returns to the input port
       after those reads (Specification, sections 3.1 and 3.2). Stage 1
       pushes only the 53 edge words into the paths' neighbour state.
     - Bench run pcm, both frames all I_PCM, the second fed at one macroblock
       every 545 cycles; the stage 1 unit bench's paced I_PCM run and its
       bank-pair bench.
     - Closed: pcm passes at 1,034 cycles; an I8x8 winner that turns I_PCM
       still takes 478 cycles in stage 1, listed open

   * - 22
     - ``rst_n`` falling near an ``axil_clk`` edge reached live ``axil_clk``
       flops without a clock, because the synchronized reset asserted
       asynchronously and was used directly there. One flop could take it and
       another miss it, giving a false event or interrupt. The ISP resets
       could clear one FIFO pointer while the other side ran. Timing analysis
       covers only the release, and RTL simulation switches every flop at once.
     - High
     - Every reset synchronizer samples its port with plain flops (two, and
       three for the core, row 34), so assertion and release both reach a
       domain on its own clock edges. The reset ports close the handshake
       outputs at once, bounded in the SDC, and reach no flop
       (Specification, section 4.2).
     - ``scripts/check_reset_domains.py`` in CI (seven failures on the old
       RTL). Unit bench tb_resets with 300 core resets at random phases.
       Bench run side_reset with the core reset 1,215 ps after an
       ``axil_clk`` edge and a read in the first cycle after it.
     - Closed: all pass

   * - 23
     - With the ISP running before recording, the two maps fill with ISP
       frames 0 and 1 and stay complete and untaken, so every later map is
       stopped. Recording that starts at frame 1000 is coded with the maps of
       frames 1 and 0, and no status is flagged.
     - Medium
     - Only the newest complete untaken map is protected. When both are
       complete and untaken, pre-analysis overwrites the older one
       (Specification, section 8).
     - Unit bench tb_maps at four preview lags. Bench run lag190, which
       starts with three ISP-only frames and checks that every frame is coded
       with its own map.
     - Closed: both pass, both failed on the old RTL

   * - 24
     - With macroblocks every 545 cycles, macroblock n leaves one bit of a
       word open and macroblock n+1 (I8x8, predicted modes, one level of 1 in
       each 8x8 block, its only chroma levels in the last Cr AC block) reaches
       63 bits only in its 34th block. Read at one bank word a cycle, that bit
       came about 124 cycles after stage 2 started, for a latency of about
       1,165 cycles against 1,080.
     - High
     - The coder codes a run of up to four empty blocks with the next block's
       token and two levels a group, with three blocks in flight. The case
       takes 20 cycles. A block's token needs all of its bank words, so 24
       cycles can't hold for every macroblock: the argued bound is 27 cycles
       for luma and 33 with chroma AC levels that share bank words, and the
       latency table adds to 1,079 cycles at a 545-cycle feed
       (Specification, section 6.2). This also settles row 18.
     - Coder unit bench cases tail8x8 (24-cycle limit, with 16 single-level
       blocks), tail_reads (33-cycle limit) and the bound search
       ``tests/unit/backend/bound.py``. Bench run flat, which holds the
       constructed macroblock, with every latency checked.
     - Closed: all pass; a nonzero flag for each chroma AC block would bring
       the bound to 27

   * - 25
     - Macroblock n has about 100 bits and leaves a word open, and the
       source pauses so that the last beat of n+1 arrives 700 cycles after
       that of n. Nothing completes n's word until n+1 is coded, so it
       leaves about 1,220 cycles after its own last beat. The requirement
       counts 1,080 cycles from n's own last sample, with no condition on
       n+1, and the plan's 560-cycle arrival condition leaves 15 cycles of
       jitter on a real-time feed.
     - High
     - When the last beat of n+1 has not been taken 546 cycles after that of n,
       no beat is being refused at the input (row 33) and the picture has slice
       room (row 32), the rate controller cuts the slice after n, so that its
       trailing bits and the next slice header complete the word. A cut needs n
       at 64 bits or more and not at a grid end, n out of stage 1, n-1 out of
       the packer, and A(n+1) - S >= F. The guard reserves S until n+2 is
       issued, and the bit model charges S to EXCESS as for an early slice end.
       Stage 1 starts n+1 as a new slice and the coder ends the open one on
       ``slice_cut``. The model takes its cuts from the pause schedule
       (Specification, sections 5.4, 5.7.4 and 6.2).
     - Directed run pause (``make directed``), with gaps of 560 to 2,000
       cycles. Rate controller unit bench, 192 frames and 9,216 commands
       with 593 pause cuts. Conformance cases pause_cuts and guard_replay,
       the latter with every admitted macroblock at its worst size.
     - Closed: pause passes at 562 to 566 cycles (worst 1,029), conformance
       passes 27 of 28 (rate_150 open under row 17), and guard_replay passes
       193 frames with a least margin of 23 bits and 582 of 1,621 cuts taken.
       The cut is asked for at a count of 546, so a gap of 546 cycles or less
       stays within 1,080 cycles by worst-case steps (550 before, which
       allowed 1,084). A refused cut now issues n+1 at once as a fallback
       without input, whose bits complete n's word, and drops n+1's beats
       when they come: bench run flat frame 4 (6,000-cycle pause after
       macroblock 1, cut refused) leaves macroblock 1 after 948 cycles,
       against 6,534 before. Every cut uses slice room (row 17). No coder
       unit case holds a cut. The case generator's check that a frame's own
       map shows in its bitstream codes the other maps without cuts, so it
       proves nothing for frames with cuts.

3 Findings of the directed runs
===============================

The directed runs stand outside the sign-off list. A fault that one of them
shows is listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 28 26 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 26
     - An ISP frame whose beats go on after its last line, with the next
       ``s_isp_tuser`` missing, must set ISP_ERROR and give no complete map
       (Interface, section 2.2; Specification, section 8). Pre-analysis
       marks the map complete at the last line, and the next frame is coded
       with it.
     - Medium
     - The extra beat waits until pre-analysis has nothing in flight, then
       sets ISP_ERROR and sends a second frame end, which withdraws the map
       unless a frame start has taken it. A frame that starts between the
       last line and the extra beat keeps the map, as the Specification,
       section 8, now states. An ISP reset after the last line returns
       pre-analysis to idle without an error.
     - Directed run long_isp (``tests/directed/run.sh long_isp``), which
       drops the ``s_isp_tuser`` of ISP frame 6, so that its beats run on
       after the last line of ISP frame 5, and checks that frame 6 gets
       ISP_ERROR and no map of ISP frame 5. Unit benches tb_maps (frame
       start after, before and in the cycle of the extra beat) and
       tb_preanalysis.
     - Closed: long_isp, tb_maps and tb_preanalysis pass, and the old RTL
       fails both unit benches. The sign-off bench does not reach the new
       branches.

4 Findings after the first layout
=================================

Cases worked through the RTL after the first layout pass gave the faults
below, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 3 30 6 28 26 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 27
     - An ISP frame stopped inside a line (next ``s_isp_tuser``, an early or
       missing ``s_isp_tlast``, or an ISP reset while its last beats are in
       the FIFO) leaves pre-analysis with an open segment and its partial
       sum. Region 0 of the next ISP frame then carries a code 3 to 4 steps
       too high, and a frame coded with that map gets QP 30 instead of 26
       for macroblock 0 (Specification, section 5.6).
     - High
     - The first beat of each ISP frame clears the open segment. A frame
       start that meets the return of the last frame's line fetch clears the
       fetched flag first.
     - Unit bench tb_preanalysis, a frame broken five ways before a frame
       whose region 0 is flat; bench run lag050 frames 7 to 11.
     - Closed: both fail on the old RTL (24 errors; lag050 at frame 7) and
       pass. The fetched-flag race has no failing test, since the pipeline
       recovered within line 0.
   * - 28
     - At QP 0 the chroma DC level of a block of residual 1,023 is 4,676
       (qPdc 15). The chroma path held levels in 13 bits, so it was coded as
       -3,516, and a standard decoder showed chroma 8,192 level steps off.
     - High
     - Levels in the chroma path are 14 bits. The largest levels at QP 0 are
       1,637 (luma 4x4 and chroma AC), 3,273 (luma 8x8) and 4,676 (chroma
       DC), and every other register, bank and code field holds them.
     - Chroma unit bench with the QP 0 macroblock; bench run pcm frame 2.
     - Closed: both fail on the old RTL (c0 -3,516) and pass.
   * - 29
     - A macroblock of random 0 and 1,023 samples at QP 0 codes in 8,132 to
       8,372 bits. Mode decision summed the size in 13 bits, so it saw the
       size modulo 8,192 and left one as I_NxN at 8,277 bits, over the
       I_PCM limit of 5,248 and the guard's bound.
     - High
     - The size sums in mode decision are 16 bits (largest 34,879). No sum in
       the coder, packer or rate controller can wrap.
     - Bench run pcm frame 3, which must be all I_PCM.
     - Closed: the pcm_sure assertion fails on the old RTL, and the run
       passes.
   * - 30
     - The four-state simulation from an unknown start left ``s_mb_tready``,
       ``m_bs_tvalid`` and ``m_bs_tlast`` unknown from about 802 ns, during
       a macroblock cut by the ISP reset phase, through the stage 1 length
       counter's unreset registers.
     - Medium
     - The length counter's run count, lane and scan controls, block
       statistics and the count outputs of the CAVLC analysis take the
       synchronous reset.
     - scripts/check_fourstate.py, every flop of the netlist at X.
     - Closed: the check fails three controls on the netlist of 7d13ea4 and
       passes 11 of 11 on that of 43a7633 (run 16's synthesis).
   * - 31
     - A flat picture of more than 1,440 macroblocks uses its slice room
       early. Every later macroblock under 64 bits that was not at a grid
       slice end was then coded as I_PCM, 5,129 to 5,136 bits in place of
       12, and admitted at B_IF. A run of them spent the frame, and the guard
       coded the rest of the picture as fallbacks.
     - High
     - Past the slice room a macroblock off the grid is coded in 64 bits or
       more by the size bounds of row 35, so it completes the word before it
       and ends no slice, and the guard bounds it at B_IF (Specification,
       sections 5.4 and 5.7.4).
     - Directed run slice_budget. The stage 1 model bench with a lowered
       slice limit.
     - Closed: slice_budget passes with no I_PCM and no fallback in the
       textured row, every macroblock past the room at 64 bits or more.
   * - 32
     - A source pauses after macroblock n in a picture past its slice room.
       The cut was refused for lack of room, so n+1 was issued at once as a
       fallback without input, and its beats were dropped when they came.
       The content of n+1 was lost for a rule that concerns only the slice
       count.
     - Medium
     - A cut is asked only while the picture has slice room, and only the
       guard refuses one. Without room n+1 waits for its own input, and the
       last word of n leaves the gap plus about 534 cycles after its last
       beat, the stated exception to the latency limit (Specification,
       sections 5.4 and 6.2).
     - Directed run slice_pace.
     - Closed: slice_pace codes every macroblock from its input. The 48
       macroblocks of the exception leave at most 1,140 cycles after their
       last beat.
   * - 33
     - Early in a long pause after macroblock n, the input refused one beat
       of n+1 (``s_mb_tvalid`` high with ``s_mb_tready`` low). The refusal
       blocked the cut for the whole gap, so the last word of n waited for
       n+1 and left 3,925 cycles after its last beat, against 1,080.
     - High
     - The pause count holds at 546, and the cut is asked in the first cycle
       from then on in which no beat is being refused, so a refused beat
       holds the cut back only while it is refused. The input holds the last
       beat of n+1 only for a busy stage 1, which the latency table covers
       (Specification, sections 5.4 and 6.2).
     - Directed run pause_refused.
     - Closed: pause_refused takes the cut, and macroblock 2 leaves 558
       cycles after its last beat (3,926 without the cut).
   * - 34
     - The core reset synchronizer had a second stage for each of its six
       copies, each sampling the first stage. A first stage that went
       metastable at a reset edge could resolve one way in one copy and the
       other way in another, so units of the core entered or left reset one
       cycle apart.
     - High
     - One first stage, one second stage and a third-stage copy for each of
       the six core units, so the copies resolve from one flop and enter and
       leave reset on the same edge. ``s_mb_tready`` is high again after the
       fourth rising edge of ``clk`` from the end of the reset, one edge more
       than before (Specification, section 4.2; Interface, section 3).
     - Bench run core_reset. The crossings check of sign-off.
     - Closed: core_reset passes, and the crossings check passes the core
       reset on run 17's final netlist
   * - 35
     - Past the slice room the 4x4 path built the fallback's luma, the 8x8
       path won by rule, and an 8x8 coding under 64 bits was replaced by the
       fallback's luma. A small macroblock so lost its luma residual, and
       I4x4 was never coded: a gradient row past the room (48x33, QP 28)
       fell from 45.3 to 24.1 dB with a largest error of 112, and a texture
       row at QP 24 took 19% more bits. I_PCM past the room waited for the
       4x4 path, 477 cycles a macroblock and 511 after a late decision.
     - High
     - Mode decision past the room is that of section 5.3 with two size
       bounds. The 4x4 path drops a block's predicted mode while a floor of
       its size needs that block's four bits, and the 8x8 coding may win
       only when a bound from its modes and level counts is 64 bits or more
       (Specification, sections 2.2 and 5.4).
     - Directed runs room_residual and room_pcm. Conformance cases
       room_gradient, room_texture_qp24 and room_texture_qp32.
     - Closed for coding: the gradient row past the room gives 45.3 dB and
       a largest error of 12, as before the room, and the texture rows
       13,618 and 7,181 bits against 13,687 and 6,837. Open for pace:
       room_pcm gives 429 cycles a macroblock (459 worst) in the I_PCM row
       and 491 after a late decision, but one last beat 483 cycles after its
       predecessor, behind an I_PCM bank that stage 2 holds while it codes
       a 5,000-bit macroblock (Specification, section 3.1).
