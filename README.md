# Nordend-SR

Nordend-SR is the example-based 2x luma super-resolution engine of an 8K TV picture processor. Each of its two copies doubles one vertical strip of 4K luma in both directions. For every output pixel it builds a 3x3 query patch from a polyphase upscale, finds the closest low-pass patch among 15 nearby source positions by the sum of absolute differences, and adds that position's high-frequency residual, scaled by a tanh-shaped edge gain and clamped to the four nearest source pixels. The block is `nordend_sr`, built in ASAP7 at 1.0625 GHz on a restricted cell list, with eight `fakeram_256x128` line stores.

![Routed layout](doc/layout.png)

**Status: release 1.2, `SIGNOFF PASS` on `nordend_sr` in its closing run (sign-off 10) from `make signoff` in a fresh clone with the locked limits beside it.** `nordend_sr_c7` passed every own check in the same run, and its sign-off ended in `SIGNOFF FAIL` on hold, short by 0.81 ps on one endpoint at FF, and on the transition limit, exceeded by 1.4 ps on two pins at SS, both listed in `signoff/pending`. Release 1.2 mends four defects that simulation at the ports found in both blocks: the configuration commit, the reset of the input copy, `ENABLE` at a frame's end and the position of the monitor keep-out (`runs/18_commit_fixes.rst`). Each RTL change (`3a78b49`, `d0b4eaa`, `c1bf7ef`, `7f6bf3f`) states its reason in its commit message, and `make bench-tests` runs the tests of the defects, which failed on the RTL before them. The outline, pins, macros and power grid are those of release 1.1, in the die of 196.56 x 151.20 um (29,720 um2, aspect 1.30) that the locked limits fix. Synthesis gives 41,179 cells. The full-size layout is routed, repaired by the ECO stage, filled and streamed to GDS, and the hand-off views are built from it. In a fresh clone of `7f6bf3f`, `make signoff SIGNOFF_ARGS=--record THREADS=8` built `nordend_sr` in 4,409 s, passed its 10 own checks and ended in `SIGNOFF PASS` with 30 checks passed in both modes at SS, TT and FF, the `lock` item with the locked size bar of 72,000 cells and the outline goal included. `nordend_sr_c7` built in 4,603 s in the same run. Apart from the two misses of `nordend_sr_c7`, the open items below are weaknesses that no check fails on.

## Targets and results

Figures come from the closing run of release 1.2 (sign-off 10, `runs/18_commit_fixes.rst`) on the layout of `7f6bf3f`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | setup slack >= 0 at 941.176 ps | +10.5 ps | sign-off 10 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +2.1 ps at FF, +8.8 ps at TT, +9.4 ps at SS | sign-off 10 |
| Register clock | 531.25 MHz, synchronous divide-by-two | tree 67.5 ps later than `core_clk` at FF on the final layout (148.4 ps at SS) | `make clock-report`, sign-off 10 |
| Line store clock tap | at least 65 ps early at FF | 79.3 ps at FF, 159.3 ps at SS on the final layout (estimate) | `make clock-report`, sign-off 10 |
| Port register skew | within sign-off's window | at most 24.6 ps on `core_clk` (window 47.1) and 5.5 ps on `reg_clk` (window 94.1) in `func`, and at most 74.4 ps on `core_clk` in `shift` (window 500), any corner | sign-off 10 |
| Modes | `func` and 100 MHz `shift` | both timed at SS, TT and FF, with `scan_en` timed in `shift` (setup slack 1,061.7 ps at SS, hold 3,990.1 ps at SS); `sdc`, `constrained`, `exceptions` pass | sign-off 10, `make scan-enable-report` |
| Throughput | at most 4,024 cycles per output line | 3,888 (`bench_line_cycles`) | sign-off 10 |
| Latency, window column to pixel 2x+1 | at most 15 cycles | 13 on every odd pixel | `make latency`, sign-off 10 |
| Cells outside the approved list | 0 at every stage | 0 at synthesis, placement, tree, routing, ECO and final | `make signoff` cell lists, sign-off 10 |
| SLVT share | at most 32% | 3.6% of logic instances at the final stage | `make signoff` cell lists, sign-off 10 |
| Static IR drop, bump model, 3 mW per macro | at most 2% per rail | 1.56% on the worst rail | sign-off 10 |
| Power | | 74.8 mW on the workload at TT (estimate, typical macro view) | sign-off 10 |
| DRC and LVS | no marker beyond a stock block's | 0 judged DRC markers, LVS passes | sign-off 10 |
| Starting utilization | 53% | the outline was sized at 53% from release 1.0's synthesis; with release 1.2's synthesis the logic band starts at 49.5% and is 52.8% at the final stage (the check allows 60.9%) | `make check-floorplan`, sign-off 10 |
| Outline | 29,700 to 29,720 um2, about 1.3 to 1 | 196.56 x 151.20 um die, 29,720 um2 (1.30) | sign-off 10 goals |
| Size | about 48,000 instances, bar 72,000 | 41,179 cells at synthesis, 46,885 placed at the final stage (865 hold buffers) | sign-off 10 |
| Scan | full scan, 8 chains, 0 to 6 within 1% | 1,144 to 1,145 flops on 0 to 6, 419 on chain 7, every chain shifts on the final database | `make scan-shift`, sign-off 10 |
| Reset | no control output unknown after reset | 0 unknown in 39,657 checks, through both resets and three frames after them | `make reset-xcheck`, sign-off 10 |
| Defect tests | each fails before its mend | 26 passed, 0 failed (13 runs on each block) | `make bench-tests` |
| Bench quality | 85% of 30 mutants, 70% of 20 control mutants, 90% coverage | 29/30 and 20/20; 99.1% of lines, 99.0% of branches | sign-off 10 |
| RTL matches netlist | proof complete | sign-off's `rtl` check passes, but not as a full proof: the next states of 273 of 8,586 registers rest on random cycles, and scan mode is not compared (its notes) | sign-off 10 |

