# Nordend-SR

Nordend-SR is the example-based 2x luma super-resolution engine of an 8K TV picture processor. Each of its two copies doubles one vertical strip of 4K luma in both directions. For every output pixel it builds a 3x3 query patch from a polyphase upscale, finds the closest low-pass patch among 15 nearby source positions by the sum of absolute differences, and adds that position's high-frequency residual, scaled by a tanh-shaped edge gain and clamped to the four nearest source pixels. The block is `nordend_sr`, built in ASAP7 at 1.0625 GHz on a restricted cell list, with eight `fakeram_256x128` line stores.

![Routed layout](doc/layout.png)

**Status: release 1.3, `SIGNOFF PASS` on both `nordend_sr` and `nordend_sr_c7` in their closing run (sign-off 11) from `make signoff` with the locked limits beside the checkout.** Release 1.2 mended four defects that simulation at the ports found in both blocks: the configuration commit, the reset of the input copy, `ENABLE` at a frame's end and the position of the monitor keep-out (`runs/18_commit_fixes.rst`). Each RTL change (`3a78b49`, `d0b4eaa`, `c1bf7ef`, `7f6bf3f`) states its reason in its commit message, and `make bench-tests` runs the tests of the defects, which failed on the RTL before them. Release 1.3 keeps that RTL and changes the flow only: after its last detailed route the ECO stage mends any hold endpoint under 1.5 ps and any transition over 316 ps on the extracted wires and routes the changed nets again, it reads the constraints again after each extraction so that port paths are timed from the final clock arrivals, and the tree stage takes the line stores' clock tap 20 ps earlier (`runs/19_mend_rounds.rst`). The outline, pins, macros and power grid are those of release 1.1, in the die of 196.56 x 151.20 um (29,720 um2, aspect 1.30) that the locked limits fix. Synthesis gives 41,179 cells. The full-size layout is routed, repaired by the ECO stage, filled and streamed to GDS, and the hand-off views are built from it. In a fresh clone of `dd8cf27`, `make signoff SIGNOFF_ARGS=--record THREADS=8` built both blocks and failed routing, DRC and LVS on both, because the ECO wrote its database after an extraction that drops the router's wire patches; the clone then pulled the fix (`da4c302`) and the same command rebuilt both blocks from the ECO stage on, in 1,659 s and 1,899 s. Both passed their 10 own checks and ended in `SIGNOFF PASS` with 30 checks passed in both modes at SS, TT and FF, the `lock` item with the locked size bar of 72,000 cells and the outline goals included. The open items below are weaknesses that no check fails on.

## Targets and results

Figures come from the closing run of release 1.3 (sign-off 11, `runs/19_mend_rounds.rst`) on the layout of the RTL of `7f6bf3f` and the flow of `da4c302`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | setup slack >= 0 at 941.176 ps | +10.1 ps | sign-off 11 |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +5.9 ps at FF, +13.5 ps at TT, +12.9 ps at SS | sign-off 11 |
| Register clock | 531.25 MHz, synchronous divide-by-two | tree 65.7 ps later than `core_clk` at FF on the final layout (141.9 ps at SS) | `make clock-report`, sign-off 11 |
| Line store clock tap | at least 65 ps early at FF | 79.3 ps at FF, 160.9 ps at SS on the final layout (estimate) | `make clock-report`, sign-off 11 |
| Port register skew | within sign-off's window | at most 26.5 ps on `core_clk` (window 47.1) and 6.1 ps on `reg_clk` (window 94.1) in `func`, and at most 64.2 ps on `core_clk` in `shift` (window 500), any corner | sign-off 11 |
| Modes | `func` and 100 MHz `shift` | both timed at SS, TT and FF, with `scan_en` timed in `shift` (setup slack 1,191.9 ps at SS, hold 3,983.9 ps at SS); `sdc`, `constrained`, `exceptions` pass | sign-off 11, `make scan-enable-report` |
| Throughput | at most 4,024 cycles per output line | 3,888 (`bench_line_cycles`) | sign-off 11 |
| Latency, window column to pixel 2x+1 | at most 15 cycles | 13 on every odd pixel | `make latency`, sign-off 11 |
| Cells outside the approved list | 0 at every stage | 0 at synthesis, placement, tree, routing, ECO and final | `make signoff` cell lists, sign-off 11 |
| SLVT share | at most 32% | 3.9% of logic instances at the final stage | `make signoff` cell lists, sign-off 11 |
| Static IR drop, bump model, 3 mW per macro | at most 2% per rail | 1.61% on the worst rail | sign-off 11 |
| Power | | 74.8 mW on the workload at TT (estimate, typical macro view) | sign-off 11 |
| DRC and LVS | no marker beyond a stock block's | 0 judged DRC markers, LVS passes | sign-off 11 |
| Starting utilization | 53% | the outline was sized at 53% from release 1.0's synthesis; with release 1.2's synthesis the logic band starts at 49.5% and is 53.0% at the final stage (the check allows 60.9%) | `make check-floorplan`, sign-off 11 |
| Outline | 29,700 to 29,720 um2, about 1.3 to 1 | 196.56 x 151.20 um die, 29,720 um2 (1.30) | sign-off 11 goals |
| Size | about 48,000 instances, bar 72,000 | 41,179 cells at synthesis, 48,025 placed at the final stage (1,893 hold buffers) | sign-off 11 |
| Scan | full scan, 8 chains, 0 to 6 within 1% | 1,144 to 1,145 flops on 0 to 6, 419 on chain 7, every chain shifts on the final database | `make scan-shift`, sign-off 11 |
| Reset | no control output unknown after reset | 0 unknown in 39,657 checks, through both resets and three frames after them | `make reset-xcheck`, sign-off 11 |
| Defect tests | each fails before its mend | 26 passed, 0 failed (13 runs on each block) | `make bench-tests` |
| Bench quality | 85% of 30 mutants, 70% of 20 control mutants, 90% coverage | 29/30 and 20/20; 99.1% of lines, 99.0% of branches | sign-off 11 |
| RTL matches netlist | proof complete | sign-off's `rtl` check passes, but not as a full proof: 226 of 26,635 compare points rest on random cycles, and scan mode is not compared (its notes) | sign-off 11 |

