Fourth whole sign-off run: merged words and clock-branch chains
==============================================================

Two misses of the third run (``runs/10_third_signoff.rst``) were traced to their causes and fixed in the flow, with the RTL unchanged at ``7a8f163``. The layout was then built again from a fresh clone and judged by the sign-off command.

Diagnosis and fixes
-------------------

The RTL-to-netlist proof left 443 registers unpaired or mispaired, all in the unpacked register arrays ``magnitude`` of ``sad_unit`` and ``upscaled_delay`` of ``blend_unit``. Yosys's ``synth`` ran ``memory_share`` on those arrays before mapping them, which widened each into two-word memories. The registers that ``memory_map`` then made carried the first word's name for both words, so the proof paired 180 registers with the wrong RTL bits and found no partner for 263. ``flow/synth.tcl`` now runs ``memory_map`` right after elaboration (commit ``0d0e33c``). A trial synthesis with that script gave 48,714 cells of 6,771 um2 (47,517 cells of 6,650 um2 before), and ``signoff run --only rtl,equiv`` on it passed both items.

The floorplan check failed on the logic band, at 61.5% against the 60.9% that it allows for growth from the starting 53%. The tree stage had added 5,697 hold buffers, and a count of its 1,971 hold misses (``runs/08_current_rtl_layout.rst``) put 1,671 of them on scan inputs fed by the previous flop of the chain. The chains followed the serpentine placement order alone, so consecutive flops often hung on different clock gates, whose arrivals the tree balances only to within about 114 ps at SS. A probe of the old stitched database counted 2,810 such changes of clock branch along the chains. ``flow/scan.py`` now keeps the flops of each clock gate together within a chain's column, ordering the groups by their mean serpentine rank (commit ``bf227d2``). Chain lengths are unchanged, and the chain report gains a ``branch_hops`` column.

The outline follows the synthesized area, so ``flow/floorplan.py`` sized the die at 196.56 x 151.20 um (29,720 um2) instead of 193.968 x 149.04 um. The keep-out moved with it, 4.92 um from the nearest halo and 2.94 um from the nearest channel mouth.

The run
-------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran with an empty ``HOME`` in a fresh clone of ``bf227d2``. Its build step, synthesis to hand-off views, passed after 8,199 s. Before the sign-off command started, ``make picture THREADS=4`` was started in the same build folder. The thread count is one of the stages' settings, so that command rebuilt the stages from the supply grid through the tree at 4 threads and started a global route, and the checks of ``make signoff`` that followed started another. Both and the sign-off script were stopped. The routed, ECO and final databases, the GDS and the hand-off views of the 8-thread build were written before this and were not touched; the sign-off command (``signoff run signoff/nordend_sr.toml --record -j 6``), the floorplan check, scan shift, the reset X-state check, latency, the feed point comparison and the clock report were then run on them by hand, with the command lines of the Makefile. The reports of the stages from the grid to the tree in that folder are the 4-thread rebuild's and are not quoted here; the tree figures below are from the 8-thread build's log, and a second fresh clone (``acfa88b``, the same stage inputs) gave the same tree figures and hold buffer count. The README now says that later targets need the ``THREADS`` that built the folder.

