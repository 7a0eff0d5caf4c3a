=====================================================================
Run 18: layout pass of the coding past the slice room
=====================================================================

1 Result
========

The RTL of 93a8147 (mode decision past the slice room with its two size
bounds, review row 35) was taken from a clean build folder through
synthesis, placement, the clock trees and global routing in one make run of
that checkout, and on through detailed routing, the ECO stage, fill and GDS
in a second make run at fourteen threads from the global route's database:

.. code-block:: text

   FLOW_SETUP_REPAIR=2 FLOW_TIMING_DRIVEN=0 FLOW_ROUTE_MARKERS=1 FLOW_ROUTE_ITERATIONS=30
   make grt FLOW_THREADS=8        # synthesis to global route
   make finish FLOW_THREADS=14    # detailed route on

The settings are those of runs 16 and 17. A first start of this pass on
0806c49 was stopped after global placement, where the 8x8 size bound, a
chain of sixteen conditional sums into one flop, read -2,361.7 ps:

.. code-block:: text

   Startpoint: u_mode_decision.luma8x8_prev_mode_flag[0]$_DFFE_PP_
   Endpoint: u_mode_decision.luma8x8_big$_DFFE_PP_
                            -2361.7   slack (VIOLATED)

93a8147 registers the four quadrant sums every cycle and sums them in two
levels, and registers the 4x4 floor's level count a stage ahead. The pass
below is of that RTL.

==================================  ==============  ==============
Figure                              Run 17          Run 18
==================================  ==============  ==============
RTL                                 93ea8fe         93a8147
Synthesized cells                   192,703         193,526
Flops                               28,225          28,273
Die (um)                            413.5 x 187.9   418.2 x 190.1
clk WNS at global placement (ps)    -875.4          -762.5
clk WNS after placement (ps)        -347.8          -272.0
Failing clk endpoints, placed       5,451           6,367
clk WNS at the tree (ps)            -499.2          -435.5
Hold after repair at the tree (ps)  -66.5           -52.6
Hold buffers                        19,428          21,031
clk skew SS / FF at the tree (ps)   144.2 / 96.3    130.9 / 86.6
clk slew at the tree (ps)           68.6            49.4
clk WNS at global route (ps)        -348.3          -349.3
Hold at global route (ps)           -76.9           -53.6
Routing overflow                    0               0
==================================  ==============  ==============

Synthesis gave 193,526 cells (28,257 scan-ready DFFHQN flops and the 16
DFFHQx4 flops of the reset synchronizers), 48 flops more than run 17 for
the size floor, the level count and the quadrant sums. The floorplan held
54.00% at a ratio of 2.2000 with 8,651 taps, and placement ended at 55.66%
with 198,346 cells.

Bounded repair at placement took clk from -762.5 ps to -274.9 ps in 810
moves, and the stage ended at -272.0 ps on 6,367 endpoints, the worst from
the coded block pattern into the I_PCM decision:

.. code-block:: text

   Startpoint: u_mode_decision.cbp[0]$_SDFFE_PP0P_
   Endpoint: u_mode_decision.pcm_sure$_SDFFE_PP0P_
                            -272.0   slack (VIOLATED)

The tree cost about 160 ps: clk read -435.5 ps after it, the worst from the
8x8 path's done flag through the cost compare into the 8x8 path's shift
gate, with 130.9 ps of skew at SS (618.4 ps mean insertion, 678.3 ps most)
and 21,031 hold buffers, after which hold stood at -52.6 ps. The SRAMs'
clocks arrive 40.1 to 122.2 ps after their driving flops (the two
coefficient banks over 100 ps). At global route the bounded repair took
clk from -388.6 to -332.9 ps, and the stage ended at -349.3 ps on 6,896
endpoints, the worst from the AXI4-Lite side's committed configuration into
the rate controller's state, with hold at -53.6 ps. Global routing had no
overflow, with 25.9% of all tracks used.

2 Detailed routing
==================

Detailed routing ran at fourteen threads after 9.5 minutes of pin access,
up to about 30 GB, and ended with no marker and no unrouted net after eight
iterations:

.. code-block:: text

   iteration   markers   elapsed
   0            50,491   21:01
   1             6,563   19:25
   2             4,632   11:53
   3                97    4:37
   4 to 6        6, 5, 5
   7                 0    0:52
   eco: setup -325.4 ps, hold -47.9 ps, 17 slew or capacitance misses
   eco: pass with FLOW_SETUP_REPAIR 2, the routed database passes unchanged

==================================  ==============  ==============
Figure                              Run 17 routed   Run 18 routed
==================================  ==============  ==============
clk WNS (ps)                        -368.6          -325.4
Failing clk endpoints               6,771           6,946
axil_clk WNS (ps)                   9.4             37.4
Hold (ps)                           -67.3           -47.9
clk skew / slew at SS (ps)          137.1 / 57.9    124.5 / 38.9
axil_clk skew / slew at SS (ps)     26.8 / 34.4     35.2 / 27.7
==================================  ==============  ==============

The flow's routed worst path runs in the 8x8 path, from its QP divider into
its quantizer's levels:

.. code-block:: text

   Startpoint: u_mode_decision.u_luma8x8_path.qp_div6[0]$_DFF_P_
   Endpoint: u_mode_decision.u_luma8x8_path.level[50]$_DFF_P_
                            -325.4   slack (VIOLATED)

