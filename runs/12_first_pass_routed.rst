=====================================================
Run 12: first pass of the full design through routing
=====================================================

1 Result
========

The netlist of 005f88d (one clock gate for each part of stage 1) was taken
from synthesis through placement, the clock trees, global routing and
detailed routing with ``FLOW_SETUP_REPAIR`` 0, ``FLOW_TIMING_DRIVEN`` 0 and
eight threads. Setup repair is left out, since the netlist misses the clock
by more than 1 ns and repair of the full design ran for hours in run 09.
Electrical repair and hold repair after the tree stay in. The stages compare
as follows (SS for setup, SS and FF for hold, placement parasitics up to the
tree and global-route parasitics after it).

==============  ============  ============  ==========  ========  ======================
Stage           clk WNS (ps)  Failing clk   Hold (ps)   Cells     Notes
==============  ============  ============  ==========  ========  ======================
Synthesis       --            --            --          197,750   131 clock gates
Placement       -1,163.2      10,046        ideal       211,037   55.63% with taps
Clock tree      -1,821.9      11,272        -104.6      235,480   21,158 hold buffers
Global route    -1,694.6      11,328        -100.0      235,506   no overflow, 26.8%
Detailed route  -1,610.4      11,323        -91.7       235,506   0 markers, extracted
==============  ============  ============  ==========  ========  ======================

2 Placement
===========

A first attempt removed ABC's 8,111 buffers before global placement, so that
electrical repair would build each high-fanout tree from placed sinks. It made
the slack worse: repair rebuilt the 477-sink control net of the coder's worst
path as a chain of 30 BUFx6f (-1,391 ps), and a fanout limit of 24 gave chains
of BUFx2 (-2,075 ps). It also took the scan outputs' port buffers, which left
the ports on the shared tie-low net. The buffers are kept (65bb7a9), and the
scan stitch now gives a port without its buffer a net of its own.

The worst paths start at the core reset. The port ``rst_n`` and
``u_core_reset_sync.u_stage_2`` meet in one NAND whose output reaches the
synchronous reset of about 28,000 flops, the stage 1 clock-gate enables, the
bitstream valid and the register unit across the whole die:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: m_bs_tvalid (output port clocked by clk)
       2   5.9   89.2   86.9  909.6 ^ _270555_/Y (NAND2x1_ASAP7_75t_L)
       ...  (nine BUFx16f and BUFx12f wire buffers, then six BUFx6f)
                            -1694.6   slack (VIOLATED)      (global route)

   endpoints failing at placement, by unit (worst slack in ps)
   u_mode_decision.u_luma8x8_path        2519    -864.4
   u_cavlc.u_block_coder                 1920    -594.7
   u_mode_decision.u_chroma_path          893    -483.7
   u_mode_decision.u_luma4x4_path         846    -531.3
   u_cavlc.u_reader                       130    -942.2
   port                                   303   -1171.3
   startpoints: rst_n 1,105, u_core_reset_sync 334

The coder's worst path starts at a control flop with 477 loads, buffered as
a chain of ten BUFx6f and six of ABC's BUFx2 at fanout 10, before twelve
levels of logic. Both want RTL changes: local reset copies for each unit and
a register copy for each group of the coder's loads.

3 Clock trees
=============

With one gate for each part of stage 1, the builder sees 3,792 registers
behind the 8x8 path's gate, 1,603 behind the 4x4 path's and 6,712 on the free
tree, instead of 11,234 behind one gate (run 10). The clock slew now meets
the kit's limit on clk; skew does not.

==========  ======  ===========  ===========  ==========  ==========
Clock       Corner  Mean (ps)    Max (ps)     Skew (ps)   Slew (ps)
==========  ======  ===========  ===========  ==========  ==========
clk         SS      585.0        648.2        136.1       59.3
clk         FF      350.6        398.6        98.7        59.3
axil_clk    SS      606.8        625.3        27.8        77.7
axil_clk    FF      372.4        389.7        23.1        77.7
isp_clk     SS      155.3        158.6        6.1         26.5
isp_clk     FF      90.6         93.2         4.4         26.5
==========  ======  ===========  ===========  ==========  ==========