The sign-off command passed every check and failed only because two rows of ``signoff/pending`` had nothing left under them::

   PASS  slack        36 of 36 items passed, 349 s
   PASS  lvs          7 of 7 items passed, 368 s
   PASS  bench        13 of 13 items passed, 441 s
   PASS  ir           2 of 2 items passed, 1176 s
   FAIL  rtl          7 of 8 items passed, 1531 s
         fail pending/*: nothing fails under the pending row nordend_sr:rtl: remove the row
   PASS  gatesim      18 of 18 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 1957 s
   PASS  mutants      2 of 2 items passed, 1976 s
   SIGNOFF FAIL nordend_sr (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen, antenna, levels, record

The ``lock`` item was not applicable in the clone, which has no locked limits beside it. The rtl item notes that it compared with ``scan_en`` low only and that 273 of its 25,606 compare points rest on 20,000 random cycles rather than a proof. The own checks passed: the floorplan rules with the logic band at 55.9% and the core at 69.4%, scan shift on all eight chains, the four-state reset check (its first start exited with status 1 and no output; two starts of the same command line passed, and the cause was not found), latency, and the feed points, which equal the committed ones. Both pending rows were removed (``d03eaa0``), and ``signoff/pending`` is gone. The command ran again on the same layout with no pending rows and without ``--record``, so that its record check compared the figures with the ones just written::

   PASS  rtl          7 of 7 items passed, 1486 s
   PASS  drc          3 of 3 items passed, 1900 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS nordend_sr: 30 passed; not applicable: lock, frozen, antenna, levels

``signoff lock`` in the repository, where the locked limits are, passed. The cell list reports of the stages from placement to the tree were not judged in this folder, because the 4-thread rebuild had replaced them; the second clone below judged them.

Whole run from a second fresh clone
-----------------------------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` then ran uninterrupted in a second fresh clone of ``acfa88b``, which has the same stage inputs; the committed files of ``eb8c8ac`` (hand-off views, no pending rows) were pulled into it before its sign-off step. Its build step passed after 8,205 s, and the final DEF, the logical netlist, the abstract and the SS and FF models equal those of the first build byte for byte. Every step passed: the cell lists of all eight stages (0 cells outside the list, SLVT at most 2.7%), the floorplan rules, scan shift on all eight chains, the reset X-state check, latency, the feed points, the clock report (the figures below) and the sign-off command, which wrote the same ``runs/signoff.csv``::

   signoff: build passed (8205 s)
   signoff: signoff passed (1095 s)
       SIGNOFF PASS nordend_sr: 29 passed; not applicable: lock, frozen, antenna, levels, record
   9 passed, 0 failed

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 3 (``runs/08_current_rtl_layout.rst``, ``runs/10_third_signoff.rst``)
     - This run
   * - cells at synthesis
     - 47,517 (6,650 um2)
     - 48,714 (6,771 um2)
   * - die
     - 193.968 x 149.04 um, 28,909 um2
     - 196.56 x 151.20 um, 29,720 um2
   * - clock branch changes along the chains
     - 2,810 (probe)
     - 164 (7 to 38 on chains 0 to 6, 46 on chain 7)
   * - scan hop length
     - 11.4 mm (probe)
     - 19.6 mm
   * - hold misses before the tree's repair
     - 1,971
     - 701
   * - hold buffers: tree, global route, ECO
     - 5,697, 177, 362 + 3
     - 859, 102, 170 + 0
   * - instances after routing, fill aside
     - 63,539
     - 59,832
   * - logic band at the final stage
     - 61.5% (fails the check's 60.9%)
     - 55.9%
   * - setup slack, SS
     - +10.4 ps
     - +10.2 ps
   * - hold slack, FF, TT and SS
     - +2.05, +13.0, +3.9 ps
     - +2.27, +9.5, +20.3 ps
   * - static drop, VDD and VSS
     - 1.47% and 1.54%
     - 1.35% and 1.65%
   * - power on the workload, TT (estimate, typical line store view)
     - 75.8 mW
     - 76.5 mW
   * - wire length (sign-off's figure)
     - 264,472 um
     - 282,951 um
   * - RTL-to-netlist proof
     - 443 registers unpaired or mispaired
     - passes

Of the 859 tree hold buffers, 2 are on line store inputs, 185 on status paths from ``core_clk`` to ``reg_clk`` and 68 on configuration paths from ``reg_clk`` to ``core_clk``. Global routing ended with no overflow at 15.2% usage; its estimated setup slack after repair was -11.8 ps, and detailed routing, which converged to 0 violations, gave +12.6 ps. The routed database met hold at both corners before the ECO (worst +1.5 ps at FF), and the ECO's 10 ps margin added the 170 buffers. The chains are about 70% longer in hop length. The worst setup path runs in the upscaler, from ``g_dot[3].partial[0][7]`` to ``window[1][0]``.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage, placement parasitics, SS / FF
     - Final layout, extracted parasitics (``make clock-report``), SS / FF
   * - ``core_clk`` registers, mean (least to greatest)
     - 404.3 (368.0 to 450.9) / 212.7 (194.0 to 250.4) ps
     - 363.4 (316.5 to 415.5) / 191.6 (164.2 to 233.8) ps
   * - ``reg_clk`` registers, mean (least to greatest)
     - 489.5 (480.0 to 493.8) / 247.9 (244.0 to 255.7) ps
     - 477.9 (470.8 to 482.2) / 243.2 (240.7 to 251.1) ps
   * - line store clock pins, mean
     -
     - 228.5 / 117.8 ps (estimate)
   * - ``reg_clk`` offset against ``core_clk``
     - 85.2 / 35.2 ps
     - 114.4 / 51.6 ps
   * - line store lead, least of 8
     - 132.3 / 68.4 ps
     - 136.6 / 71.2 ps (estimate)

The line store lead is above the 65 ps at FF that finding B4 asks for. The ``reg_clk`` offset is 35.2 ps at FF with placement parasitics and 51.6 ps on the final layout, against the plan's about 40 ps (finding B3): the extracted ``core_clk`` tree is 21 ps faster than its estimate at FF, the ``reg_clk`` tree 5 ps. The port register skew passed the sign-off window at every corner, at most 17.6 ps on ``core_clk`` (window 47.1 ps) and 7.3 ps on ``reg_clk`` (window 94.1 ps).
