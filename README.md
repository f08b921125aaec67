# Nordend-SR

Nordend-SR is the example-based 2x luma super-resolution engine of an 8K TV picture processor. Each of its two copies doubles one vertical strip of 4K luma in both directions. For every output pixel it builds a 3x3 query patch from a polyphase upscale, finds the closest low-pass patch among 15 nearby source positions by the sum of absolute differences, and adds that position's high-frequency residual, scaled by a tanh-shaped edge gain and clamped to the four nearest source pixels. The block is `nordend_sr`, built in ASAP7 at 1.0625 GHz on a restricted cell list, with eight `fakeram_256x128` line stores.

![Routed layout](doc/layout.png)

**Status: `SIGNOFF PASS` on the fourth sign-off layout, from `make signoff` in a fresh clone.** The RTL is frozen at `7a8f163`. Since `0d0e33c` synthesis maps memories to registers before its coarse passes and gives 48,714 standard cells of 6,771 um2, and the outline derived from that area is a die of 196.56 x 151.20 um (29,720 um2, aspect 1.30), as `doc/specification.rst` sets out. The full-size layout is routed, repaired by the hold ECO stage, filled and streamed to GDS, and the hand-off views are built from it. `make signoff SIGNOFF_ARGS=--record THREADS=8` in a fresh clone built it in 8,205 s and passed every own check and the sign-off command, which ended in `SIGNOFF PASS` with 29 checks passed in both modes at SS, TT and FF (`runs/11_fourth_signoff.rst`). The locked limits are not beside a clone, so its `lock` item was not applicable; `signoff lock` passes in the repository. Nothing stands in `signoff/pending`. The open items below are weaknesses that no check fails on.

## Targets and results

Figures come from the sign-off run `runs/11_fourth_signoff.rst` (sign-off 4) on the layout of RTL `7a8f163` and flow `bf227d2` unless the run column names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | setup slack >= 0 at 941.176 ps | +10.2 ps | sign-off 4 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +2.27 ps at FF, +9.5 ps at TT, +20.3 ps at SS | sign-off 4 |
| Register clock | 531.25 MHz, synchronous divide-by-two | tree 35.2 ps later than `core_clk` at FF with placement parasitics, 51.6 ps on the final layout (114.4 ps at SS) | `make clock-report`, sign-off 4 |
| Line store clock tap | at least 65 ps early at FF | 71.2 ps at FF, 136.6 ps at SS on the final layout (estimate) | `make clock-report`, sign-off 4 |
| Port register skew | within sign-off's window | at most 17.6 ps on `core_clk` (window 47.1) and 7.3 ps on `reg_clk` (window 94.1), any corner | sign-off 4 |
| Modes | `func` and 100 MHz `shift` | both timed at SS, TT and FF; `sdc`, `constrained`, `exceptions` pass | sign-off 4 |
| Throughput | at most 4,024 cycles per output line | 3,888 (`bench_line_cycles`) | sign-off 4 |
| Latency, window column to pixel 2x+1 | at most 15 cycles | 13 on every odd pixel | `make latency`, sign-off 4 |
| Cells outside the approved list | 0 at every stage | 0 at synthesis, placement, tree, routing, ECO and final | `make signoff` cell lists, sign-off 4 |
| SLVT share | at most 32% | 2.7% of logic instances at most, any stage | `make signoff` cell lists, sign-off 4 |
| Static IR drop, bump model, 3 mW per macro | at most 2% per rail | VDD 1.35%, VSS 1.65% | sign-off 4 |
| Power | | 76.5 mW on the workload at TT (estimate, typical macro view) | sign-off 4 |
| DRC and LVS | no marker beyond a stock block's | 0 judged DRC markers, LVS passes | sign-off 4 |
| Starting utilization | 53% | logic band 53.5% at placement, 55.9% at the final stage (the check allows 60.9%) | `make check-floorplan`, sign-off 4 |
| Outline | about 1.3 to 1 | 196.56 x 151.20 um die, 29,720 um2 (1.30) | `doc/specification.rst`, RTL freeze |
| Size | about 48,000 instances | 48,714 standard cells at synthesis, 59,832 routed (1,131 hold buffers) | sign-off 4 |
| Scan | full scan, 8 chains, 0 to 6 within 1% | 1,095 to 1,096 flops on 0 to 6, 419 on chain 7, every chain shifts on the final database | `make scan-shift`, sign-off 4 |
| Reset | no control output unknown after reset | 0 unknown | `make reset-xcheck`, sign-off 4 |
| Bench quality | 85% of 30 mutants, 70% of 20 control mutants, 90% coverage | 29/30 and 20/20; 99.1% of lines, 98.9% of branches | sign-off 4 |
| RTL matches netlist | proof complete | sign-off's `rtl` check passes, but not as a full proof: 273 of 25,606 compare points rest on 20,000 random cycles, and scan mode is not compared (its notes) | sign-off 4 |

