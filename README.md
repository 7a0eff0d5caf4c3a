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

![Full design after detailed routing, run 17](runs/17_layout_pass_final.png)

## Status

The block is **not signed off**. The RTL is complete in function and matches
the reference model bit for bit in all twelve testbench runs and in six of the
seven directed runs, and coverage and mutants are part of CI. Past the slice
room a macroblock is now coded from the usual mode decision with its residual,
kept at 64 bits or more by two size bounds (review row 35). The layout figures
below are of run 17, whose RTL (93ea8fe) came before that change; run 17 took
it from synthesis through placement, the clock trees, global routing without
overflow, detailed routing with no marker, fill and GDS, with a bounded setup
repair, and sign-off ran on that database in groups. The design is far larger
and slower than planned: stage 1 holds three parallel datapaths, the netlist
is about four times the planned cell count, and it misses the 943 ps clock by
369 ps routed and hold by up to 67 ps. The clock trees miss their skew and
insertion targets. One stated exception to the latency limit stands as a
listed miss: in a picture without slice room a source slower than one
macroblock every 546 cycles holds a last word until its successor is coded
(1,140 cycles in the directed run slice_pace). The directed run room_pcm
misses once, with a last input beat 483 cycles after its predecessor's behind
a kept I_PCM bank, against 464.

The function figures below come from the RTL of 93a8147 and the bench and
cases of c80acb7, and the layout figures from run 17 (RTL of 93ea8fe, the
constraints of 81dd76f), except where a run names another netlist; later
commits change only documents, open items and run records. Each figure
names the run that made it: *bench* is `signoff run signoff/ienc.toml --only
lock,design,bench,coverage,mutants` on c80acb7 in a clean-clone run of
`bash .ci/run` (39 minutes), *run 17* is the layout pass of 93ea8fe with
bounded setup repair and its sign-off groups (runs/17_layout_pass.rst),
*run 16* the pass of 43a7633 before the slice-room and reset repairs
(runs/16_repair_pass.rst), *run 14* is `bash .ci/run` on a clean clone of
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
| Gate-level simulation | sign-off gatesim passes 24 of 24 on run 17's synthesized and final netlists |
| Constraints, both modes | written; early sign-off passes sdc (24 of 24), constrained (19 of 19) and exceptions (3 of 3) on c80acb7, and sdc (24 of 24), constrained (19 of 19) and exceptions (3 of 3) pass on run 17's final database |
| Flow through placement | runs on the full design, with bounded setup repair at placement: clk -875.4 ps at global placement, -347.8 ps after 582 moves (run 17) |
| Clock trees, global route | run 17: clk skew 144.2 ps and slew 68.6 ps at SS at the tree, 19,428 hold buffers, no routing overflow (26.6% of tracks, M2 51.9%); hold not repaired after the tree (-76.9 ps at global route) |
| Detailed routing, ECO, GDS, views | run 17: detailed routing with no router marker and no unrouted net after seven iterations; the ECO stage passes a database without full repair on unchanged; fill and GDS (SRAMs as black boxes) built; views and RC correlation not run on it (run 12 built them for an older netlist, with 1.85% mean absolute RC error) |
| Own sign-off scripts | reset domains pass 14 of 14 (in CI, c80acb7); four-state simulation from an unknown start passes 11 of 11 on run 17's synthesized netlist and fails three controls on that of 7d13ea4; scan shift passes all 16 chains on run 17's final database; SLVT share 0% (run 08); utilization passes 2 of 2 on run 17 (54.00% at the floorplan, 58.38% final); the clock-tree script passes 12 and lists 12 open items on run 17 (clk skew 143.2 ps and insertion up to 745.5 ps at SS, SRAM offsets 19.1 to 124.0 ps) |
| Full sign-off | `signoff run --only` in groups on run 17's final database (RTL of 93ea8fe): structure, equiv, gatesim (24 of 24), crossings (the core reset now passes; only its pending row was left to remove), placement, macros, grid, power, IR, parasitics, corners, bench and goals (4 of 4, bench and placement run together) pass; size (184,632 cells judged), slack, electrical (23 slew pins and one capacitance pin at SS), drc and rtl (5,418 register next states and 220 macro inputs differ while equiv passes) open; lvs passes 6 of 7 items and is open on the same 20 missing wires (the kit has no LVS deck: the GDS's metal and vias are traced to the cells' pins); clocks passes 20 of 22 items and fails on clk port skew, 60.6 ps at SS and 51.0 ps at TT against 47.15 ps (listed in `signoff/pending`); sdc, constrained and exceptions pass; routing had not ended at this landing. drc: 52,796 V1.M2.EN.2 markers on stacked V1 cuts whose M2 is only the LEF's via pad (the stock gcd block has none), 4,089 corner spacing markers on M2 and M3, 8 M4.S.2 and 10 V1.S.3 markers, and 20 M2 wires whose DEF path ends on a zero extension that the DEF reader draws differently. Running each group with `--record` makes its record check an error where the group gives no figure, and a group without the bench leaves the bench goals unmeasured |

