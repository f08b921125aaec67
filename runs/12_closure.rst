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