The clock arrival at each register, grouped by unit on the global-route
database, shows the cause: the gated branches arrive early. The 4x4 path's
registers average 595 ps and the pre-analysis gates' 611 to 636 ps, against
691 ps on the free tree. Balancing the gates' branches against the free
registers, with buffers ahead of each gate in measured rounds, was tried on
this database: 31 buffers in the first round and 2 in the second brought
every gate within 17 ps of the free registers, and the spread of the
first-level registers to 86 ps. Those steps are now part of the clock-tree
stage (commit after 2cddb7f), and have not run there yet. The free tree
itself spreads over 128 ps (597 to 725 ps), which the next pass must read
further.

The SRAM clock pins were hung on the register tree 40 to 98 ps after their
driving flops, against the specification's 50 ps. axil_clk took 14 buffers
to come within 5.7 ps of clk at SS and 18.2 ps at FF, and its slew of 77.7 ps
misses the kit's 60 ps. Hold repair inserted 21,158 buffers (run 10: 19,181)
and left -104.6 ps, with 9,429 endpoints failing before repair, most of them
scan inputs.

4 Global and detailed routing
=============================

M2 and M3 keep 50% and 35% of their capacity back (run 10's first detailed
pass left most markers on M2). Global routing needed three extra iterations
and left no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2             1108734        573053           51.69%
   M3             1906382        729501           38.27%
   M4             1754884        637574           36.33%
   M5             1813099        190755           10.52%
   M6             1293301        323298           25.00%
   M7             1308373          9447            0.72%
   [INFO GRT-0303] Global routing runtime = 00:04:11

Detailed routing took five iterations after 21 minutes of pin access, at
eight threads and up to 29 GB, and ended with no marker, no unrouted net and
no antenna violation. The first iteration left 50,352 markers (run 10: 63,367),
again mostly end-of-line keep-outs and shorts on M2:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   2588      0    372      0    225
   Metal Spacing      317      0   1120      0   2754      0    355
   Short                0      1   3570    112    700     20    501
   eolKeepOut           0      0  17136      0   1207      0   1059

   iteration   markers   elapsed
   0            50,352   40:03
   1             6,646   39:13
   2             4,520   20:12
   3               143    8:34
   4                 0    0:38
   detail_route: 0 DRC markers, 0 unrouted nets

The routed wire is 1,463 mm (M2 304, M3 442, M4 409, M5 111, M6 192, M7 6) with
2.29 million vias.

.. image:: 12_first_pass_routed.png
   :width: 100%

The picture is the global-route database (logic blue, buffers green, flops
red, macros dark grey).

The routed database was extracted and timed at SS and FF. The worst path is
still the reset port to the bitstream valid, whose bound the run's SDC got
wrong: the ports' delays stand at the mean clock arrival, and the bound
ignored the clock latency at the capture only (673 ps of launch latency
against none). Commit e8bb63f keeps the latency on both ends. After
extraction the clocks read as follows.

.. code-block:: text

   clock      corner endpoints   min (ps)  mean (ps)   max (ps)  skew (ps)  slew (ps)
   clk        ss         83614      501.6      564.5      630.2      128.6       51.7
   clk        ff         83614      297.9      339.1      389.1       91.2       51.7
   axil_clk   ss          1605      582.5      592.1      605.8       23.4       49.8
   isp_clk    ss          1214      146.7      149.9      153.2        6.5       24.7

5 Final database, views and correlation
=======================================

The ECO stage passed the routed database on unchanged, since a first pass
without setup repair misses by far more than an ECO can mend (setup -1,651.9
ps, hold -91.7 ps and 401 slew or capacitance misses on extracted parasitics).
Fill took 1,011,038 filler cells, and the GDS was streamed with the two SRAM
macros as black boxes, since the kit has no layout for them. The hand-off
views were written one corner a session: LEF, Liberty at SS, TT and FF, the
netlist, SPEF at each corner and the SDC of each mode.

The RC correlation compares global-route delay with extracted delay on the
500 worst paths of the final database and meets its target. The stage-margin
check does not, because this pass repairs no setup, so placement is judged
without the tree's skew and the hold buffers, and the margins are left as
they were:

