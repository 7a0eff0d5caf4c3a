==================================================================
Run 10: first pass of the full design through the tree and routing
==================================================================

1 Result
========

Run 09's placed database (commit 82a8b09, 211,427 cells) was taken through
detailed placement, the clock trees, global routing and detailed routing with
``FLOW_SETUP_REPAIR`` 0, at 7 threads. Setup repair is left out, since the
netlist misses the clock by about 650 ps and the first rebuffering pass of its
8,000 failing endpoints had run for hours before. Electrical repair and hold
repair after the tree stay in. The stages compare as follows (SS for setup,
SS and FF for hold).

==============  ==============  ============  ==========  ========  ===========================
Stage           Parasitics      clk WNS (ps)  Hold (ps)   Cells     Notes
==============  ==============  ============  ==========  ========  ===========================
Placement       placement       -653.5        ideal       211,427   7,794 failing endpoints
Clock tree      placement       -737.3        -82.8       234,003   19,181 hold buffers
Global route    global route    -688.1        -91.9       234,005   no overflow, 23.6% usage
Detailed route  none            --            --          234,005   63,367 violations after
                                                                    the first pass, stopped
==============  ==============  ============  ==========  ========  ===========================

Global routing took 4 minutes and left no overflow: M2 is 44.9% used, M3
35.8%, M4 28.1% and M5 to M7 under 15%. The first pass of detailed routing
took 57 minutes and 28 GB and ended with 63,367 violations, mostly end-of-line
keep-outs, shorts and spacing on M2:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   3988      0    820      0    326
   Metal Spacing      320      0   1714      0   3447      0    266
   Short                0      1   6844    282   1447     48    489
   eolKeepOut           0      0  21303      0   2808      0   1463
   [INFO DRT-0267] cpu time = 05:51:47, elapsed time = 00:56:55, memory = 27847.66 (MB)

The second pass had brought the count to 47,642 at 30% of its work after 12
minutes when the run was stopped, to free the machine for the landing's CI
run: at that rate the router needed about two more hours, and the netlist is
no longer the design's. The run therefore has no routed database,
extraction, GDS or sign-off. The global-route picture is below.

.. image:: 10_first_pass_full_design.png
   :width: 100%

2 Clock trees
=============

The trees miss their targets by far on ``clk``. The figures are from the
flow's clock report at global route (flops only, SRAMs left out).

==========  ======  ===========  ===========  ==========  ==========
Clock       Corner  Mean (ps)    Max (ps)     Skew (ps)   Slew (ps)
==========  ======  ===========  ===========  ==========  ==========
clk         SS      608.0        691.9        124.6       91.8
clk         FF      355.8        413.7        88.1        91.8
axil_clk    SS      621.1        632.7        28.7        30.0
axil_clk    FF      367.1        375.1        21.3        30.0
isp_clk     SS      167.1        180.2        18.2        77.8
isp_clk     FF      97.6         112.9        19.1        77.8
==========  ======  ===========  ===========  ==========  ==========

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_regs" for registers has 5780 sinks.
   [INFO CTS-0011]  Clock net "u_mode_decision.g_neighbor_line\[0\].u_neighbor_line.clk_regs" for registers has 11234 sinks.
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0102]  Path depth 9 - 9

The tree builder sees two large trees under ``clk``. The second hangs on the
clock gate of the whole of stage 1 (11,234 registers and the neighbour line
macros behind one ``ICGx1``), and the builder balanced the two with 108 delay
buffers, which sets most of the 608 ps of insertion and the 125 ps of skew.
The clock slew of 92 ps, over the kit's 60 ps, is on the gated branches. The
next fix is one clock gate for each part of stage 1 that idles on its own,
placed near its registers, so that the top tree balances many small gated
branches, and the slew limit given to the tree builder.

The ``axil_clk`` tree first arrived about 380 ps before ``clk`` at the register
unit. Sizing every delay buffer from the first one's step overshot by 128 ps
and then 83 ps, and the hold repair had a -180 ps crossing to mend. The flow now
adds the buffers in rounds of half the remaining lead at the measured step
(commit e117aa3): 17 buffers brought ``axil_clk`` within 8.4 ps of ``clk`` at
SS and 5.2 ps at FF. Each round reads 2,000 crossing paths and takes about
five minutes here.

3 Hold
======

Hold repair after the tree inserted 19,181 buffers (8% of the cells) and
stopped with RSZ-0064 at -79 ps on 2,126 endpoints, most of them scan inputs
between flops on differently gated branches and the inputs of the SRAMs,
whose clocks stand 29 to 78 ps after their driving flops (the specification's
50 ps). Repeating it on global-route parasitics ran over half an hour without
a line of progress and was stopped; a first pass now leaves hold to the tree's
repair (commit b5fc8b9). Both causes come back to the clock tree of section 2
and to review row 19.

4 Not checked
=============

The pass ran on the netlist of 82a8b09, not on the later RTL of this landing,
so its figures describe that netlist. No extraction, RC correlation, margin
fit, ECO, GDS, power, IR drop, DRC, LVS or sign-off run has been made on it.
