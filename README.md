# Ranchi-IENC

Ranchi-IENC is an H.264 High 4:2:2 Intra encoder block for a broadcast
camcorder SoC. It codes 10-bit 4:2:2 video of up to 3840x2160 at 60 frames a
second as IDR frames of an exact programmed size (`FRAME_WORDS` 64-bit words),
with CAVLC entropy coding, one macroblock per 512 cycles at 1.06 GHz. Five units
make up the encoder: pre-analysis of the live ISP luma, a rate controller that
predicts the bits of macroblocks still in flight, mode decision over the nine
4x4, nine 8x8 and four chroma modes, a CAVLC coder and a packer that pads each
frame with filler to its exact size. The block is one flat level `ienc` on
ASAP7 with 21 SRAM macros, built by the project's own Yosys and OpenROAD flow.

The specification is [doc/plan.rst](doc/plan.rst) (with the encoding rules in
[doc/encoding.rst](doc/encoding.rst)), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the plan review is in
[doc/design_review.rst](doc/design_review.rst).

![Full design after detailed routing, run 18](runs/18_layout_pass_final.png)

## Status

The block is **not signed off**. The RTL is complete in function and matches
the reference model bit for bit in all twelve testbench runs and in six of the
seven directed runs, and coverage and mutants are part of CI. Past the slice
room a macroblock is coded from the usual mode decision with its residual,
kept at 64 bits or more by two size bounds (review row 35). The current RTL
(93a8147) has been taken from synthesis through placement, the clock trees,
global routing without overflow, detailed routing with no marker, fill and
GDS, with a bounded setup repair, and sign-off has run on that database in
groups (run 18). The design is far larger and slower than planned: stage 1
holds three parallel datapaths, the netlist is about four times the planned
cell count, and the flow's routed timing misses the 943 ps clock by 325 ps
and hold by 48 ps. The clock trees miss their skew and insertion targets. One
stated exception to the latency limit stands as a listed miss: in a picture
without slice room a source slower than one macroblock every 546 cycles holds
a last word until its successor is coded (1,140 cycles in the directed run
slice_pace). The directed run room_pcm misses once, with a last input beat
483 cycles after its predecessor's behind a kept I_PCM bank, against 464.

The function figures below come from the RTL of 93a8147 and the bench and
cases of c80acb7, and the layout figures from run 18 (the same RTL, the
constraints of 81dd76f), except where a run names another netlist; later
commits change only documents, open items and run records. Each figure
names the run that made it: *bench* is `signoff run signoff/ienc.toml --only
lock,design,bench,coverage,mutants` on c80acb7 in a clean-clone run of
`bash .ci/run` (39 minutes), *run 18* is the layout pass of 93a8147 with
bounded setup repair and its sign-off groups (runs/18_layout_pass.rst),
*run 17* the pass of 93ea8fe before the coding change past the slice room
(runs/17_layout_pass.rst), *run 16* the pass of 43a7633 that first used
bounded repair (runs/16_repair_pass.rst), *run 14* is `bash .ci/run` on a clean clone of
6f6984b (runs/14_landing_ci.rst), *run 12* is the first pass through routing
on the netlist of 005f88d (runs/12_first_pass_routed.rst), *early* is
`signoff run --early` on the placed database of the CI run of c80acb7,
*conformance* is `tests/conformance/run_conformance.py`, *directed* is `make
directed`, and *stage 1 bench* is `tests/unit/stage1/run.sh`.