The line stores have only a typical timing view, so every figure on their paths is an estimate.

### `nordend_sr_c7`

The derivative at seven candidate columns (21 positions). Its RTL was frozen at `884a6b6` and carries the same later fixes as `nordend_sr`. Its outline, derived at 53% from the frozen RTL's synthesis and the same for the current one, is a core of 197.856 x 151.200 um and a die of 202.176 x 155.520 um (31,442.4 um2, aspect 1.300), which the locked limits hold as a goal of 31,420 to 31,443 um2. The SAD score and the upscaler's row sums are carry-save trees with a Kogge-Stone adder (`carry_save_sum` in `rtl/upscaler.sv`). Figures from the layout of sign-off 11 (`runs/19_mend_rounds.rst`), which passed every own check and ended in `SIGNOFF PASS` with 30 checks passed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS | >= 0 | +30.2 ps | sign-off 11 |
| Hold at SS, TT, FF | >= 0 | +9.5, +15.3, +5.4 ps | sign-off 11 |
| Transition | at most 320 ps | 288.8 ps worst at SS | sign-off 11 |
| Clock slew | at most 60 ps | 34.1 ps worst | sign-off 11 |
| Line store clock tap | at least 65 ps early at FF | 67.0 ps at FF, 137.6 ps at SS (estimate) | `make clock-report`, sign-off 11 |
| Throughput | at most 4,024 cycles a line | 3,892 | sign-off 11 |
| Latency | at most 15 | 13 | `make latency`, sign-off 11 |
| SLVT share | at most 32% | 0.2% at the final stage | sign-off 11 |
| Static IR drop | at most 2% | 1.76% | sign-off 11 |
| Power at TT (estimate) | | 79.2 mW | sign-off 11 |
| Size | about 48,000, bar 72,000 | 51,867 cells at synthesis, 54,582 placed, 558 hold buffers | sign-off 11 |
| Outline | 31,420 to 31,443 um2 | 202.176 x 155.520 um, 31,442.4 um2 | sign-off 11 goals |
| Utilization | 53% start | logic band 53.0% at the floorplan, 54.8% final | `make check-floorplan`, sign-off 11 |
| Scan | 8 chains, 0 to 6 within 1% | 1,317 to 1,318, chain 7 419, all shift | `make scan-shift`, sign-off 11 |
| Reset | no control output unknown after reset | 0 unknown in 41,946 checks | `make reset-xcheck`, sign-off 11 |
| Bench quality | 85% of 30 mutants, 70% of 20 control mutants, 90% coverage | 29/30 and 20/20; 99.1% of lines, 99.0% of branches | sign-off 11 |

## Releases

| Release | Commit | RTL | Flow | Hand-off views | Runs |
|---|---|---|---|---|---|
| 1.0 | `d2f8778` | `7a8f163` | `f2897e3` | `6ed3345` | sign-off 5 (`runs/12_closure.rst`), release run (`runs/13_release_1_0.rst`) |
| 1.1, first layout | `94ffd69` | `7a8f163` | `9491cad` | `8f2d7a7` | sign-off 6 and its release run (`runs/14_area_recovery.rst`) |
| 1.1 | `b50c00e` | `7a8f163` | `d3b2de9` | `926791b` | sign-off 7 and its release run (`runs/15_hold_recovery.rst`) |
| 1.2 | `b10e800` | `7f6bf3f` | `7f6bf3f` | `c42de18` | sign-off 10 (`runs/18_commit_fixes.rst`) |
| 1.3 | `638b04a` | `7f6bf3f` | `da4c302` | `4ab4688`, `9ffc348` | sign-off 11 and its release run (`runs/19_mend_rounds.rst`) |

