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

![Full design after global routing, run 16](runs/16_repair_pass_grt.png)

## Status

The block is **not signed off**. The RTL is complete in function and matches
the reference model bit for bit in all twelve testbench runs and in the three
directed runs, and coverage and mutants are part of CI. The full-size design
synthesizes with its 21 SRAMs and passes the floorplan and scan checks and
the early sign-off run at global placement. The current RTL has been taken
through placement, the clock trees, global routing without overflow and
detailed routing with no marker, with a bounded setup repair (run 16). The
design is far larger and slower than planned: stage 1 holds three parallel
datapaths, the netlist is about four times the planned cell count, and it
misses the 943 ps clock by about 330 ps routed. The clock trees miss their skew and slew targets.

The figures below come from commit 43a7633 (RTL) and 81dd76f (constraints),
except where a run names another netlist; later commits change only
documents and run records. Each figure names the run that made it:
*bench* is `signoff run signoff/ienc.toml --only
lock,design,bench,coverage,mutants` on 81dd76f in a clean-clone run of
`bash .ci/run`, *run 16* is the layout pass of 43a7633 with bounded setup
repair (runs/16_repair_pass.rst), *run 14* is `bash .ci/run` on a clean
clone of 6f6984b (runs/14_landing_ci.rst), *run 12* is the first pass through
routing on the netlist of 005f88d, which predates the coder, bank, reset,
slice-cut and function repairs (runs/12_first_pass_routed.rst), *early* is
`signoff run --early` on the placed database of 43a7633 with the constraints
of 81dd76f, *conformance* is `tests/conformance/run_conformance.py`,
*directed* is `make directed`, and *stage 1 bench* is
`tests/unit/stage1/run.sh`.

