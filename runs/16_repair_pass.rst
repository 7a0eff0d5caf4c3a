=======================================================
Run 16: layout pass of the repaired RTL, bounded repair
=======================================================

1 Result
========

The netlist of 43a7633 (the function repairs of rows 27 to 30, the refused-cut
fallback, the slice room and the 546-cycle pause count) was taken from
synthesis through global routing at eight threads with
``FLOW_SETUP_REPAIR 2``, which repairs the worst path alone for a fixed
number of moves at placement and global route. The back half from global
route on was started from the tree's database outside make with the flow SDC
of 81dd76f, which gives the reset ports' test-bypass paths the shift period
(see below). Detailed routing ran at twelve threads.

==================================  ==============  ==============
Figure                              Run 14 / 15     Run 16
==================================  ==============  ==============
Netlist                             6f6984b         43a7633
Synthesized cells                   192,807         192,855
Flops                               28,099          28,224
clk WNS at global placement (ps)    -869.6          -715.8
clk WNS after placement (ps)        (no repair)     -247.6
Failing clk endpoints, placed       7,032           5,541
clk WNS at the tree (ps)            -888.1          -357.7
Hold after repair at the tree (ps)   -51.6           -49.3
Hold buffers                        19,665          19,666
clk skew SS / FF at the tree (ps)   120.4 / 71.7    118.0 / 78.9
clk slew at the tree (ps)           63.1            79.9
clk WNS at global route (ps)        (not run)       -329.5
Routing overflow                    (not run)       0
==================================  ==============  ==============

Bounded repair took the placed clk WNS from -715.8 to -247.6 ps in 957
moves, where it stopped by itself, and added 215 buffers and 616 resizes
(+0.1% area):

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS    | Viol
   957* |      11 |     616 |      215 |      1 | 133 | +0.1% | -247.574 | 8213

The tree then cost about 110 ps: the worst register paths read -357.7 ps
at the tree against -247.6 ps placed, with 118 ps of skew at SS and 19,666
hold buffers. At global route the bounded repair stopped after 185 moves at
-307.6 ps, and the stage ended at -329.5 ps (7,494 endpoints) after the
incremental route, with hold at -63.7 ps, since a pass without full repair
repairs hold only once, after the tree. Global routing had no overflow, with
M2 at 52% and 26.9% of all tracks used.

2 The reset ports' test bypass in the flow
==========================================

At the tree the five worst clk paths started at ``rst_n``, up to -664.1 ps
into the enable of a stage 1 clock gate:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_mode_decision.u_luma4x4_clock_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
                       681.9  681.9   clock network delay (propagated)
                            1812.7   data arrival time
                       282.4 1225.4   clock network delay (propagated)
                            -664.1   slack (VIOLATED)

The flow SDC leaves test_mode free, so the reset ports reach every register
and clock gate through the synchronizers' test bypass, a path that only
shift mode has. The run's reset constraints (e904ed2) bounded the ports to
the registers alone, which left the clock gates' enables as ordinary paths
of the core clock. The flow SDC now gives all of those paths the 10 ns shift
period, as it does for scan_en, and global route was started again from the
tree's database with it. Sign-off's modes don't have these paths: func holds
test_mode at 0, and shift now holds the reset ports high.

3 Detailed routing
==================

Detailed routing took five iterations after 17 minutes of pin access, at
twelve threads and up to 30 GB, and ended with no marker and no unrouted
net. Extracted at SS, the routed database reads about as global routing
predicted:

.. code-block:: text

   iteration   markers   elapsed
   0            50,281   27:46
   1             6,720   25:11
   2             4,586   13:40
   3               109    5:03
   4                 1    0:33
   detail_route: 0 DRC markers, 0 unrouted nets
   eco: setup -328.5 ps, hold -56.9 ps, 100 slew or capacitance misses

==================================  ==============  ==============
Figure                              Global route    Routed
==================================  ==============  ==============
clk WNS (ps)                        -329.5          -328.5
Failing clk endpoints               7,494           7,335
axil_clk WNS (ps)                   -25.0           -68.2
Hold (ps)                           -63.7           -56.9
clk skew / slew at SS (ps)          136.2 / 81.0    115.2 / 70.3
axil_clk skew / slew at SS (ps)     28.5 / 46.7     36.6 / 107.7
==================================  ==============  ==============