| Item | State |
|---|---|
| Specification, interface, review table | written; review rows 1 to 35 (17 to 19 and 26 to 35 found in this work, 20 to 25 by a second review), 30 closed by their runs and 5 open (5, 14, 15, 19, and 35 for its I_PCM pace) |
| Reference model and decoder conformance | in CI: 31 of 32 cases (30 model cases, a two-frame sequence and the guard replay of 193 frames) pass, among them the three rows past the slice room (row 35); 150 Mbit/s open (row 17) |
| RTL, all units at full size | function complete; stage 1 within its cycle budget in the unit benches except one late I_PCM decision, far over its area |
| Testbench | 12 of 12 runs pass, the flat run ending with a 48x31 picture of 1,440 slices (row 17); directed pause, long ISP frame, slice budget, slice pace, refused-beat pause and room_residual runs pass (rows 25, 26, 31 to 33 and 35); room_pcm fails on one gap of 483 cycles between last beats, against 464 (row 35) |
| Coverage | in CI: 97.9% of lines and 96.5% of branches (90% needed), c80acb7 |
| Mutants | in CI: 23 of 30 of the all draw caught (85% needed, open), 18 of 20 of the control draw (70% needed) on c80acb7 |
| Gate-level simulation | sign-off gatesim passes 24 of 24 on run 18's synthesized and final netlists |
| Constraints, both modes | written; early sign-off passes sdc (24 of 24), constrained (19 of 19) and exceptions (3 of 3) on c80acb7, and they pass with the same counts on run 18's final database |
| Flow through placement | runs on the full design, with bounded setup repair at placement: clk -762.5 ps at global placement, -272.0 ps after 810 moves (run 18) |
| Clock trees, global route | run 18: clk skew 130.9 ps and slew 49.4 ps at SS at the tree, 21,031 hold buffers, no routing overflow (25.9% of tracks, M2 50.5%); hold not repaired after the tree (-53.6 ps at global route) |
| Detailed routing, ECO, GDS, views | run 18: detailed routing with no router marker and no unrouted net after eight iterations; the ECO stage passes the database without full repair on unchanged; fill and GDS (SRAMs as black boxes) built; views and RC correlation not run on it (run 12 built them for an older netlist, with 1.85% mean absolute RC error) |
| Own sign-off scripts | reset domains pass 14 of 14 (in CI, c80acb7); four-state simulation from an unknown start passes 11 of 11 on run 18's synthesized netlist and fails three controls on that of 7d13ea4; scan shift passes all 16 chains on run 18's final database; SLVT share 0% (run 08); utilization passes 2 of 2 on run 18 (54.00% at the floorplan, 58.50% final); the clock-tree script passes 11 and lists 13 open items on run 18 (clk skew 133.4 ps and insertion up to 758.2 ps at SS, axil_clk skew 36.9 ps at SS, SRAM offsets 22.3 to 123.9 ps) |
| Full sign-off | `signoff run --only` in groups on run 18's final database (RTL of 93a8147): structure (7 of 7), equiv (6 of 6), gatesim (24 of 24), crossings (5 of 5), placement, macros, grid, power, IR, bench and goals (17 and 4 of 4, run with placement) pass; sdc (24 of 24), constrained (19 of 19), exceptions (3 of 3), corners (11 of 11) and parasitics (3 of 3) pass; size (185,469 cells judged), slack, electrical (17 slew pins at SS, 4 at TT and FF), drc and rtl (4,757 register next states and 166 macro inputs differ while equiv passes) open; lvs passes 6 of 7 items and is open on the same 18 missing wires (the kit has no LVS deck: the GDS's metal and vias are traced to the cells' pins). drc: 55,961 V1.M2.EN.2 markers on stacked V1 cuts whose M2 is only the LEF's via pad (the stock gcd block has none), 4,293 corner spacing markers on M2 and M3, 8 M4.S.2, 18 V1.S.3 and 2 M2.S.2 markers, and 18 M2 wires whose DEF path ends on a zero extension that the DEF reader draws differently. The timing group was killed once by the kernel for memory beside the other groups and ran again once drc had ended; the routing check had not ended at this landing. The clocks check passes all 22 items and failed only on the pending row for clk port skew (run 17), now removed. Running each group with `--record` makes its record check an error where the group gives no figure |