The line stores have only a typical timing view, so every figure on their paths is an estimate.

### `nordend_sr_c7`

The derivative at seven candidate columns (21 positions). Its RTL was frozen at `884a6b6` and carries the same later fixes as `nordend_sr`. Its outline, derived at 53% from the frozen RTL's synthesis and the same for the current one, is a core of 197.856 x 151.200 um and a die of 202.176 x 155.520 um (31,442.4 um2, aspect 1.300), which the locked limits hold as a goal of 31,420 to 31,443 um2. The SAD score and the upscaler's row sums are carry-save trees with a Kogge-Stone adder (`carry_save_sum` in `rtl/upscaler.sv`). Figures from the layout of sign-off 10 (`runs/18_commit_fixes.rst`), which passed every own check, while its sign-off ended in `SIGNOFF FAIL` with 28 checks passed and `slack` and `electrical` failed, both listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS | >= 0 | +34.2 ps | sign-off 10 |
| Hold at SS, TT, FF | >= 0 | +2.0, +6.8, -0.8 ps, **missed at FF on one endpoint** | sign-off 10 |
| Transition | at most 320 ps | **321.4 ps and 320.3 ps on two pins at SS**, missed | sign-off 10 |
| Clock slew | at most 60 ps | 34.1 ps worst | sign-off 10 |
| Line store clock tap | at least 65 ps early at FF | **56.0 ps at FF**, missed, 117.7 ps at SS (estimate) | `make clock-report`, sign-off 10 |
| Throughput | at most 4,024 cycles a line | 3,892 | sign-off 10 |
| Latency | at most 15 | 13 | `make latency`, sign-off 10 |
| SLVT share | at most 32% | 0.2% at the final stage | sign-off 10 |
| Static IR drop | at most 2% | 1.76% | sign-off 10 |
| Power at TT (estimate) | | 79.4 mW | sign-off 10 |
| Size | about 48,000, bar 72,000 | 51,867 cells at synthesis, 55,523 placed, 1,485 hold buffers | sign-off 10 |
| Outline | 31,420 to 31,443 um2 | 202.176 x 155.520 um, 31,442.4 um2 | sign-off 10 goals |
| Utilization | 53% start | logic band 53.0% at the floorplan, 55.3% final | `make check-floorplan`, sign-off 10 |
| Scan | 8 chains, 0 to 6 within 1% | 1,317 to 1,318, chain 7 419, all shift | `make scan-shift`, sign-off 10 |
| Reset | no control output unknown after reset | 0 unknown in 41,946 checks | `make reset-xcheck`, sign-off 10 |
| Bench quality | 85% of 30 mutants, 70% of 20 control mutants, 90% coverage | 29/30 and 20/20; 99.1% of lines, 99.0% of branches | sign-off 10 |

## Releases

