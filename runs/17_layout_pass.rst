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

Sign-off ran on the final database in groups side by side, each with
``signoff run signoff/ienc.toml --record --only`` and its own folder, on
the checkout of 92d351d (the bench of a388963). The function checks ran in
CI on a388963 (bench 17 of 17, coverage 97.9% and 96.4%, mutants 23 of 30
open, control draw 18 of 20).

===========================================  ================================
Check                                        Result
===========================================  ================================
structure                                    pass, 7 of 7
equiv                                        pass, 6 of 6
crossings                                    core reset passes; fails only
                                             on its pending row, now removed
placement, macros, grid                      pass, 4, 11 and 7 items
parasitics, corners                          pass, 3 and 11 items
bench, goals                                 pass, 17 and 4 items (run
                                             together with placement)
size                                         open, 184,632 cells judged
slack                                        open, setup -368.6 ps at SS
electrical                                   open, 23 slew pins at SS
drc                                          open, 56,903 markers, 20 wires
rtl                                          open, 5,418 registers differ
power, ir                                    pass, 117.9 mW (macros 59.0),
                                             drop 0.90% (6.3 mV)
lvs                                          open, 6 of 7, the 20 wires
clocks                                       fail, port skew 60.6 ps at SS
gatesim                                      pass, 24 of 24
sdc, constrained, exceptions                 pass, 24, 19 and 3 items
routing                                      not ended at this record
===========================================  ================================

Slack fails these groups; the five AXI4-Lite ready and valid outputs that
missed by 68 ps in run 16 now meet their budget (+187 ps at SS):

.. code-block:: text

   fail setup/func/SS: -0.36861 ns, u_mode_decision.u_luma8x8_path.block[1]
        to u_mode_decision.u_luma8x8_path.u_filter.top_stage[98]/D;
        6765 of 58089 endpoints miss, by 816.1 ns in all
   fail output_setup/func/SS: -0.05018 ns, u_coeff_banks.bank_read_data[66]
        to scan_out[12]; 5 of 122 endpoints miss
   fail setup/func/TT: -0.000338 ns; 2 of 58089 endpoints miss
   fail hold/func/SS: -0.061302 ns, u_mode_decision.u_luma8x8_path.older[0][949]
        to u_front.u_maps.macro_read_data[45]/SI; 242 of 58084 endpoints miss
   fail hold/func/TT: -0.057114 ns; 640 of 58084 endpoints miss
   fail hold/func/FF: -0.067308 ns, u_mode_decision.total_coeff[10][2]
        to u_mode_decision.u_context_line.u_macro/wd_in[18]; 1085 miss
   (shift mode: the same hold figures; no setup miss)

The crossings check now passes the core reset, whose first stage feeds one
second stage ahead of the six copies:

.. code-block:: text

   fail pending/reset/rst_n: nothing fails under the pending row
        ienc:crossings:reset/rst_n: remove the row

The drc deck judged 52,796 V1.M2.EN.2, 3,617 M3.S.6, 472 M2.S.6, 10 V1.S.3
and 8 M4.S.2 markers in 160 of 798 windows (92,721 more lie in 17 rules that
stock blocks break too), and found 20 database wires missing from the GDS,
all on M2, of the zero-extension kind described in run 16. The rtl check
found 5,418 of 26,892 registers' next states and 220 of 1,571 macro inputs
different from the RTL, while equiv passes.

Each group ran with ``--record``, so a group that gives no figure of its
own ends its record check in an error, and the project group without
placement could not measure the die's ratio for goals; bench, placement and
goals run together pass 17, 4 and 4 items. The lvs check was killed twice
by the kernel for lack of memory beside the other groups (11 GB at nine
minutes) and passed 6 of 7 items when started again once drc and timing
had ended; it fails only on the same 20 missing wires as drc. The clocks
check fails on port skew alone: four clk port registers arrive up to
60.6 ps from the mean at SS (two at TT, 51.0 ps) against 47.15 ps.

The figures of the groups that gave them stand in runs/signoff.csv, which
``signoff run --record`` writes.

4 Not checked at this point
===========================

Hold was not repaired after the tree, the clock trees miss their skew and
insertion targets (137.1 ps and 612.6 ps mean for clk, routed), and bounded
repair works on the worst clk endpoint only. The views, the RC correlation,
and the stage margins were not run on this database. The project's
scan-shift script passes all 16 chains on it, its utilization script
passes (58.38% final), and
its clock script lists clk skew 143.2 ps and insertion up to 745.5 ps at SS,
and SRAM clocks 19.1 to 124.0 ps after their driving flops.