The routed wire is 1,432 mm (M2 296, M3 432, M4 407, M5 106). The ECO stage
passed the database on unchanged, as a pass with bounded repair does, and the
final database holds 221,139 cells, 8,571 taps and 997,811 fillers.

4 Sign-off
==========

Sign-off ran on the final database in six groups side by side, each with
``signoff run signoff/ienc.toml --only`` and its own folder. The function
checks ran in CI on 81dd76f (bench 17 of 17, coverage 97.9% and 96.4%,
mutants 23 of 30 open).

===========================================  ================================
Check                                        Result
===========================================  ================================
structure                                    pass, 7 of 7
equiv                                        pass, 6 of 6
gatesim                                      pass, 24 of 24
power                                        pass, 117.6 mW (macros 59.0)
ir                                           pass, 1.18% (8.2 mV)
grid, placement, macros                      pass, 7, 4 and 11 items
parasitics, corners                          pass, 3 and 11 items
size                                         open, 184,840 cells judged
slack                                        open, setup -328.5 ps at SS
electrical                                   open, 100 slew pins at SS
crossings                                    fail, core reset synchronizer
drc                                          open, 57,208 markers, 12 wires
rtl                                          open, 4,781 registers differ
clocks, lvs, routing                         not ended at this record
sdc, constrained, exceptions, project        not ended at this record
===========================================  ================================

Slack at SS misses setup on 7,330 of 58,088 endpoints, the worst in the
coder, and hold on 95 (530 at FF), since hold was repaired only after the
tree:

.. code-block:: text

   fail setup/func/SS: -0.3285 ns, u_cavlc.u_block_coder.code_tail_length[3]
        to u_cavlc.coder_value[46]; 7330 of 58088 endpoints miss
   fail output_setup/func/SS: -0.052404 ns, packer_tvalid to m_bs_tvalid
   fail hold/func/FF: -0.052424 ns, u_mode_decision.u_luma8x8_path.older[0][855]
        to u_front.u_maps.macro_read_data[45]/SI; 530 of 58083 endpoints miss

The kit deck's windows that had ended all hold V1.M2.EN.2 markers (58,778 in
126 windows). Each lies on a V1 cut stacked under a V2, whose M2 is only the
technology LEF's VIA12 pad with 5 nm end caps; the deck takes the end cap
from M2 within 5.5 nm of the cut and then shrinks and regrows it by 2.5 nm,
which removes a cap of exactly 5 nm. The same deck on the stock gcd block's
GDS gives no such marker, because its V1 cuts land on M2 wires. The global
router's M2 adjustment of 0.50 sends signals up to M3 through such stacks.

The deck ran on 160 of the die's 798 windows and judged 53,060 V1.M2.EN.2,
3,654 M3.S.6, 474 M2.S.6, 16 V1.S.3 and 4 M4.S.2 markers (93,698 more lie in
rules that stock blocks break too). It also found 12 database wires missing
from the GDS, all on M2, where the DEF path ends on a point with an explicit
zero extension; the GDS has metal there, drawn to a different end:

.. code-block:: text

   NEW M2 ( 276345 52875 ) ( 276450 * ) ( 276453 * 0 )

The first crossings run listed 363 crossings of the ISP FIFO without an
entry; with a synchroniser entry for its Gray pointers and a qualified entry
for its words, a second run of the check passed them, and only the core
reset synchronizer fails:

.. code-block:: text

   fail reset/rst_n: rst_n to u_core_reset_sync.u_stage_1: stage 1 of 2
   (u_core_reset_sync.u_stage_1) must feed one flip-flop of its own clock and
   nothing else, and feeds u_core_reset_sync.u_stage_2[0], ... and 3 more

5 Not checked at this point
===========================

Hold was not repaired after the tree, clk slew is over the 60 ps limit at
the tree and axil_clk slew after routing, and the five AXI4-Lite paths from
``axil_rst_n`` to the readies and valids miss by 68 ps after routing;
bounded repair works on the worst clk endpoint only. The views and the RC
correlation were not run on this database.