Open items with their figures stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the measured figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Macroblock interval within a frame | at most 512 cycles | 391 | bench, workload |
| Latency, last input beat to last word | at most 1,080 cycles | 945 in workload, 1,019 the worst of the 12 runs (pcm); 944 after a refused pause cut (flat frame 4); 558 when the source idles after a refused beat (pause_refused, 3,926 before the fix); at most 1,029 in the directed pause run; **1,140 missed** in slice_pace, the stated exception: a source slower than one macroblock every 546 cycles in a picture without slice room (listed in `signoff/pending`) | bench; directed |
| 4x4 reconstruction to next prediction | within 24 cycles | 23 | stage 1 bench |
| Stage 1 per macroblock (plan) | 464 cycles | 385-395 I4x4, 455-458 I8x8, 420-462 I_PCM, the same past the slice room; over 464 in one late I_PCM case (open): about 495 by analysis for an I8x8 winner that turns I_PCM with its last 8x8 block, 491 from its last input beat to the next macroblock's in room_pcm. Past the slice room room_pcm takes last beats 429 cycles apart in an I_PCM row (459 at most), and **483 missed** once after a coded macroblock whose predecessor's I_PCM bank stage 2 holds while coding a 5,000-bit macroblock (listed in `signoff/pending`) | stage 1 bench; directed |
| Core clock at SS with OCV | 943 ps, WNS 0 | sign-off setup -325.4 ps at SS on 6,943 of 58,185 endpoints, TT and FF met, scan_out budget in func mode -14.1 ps on 4 outputs, hold -42.4 ps at SS, -45.5 ps at TT and -47.9 ps at FF; AXI4-Lite outputs met; clk WNS -762.5 ps at global placement and -272.0 ps after bounded repair at placement | run 18 |
| Placed cells | about 50,000 | 198,346 placed, 8,651 taps; 223,092 in the final database | run 18 |
| Synthesized cells (locked ceiling) | at most 100,000 | 193,526 with buffers (28,273 flops); the size check judges 185,469 against its bar of 150,000 | run 18 |
| Starting utilization | 54% | 54.00% (55.66% placed, 58.84% final) | run 18 |
| Die aspect ratio | 2.18 to 2.22 | 2.2000 (418.2 x 190.1 um); the goals check passes it | run 18 |
| Signal and supply layers | M1 to M7, M8 and M9 supply | held | run 14 |
| Clock skew, insertion, slew | 30 ps, 300 ps, 60 ps | clk 124.5 ps, 616.3 ps mean, 38.9 ps at SS routed and extracted in the flow; axil_clk 35.2 ps, 626.0 ps, 27.7 ps; the project's clock check on the final database: clk skew 133.4 ps and insertion up to 758.2 ps at SS, axil_clk skew 36.9 ps and insertion up to 680.1 ps; the sign-off clocks check passes its 22 items, clk port skew included, and failed only on its pending row for port skew, now removed | run 18 |
| SRAM clock after driving flops | about 50 ps | 40.1 to 122.2 ps at the tree; 22.3 to 123.9 ps at SS on the final database (project clock check) | run 18 |
| Hold buffers (review row 14) | as few as hold needs | 21,031; hold -52.6 ps after repair at the tree and -47.9 ps routed in the flow, not repaired after the tree | run 18 |
| Scan chains | 16, balanced, one domain each | 16 chains, one domain each, checked by `scripts/check_floorplan.py` | run 14 |
| SLVT share | at most 32% | 0% (synthesis and repair use LVT only) | run 08 |
| Macroblock size | at most 5,248 bits | held in every model case | conformance |
| Exact frame size, never over | FRAME_WORDS | held in every model and bench frame, and in a guard replay at worst-case sizes | conformance, bench |
| Routing | no overflow, no DRC markers | no overflow at global route (25.9% used, M2 50.5%); no marker after eight detailed-router iterations; the sign-off routing check had not ended at this landing | run 18 |
| IR drop, DRC, LVS, power | 3%, clean | IR drop 1.22% (8.5 mV) and power 117.9 mW (macros 59.0, clock 24.2, leakage 0.30) over the bench's workload window, both passing; DRC 60,282 judged markers in 168 of 840 windows (V1.M2.EN.2 55,961) and 18 wires missing from the GDS; LVS 6 of 7 items, open on the same 18 wires | run 18 |
| Layer RC against extraction | mean within 5% | -0.04% mean, 1.85% mean absolute on the 500 worst paths | run 12 |
| Stage margins against routed WNS | within 25 ps | placement +493 ps, tree -154 ps, global route -27 ps off on a pass without setup repair (not refitted) | run 12 |

The design is flat, so no flat-timing script across levels is needed.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, Python 3 with
NumPy, and ffmpeg (Debian package) for the decoder check. `.ci/run` installs
ffmpeg and the Python packages.

## Use

The test command is

    make ci

It runs `signoff run signoff/ienc.toml --only lock,design,bench,coverage,mutants`, the
reset-domain check (`scripts/check_reset_domains.py`), the model's decoder
conformance check (`tests/conformance/run_conformance.py`), and the
flow through global placement with the floorplan and scan check
(`scripts/check_floorplan.py`) and `signoff run --early` on the placed
database. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `gplace`, `place` | one flow stage each, from its checkpoint under `build/flow/` |
| `make cts`, `route`, `finish`, `eco`, `views` | the back half of the flow and the hand-off views |
| `make checks` | the project's own scripts: reset domains, scan shift, four-state simulation, SLVT share, clock trees, utilization |
| `make directed` | directed top-level runs outside the sign-off list (source pause, long ISP frame, budget, pace, coding quality and I_PCM pace past the slice room, pause after a refused beat) |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/ienc.toml` and the own scripts |

The flow takes these settings from the environment or make's command line.

| Setting | Values |
|---|---|
| `FLOW_THREADS` | threads of every OpenROAD stage (8); results repeat at a fixed count |
| `FLOW_SETUP_REPAIR` | 1 full setup repair (default), 2 the worst path alone for a fixed number of moves at placement and global route (run 16), 0 none |
| `FLOW_TIMING_DRIVEN` | 1 timing-driven global placement (default), 0 wirelength-driven (CI) |
| `FLOW_ROUTE_ITERATIONS`, `FLOW_ROUTE_MARKERS` | detailed-router iterations (64), and 1 to keep a capped first pass's markers |

`build/` holds every generated file and is not version-controlled.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the 128x64 SRAM model |
| `model/` | bit-exact Python reference model |
| `tests/` | vector generator and vectors (`cases/`), decoder conformance, unit benches, scan and four-state simulations |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own |
| `flow/`, `scripts/`, `mk/` | the implementation flow and the own sign-off scripts |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | run table, run records and layout pictures |
| `doc/` | specification, interface and review table |
