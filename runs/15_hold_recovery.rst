Hold buffers removed at their cause for release 1.1
==================================================

The first closing run of release 1.1 (``runs/14_area_recovery.rst``, commit ``94ffd69``) met the synthesis and power aims but left 1,683 hold buffers against at most 1,234. Its hold report put 632 of them on scan chain hops with no logic, 542 on paths between ``reg_clk`` and ``core_clk`` (469 of those from ``reg_clk`` to ``core_clk``) and 509 on skew within ``core_clk``, and estimated that 802 were not needed at FF on the extracted layout. This record covers three changes at those causes, each tried on its own and then together, and the closing run of the layout that carries them. The RTL, the synthesis, the outline, the pins, the macros and the power grid are those of ``94ffd69``.

Where the estimate and the layout part
--------------------------------------

The tree stage, its repair and the repair after global routing all time the clocks on estimated wires. On the final layout of ``94ffd69``, the same database read three ways (a probe script in a scratch folder, both corners loaded, function mode) gave these mean arrivals at the registers, in ps:

.. list-table::
   :header-rows: 1

   * - Wires
     - ``core_clk`` SS
     - ``core_clk`` FF
     - ``reg_clk`` FF
     - offset SS
     - offset FF
   * - placement estimate, clock wires on M5 (the flow's setting)
     - 408.2
     - 214.6
     - 250.3
     - 85.8
     - 35.8
   * - global routing estimate (on ``5_1_grt.odb``)
     - 415.6
     - 218.3
     - 253.8
     - 84.9
     - 35.5
   * - extracted (``6_final.spef``)
     - 372.2
     - 196.4
     - 245.4
     - 109.8
     - 49.0

Both estimates put the ``core_clk`` tree about 18 ps later at FF than extraction, and the ``reg_clk`` tree about 5 ps later, so every repair before detailed routing reads the ``reg_clk`` offset about 13 ps below its routed value. Estimating the clock wires on M6 instead read 49.9 ps at FF but 98.9 at SS, and on M7 55.5 and 111.3, so no single layer matches both corners. The flow keeps M5 for building the tree and corrects the aim instead.

The three changes
-----------------

1. ``reg_clk`` offset target (a tree change). The tree stage adds root delay buffers on ``reg_clk`` until the offset reads its aim at FF with placement parasitics. At 40 ps it landed at 34.8 ps (36.0 after repair), and the repair gave 399 hold buffers to configuration paths from ``reg_clk`` to ``core_clk`` that meet hold on the routed layout. The aim is now 50 ps (``CTS_OFFSET_TARGET``), which the routed layout should read at about 63 ps.
2. Chain order along the tree (a chain order). The chains are stitched after global placement, before the tree exists, in a serpentine by location, with each clock gate's flops kept together. On ``94ffd69`` 3,343 of its 7,968 flop-to-flop hops ran between flops on different leaves of the tree; all 223 hops with hold buffers were among them, and none of the 4,625 hops within a leaf had one. A new step after the tree (``flow/scan.py regroup``) keeps each chain's members, first and last flops, and sorts the flops between them depth first along the built tree: one leaf's flops stay together in their stitched order, and the leaves and every branch above them follow the mean position of their flops in the stitched chain. On release 1.1's tree it cut the hops between leaves from 3,402 to 1,240, for 24,074 um of hop wire against 19,524 um.
3. Tree-stage hold margin (a repair where the wires are known). The repair after the tree added hold buffers up to 10 ps of slack on placement parasitics, and global routing and the ECO then repair again on their own parasitics, each with a 10 ps margin. The margin after the tree is now 5 ps (``CTS_HOLD_MARGIN``).

Trials
------

Each trial ran the tree stage (or reused a trial's tree), the repair after it and the global routing stage with its repair, from release 1.1's ``3_4_place.odb`` of the ``94ffd69`` closing clone, with the flow's own scripts in scratch folders at 4 threads (trial C at 3). Release 1.1's own figures come from its closing run at 8 threads. Hold buffers are counted from the repair logs (``RSZ-0032``), and the tree stage's report gives the status and configuration counts, which count a buffer by the register cones it sits in. Setup is at SS after the global routing stage's repair, on its estimated wires.

.. list-table::
   :header-rows: 1

   * - Trial
     - Offset aim, chains, tree margin
     - Offset after repair, FF (ps)
     - Buffers after the tree (status, configuration)
     - Added at global routing
     - Hold buffers before detailed routing
     - Setup WNS / TNS at global routing (ps)
   * - release 1.1
     - 40, stitched, 10
     - 36.0
     - 1,391 (188, 399)
     - 184
     - 1,575
     - -12.0 / -69.8
   * - A50
     - 50, stitched, 10
     - 50.0
     - 1,052 (219, 23)
     - 199
     - 1,251
     - -4.9 / -39.1
   * - A60
     - 60, stitched, 10
     - 64.1
     - 1,050 (235, 0)
     - 106
     - 1,156
     - -4.9 / -38.7
   * - B0
     - 40, stitched, 0
     - 36.0
     - 456 (162, 177)
     - 794
     - 1,250
     - -6.7 / -98.7
   * - C
     - 40, regrouped, 10
     - 36.1
     - 1,237 (187, 400)
     - 72
     - 1,309
     - -5.2 / -81.3
   * - V1
     - 50, regrouped, 0
     - 50.0
     - 293 (178, 0)
     - 562
     - 855
     - -13.8 / -143.2
   * - V2
     - 50, regrouped, 5
     - 50.0
     - 492 (185, 0)
     - 363
     - 855
     - -9.7 / -88.2
   * - V3
     - 60, regrouped, 0
     - 64.1
     - 310 (190, 0)
     - 574
     - 884
     - -13.8 / -143.2

Each change alone removed 266 to 419 buffers before detailed routing, and together they removed 720. A60 removed more than A50 on its own, but once the chains were regrouped the higher aim gained nothing (V3 against V1), and the paths from ``core_clk`` to ``reg_clk`` lose what the offset gives the other way. On A50 and A60's globally routed databases, timed with the clock wires estimated on M6 (the layer that matched extraction at FF), 12 status endpoints were within 10 ps of a hold miss and the configuration paths kept 259.0 and 231.4 ps of setup slack at SS. V1 and V2 ended at the same count, and V2's 5 ps margin left 4 ps more setup slack at global routing, so the flow takes V2 (commit ``d3b2de9``).

The hold buffers of the closing layout
--------------------------------------

The closing run's clone (below) repeated trial V2 exactly up to global routing: 492 hold buffers after the tree, 363 added at global routing, and -9.7 ps of setup slack there. After detailed routing, hold stood at -9.3 ps at FF on the extracted wires, and the ECO's first round added 92 hold buffers and its second none, so the layout holds 947, against 1,234 in release 1.0 and 1,683 in the first release 1.1 layout. The trial's own ECO, at 6 threads, added 95.

``flow/hold_report.tcl`` on a copy of that layout's final database and parasitics (FF, function mode), beside release 1.1's first layout from ``runs/14_area_recovery.rst``:

.. list-table::
   :header-rows: 1

   * - Count
     - Release 1.0
     - First release 1.1 layout
     - Closing layout
   * - hold buffers
     - 1,234
     - 1,683
     - 947
   * - scan input, functional ``D``, gate input, several
     - 341, 321, 550, 22
     - 233, 541, 891, 18
     - 44, 442, 456, 5
   * - scan chain hop, ``reg_clk`` offset, skew within ``core_clk``
     - 581, 107, 546
     - 632, 542, 509
     - 400, 91, 456
   * - needed only because of the ``core_clk`` spread (estimate)
     - 214
     - 164
     - 156
   * - not needed at FF as the clocks are (estimate)
     - 727
     - 802
     - 532

The report's chain hop cause counts any register-to-register path with no logic cell, so it takes in the plain pipeline registers of the datapath as well as the scan hops; by endpoint, the buffers that reach a scan input fell from 233 to 44. All 91 buffers between the clocks now sit on status paths from ``core_clk`` to ``reg_clk``, and none on configuration paths. Of the 532 buffers that the estimate finds unneeded at FF, 360 sit behind line store outputs. The report judges FF in function mode only, so those may serve hold at SS or TT, or in the shift mode; that was not analysed, and they remain the largest group left.

On the extracted final layout the ``reg_clk`` offset is 63.4 ps at FF and 137.3 ps at SS (``make clock-report`` in the closing run), about 13 ps at FF above the 50.0 ps that the tree stage read, as the estimate above predicted. Timed at SS on a copy of that layout with its parasitics and the function mode's constraints (a probe script, one corner loaded), the configuration paths from ``reg_clk`` to ``core_clk`` keep 261.0 ps of setup slack and 100.8 ps of hold slack, and the status paths from ``core_clk`` to ``reg_clk`` 547.8 ps of setup and 64.3 ps of hold.

The closing run
---------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran uninterrupted with an empty ``HOME`` in a fresh clone of ``d3b2de9``, with the locked files beside it and nothing else using its build folder. The build step passed after 7,468 s. Its hand-off timing models differed from the committed ones, so they were committed (``926791b``) and pulled into the clone during its own checks, before its sign-off step; the abstract and the pin view were unchanged. Every own check passed, with a logic band of 51.1%, all eight chains shifting as stitched, 0 unknown outputs in 1,139 reset checks and a latency of 13 cycles. The sign-off command wrote ``runs/signoff.csv`` (committed as ``b50c00e``) and passed 30 checks, the ``lock`` item and the outline goal included::

   signoff: build passed (7468 s)
   signoff: signoff passed (954 s)
   PASS  electrical   13 of 13 items passed, 177 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  lvs          7 of 7 items passed, 341 s
   PASS  drc          3 of 3 items passed, 872 s
   PASS  rtl          7 of 7 items passed, 890 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nordend_sr: 30 passed; not applicable: frozen, antenna, levels, record

``rtl`` again left the same 227 compare points to random runs.

Power by group
--------------

``scripts/power_groups.py`` on the sign-off reports of the first release 1.1 layout and of this one (workload at TT, typical-only line store view, so estimates)::

   power_groups:                         1.1 first           1.1
   power_groups: clock network             6.62 mW       6.63 mW
   power_groups: registers                10.10 mW      10.15 mW
   power_groups: combinational logic       9.98 mW       9.95 mW
   power_groups: line stores              47.90 mW      47.90 mW
   power_groups: total                    74.60 mW      74.63 mW

The 736 fewer hold buffers change the total by less than 0.1%: they are ``BUFx2`` cells on paths that switch with their data, and their power is a small part of the combinational group.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First release 1.1 layout
     - Release 1.1
   * - cells and standard-cell area at synthesis
     - 48,714, 6,771 um2
     - 38,854, 6,032 um2
     - 38,854, 6,032 um2
   * - ``INVx1`` and ``FAx1`` at synthesis
     - 8,499, 0
     - 3,763, 2,231
     - 3,763, 2,231
   * - instances after routing, fill aside
     - 59,735
     - 50,639
     - 49,901
   * - hold buffers
     - 1,234
     - 1,683
     - 947
   * - scan hops between clock leaves, and those with hold buffers (probe on the final database)
     - 
     - 3,343, 223
     - 1,216, 33
   * - logic band at the final stage
     - 55.6%
     - 51.2%
     - 51.1%
   * - setup slack, SS, TT and FF
     - +13.3, +155.1, +213.6 ps
     - +16.5, +174.6, +235.1 ps
     - +11.4, +174.7, +237.3 ps
   * - hold slack, FF, TT and SS
     - +5.9, +14.7, +17.7 ps
     - +4.2, +14.2, +23.4 ps
     - +5.4, +12.4, +17.6 ps
   * - power on the workload at TT (estimate)
     - 76.5 mW
     - 74.6 mW
     - 74.6 mW
   * - clock network, registers, combinational logic, line stores (estimate)
     - 7.06, 9.48, 12.11, 47.90 mW
     - 6.62, 10.10, 9.98, 47.90 mW
     - 6.63, 10.15, 9.95, 47.90 mW
   * - IR drop, VDD and VSS
     - 1.35%, 1.65%
     - 1.54%, 1.57%
     - 1.54%, 1.56%
   * - SLVT share at the final stage
     - 2.7%
     - 4.7%
     - 4.7%
   * - ``core_clk`` registers at SS and FF, final layout
     - 322.4 to 408.9 ps, 167.5 to 228.7 ps
     - 334.1 to 410.0 ps, 176.0 to 219.6 ps
     - 334.4 to 408.1 ps, 175.8 to 217.5 ps
   * - ``reg_clk`` offset, SS and FF
     - 113.8, 51.8 ps
     - 109.8, 49.0 ps
     - 137.3, 63.4 ps
   * - line store lead, SS and FF
     - 137.1, 69.8 ps
     - 158.2, 78.2 ps
     - 160.6, 79.6 ps
   * - ``scan_en`` in ``shift``, setup at SS and hold at FF
     - 1,465.5, 3,997.1 ps
     - 1,185.2, 3,990.9 ps
     - 1,178.5, 3,992.0 ps
   * - ``rtl`` points on random cycles
     - 227
     - 227
     - 227

The release 1.0 and first release 1.1 columns are those of ``runs/14_area_recovery.rst``.

Aims
----

All four aims of the area recovery are met on this layout: 9,860 fewer cells and 10.9% less area at synthesis than release 1.0, 947 hold buffers against at most 1,234, 74.6 mW on the workload at TT against 76.5 mW, and setup and hold met at every corner in both modes.

Not checked
-----------

The trials were judged at global routing; only V2 was carried through detailed routing and the ECO as a trial, and only the closing run's layout was signed off. The estimate-against-extraction table was read on the first release 1.1 layout, not on this one. The hold report judges FF in function mode only, and the 360 buffers behind line store outputs that it finds unneeded at FF were not traced to SS, TT or the shift mode. Moving the clock wire estimate to another layer, which would change the tree that the builder makes, was not tried.

The release run
---------------

After ``b50c00e`` was pulled into the closing run's clone, ``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran there with the locked files beside it. Only ``runs/signoff.csv`` had changed among the inputs of the build and of sign-off, so every stage was up to date and the run judged the closing run's layout again; it was not a second fresh clone. Every own step passed, and the sign-off command, with the release bars and nothing open, passed 31 checks, the ``record`` check included::

   signoff: build passed (4 s)
   signoff: scan-shift passed (108 s)
   signoff: clock-report passed (74 s)
   signoff: scan-enable passed (72 s)
   signoff: signoff passed (1015 s)
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS nordend_sr: 31 passed; not applicable: frozen, antenna, levels

Its report gives ``release`` as true. Release 1.1 is commit ``b50c00e``: RTL ``7a8f163``, the flow of ``d3b2de9``, the hand-off views of ``926791b`` and the closing run's record.