| Release | Commit | RTL | Flow | Hand-off views | Runs |
|---|---|---|---|---|---|
| 1.0 | `d2f8778` | `7a8f163` | `f2897e3` | `6ed3345` | sign-off 5 (`runs/12_closure.rst`), release run (`runs/13_release_1_0.rst`) |
| 1.1, first layout | `94ffd69` | `7a8f163` | `9491cad` | `8f2d7a7` | sign-off 6 and its release run (`runs/14_area_recovery.rst`) |
| 1.1 | `b50c00e` | `7a8f163` | `d3b2de9` | `926791b` | sign-off 7 and its release run (`runs/15_hold_recovery.rst`) |
| 1.2 | `b10e800` | `7f6bf3f` | `7f6bf3f` | `c42de18` | sign-off 10 (`runs/18_commit_fixes.rst`) |

Release 1.1 keeps the RTL, the outline, the pins, the macros and the power grid of release 1.0. Synthesis flattens the design before mapping, builds the full adders outside the SAD units on `FAx1`, and gives each constant input its own tie cell, and the ECO stage can now repair setup. Its first layout (`94ffd69`) was signed off but missed the aim of no more hold buffers than release 1.0, with 1,683. Release 1.1 is the layout of `b50c00e`, whose tree stage regroups the scan chains along the clock tree, aims the `reg_clk` offset at 50 ps and repairs hold after the tree with a 5 ps margin; it has 947. Release 1.2 mends the configuration commit, the input copy reset and `ENABLE` at a frame's end in the RTL, centres the monitor keep-out on the outline's thirds, and builds the upscaler's row sums by the carry-save tree and prefix adder that the derivative uses. Each release commit holds the record that its closing run wrote. Releases 1.0 and 1.1 also had a release run that judged the closing run's layout again in the same clone, and release 1.2 has none.

To rebuild release 1.0, clone the repository, check out `d2f8778`, and run `make signoff THREADS=8` with the locked limits beside the checkout, where `signoff lock` looks for them. That commit's flow, limits and views rebuild and judge the 1.0 layout, and its `README.md` gives the figures to compare.

The views of the release are built into `build/nordend_sr/handoff/`:

| View | File in `build/nordend_sr/handoff/` | For |
|---|---|---|
| Layout | `nordend_sr.gds` | the chip's GDS merge |
| Abstract | `nordend_sr.lef`, also in `handoff/` | placement and routing at the top level |
| Pin order | `nordend_sr_pins.csv`, also in `handoff/` | edge, order, layer, position and clock domain of every signal pin |
| Timing models | `nordend_sr_SS.lib`, `nordend_sr_TT.lib`, `nordend_sr_FF.lib`, also in `handoff/` | timing the top level with the block as one cell |
| Netlists | `nordend_sr.v`, `nordend_sr_physical.v` | flat timing, simulation and LVS at the top level |
| Parasitics | `nordend_sr.spef` | flat timing at every corner, from ASAP7's one set of extraction rules |
| Constraints | `nordend_sr_func.sdc`, `nordend_sr_shift.sdc` | flat timing with the netlist and parasitics |
| Cell list | `cells/cells.py`, `cells/*_cells.md` | the approved list at every stage |

`doc/integration.rst` says what the SoC must provide. The open items below are the weaknesses of the release that no check fails on.

## Using the repository

You need the tools of the `chip` machine image: Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is the project's sign-off. Only a `SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests and the testbench's defect tests of both blocks (`make bench-tests`), then beside each other the function checks of both blocks (`signoff run --only lock,design,bench,coverage,mutants`), the released block's synthesis, floorplan, floorplan check and `signoff run --early` on its synthesized netlist, and the derivative's flow through global placement with its gate and scan stitching, then on its stitched database `signoff run --early`, the floorplan and scan check (all but the keep-out cell rule, which needs legal placement) and the scan shift simulation, and the reset X-state and latency checks of both blocks |
| `make bench-tests` | the testbench's tests of the committed set under resets, the input copy's power-up value and `ENABLE` at a frame's end, built with Verilator for both blocks (13 runs each), ending in `N passed, N failed` |
| `make synth` | restricted cell view and synthesis into `build/<block>/1_synth.v` |
| `make place` | floorplan, power grid, scan, placement and repair |
| `make final` | clock trees, routing, the hold ECO, fill, final database and GDS (`build/<block>/6_final.gds`) |
| `make handoff` | GDS, abstract LEF, timing models at SS, TT and FF, netlists, SPEF and mode SDCs in `build/<block>/handoff/`, each read back and checked |
| `make signoff` | for both blocks side by side, everything above from the committed files, then the cell lists of every stage, the floorplan rules, scan shift, reset X-state, latency, the feed point comparison, the clock report, the scan enable report and `signoff run` in both modes at every corner; `SIGNOFF_BLOCKS=nordend_sr_c7` selects one block, and each block's log is `build/<block>/signoff.log` |
| `make clock-report` | insertion delays, the `reg_clk` offset, the line store lead, skew and the hold buffer count on the final layout with its parasitics, at SS and FF, into `build/<block>/reports/6_clocks.rpt` |
| `make hold-report` | every hold buffer of the final layout by the pin it drives and by cause, and which corner and mode needs it, at SS, TT and FF in `func` and `shift`, into `build/<block>/reports/6_hold.rpt` |
| `make scan-enable-report` | the least setup and hold slack of the paths from `scan_en` in `shift` on the final layout, at SS and FF, into `build/<block>/reports/6_scan_enable.rpt` |
| `make prove-mutants` | k-induction proofs that surviving mutants 22 and 23 cannot change an output, each followed by a patch that must give a counterexample (outside CI) |
| `make picture` | the layout picture from the final database (`doc/layout.png`, `doc/layout_c7.png`) |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains and layers |

