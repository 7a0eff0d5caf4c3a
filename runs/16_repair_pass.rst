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
(see below). Detailed routing runs at twelve threads.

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

3 Not checked at this point
===========================

Detailed routing, extraction, the GDS, the views and sign-off on this
database had not finished when this record was written. Hold was not
repaired after the tree, the clk slew of 79.9 ps at the tree is over the
60 ps limit, and the five AXI4-Lite paths from ``axil_rst_n`` to the
readies and valids miss by 25 ps at global route; bounded repair works on
the worst clk endpoint only.