Open items with their figures stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the measured figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Macroblock interval within a frame | at most 512 cycles | 391 | bench, workload |
| Latency, last input beat to last word | at most 1,080 cycles | 945 in workload, 1,019 the worst of the 12 runs (pcm); 944 after a refused pause cut (flat frame 4); 558 when the source idles after a refused beat (pause_refused, 3,926 before the fix); at most 1,029 in the directed pause run; **1,140 missed** in slice_pace, the stated exception: a source slower than one macroblock every 546 cycles in a picture without slice room (listed in `signoff/pending`) | bench; directed |
| 4x4 reconstruction to next prediction | within 24 cycles | 23 | stage 1 bench |
| Stage 1 per macroblock (plan) | 464 cycles | 385-395 I4x4, 455-458 I8x8, 420-462 I_PCM, the same past the slice room; over 464 in one late I_PCM case (open): about 495 by analysis for an I8x8 winner that turns I_PCM with its last 8x8 block, 491 from its last input beat to the next macroblock's in room_pcm. Past the slice room room_pcm takes last beats 429 cycles apart in an I_PCM row (459 at most), and **483 missed** once after a coded macroblock whose predecessor's I_PCM bank stage 2 holds while coding a 5,000-bit macroblock (listed in `signoff/pending`) | stage 1 bench; directed |
| Core clock at SS with OCV | 943 ps, WNS 0 | sign-off setup -368.6 ps at SS on 6,765 of 58,089 endpoints and -0.3 ps at TT on 2, scan_out budget in func mode -50.2 ps on 5 outputs, hold -61.3 ps at SS, -57.1 ps at TT and -67.3 ps at FF; AXI4-Lite readies and valids met (+187 ps); clk WNS -875.4 ps at global placement and -347.8 ps after bounded repair at placement | run 17 |
| Placed cells | about 50,000 | 197,460 placed, 8,571 taps; 220,719 after the tree and global route | run 17 |
| Synthesized cells (locked ceiling) | at most 100,000 | 192,703 with buffers (28,225 flops); the size check judges 184,632 against its bar of 150,000 | run 17 |
| Starting utilization | 54% | 54.00% (55.66% placed, 58.71% after global route) | run 17 |
| Die aspect ratio | 2.18 to 2.22 | 2.2003 (413.5 x 187.9 um); the goals check passes it | run 17 |
| Signal and supply layers | M1 to M7, M8 and M9 supply | held | run 14 |
| Clock skew, insertion, slew | 30 ps, 300 ps, 60 ps | clk 137.1 ps, 612.6 ps mean, 57.9 ps at SS routed and extracted in the flow; axil_clk 26.8 ps, 618.7 ps, 34.4 ps; the project's clock check on the final database: clk skew 143.2 ps and insertion up to 745.5 ps at SS, axil_clk insertion up to 677.0 ps; the sign-off clocks check fails only on clk port skew (60.6 ps at SS against 47.15 ps, 4 of 307 port registers) | run 17 |
| SRAM clock after driving flops | about 50 ps | 38.8 to 103.4 ps at the tree; 19.1 to 124.0 ps at SS on the final database (project clock check) | run 17 |
| Hold buffers (review row 14) | as few as hold needs | 19,428; hold -65.8 ps after repair at the tree and -67.3 ps at FF at sign-off, not repaired after the tree | run 17 |
| Scan chains | 16, balanced, one domain each | 16 chains, one domain each, checked by `scripts/check_floorplan.py` | run 14 |
| SLVT share | at most 32% | 0% (synthesis and repair use LVT only) | run 08 |
| Macroblock size | at most 5,248 bits | held in every model case | conformance |
| Exact frame size, never over | FRAME_WORDS | held in every model and bench frame, and in a guard replay at worst-case sizes | conformance, bench |
| Routing | no overflow, no DRC markers | no overflow at global route (26.6% used, M2 51.9%); no marker after seven detailed-router iterations; the sign-off routing check had not ended at this landing | run 17 |
| IR drop, DRC, LVS, power | 3%, clean | IR drop 0.90% (6.3 mV) and power 117.9 mW (macros 59.0, clock 24.4, leakage 0.29) over the bench's workload window, both passing; DRC 56,903 judged markers in 160 of 798 windows (V1.M2.EN.2 52,796) and 20 wires missing from the GDS; LVS 6 of 7 items, open on the same 20 wires | run 17 |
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
