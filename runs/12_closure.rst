Closure on the fixed outline
============================

The fourth layout (``runs/11_fourth_signoff.rst``) passed sign-off. This run fixes the outline in the limits, answers six findings on that layout at their causes, and ends with one whole sign-off run from a fresh clone. The RTL is unchanged at ``7a8f163``.

Outline in the limits
---------------------

The limits now hold a goal on ``die_area_um2`` between 29,700 and 29,720 um2, the 196.56 x 151.20 um die that the specification derives (commit ``343d480``). The floorplan script already gives that die, 29,719.9 um2, and ``signoff lock`` passes.

Scan enable timed in shift
--------------------------

Both mode files held ``scan_en`` constant, so its buffer tree, the SE pins of the scan flops and the test enables of the clock gates were timed in no mode. The ``shift`` constraints now give ``scan_en`` an input delay of 4,000 to 6,000 ps against both shift clocks, which is the window in which the tester changes it, and ``signoff/nordend_sr.toml`` holds that budget in a ``[[timing.port]]`` for ``shift`` (commit ``7b712d1``). With the enable free, ``shift`` times the capture cycle at 100 MHz as well as the shift. ``signoff run --early`` on the stitched database passed ``sdc``, ``constrained`` and ``exceptions`` with the change.

``make scan-enable-report`` (commit ``97b89d1``) reads the final layout with its parasitics and the ``shift`` constraints, one corner a session, and reports the least setup and hold slack of the paths from ``scan_en``. ``make signoff`` runs it. On the tree stage database with placement parasitics it found 8,097 register, 126 clock gate and 8 line store endpoints. With the tester window moved to 9,900 ps in a copy of the constraints, it reported -2,189 ps of setup slack at SS and failed.

``core_clk`` register skew
--------------------------

On the fourth layout the ``core_clk`` registers arrived from 316.5 to 415.5 ps at SS and from 164.2 to 233.8 ps at FF. A probe of the tree stage database of the same flow listed each register's arrival, its clock gate or, for a free register, its leaf buffer, and the tree path above it. At SS 98% of the registers lay between 376 and 421 ps. The spread came from whole units at the ends:

- Free leaves at 430 to 451 ps, all in one branch. The tree builder drove them from branch buffers up to 98 um away (``clkbuf_leaf_116_core_clk_regs`` from ``clkbuf_6_23__f_core_clk_regs``), so each leaf saw a slow input edge and took 47 ps instead of about 30.
- The capture registers of line stores 0 and 1 (``clock_gate_1``, 120 flops each) at 370 to 378 ps. Their gates hang three levels below the root, and the existing gate balancing, which runs before the line store branch is built and before legalization, left them early.
- The free registers behind the line store tap. The branch's feed buffer loads ``delaybuf_27_core_clk`` through a 75 um wire after the gates were balanced against those registers.

The designed change was a second balancing pass at the end of the tree stage, with every load in place. Each clock gate and each free leaf more than 6 ps from the mean is moved to a tree net within 60 um whose arrival fits, or given delay buffers in front of it, in up to four rounds. A unit moves at most once and a tree net takes at most two moved units. A second variant left the 960 registers that capture line store data alone, since their data leaves the macros on the early tap. The change is kept as ``runs/12_tree_balance.patch`` and was judged at the tree stage with placement parasitics, on the same placed database and at 8 threads:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - ``core_clk`` at SS (ps)
     - ``core_clk`` at FF (ps)
     - Misses before repair, setup / hold
     - Setup WNS before / after repair (ps)
     - Hold buffers
   * - flow as it is
     - 368.0 to 450.9 (82.9)
     - 194.0 to 250.4 (56.4)
     - 128 / 141
     - -55.9 / 0.0
     - 859
   * - balancing pass
     - 383.6 to 436.5 (52.9)
     - 204.6 to 229.3 (24.7)
     - 125 / 154
     - -75.6 / -1.4
     - 1,053
   * - balancing pass, line store read registers left alone
     - 368.0 to 439.9 (71.9)
     - 194.0 to 234.5 (40.5)
     - 124 / 183
     - -84.2 / -0.6
     - 1,131

The pass reached the aim on skew (36% less at SS and 56% less at FF), but it cost 194 hold buffers and left setup 1.4 ps short after repair, so it was not carried through routing and the flow is unchanged. The likely cause, which was not proven, is the common path. A moved leaf shares fewer tree levels with its neighbours, so the 5% derate acts on more of both clock paths between them. The added hold buffers went mostly to scan inputs on free leaves and to logic inputs, and a probe of the first variant counted 986 cells fed by hold buffers against 817 in the flow as it is. The spread therefore stays open, with the figures of the closing run below.

