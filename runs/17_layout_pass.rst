=====================================================================
Run 17: layout pass of the slice-room, pause-cut and reset repairs
=====================================================================

1 Result
========

The RTL of 93ea8fe (coding past the slice room, the pause cut's slice room
and refusal rules, and the core reset synchronizer's single second stage),
with the synthesis script of 5a5643f, was taken from a clean build folder
through synthesis, placement, the clock trees, global and detailed routing,
the ECO stage, fill and GDS in one make run of the checkout of adde07a,
whose RTL, constraints and flow equal those of a388963:

.. code-block:: text

   FLOW_SETUP_REPAIR=2 FLOW_TIMING_DRIVEN=0 FLOW_ROUTE_MARKERS=1 FLOW_ROUTE_ITERATIONS=30
   make finish FLOW_THREADS=8      # synthesis to global route
   make finish FLOW_THREADS=14     # detailed route on, from the global route's database

The settings are run 16's: timing-driven global placement off, and a bounded
setup repair of the worst path at placement and at global route.

==================================  ==============  ==============
Figure                              Run 16          Run 17
==================================  ==============  ==============
RTL                                 43a7633         93ea8fe
Synthesized cells                   192,855         192,703
Flops                               28,224          28,225
clk WNS at global placement (ps)    -715.8          -875.4
clk WNS after placement (ps)        -247.6          -347.8
Failing clk endpoints, placed       5,541           5,451
clk WNS at the tree (ps)            -357.7          -499.2
Hold after repair at the tree (ps)  -49.3           -66.5
Hold buffers                        19,666          19,428
clk skew SS / FF at the tree (ps)   118.0 / 78.9    144.2 / 96.3
clk slew at the tree (ps)           79.9            68.6
clk WNS at global route (ps)        -329.5          -348.3
Routing overflow                    0               0
==================================  ==============  ==============

Synthesis gave 192,703 cells (28,209 scan-ready DFFHQN flops and the 16
DFFHQx4 flops of the reset synchronizers) and a chip area of 37,587 um2. The
floorplan held 54.00% at a ratio of 2.2003 (413.5 x 187.9 um), with 8,571
taps; placement ended at 55.66% with 197,460 cells.

Bounded repair at placement took clk from -875.4 to -348.6 ps in 582 moves.
Its worst endpoint moved from the input banks' read_pending to the context
line's SRAM address, which the 8x8 path's neighbour reads reach from the
input banks' read_bank:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS    | Viol
   582* |      51 |     355 |      168 |      2 |  55 | +0.0% | -348.629 | 7396
   final|      51 |     706 |      168 |      2 |  82 | +0.1% | -348.629 | 5507

   Startpoint: u_front.u_input_banks.read_bank$_SDFFE_PN0P_
   Endpoint: u_mode_decision.u_context_line.u_macro
                            -347.8   slack (VIOLATED)

The tree cost about 150 ps: clk read -499.2 ps after it, with 144.2 ps of
skew at SS (616.0 ps mean insertion, 681.2 ps most) and 19,428 hold buffers,
after which hold stood at -65.8 ps. The SRAMs' clocks arrive 38.8 to
103.4 ps after their driving flops (the two coefficient banks over 100 ps). At global route the bounded repair took clk from
-452.6 to -342.4 ps in 300 moves, and the stage ended at -348.3 ps on 6,768
endpoints, the worst from the coefficient banks' tag_select into the coder's
nal_position, with hold at -76.9 ps. Global routing had no overflow, with M2
at 51.9% and 26.6% of all tracks used (1,734 mm).

2 Detailed routing
==================

Detailed routing ran at fourteen threads (make was stopped once the stage
had begun and started again at fourteen; the stamps kept every earlier
stage). It took seven iterations after 12.5 minutes of pin access, up to
30 GB, and ended with no marker and no unrouted net:

.. code-block:: text

   iteration   markers   elapsed
   0            49,237   24:16
   1             6,912   23:54
   2             4,466   14:06
   3               140    5:02
   4                 8    0:42
   5 to 7        1, 1, 0
   detail_route: 0 DRC markers, 0 unrouted nets
   eco: setup -368.6 ps, hold -67.3 ps, 24 slew or capacitance misses
   eco: pass with FLOW_SETUP_REPAIR 2, the routed database passes unchanged

==================================  ==============  ==============
Figure                              Global route    Routed
==================================  ==============  ==============
clk WNS (ps)                        -348.3          -368.6
Failing clk endpoints               6,768           6,771
axil_clk WNS (ps)                   51.3            9.4
Hold (ps)                           -76.9           -67.3
clk skew / slew at SS (ps)          151.4 / 65.0    137.1 / 57.9
axil_clk skew / slew at SS (ps)     25.8 / 37.7     26.8 / 34.4
==================================  ==============  ==============

The flow's routed worst path runs in the 8x8 path, from its block counter
into the intra 8x8 reference filter:

.. code-block:: text

   Startpoint: u_mode_decision.u_luma8x8_path.block[1]$_SDFFE_PP0P_
   Endpoint: u_mode_decision.u_luma8x8_path.u_filter.top_stage[98]$_DFF_P_
                            -368.6   slack (VIOLATED)

The routed wire is 1,408 mm (M2 287, M3 426, M4 407, M5 105, M6 179, M7 4)
with 2,191,337 vias. The final database holds 220,719 cells (29,810 um2),
8,571 taps and 996,715 fillers, and the GDS was streamed with the SRAMs as
black boxes. The picture (17_layout_pass_final.png) shows the final
database: the 21 SRAMs in five groups along each long edge, the stripes of
the grid, and the
logic between them.

3 Sign-off
==========

SIGNOFF

4 Not checked at this point
===========================

NOT_CHECKED