Release 1.1 keeps the RTL, the outline, the pins, the macros and the power grid of release 1.0. Synthesis flattens the design before mapping, builds the full adders outside the SAD units on `FAx1`, and gives each constant input its own tie cell, and the ECO stage can now repair setup. Its first layout (`94ffd69`) was signed off but missed the aim of no more hold buffers than release 1.0, with 1,683. Release 1.1 is the layout of `b50c00e`, whose tree stage regroups the scan chains along the clock tree, aims the `reg_clk` offset at 50 ps and repairs hold after the tree with a 5 ps margin; it has 947. Release 1.2 mends the configuration commit, the input copy reset and `ENABLE` at a frame's end in the RTL, centres the monitor keep-out on the outline's thirds, and builds the upscaler's row sums by the carry-save tree and prefix adder that the derivative uses; `nordend_sr_c7` missed hold and transition by a few picoseconds in it. Release 1.3 keeps the RTL of release 1.2 and signs off both blocks: the ECO stage mends after its last route, reads the constraints again after each extraction and writes its database before extracting, and the tree stage takes the line stores' tap earlier. Each release commit holds the record that its closing run wrote. Releases 1.0, 1.1 and 1.3 also had a release run that judged the closing run's layout again in the same clone, and release 1.2 has none. The release run of 1.3 pulled `33cbff9`, whose later commits change only documents, into the clone: `make signoff SIGNOFF_ARGS=--record THREADS=8` found every stage up to date, passed the 10 own checks of both blocks, ended in `SIGNOFF PASS` on both and wrote the same record.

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
- `runs/19_mend_rounds.rst`: the ECO's mending rounds after its last route, the earlier line store tap, the ECO's database and constraint order, and sign-off 11 of both blocks.
- `runs/15_hold_recovery.rst`: the hold buffer trials at the tree stage and the closing runs of release 1.1's layout.
- `runs/runs.rst`: every run with its figures, and a record of each run that decided something. `runs/signoff.csv` holds the figures of the last recorded sign-off run.
- `handoff/`: the abstract LEF and the timing models of the final layout, which `signoff` rebuilds and compares.

## Open items

- The line store lead of `nordend_sr_c7` is 67.0 ps at FF on the final layout of sign-off 11, 2 ps above the 65 ps that the specification asks for. The tree stage aims at 85 ps on its placement estimate, and on that layout no buffer of the `core_clk` tree reached it, so the stage kept the earliest one (66.1 ps). The buffer that placement repair puts at the `core_clk` port lies about 20 ps earlier and is not among the tap candidates. No layout with it as a candidate was built (`runs/19_mend_rounds.rst`).
- `nordend_sr` has 1,893 hold buffers in release 1.3, against 865 in release 1.2, 947 in release 1.1 and 1,234 in release 1.0. The earlier line store tap moves the macros' read data earlier against their `capture` registers: at the tree stage 711 of the 833 hold misses were on those registers. The hold report on the final layout of sign-off 11 (`make hold-report`, at SS, TT and FF in both modes, estimates) puts 1,025 buffers behind line store outputs, of which 743 are needed at no corner or mode and 282 at SS only. Of all 1,893 it finds 1,066 needed nowhere, 397 in every run, 282 at SS only, 80 at FF only and 68 at TT and FF; 90 sit on the status paths from `core_clk` to `reg_clk`. The tree stage's estimate of the lead differed from the final layout by -19.2 to +5.4 ps in sign-off 10 and 11, which is why the tap is aimed 20 ps above 65 ps. No aim that costs fewer read path buffers, and no removal of the buffers that the report finds unneeded, was tried.
- The ECO's mending rounds found nothing to mend in sign-off 11. Their edits ran only in a trial on the routed database of `nordend_sr_c7` from sign-off 10 (one buffer and one resized driver, after which the ECO's own extraction showed +2.00 ps of hold at SS, +4.76 ps at FF and no transition over the limit, `runs/19_mend_rounds.rst`), and only inside the ECO session: an incremental global route opened in a new session on a routed database routed every net again and broke connectivity in the detailed route.
- The layout of `nordend_sr` does not repeat exactly from one rebuild to the next: sign-off 8 and 9 gave 948 and 951 hold buffers against release 1.1's 947, and timing models that differ in the last digits, from the same netlist and thread count. The first stage that differs was not traced. The two starts of sign-off 11, the first from `c78dcb6` on another machine of the same kind and stopped during its builds, put the line stores of `nordend_sr_c7` on different taps from the same netlist and tree stage (88.7 ps and 66.1 ps on the estimate at FF). The derivative's synthesis also differed between two runs of the same commit (`c105b48`, in a working folder and in the closing clone), in the order of the buffers on the kept nets of one SAD unit. The cause was not traced.
- The ECO stage's setup repair crashed (signal 11) once, inside the incremental global route of its second round after five pin swaps, on a layout of `d0b4eaa` (`runs/18_commit_fixes.rst`). The crash was not traced, and no later layout had setup left for that repair.
- The hold report on the layouts of sign-off 8 (`runs/16_derivative_c7.rst`) finds the line store chain hops needed only at SS (197 of 360 in `nordend_sr`, 47 of 449 in `nordend_sr_c7`), and 340 and 568 buffers needed at no corner or mode.