Reset X-state check
-------------------

The reset X-state check was run about 130 times on one copy of the synthesized netlist, at most two at a time, with each run's simulator logs kept. Run alone it passed 12 times in 12, in 14.5 to 17.5 s, with the same simulation output every time. The failure of the fourth run (status 1, no output) was not reproduced exactly, but three ways to it were found. Two starts on one work folder broke each other in 4 of 24 starts, because one rewrote the models or the compiled simulation under the other, and the logs that a FAIL line named were then overwritten, once by a PASS. The script exited 1 with nothing printed once the reader of its output was gone, which is what a stop of the make process group causes, because ``timeout`` left the script and Icarus running in a group of their own. Two makes started together in one build folder also collided on the stamp files (197 of 200 tries failed with nothing on standard output).

The check now locks its work folder, builds in a private folder and moves its results in at the end, prints its work folder and the iverilog and vvp command lines, and ends every path with a PASS or FAIL line and its exit status. Its make recipe keeps it in make's process group. Each stamp rule writes a temporary file of its own (commit ``a61b2de``). After the fix 24 of 24 overlapping starts passed, and stop signals, a time-out and a lost output reader each ended with a FAIL line and left no process behind. A netlist with the reset of ``out_valid`` removed failed with 107 errors in 1,139 checks. Sharing the folder with the latency check, the other checks' work folders and the sign-off command were ruled out.

Mutant proofs
-------------

``make prove-mutants`` proves by k-induction that mutants 22 and 23 cannot change an output, and requires a counterexample on a patch of each module that does alter one (commit ``34e755f``, ``runs/04_mutants.rst``). The whole target took 1 min 46 s on two cores. It is outside CI.

CI to global placement
----------------------

CI now builds the flow through global placement with its gate and scan stitching (commit ``58f47a0``). On the stitched database it runs ``signoff run --early`` (SDC, constrained endpoints, exceptions, and taps for the 51,739 of 51,939 cells on a row), the floorplan check and the scan shift simulation, beside the model tests, the function checks, the reset X-state check and the latency check. The floorplan check reports its keep-out cell rule as not judged there, because global placement still puts 19 instances inside the keep-out and only legalization clears them. Repair, detailed placement, legal placement and that rule are judged by ``make signoff`` on the final database. A fresh clone's ``.ci/run`` took 858 s with an empty ``HOME`` at ``nice -n 10`` beside an 8-thread layout build, against 1,253 to 1,399 s before. The flow sets that time, and the function checks ended after 252 s.

Port buffer on ``scan_en``
--------------------------

Before the closing run, sign-off's timing groups were run alone on a layout of the flow as it then stood (``signoff run --only slack,clocks,electrical,sdc,constrained,exceptions``). Every check passed but ``electrical``, whose ``port_buffers`` item found ``scan_en`` meeting logic with no buffer. ``buffer_ports`` skips inputs under case analysis, and the flow read the function mode's constraints, which hold ``scan_en`` at 0. Now that ``shift`` times the port, it needs a buffer like every other switching input. The repair stage now lifts the case analysis before ``buffer_ports`` as well as before ``repair_design`` (commit ``f2897e3``). The layout changed from global placement on, so the hand-off views were built again from the same commit in the work tree at 8 threads and committed (``6ed3345``).

The closing run
---------------

``make signoff SIGNOFF_ARGS="--record --release" THREADS=8`` ran with an empty ``HOME`` in a fresh clone of ``f2897e3``, with the locked limits beside it. Nothing else used its build folder. The views of ``6ed3345`` were pulled into the clone before its sign-off step, and the clone's own build gave the same abstract, timing models and pin view, and a final DEF equal byte for byte to the work tree's. The build step passed after 7,769 s and every own check passed, but the sign-off command stopped at once, because it takes ``--record`` and ``--release`` only in separate runs::

   signoff: build passed (7769 s)
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff SIGNOFF_ARGS=--record THREADS=8`` then ran in the same clone and build folder, with nothing changed. The build step found every stage up to date and only ran the hand-off checks again, and the own checks and the sign-off command ran in full. The ``HOME`` of this second start held the ``.klayout`` and ``.local`` folders that the first had made.