.. code-block:: text

   paths compared                                  500
   mean global-route delay error                 -0.04 %
   mean absolute delay error                      1.85 %
   result                                          met

   stage      WNS (ps)     margin  less margin     routed    error
   place       -1163.2       -4.3      -1158.9    -1651.9   +493.0
   cts         -1821.9      -16.5      -1805.4    -1651.9   -153.5
   grt         -1694.6      -16.2      -1678.4    -1651.9    -26.5
   fit_margins: 2 stages off the routed WNS by more than 25 ps

.. image:: 12_first_pass_final.png
   :width: 100%

The picture is the final database with fill (fillers drawn as logic).

6 Sign-off
==========

``signoff run signoff/ienc.toml`` ran in full on this database (both modes,
SS, TT and FF with extracted parasitics), with the SDC of e8bb63f. When this
record was written it had finished the groups below and was still in its
power, IR, routing, clock and crossing checks, so the run has no verdict.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   FAIL  size         1 of 2 items passed, 92 s
           fail cells: 1.8962e+05 cells (at most 1.5e+05), buffers and ties aside
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   FAIL  structure    4 of 6 items passed
           fail constant_output: s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
           fail unread_input: 28 unread inputs not listed under [[allow]]
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  equiv        6 of 6 items passed, 626 s
   PASS  gatesim      24 of 24 items passed, 1253 s
   OPEN  mutants      1 of 2 items passed (22 of 30 on this older RTL)
   FAIL  drc          2 of 9 items passed, 3307 s
           fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS
           fail rule/V1.M2.EN.2: 53848 of 'enclosure of V1 by M2 on one side : 5nm'
           fail rule/M3.S.6: 3658 of 'Min. corner-to-corner spacing between two M3 : 20nm'
           fail rule/M2.S.6: 514, M4.S.2: 4, M2.S.2: 2, V1.S.3: 17
           note: the deck ran on 168 of the die's 840 windows
   FAIL  lvs          6 of 7 items passed (the same 13 missing wires)
   FAIL  rtl          4 of 6 items passed, 4042 s
           fail registers: 5520 of 26747 registers' next states differ from the RTL
           fail macros: 166 of 1571 macro inputs differ from the RTL

The equivalence of the final netlist with the synthesized one and the
gate-level simulation of both pass. The rtl check left 2,023 RTL registers
and 1,836 netlist registers without a partner, so its differences may come
from registers that synthesis renamed or rebuilt (such as the bank buffers'
hidden select), and were not read further. The DRC markers lie in rules that
the stock flow's blocks keep, and the 13 missing wires point at the project's
GDS streaming, which the next pass must compare with the flow's own. The
structure misses are the interface's unused bits and constant responses,
since listed with their reasons (3b6236f).

The timing groups then ended as follows. Electrical fails on 401 slew pins at
SS (worst 448 ps against 320, in the 8x8 quantizer's products), which the ECO
stage of a first pass leaves, and parasitics and corners pass.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        19 of 36 items passed
     setup/func/SS: -0.98088 ns, u_core_reset_sync.u_stage_2/Q to
       u_mode_decision.u_luma4x4_clock_gate.u_icg/ENA; 9721 of 58049 endpoints miss
     output_setup/func/SS: -1.3566 ns, axil_rst_n to s_axil_bvalid
     hold/func/SS: -0.084929 ns; 698 of 58041 endpoints miss
     setup/func/TT: -0.5309 ns; 1487 endpoints miss
     setup/func/FF: -0.2675 ns; 38 endpoints miss
     hold/func/FF: -0.091716 ns, luma8x8_bottom_row[20] to a neighbour line
       macro's wd_in[20]; 1496 endpoints miss
     output_setup/shift/SS: -3.5689 ns, rst_n to m_bs_tvalid
   PASS  corners      11 of 11 items passed

The worst register paths start at the core reset, which this netlist still
drives from one flop (the per-unit copies came after it). The worst output
paths run from a reset port to a handshake output. In functional mode the
AXI4-Lite outputs carry a 1,040 ps output budget under a 943 ps bound, and in
shift mode every port carries 3 ns, so no length of path meets them: the
combinational reset mask on those outputs and the one-period bound can't
stand together.

7 Not checked
=============

The netlist of this run predates the slice cut, the long ISP frame fix and
the coder, bank-buffer and reset changes that its own paths called for, so
its sign-off can't stand for the design at the head of the repository. Setup
repair was left out on purpose. The stage margins were not refitted.