The routed wire is 1,409 mm (M2 289, M3 429, M4 405, M5 101, M6 180, M7 5)
with 2,212,374 vias. The final database holds 223,092 cells (30,033 um2),
8,651 taps and 996,690 fillers at 58.84%, and the GDS was streamed with the
SRAMs as black boxes. The picture (18_layout_pass_final.png) shows the final
database: the 21 SRAMs in five groups along each long edge, the stripes of
the grid, and the logic between them.

3 Sign-off
==========

Sign-off ran on the final database in groups side by side, each with
``signoff run signoff/ienc.toml --record --only`` and its own folder, on
the checkout of 93a8147. That checkout was brought to d10d55b (the same RTL,
constraints and flow, with the cases of c80acb7) before the groups started
later: bench with placement, goals and size, gatesim with equiv and
crossings, lvs, and the second timing run.
The function checks ran in CI on c80acb7 (bench 17 of 17, coverage 97.9%
and 96.5%, mutants 23 of 30 open, control draw 18 of 20).

===========================================  ================================
Check                                        Result
===========================================  ================================
structure                                    pass, 7 of 7
equiv                                        pass, 6 of 6
crossings                                    pass, 5 of 5
placement, macros, grid                      pass, 4, 11 and 7 items
bench, goals                                 pass, 17 and 4 items (run
                                             together with placement)
power, ir                                    pass, 117.9 mW (macros 59.0),
                                             drop 1.22% (8.5 mV)
size                                         open, 185,469 cells judged
drc                                          open, 60,282 markers, 18 wires
rtl                                          open, 4,757 registers differ
lvs                                          open, 6 of 7, the 18 wires
corners, parasitics                          pass, 11 and 3 items
slack                                        open, setup -325.4 ps at SS
electrical                                   open, 17 slew pins at SS
sdc, constrained, exceptions                 pass, 24, 19 and 3 items
clocks                                       22 of 22 items pass; fails
                                             only on the port skew row of
                                             run 17, now removed
gatesim                                      pass, 24 of 24
routing                                      not ended at this record
===========================================  ================================

The first bench of the project group failed the flat run's last frame,
because the checkout of 93a8147 still held the cases made before the model
change; run again on d10d55b it passes 17 of 17. The first logic group was
stopped for the same reason after structure and size had ended, and gatesim
was started again there. The timing group's static timing was killed by the kernel for
memory (an OpenROAD process of 6.7 GB, with drc, the clock checks and the
project's clock script beside it) after 63 minutes, and was started again
once drc had ended, beside lvs.

Slack fails these groups; TT and FF setup now meet, and the scan_out
budget misses by 14 ps where run 17 missed by 50:

.. code-block:: text

   fail setup/func/SS: -0.32544 ns, u_mode_decision.u_luma8x8_path.qp_div6[0]
        to u_mode_decision.u_luma8x8_path.level[50]/D;
        6943 of 58185 endpoints miss, by 884.6 ns in all
   fail output_setup/func/SS: -0.014147 ns, u_mode_decision.u_block_bits.input_coeffs[148]
        to scan_out[12]; 4 of 122 endpoints miss
   fail hold/func/SS: -0.042405 ns, u_cavlc.u_block_coder.group_empty[3][0]
        to u_mode_decision.u_luma8x8_path.level[62]/SI; 190 of 58180 endpoints miss
   fail hold/func/TT: -0.045508 ns; 580 of 58180 endpoints miss
   fail hold/func/FF: -0.047861 ns, u_mode_decision.total_coeff[11][1]
        to u_mode_decision.u_context_line.u_macro/wd_in[22]; 1094 miss
   (shift mode: the same hold figures; no setup miss)

Electrical fails on 17 pins over the 320 ps slew limit at SS and 4 at TT and
FF (worst 457.6 ps), with no capacitance miss (run 17: 23 pins at SS, worst
2,054 ps, and one capacitance miss). The clocks check passes all 22 items,
clk port skew included, and fails only on run 17's pending row for port
skew, which is removed.

The drc deck judged 55,961 V1.M2.EN.2, 3,777 M3.S.6, 516 M2.S.6, 18 V1.S.3,
8 M4.S.2 and 2 M2.S.2 markers in 168 of 840 windows (96,773 more lie in 16
rules that stock blocks break too), and found 18 database wires missing
from the GDS, all on M2, of the zero-extension kind described in run 16.
The two M2.S.2 markers are new against run 17. lvs fails only on the same
18 wires. The rtl check found 4,757 of 26,941 registers' next states and
166 of 1,571 macro inputs different from the RTL, while equiv passes.

The figures of the groups that gave them stand in runs/signoff.csv, which
``signoff run --record`` writes.

4 Not checked at this point
===========================

Hold was not repaired after the tree, the clock trees miss their skew and
insertion targets (124.5 ps and 616.3 ps mean for clk, routed), and bounded
repair works on the worst clk endpoint only. The views, the RC correlation
and the stage margins were not run on this database. The project's
scan-shift script passes all 16 chains on it, its four-state simulation
passes 11 of 11 on the synthesized netlist, its utilization script passes
(58.50% final), and its clock script lists clk skew 133.4 ps and insertion
up to 758.2 ps at SS, axil_clk skew 36.9 ps at SS, and SRAM clocks 22.3 to
123.9 ps after their driving flops.