Every target but `make ci` and `make signoff` works on one block, which `BLOCK` selects (`make BLOCK=nordend_sr_c7 place`); `nordend_sr` is the default. `flow/blocks/<block>.mk` holds each block's top, design file, outline rule and sizing area, and `build/<block>/` its results. `build/` holds every result and is never committed. The stages rebuild when the content of their inputs changes. The thread count is one of the stages' settings from the supply grid on, so that a layout is only ever built at one count; any later target on a build folder, `make picture` included, must be given the `THREADS` that built it, or it rebuilds the layout from the grid on.

## Documents

- `doc/specification.rst`: the block, its arithmetic, pipeline, clocks, resets and budgets.
- `doc/interface.rst`: ports and registers, with the outcome wherever requests meet.
- `doc/integration.rst`: what the SoC must provide.
- `doc/design_review.rst`: the review of the plan and the test that covers each finding.
- `runs/14_area_recovery.rst`: the release 1.1 synthesis trials, hold buffer classes, power by group and closing runs.
- `runs/16_derivative_c7.rst`: the derivative `nordend_sr_c7`: outline, placement judgement, its first full pass and sign-off 8 of both blocks, hold buffers by corner and mode, register power of release 1.1.
- `runs/17_c7_freeze.rst`: the derivative's adders, outline and clock slew fix, and sign-off 9 of both blocks on its frozen RTL.
- `runs/18_commit_fixes.rst`: the fixes of the configuration commit, the input copy reset, `ENABLE` at a frame's end and the keep-out position, their tests, and sign-off 10 of both blocks.
- `runs/15_hold_recovery.rst`: the hold buffer trials at the tree stage and the closing runs of release 1.1's layout.
- `runs/runs.rst`: every run with its figures, and a record of each run that decided something. `runs/signoff.csv` holds the figures of the last recorded sign-off run.
- `handoff/`: the abstract LEF and the timing models of the final layout, which `signoff` rebuilds and compares.

## Open items

- `nordend_sr_c7` is not signed off in release 1.2. Its layout of sign-off 10 misses hold at FF by 0.81 ps on `u_line_store_3/read_pending_reg/D` and the 320 ps transition limit at SS by 1.4 ps on two pins (`signoff/pending`). The ECO stage repairs hold to a 2 ps margin before its last detailed route, which moved the wires after the repair, and it repairs no transition. A repeated hold round after that route was tried on the same routed database and changed nothing, because `repair_timing -hold` inside the incremental global route saw the endpoint met (`runs/18_commit_fixes.rst`). No layout with a fix was built in this release.
- On the same layout the line stores' clock tap leads the registers by 56.0 ps at FF, under the 65 ps that the specification asks for (75.0 ps in sign-off 9), and the layout holds 1,485 hold buffers against 895 in sign-off 9. Neither was analysed. No check fails on the tap lead, and the sign-off `slack` check judges the line store hold paths themselves (as estimates).
- The layout of `nordend_sr` does not repeat exactly from one rebuild to the next: sign-off 8 and 9 gave 948 and 951 hold buffers against release 1.1's 947, and timing models that differ in the last digits, from the same netlist and thread count. The first stage that differs was not traced. The derivative's synthesis also differed between two runs of the same commit (`c105b48`, in a working folder and in the closing clone), in the order of the buffers on the kept nets of one SAD unit. The cause was not traced.
- The ECO stage's setup repair crashed (signal 11) once, inside the incremental global route of its second round after five pin swaps, on a layout of `d0b4eaa` (`runs/18_commit_fixes.rst`). The crash was not traced, and no later layout had setup left for that repair.
- The hold report on the layouts of sign-off 8 (`runs/16_derivative_c7.rst`) finds the line store chain hops needed only at SS (197 of 360 in `nordend_sr`, 47 of 449 in `nordend_sr_c7`), and 340 and 568 buffers needed at no corner or mode.