The line stores have only a typical timing view, so every figure on their paths is an estimate.

## Using the repository

You need the tools of the `chip` machine image: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its gate and scan stitching, then on the stitched database `signoff run --early`, the floorplan and scan check (all but the keep-out cell rule, which needs legal placement) and the scan shift simulation, and the reset X-state and latency checks |
| `make synth` | restricted cell view and synthesis into `build/nordend_sr/1_synth.v` |
| `make place` | floorplan, power grid, scan, placement and repair |
| `make final` | clock trees, routing, the hold ECO, fill, final database and GDS (`build/nordend_sr/6_final.gds`) |
| `make handoff` | GDS, abstract LEF, timing models at SS, TT and FF, netlists, SPEF and mode SDCs in `build/nordend_sr/handoff/`, each read back and checked |
| `make signoff` | everything above from the committed files, then the cell lists of every stage, the floorplan rules, scan shift, reset X-state, latency, the feed point comparison, the clock report, the scan enable report and `signoff run` in both modes at every corner |
| `make clock-report` | insertion delays, the `reg_clk` offset, the line store lead, skew and the hold buffer count on the final layout with its parasitics, at SS and FF, into `build/nordend_sr/reports/6_clocks.rpt` |
| `make scan-enable-report` | the least setup and hold slack of the paths from `scan_en` in `shift` on the final layout, at SS and FF, into `build/nordend_sr/reports/6_scan_enable.rpt` |
| `make prove-mutants` | k-induction proofs that surviving mutants 22 and 23 cannot change an output, each followed by a patch that must give a counterexample (outside CI) |
| `make picture` | `doc/layout.png` from the final database |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains and layers |

`build/` holds every result and is never committed. The stages rebuild when the content of their inputs changes. The thread count is one of the stages' settings from the supply grid on, so that a layout is only ever built at one count; any later target on a build folder, `make picture` included, must be given the `THREADS` that built it, or it rebuilds the layout from the grid on.

## Documents

- `doc/specification.rst`: the block, its arithmetic, pipeline, clocks, resets and budgets.
- `doc/interface.rst`: ports and registers, with the outcome wherever requests meet.
- `doc/integration.rst`: what the SoC must provide.
- `doc/design_review.rst`: the review of the plan and the test that covers each finding.
- `runs/runs.rst`: every run with its figures, and a record of each run that decided something. `runs/signoff.csv` holds the figures of the last recorded sign-off run.
- `handoff/`: the abstract LEF and the timing models of the final layout, which `signoff` rebuilds and compares.

## Open items

- Sign-off's RTL-to-netlist check passes, but 273 of its 25,606 compare points rest on 20,000 random cycles rather than a proof, and it compares with `scan_en` low only; in scan mode, the scan shift simulation checks only that each chain shifts.
- The `reg_clk` tree lands 35.2 ps after the `core_clk` tree at FF with placement parasitics, as the tree stage aims, but 51.6 ps after it on the extracted final layout, against the plan's about 40 ps. Hold and setup between the clocks pass at every corner.
- The reset X-state check's one failure on the fourth layout (status 1, no output) was not reproduced exactly. Three ways to it were found and fixed, overlapping starts on one work folder, a lost output reader and colliding stamp files (`runs/12_closure.rst`).
- Mutants 22 and 23 of sign-off's draw survive. `make prove-mutants` proves that neither can change an output of its module, from one power-up state and with the line stores cut out, and it is not run in CI (`runs/04_mutants.rst`). Mutant 100 is argued, not proven.
- CI stops after scan stitching, so timing repair, detailed placement and the keep-out cell rule are judged only by `make signoff`. `.ci/run` took 858 s (14.3 minutes) in a fresh clone with an empty HOME, run at lower priority beside an 8-thread layout build, within the 20-minute aim. When CI still ran repair and detailed placement, it took 1,253 s to 1,399 s.
