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

![Full design after global routing, run 10](runs/10_first_pass_full_design.png)

## Status

The block is **not signed off**. The RTL is complete in function and matches
the reference model bit for bit in all twelve testbench runs, and mutants have
joined CI. The full-size design synthesizes with its 21 SRAMs, passes the
floorplan and scan checks and the early sign-off run at global placement, and
a first pass of an earlier netlist has gone through the clock trees and global
routing (run 10). It is still far larger and slower than planned: stage 1 holds
three parallel datapaths, the netlist is about four times the planned cell
count, and it misses the 943 ps clock by about 1 ns before timing repair.
Detailed routing, extraction and full sign-off have not completed on the
design.

The figures below come from commit e7bd454, and the early sign-off run from
ebb0c80, which changes only two groups of SDC bounds; later commits change
documents only. Each names the run that made it: *bench* is `signoff
run signoff/ienc.toml --only lock,design,bench,mutants` on that commit, *run 11*
is `bash .ci/run` on a clean clone of it (runs/11_landing_ci.rst), *run 10*
is the first pass through the tree and global routing on the netlist of
82a8b09, *conformance* is `tests/conformance/run_conformance.py`, and *stage 1
bench* is `tests/unit/stage1/run.sh`.

| Item | State |
|---|---|
| Specification, interface, review table | written; review rows 1 to 25 (17 to 19 found in this work, 20 to 25 by a second review), 18 closed by their runs and 7 open |
| Reference model and decoder conformance | in CI: 24 of 25 cases decode to the model's reconstruction; 150 Mbit/s open (row 17) |
| RTL, all units at full size | function complete; stage 1 within its cycle budget in the unit benches, over its area |
| Testbench | 12 of 12 runs pass; the directed source-pause run outside them fails (row 25) |
| Mutants | in CI: 22 of 30 of the all draw caught (85% needed, open), 17 of 20 of the control draw (70% needed) |
| Coverage, gate-level simulation | not run |
| Constraints, both modes | written; early sign-off passes sdc, constrained and exceptions (run 11) |
| Flow through placement | runs on the full design without timing repair (run 11) |
| Clock trees, global route | first pass on the netlist of 82a8b09 without setup repair (run 10): clk skew 125 ps and insertion 608 ps at SS, no routing overflow |
| Detailed routing, ECO, GDS, views | scripts run end to end on a trial netlist only (runs 04 to 06); on the full design the router was stopped in its second pass (run 10) |
| Own sign-off scripts | reset domains pass 12 of 12 (in CI); scan shift passed all 16 chains on 82a8b09 (run 09); SLVT share 0% (run 08); the four-state netlist simulation did not finish in 45 minutes |
| Full sign-off (`make signoff`) | not run |

Open items with their figures stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the measured figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Macroblock interval within a frame | at most 512 cycles | 391 | bench, workload |
| Latency, last input beat to last word | at most 1,080 cycles | 945 (worst of 12 runs); 1,128 to 2,496 when the source pauses 700 to 2,000 cycles (open) | bench; `make directed` |
| 4x4 reconstruction to next prediction | within 24 cycles | 23 | stage 1 bench |
| Stage 1 per macroblock (plan) | 464 cycles | 385-395 I4x4, 455-458 I8x8, 420-462 I_PCM; about 495 by analysis for an I8x8 winner that turns I_PCM late (open) | stage 1 bench |
| Core clock at SS with OCV | 943 ps, WNS 0 | WNS -994 ps on clk (9,190 endpoints), placed without timing repair | run 11 |
| Placed cells | about 50,000 | 201,806 placed, 8,651 taps | run 11 |
| Synthesized cells (sign-off ceiling on logic cells) | at most 150,000 | 197,112 with buffers (28,186 flops); the size check has not run | run 11 |
| Starting utilization | 54% | 54.00% | run 11 |
| Die aspect ratio | 2.18 to 2.22 | 2.2000 (418.2 x 190.1 um) | run 11 |
| Signal and supply layers | M1 to M7, M8 and M9 supply | held | run 11 |
| Clock skew, insertion, slew | 30 ps, 300 ps, 60 ps | clk 125 ps, 608 ps, 92 ps at SS; axil_clk within 8 ps of clk | run 10 (netlist of 82a8b09) |
| Scan chains | 16, balanced, one domain each | 16 chains, one domain each, checked by `scripts/check_floorplan.py` | run 11 |
| SLVT share | at most 32% | 0% (synthesis and repair use LVT only) | run 08 |
| Macroblock size | at most 5,248 bits | held in every model case | conformance |
| Exact frame size, never over | FRAME_WORDS | held in every model and bench frame, and in a guard replay at worst-case sizes | conformance, bench |
| Hold at FF, IR drop, DRC, LVS | clean, 3% | not run on the design; hold -92 ps at global route after 19,181 hold buffers | run 10 |
| Layer RC against extraction | mean within 5% | 1.37% on a trial netlist only | run 06 |
| Stage margins against routed WNS | within 25 ps | 7.6 ps on a trial netlist only | run 06 |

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

It runs `signoff run signoff/ienc.toml --only lock,design,bench,mutants`, the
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
| `make directed` | directed top-level runs outside the sign-off list (the source-pause case, open) |
| `make signoff` | every stage from a clean checkout, then `signoff run signoff/ienc.toml` and the own scripts |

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