- Sign-off's RTL-to-netlist check passes, but the next states of 273 of the 8,586 registers of `nordend_sr` rest on 64 random runs of 20,000 cycles rather than a proof, and it compares with `scan_en` low only; in scan mode, the scan shift simulation checks only that each chain shifts. In sign-off 10 the check's `points.txt` lists the 16 `score` bits of every `sad_unit` (240), 11 bits each of `product_high` and `product_low` and 10 of `total` in `blend_unit`, and `pixel_width[0]`. The check does not say why a point stays undecided, and the set moves with the netlist (227 points in release 1.1).
- The `reg_clk` tree lands 67.5 ps after the `core_clk` tree at FF on the extracted final layout of sign-off 10 (148.4 ps at SS), above the architecture's plan of about 40 ps. The tree stage aims at 50 ps with placement parasitics, which read the `core_clk` tree about 18 ps late at FF, so that repair before routing sees the configuration paths meet hold: at a 40 ps aim they took 469 hold buffers in the first release 1.1 layout, now none. The status paths the other way carry 91, and the configuration paths keep 261.0 ps of setup slack at SS on the extracted final layout (`runs/15_hold_recovery.rst`).
- The ordinary `core_clk` registers arrive from 334.4 to 408.1 ps at SS and from 175.8 to 217.5 ps at FF on the final layout of release 1.1. A balancing pass at the end of the tree stage cut the spread there by 36% at SS and 56% at FF on the release 1.0 netlist, but added 194 hold buffers and cost setup, so it was not carried into the flow (`runs/12_closure.rst`, `runs/12_tree_balance.patch`).
- Release 1.2 has 865 hold buffers in `nordend_sr`, against 947 in release 1.1, 1,234 in release 1.0 and 1,683 in the first layout of release 1.1. The hold report was not run on release 1.2. On release 1.1 the report (`flow/hold_report.tcl`, which `make hold-report` runs, on a copy of the final database) put 400 on register-to-register hops with no logic (44 of them reach a scan input), 91 on status paths from `core_clk` to `reg_clk` and 456 on skew within `core_clk`. It estimates that 156 exist only because of the `core_clk` register spread and that 532 would not be needed at FF in function mode as the clocks are; 360 of those sit behind line store outputs, and the report at every corner and mode (`runs/16_derivative_c7.rst`) finds 197 of those needed at SS only.
- The reset X-state check's one failure on the fourth layout (status 1, no output) was not reproduced exactly. Three ways to it were found and fixed, overlapping starts on one work folder, a lost output reader and colliding stamp files (`runs/12_closure.rst`).
- Mutant 22 survives sign-off's draw in the closing run, and mutant 23 survived an earlier draw. `make prove-mutants` proves that neither can change an output of its module, from one power-up state and with the line stores cut out, and it is not run in CI (`runs/04_mutants.rst`). Mutant 100 is argued, not proven.
- The 3:2 level loop of `carry_save_sum` repeats the one of the upscaler's product tree, now in the same file (`rtl/upscaler.sv`). The product tree stays as written, because folding it into the module changes both netlists and needs a layout run of both blocks.
- CI stops after scan stitching, so timing repair, detailed placement and the keep-out cell rule are judged only by `make signoff`. `.ci/run` took 838 s in a fresh clone of `a211dba` with an empty HOME, at the lowest priority beside an 8-thread layout build, 1,001 s (16.7 minutes) in a fresh clone of `139b829` with the machine otherwise idle, 816 s in a fresh clone of `5926792` with an empty HOME on an idle machine, 546 s in a fresh clone of `30bcde8` with an empty HOME, 975 s in a fresh clone of `7f6bf3f` with an empty HOME at low priority beside the closing run, and 726 s in a fresh clone of `b28515e` with an empty HOME on an idle machine, within the 20-minute aim. When CI still ran repair and detailed placement, it took 1,253 s to 1,399 s.
