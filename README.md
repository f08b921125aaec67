# Nordend-SR

Nordend-SR is the example-based 2x luma super-resolution engine of an 8K TV picture processor. Each of its two copies doubles one vertical strip of 4K luma in both directions. For every output pixel it builds a 3x3 query patch from a polyphase upscale, finds the closest low-pass patch among 15 nearby source positions by the sum of absolute differences, and adds that position's high-frequency residual, scaled by a tanh-shaped edge gain and clamped to the four nearest source pixels. The block is `nordend_sr`, built in ASAP7 at 1.0625 GHz on a restricted cell list, with eight `fakeram_256x128` line stores.

![Routed layout](doc/layout.png)

**Status: not signed off.** The RTL is frozen at `7a8f163`. Synthesis gives 47,517 standard cells of 6,650 um2, and the outline derived from that area is a die of 193.968 x 149.04 um (28,909 um2, aspect 1.30), as `doc/specification.rst` sets out. The full-size layout is routed, repaired by the two-round hold ECO stage, filled and streamed to GDS, and the hand-off views are built from it. The third whole sign-off run on that layout ended in `SIGNOFF OPEN` with 29 checks passed, slack, DRC and LVS among them (`runs/10_third_signoff.rst`). One item is open: the RTL-to-netlist proof cannot pair 443 registers whose array words synthesis merged. The floorplan check of `make signoff` fails on the logic band utilization. Each open miss stands in `signoff/pending` with its figure.

## Targets and results

Figures come from the sign-off run `runs/10_third_signoff.rst` (sign-off 3) on the layout of RTL `7a8f163` and flow `171eeb9` unless the run column names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | setup slack >= 0 at 941.176 ps | +10.4 ps | sign-off 3 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +2.05 ps at FF, +13.0 ps at TT, +3.9 ps at SS (line store read data, estimate) | sign-off 3 |
| Register clock | 531.25 MHz, synchronous divide-by-two | tree 34.7 ps later than `core_clk` at FF, 83.6 ps at SS | `runs/08_current_rtl_layout.rst` |
| Line store clock tap | at least 65 ps early at FF | 76.5 ps at FF, 145.7 ps at SS | `runs/08_current_rtl_layout.rst` |
| Port register skew | within sign-off's window | 21.8 ps on `core_clk` (at most 47.1) and 5.8 ps on `reg_clk` (at most 94.1), at SS | sign-off 3 |
| Modes | `func` and 100 MHz `shift` | both timed at SS, TT and FF; `sdc`, `constrained`, `exceptions` pass | sign-off 3 |
| Throughput | at most 4,024 cycles per output line | 3,888 (`bench_line_cycles`) | sign-off 3 |
| Latency, window column to pixel 2x+1 | at most 15 cycles | 13 on every odd pixel | `make latency` in `make signoff` |
| Cells outside the approved list | 0 at every stage | 0 at synthesis, placement, tree, routing, ECO and final | `make signoff` cell lists |
| SLVT share | at most 32% | 2.6% of logic instances at most, any stage | `make signoff` cell lists |
| Static IR drop, bump model, 3 mW per macro | at most 2% per rail | VDD 1.47%, VSS 1.54% | sign-off 3 |
| Power | | 75.8 mW on the workload at TT (estimate, typical macro view) | sign-off 3 |
| DRC and LVS | no marker beyond a stock block's | 0 judged DRC markers, LVS passes | sign-off 3 |
| Starting utilization | 53% | logic band 53.5% at placement; 61.5% at the final stage against the check's 60.9% (not met) | `runs/02_first_placement.rst`, `runs/08_current_rtl_layout.rst` |
| Outline | about 1.3 to 1 | 193.968 x 149.04 um die, 28,909 um2 (1.30) | `doc/specification.rst`, RTL freeze |
| Size | about 48,000 instances | 47,517 standard cells at synthesis, 63,539 routed (6,239 hold buffers) | `runs/08_current_rtl_layout.rst` |
| Scan | full scan, 8 chains, 0 to 6 within 1% | 1,096 to 1,097 flops on 0 to 6, 419 on chain 7, every chain shifts on the final database | `make scan-shift` in `make signoff` |
| Reset | no control output unknown after reset | 0 unknown | `make reset-xcheck` in `make signoff` |
| Bench quality | 85% of 30 mutants, 70% of 20 control mutants, 90% coverage | 29/30 and 20/20; 99.1% of lines, 98.9% of branches | sign-off 3 |
| RTL matches netlist | proof complete | 443 registers unpaired or mispaired (not met) | sign-off 3 |

The line stores have only a typical timing view, so every figure on their paths is an estimate.

## Using the repository

You need the tools of the `chip` machine image: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its gate, `signoff run --early`, the floorplan and scan check, the reset X-state check, the latency check and the scan shift simulation |
| `make synth` | restricted cell view and synthesis into `build/nordend_sr/1_synth.v` |
| `make place` | floorplan, power grid, scan, placement and repair |
| `make final` | clock trees, routing, the hold ECO, fill, final database and GDS (`build/nordend_sr/6_final.gds`) |
| `make handoff` | GDS, abstract LEF, timing models at SS, TT and FF, netlists, SPEF and mode SDCs in `build/nordend_sr/handoff/`, each read back and checked |
| `make signoff` | everything above from the committed files, then the cell lists of every stage, the floorplan rules, scan shift, reset X-state, latency, the feed point comparison, the clock report and `signoff run` in both modes at every corner |
| `make clock-report` | insertion delays, the `reg_clk` offset, the line store lead, skew and the hold buffer count on the final layout with its parasitics, at SS and FF, into `build/nordend_sr/reports/6_clocks.rpt` |
| `make picture` | `doc/layout.png` from the final database |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains and layers |

`build/` holds every result and is never committed. The stages rebuild when the content of their inputs changes.

## Documents

- `doc/specification.rst`: the block, its arithmetic, pipeline, clocks, resets and budgets.
- `doc/interface.rst`: ports and registers, with the outcome wherever requests meet.
- `doc/integration.rst`: what the SoC must provide.
- `doc/design_review.rst`: the review of the plan and the test that covers each finding.
- `runs/runs.rst`: every run with its figures, and a record of each run that decided something. `runs/signoff.csv` holds the figures of the last recorded sign-off run.
- `handoff/`: the abstract LEF and the timing models of the final layout, which `signoff` rebuilds and compares.

## Open items

- The RTL-to-netlist proof needs each array word kept as a register of its own (`magnitude` in the sum of absolute differences units, `upscaled_delay` in the blend unit). Synthesis widens these arrays into two-word memories before it maps them to registers. In a trial synthesis, mapping memories to registers right after elaboration kept every word apart. That change brings a new layout.
- The logic band ends at 61.5%. Of the 1,971 hold misses before the tree stage's repair, 1,671 are scan hops between flops on different gated branches, so stitching chains along the clock branches would remove most of the 5,697 buffers that repair added.
- `.ci/run` took 1,253 s (21 minutes) in a fresh clone with an empty HOME on this machine, just over the 20-minute aim. Global and detailed placement take 937 s of it.