| Item | State |
|---|---|
| Specification, interface, review table | written; review rows 1 to 30 (17 to 19 and 26 to 30 found in this work, 20 to 25 by a second review), 25 closed by their runs and 5 open (5, 11, 14, 15, 19) |
| Reference model and decoder conformance | in CI: 27 of 28 cases decode to the model's reconstruction; 150 Mbit/s open (row 17) |
| RTL, all units at full size | function complete; stage 1 within its cycle budget in the unit benches except two late I_PCM decisions, far over its area |
| Testbench | 12 of 12 runs pass; directed pause, long ISP frame and slice limit runs pass (rows 17, 25 and 26) |
| Coverage | in CI: 97.9% of lines and 96.4% of branches (90% needed) |
| Mutants | in CI: 23 of 30 of the all draw caught (85% needed, open), 18 of 20 of the control draw (70% needed) |
| Gate-level simulation | sign-off gatesim passes 24 of 24 on run 16's final netlist |
| Constraints, both modes | written; early sign-off passes sdc (24 of 24), constrained (19 of 19) and exceptions (3 of 3) |
| Flow through placement | runs on the full design, with bounded setup repair at placement (run 16) |
| Clock trees, global route | run 16: clk skew 118.0 ps and slew 79.9 ps at SS at the tree, 19,666 hold buffers, no routing overflow; hold not repaired after the tree (-63.7 ps at global route) |
| Detailed routing, ECO, GDS, views | run 16: detailed routing with no router marker and no unrouted net; the ECO stage passes a database without full repair on unchanged; fill and GDS (SRAMs as black boxes) built; views and RC correlation not run on it (run 12 built them for the older netlist, with 1.85% mean absolute RC error) |
| Own sign-off scripts | reset domains pass 12 of 12 (in CI); four-state simulation from an unknown start passes 11 of 11 on the netlist of 43a7633 (run 16's synthesis) and fails three controls on that of 7d13ea4; scan shift passed all 16 chains on 82a8b09 (run 09); SLVT share 0% (run 08) |
| Full sign-off | `signoff run --only` in groups on run 16's database (netlist of 43a7633): structure, equiv, gatesim (24 of 24), power, IR, grid, placement, macros, parasitics and corners pass; size, slack (setup -328.5 ps at SS, hold -57 ps at SS and -52 ps at FF), electrical (100 slew pins), drc and rtl (4,781 register next states differ while equiv and gatesim pass) open; crossings fails on the core reset synchronizer's six second-stage copies (the ISP FIFO crossings are listed and pass); lvs, clocks, routing, sdc, constrained, exceptions and the project checks had not ended at this landing. drc: 53,060 V1.M2.EN.2 markers on stacked V1 cuts whose M2 is only the LEF's via pad (the stock gcd block has none), 4,148 corner spacing markers on M2 to M4, and 12 M2 wires whose DEF path ends on a zero extension that the DEF reader draws differently |

Open items with their figures stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the measured figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Macroblock interval within a frame | at most 512 cycles | 391 | bench, workload |
| Latency, last input beat to last word | at most 1,080 cycles | 945 (worst of 12 runs); 948 after a refused pause cut (flat frame 4, 6,534 before the fix); 562 to 566 when the source pauses 560 to 2,000 cycles; at most 1,080 by worst-case steps for a gap of 546 cycles, the longest that is not cut | bench; directed |
| 4x4 reconstruction to next prediction | within 24 cycles | 23 | stage 1 bench |
| Stage 1 per macroblock (plan) | 464 cycles | 385-395 I4x4, 455-458 I8x8, 420-462 I_PCM; over 464 in two late I_PCM cases (open): about 495 by analysis for an I8x8 winner that turns I_PCM late, and 487 to 494 for a macroblock under 64 bits coded as I_PCM once a picture has no slice room | stage 1 bench |
| Core clock at SS with OCV | 943 ps, WNS 0 | sign-off setup -328.5 ps at SS on 7,330 of 58,088 endpoints, m_bs_tvalid output budget -52 ps, hold -57 ps at SS and -52 ps at FF (run 16); clk WNS -715.8 ps at global placement and -247.6 ps after bounded repair at placement (run 16) | run 16 |
| Placed cells | about 50,000 | 197,558 placed, 8,571 taps; 221,139 after the tree and global route | run 16 |
| Synthesized cells (locked ceiling) | at most 100,000 | 192,855 with buffers (28,224 flops); the size check has not run on it | run 16 |
| Starting utilization | 54% | 54.00% (55.63% placed, 58.72% after global route) | run 16 |
| Die aspect ratio | 2.18 to 2.22 | 2.2000 (413.4 x 187.9 um) | run 14 |
| Signal and supply layers | M1 to M7, M8 and M9 supply | held | run 14 |
| Clock skew, insertion, slew | 30 ps, 300 ps, 60 ps | clk 115.2 ps, 571.5 ps mean, 70.3 ps at SS routed and extracted; axil_clk 36.6 ps, 572.0 ps, 107.7 ps (run 16) | run 16 |
| SRAM clock after driving flops | about 50 ps | 38.6 to 74.9 ps at the tree | run 16 |
| Hold buffers (review row 13) | as few as hold needs | 19,666; hold -49.3 ps at the tree and -56.9 ps routed and extracted, not repaired after the tree (run 16) | run 16 |
| Scan chains | 16, balanced, one domain each | 16 chains, one domain each, checked by `scripts/check_floorplan.py` | run 14 |
| SLVT share | at most 32% | 0% (synthesis and repair use LVT only) | run 08 |
| Macroblock size | at most 5,248 bits | held in every model case | conformance |
| Exact frame size, never over | FRAME_WORDS | held in every model and bench frame, and in a guard replay at worst-case sizes | conformance, bench |
| Routing | no overflow, no DRC markers | no overflow at global route (26.9% used, M2 52%); no marker after five detailed-router iterations | run 16 |
| IR drop, DRC, LVS, power | 3%, clean | IR drop 1.18% (8.2 mV) and power 117.6 mW (macros 59.0, clock 24.0, leakage 0.29) over the bench's workload window, both passing; DRC 57,208 judged markers in 160 of 798 windows (V1.M2.EN.2 53,060) and 12 wires missing from the GDS; LVS had not ended at this landing | run 16 |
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
| `make directed` | directed top-level runs outside the sign-off list (source pause, long ISP frame, budget and pace past the slice room, pause after a refused beat) |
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