Every step passed. The build step took 8 s, the floorplan rules gave a logic band of 55.6%, scan shift passed on all eight chains, the reset X-state check found 0 unknown outputs in 1,139 checks, and latency, the feed points, the clock report and the scan enable report passed. The sign-off command wrote ``runs/signoff.csv`` (committed as ``d2f8778``) and passed every check, the ``lock`` item and the outline goal included::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 93 s
   PASS  bench        13 of 13 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  electrical   13 of 13 items passed, 223 s
   PASS  parasitics   3 of 3 items passed, 227 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  corners      11 of 11 items passed, 241 s
   PASS  placement    4 of 4 items passed, 245 s
   PASS  crossings    4 of 4 items passed, 262 s
   PASS  grid         7 of 7 items passed, 306 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  macros       7 of 7 items passed, 463 s
   PASS  exceptions   3 of 3 items passed, 551 s
   PASS  constrained  19 of 19 items passed, 552 s
   PASS  clocks       16 of 16 items passed, 552 s
   PASS  sdc          21 of 21 items passed, 552 s
   PASS  routing      6 of 6 items passed, 674 s
   PASS  gatesim      18 of 18 items passed, 732 s
   PASS  power        4 of 4 items passed, 835 s
   PASS  mutants      2 of 2 items passed, 971 s
   PASS  drc          3 of 3 items passed, 995 s
   PASS  ir           2 of 2 items passed, 1012 s
   PASS  rtl          7 of 7 items passed, 1082 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 69 s
   SIGNOFF PASS nordend_sr: 30 passed; not applicable: frozen, antenna, levels, record

The own steps ended with ``10 passed, 0 failed`` after 1,517 s. ``make scan-enable-report`` gave these figures on the final layout::

   scan_en: SS shift, 8097 register, 126 clock gate and 8 line store endpoints, setup slack 1465.5 ps, hold slack 4015.8 ps
   scan_en: FF shift, 8097 register, 126 clock gate and 8 line store endpoints, setup slack 2176.4 ps, hold slack 3997.1 ps

The least setup slack in ``shift`` runs from ``scan_en`` to the chip enable of line store 7. The ``rtl`` check left 227 of 25,606 compare points to its random runs, the bits 1 to 15 of ``score`` in all 15 ``sad_unit`` instances and bit 0 of ``input_width`` and ``pixel_width`` in ``config_shadow``. A run of that check alone on the layout built before the port buffer fix had left 273 points, which also took in bits of ``product_high``, ``product_low`` and ``total`` in ``blend_unit``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 4 (``runs/11_fourth_signoff.rst``)
     - Closing run
   * - setup slack, SS
     - +10.2 ps
     - +13.3 ps
   * - hold slack, FF, TT and SS
     - +2.27, +9.5, +20.3 ps
     - +5.9, +14.7, +17.7 ps
   * - ``scan_en`` paths timed
     - none
     - 8,231 endpoints, setup slack 1,465.5 ps at SS
   * - timed endpoints
     - 34,758
     - 42,989
   * - ``core_clk`` registers at SS, final layout
     - 316.5 to 415.5 ps (99.0)
     - 322.4 to 408.9 ps (86.5)
   * - ``core_clk`` registers at FF, final layout
     - 164.2 to 233.8 ps (69.6)
     - 167.5 to 228.7 ps (61.2)
   * - ``reg_clk`` offset, SS and FF
     - 114.4, 51.6 ps
     - 113.8, 51.8 ps
   * - line store lead, SS and FF
     - 136.6, 71.2 ps
     - 137.1, 69.8 ps
   * - hold buffers, final layout
     - 1,131
     - 1,234
   * - instances after routing, fill aside
     - 59,832
     - 59,735
   * - IR drop, VDD and VSS
     - 1.35%, 1.65%
     - 1.35%, 1.65%
   * - power on the workload at TT (estimate)
     - 76.5 mW
     - 76.5 mW
   * - ``rtl`` points on random cycles
     - 273
     - 227
   * - CI in a fresh clone
     - 1,253 to 1,399 s
     - 858 s

The narrower ``core_clk`` spread comes from a different placement after the port buffer change, not from a change to the tree stage. The hold buffers rose by 103 for the same reason.

Not checked
-----------

The tree balancing pass was judged at the tree stage only and was not routed. The cause given for its extra hold buffers is not proven. The reset X-state check's original failure was not reproduced exactly.