- Sign-off's RTL-to-netlist check passes, but in sign-off 11 it left 226 of the 26,635 compare points of `nordend_sr` and 1 of the 30,262 of `nordend_sr_c7` to 20,000 random cycles rather than a proof, and it compares with `scan_en` low only; in scan mode, the scan shift simulation checks only that each chain shifts. The check's `points.txt` lists, for `nordend_sr`, 225 `score` bits of the `sad_unit`s and `pixel_width[0]`, and for `nordend_sr_c7` only `pixel_width[0]`. The check does not say why a point stays undecided, and the set moves with the netlist (273 registers in sign-off 10, 227 points in release 1.1).
- The `reg_clk` tree lands 65.7 ps after the `core_clk` tree at FF on the extracted final layout of sign-off 11 (141.9 ps at SS), above the architecture's plan of about 40 ps. The tree stage aims at 50 ps with placement parasitics, which read the `core_clk` tree about 18 ps late at FF, so that repair before routing sees the configuration paths meet hold: at a 40 ps aim they took 469 hold buffers in the first release 1.1 layout, now none. The status paths the other way carry 90 in release 1.3, and the configuration paths kept 261.0 ps of setup slack at SS on the extracted final layout of release 1.1 (`runs/15_hold_recovery.rst`).
- The ordinary `core_clk` registers arrive from 334.4 to 408.1 ps at SS and from 175.8 to 217.5 ps at FF on the final layout of release 1.1. A balancing pass at the end of the tree stage cut the spread there by 36% at SS and 56% at FF on the release 1.0 netlist, but added 194 hold buffers and cost setup, so it was not carried into the flow (`runs/12_closure.rst`, `runs/12_tree_balance.patch`).
- On release 1.1 the hold report put 400 buffers on register-to-register hops with no logic (44 of them reach a scan input), 91 on status paths from `core_clk` to `reg_clk` and 456 on skew within `core_clk`, and estimated that 156 existed only because of the `core_clk` register spread (`runs/15_hold_recovery.rst`). The hold report was not run on `nordend_sr_c7` in release 1.3.
- The reset X-state check's one failure on the fourth layout (status 1, no output) was not reproduced exactly. Three ways to it were found and fixed, overlapping starts on one work folder, a lost output reader and colliding stamp files (`runs/12_closure.rst`).
- Mutant 22 survives sign-off's draw in the closing run, and mutant 23 survived an earlier draw. `make prove-mutants` proves that neither can change an output of its module, from one power-up state and with the line stores cut out, and it is not run in CI (`runs/04_mutants.rst`). Mutant 100 is argued, not proven.
- The 3:2 level loop of `carry_save_sum` repeats the one of the upscaler's product tree, now in the same file (`rtl/upscaler.sv`). The product tree stays as written, because folding it into the module changes both netlists and needs a layout run of both blocks.
- CI stops after scan stitching, so timing repair, detailed placement and the keep-out cell rule are judged only by `make signoff`. `.ci/run` took 838 s in a fresh clone of `a211dba` with an empty HOME, at the lowest priority beside an 8-thread layout build, 1,001 s (16.7 minutes) in a fresh clone of `139b829` with the machine otherwise idle, 816 s in a fresh clone of `5926792` with an empty HOME on an idle machine, 546 s in a fresh clone of `30bcde8` with an empty HOME, 975 s in a fresh clone of `7f6bf3f` with an empty HOME at low priority beside the closing run, 726 s in a fresh clone of `b28515e` with an empty HOME on an idle machine, and 806 s in a fresh clone of `0db32a4` with an empty HOME at low priority beside an 8-thread hold report, within the 20-minute aim. When CI still ran repair and detailed placement, it took 1,253 s to 1,399 s.
