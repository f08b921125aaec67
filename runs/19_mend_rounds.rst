ECO mending rounds and the line store tap
=========================================

Sign-off 10 left two misses on ``nordend_sr_c7`` (``runs/18_commit_fixes.rst``): hold at FF, short by 0.807 ps on ``u_line_store_3/read_pending_reg/D``, and the 320 ps transition limit at SS, exceeded by 1.4 ps on two pins. Its line store clock tap also led the registers by 56.0 ps at FF on the final layout, under the 65 ps that the specification asks for. This record gives the cause of each, the changes to the ECO and tree stages, the trials on the databases of sign-off 10, and the closing run of both blocks (sign-off 11).

Misses after the last detailed route
------------------------------------

The ECO stage repaired hold to a 2 ps margin in the incremental global route of its second round and then routed the changed nets in detail. That route moved the wires of the repaired paths, and no stage repaired hold or transitions after it. A repeated ``repair_timing -hold`` after that route had read the endpoint as met and changed nothing, because inside an incremental global route the resizer times the changed nets on the router's estimate and not on the extracted wires.

The ECO stage (``flow/eco.tcl``, ``a38c347``) now ends with up to ``ECO_MEND_ROUNDS`` (3) mending rounds after the last detailed route. Each round extracts the routed wires and then, before any incremental session starts, lists

- every endpoint whose hold slack at SS or FF is under ``ECO_MEND_HOLD`` (1.5 ps), from ``find_timing_paths``, and
- every pin whose transition at SS is over ``ECO_MEND_SLEW`` (316 ps), parsed line by line from ``report_check_types -max_slew``; a line that the parser cannot read, or a report with no pin, stops the stage.

It then opens an incremental global route, puts a ``BUFx2_ASAP7_75t_R`` in front of each hold endpoint that has at least ``ECO_MEND_SETUP`` (40 ps) of setup slack, replaces each slow pin's driver by the next larger cell of the same function and threshold flavour that is not excluded, legalizes only the new and changed cells, closes the incremental route and routes the changed nets in detail. A round that finds nothing ends the loop. An endpoint without the setup slack or a driver without a larger size is reported and left, and sign-off judges what remains. The hold report counts the new buffers (``hold_mend_<round>_<n>``) as hold buffers.

Trial on the routed database of sign-off 10
-------------------------------------------

The ECO stage of ``a38c347`` ran on the routed database of ``nordend_sr_c7`` from sign-off 10, with 8 threads, in a folder outside the build (1,882 s, 13.2 GB peak). It matched the ECO of sign-off 10 up to the mending rounds. Round 1 found one hold endpoint under 1.5 ps and five pins over 316 ps, all five on one net whose driver, the ``QN`` output of ``g_match[0].u_match_array/low_new[12]_reg``, had 318.6 ps at its output::

   eco: mending round 1, 1 hold endpoints under 1.5 ps, 5 pins over 316 ps

The driver went from ``SDFHx1`` to ``SDFHx2_ASAP7_75t_L``, and one buffer went in front of ``u_line_store_3/read_pending_reg/D`` (hold -0.807 ps, setup 429.9 ps). Round 2 found nothing. The ECO's own extraction then gave +2.00 ps of hold at SS and +4.76 ps at FF, no hold endpoint under 0 and 0 router violations, with 2 mending edits.

A second trial opened the incremental global route in a new session on a routed database. That session routed every net globally again, and the detailed route after it broke the connectivity of existing nets (``checkConnectivity`` errors). The mending rounds therefore run inside the ECO session, which already holds the global route, and were not tried in any other way.

Line store clock tap
--------------------

The tree stage chooses the line stores' clock tap on placement parasitics, keeping the latest tap that leads the registers by the target at FF. On ``nordend_sr_c7`` in sign-off 10 that estimate was 75.2 ps and the final layout gave 56.0 ps at FF (stores 6 and 7; 58.1 ps with the route stage's parasitics), so the estimate overstated the final lead by 19.2 ps. On ``nordend_sr`` the estimate was 73.9 ps and the final lead 79.3 ps. On that final layout of ``nordend_sr_c7`` the macro inputs had 193.5 ps of setup slack at SS and 25 ps of hold slack at FF (``wd_in`` of line store 5), and the read paths from the macros to their capture registers 84 ps of hold at FF, so an earlier tap has room on both sides.

The tree stage (``flow/cts.tcl``, ``c78dcb6``) now keeps the latest tap that gives 85 ps at FF on its estimate, 20 ps above the 65 ps target, and still stops if no tap gives 65 ps. On the placed databases of sign-off 10, with 3 threads, it picked taps that give 93.9 ps (``nordend_sr``, was 73.9) and 90.3 ps (``nordend_sr_c7``, was 75.2) at FF.

The closing run (sign-off 11)
-----------------------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a fresh clone of ``dd8cf27`` with an empty ``HOME`` and the locked files beside it, both blocks side by side. An earlier start of the same run, from ``c78dcb6``, was stopped by the loss of its machine during the builds, after the views of ``nordend_sr`` had been committed (``dd8cf27``); this run replaces them.

First build
~~~~~~~~~~~

Both blocks built in about 3,340 s (3,345 s and 3,329 s) and passed all 10 own checks. The tree stage put the line stores of ``nordend_sr`` on ``delaybuf_28_core_clk``, which gave a lead of 89.1 ps at FF on its estimate. On ``nordend_sr_c7`` no tap gave the 85 ps aim, and the stage kept the earliest buffer of the tree, ``delaybuf_25_core_clk``, at 66.1 ps. Only the buffer that the placement repair puts at the clock port (``wire4230``, 41.0 ps at FF on the estimate) lies earlier, and it is not among the tap candidates. The final layouts gave a lead of 80.1 ps (``nordend_sr``) and 66.2 ps (``nordend_sr_c7``) at FF, both above 65 ps.

Global routing after repair left -3.96 ps of setup (``nordend_sr``) and -0.17 ps (``nordend_sr_c7``), and the ECO stages met setup and hold on their own extraction. The mending rounds found nothing to mend on either block (``0 hold endpoints under 1.5 ps, 0 pins over 316 ps``). Sign-off then ended::

   SIGNOFF FAIL nordend_sr (not signed off): 27 passed; failed: routing, drc, lvs
   SIGNOFF FAIL nordend_sr_c7 (not signed off): 25 passed; failed: routing, drc, lvs, electrical; open: slack

The routing check of ``nordend_sr`` counted 15,434 M2 minimum-area misses and 2,603 M3 corner spacing misses, the DRC deck 16,665 V1 enclosure misses on M2, and both DRC and LVS nine M2 shapes of the database missing from the GDS, with the note ``no wire has a patch: extract_parasitics drops them``. The mending loop extracted the wires after the last detailed route to find its misses and wrote the database after that extraction. In sign-off 10 the database was written before the ECO's last extraction. ``da4c302`` writes the database after each detailed route and before the extraction that follows it.

``nordend_sr_c7`` also missed hold at FF by 4.5 ps on the port path ``in_data[1]`` to ``u_input_stage/skid_data[1]_reg/D``, in both modes, which the mending round had not found under its 1.5 ps margin. The port budgets count from the register whose clock arrival is the mean at each corner, and that register is chosen when the constraints are read; the ECO read them once, at the start of the session, before any parasitics. On the final database of this build, with the final SPEF, that path read +6.88 ps at FF with the constraints read before the SPEF and -3.96 ps with them read again after it. ``da4c302`` reads the constraints again after every extraction in the ECO. Its electrical check failed only because the transition row in ``signoff/pending`` had nothing left under it, and both rows of ``nordend_sr_c7`` were removed.

The tree stage of ``nordend_sr`` inserted 1,418 hold buffers (1,881 on the final layout, against 865 in sign-off 10). Before that repair, with placement parasitics on the tree stage's database, 833 endpoints missed hold at FF, and 711 of them were ``capture`` registers of the line stores, reached from the macros' read outputs: the earlier tap moves the macros' clock, and so their read data, earlier against those registers. ``nordend_sr_c7``, whose tap stayed at 66 ps, had 335 hold buffers at the tree stage and 547 on the final layout (1,485 in sign-off 10).

Second build
~~~~~~~~~~~~

The same clone pulled ``da4c302`` and ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` again. The stages up to the route kept their results, since their inputs were unchanged, and both blocks were rebuilt from the ECO stage on. With the constraints read after the first extraction, the ECO's first hold repair edited 193 instances in ``nordend_sr`` (181 in the first build) and 96 in ``nordend_sr_c7`` (85). The mending rounds again found nothing, and the ECO's own extraction ended at +5.87 ps (``nordend_sr``) and +5.39 ps (``nordend_sr_c7``) of hold at FF.

The second build of ``nordend_sr`` took 1,659 s and that of ``nordend_sr_c7`` 1,899 s from the ECO stage on. Both passed all 10 own checks, and sign-off ended::

   SIGNOFF PASS nordend_sr: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS nordend_sr_c7: 30 passed; not applicable: frozen, antenna, levels, record

The views of both blocks were committed (``4ab4688`` and ``9ffc348``) and pulled into the clone before each sign-off step, and ``runs/signoff.csv`` is the record that this run wrote.

.. list-table:: ``nordend_sr``, sign-off 10 and sign-off 11
   :header-rows: 1

   * - Figure
     - Sign-off 10
     - Sign-off 11
   * - Setup slack, SS / TT / FF (ps)
     - +10.5 / +155.3 / +229.4
     - +10.1 / +153.9 / +227.1
   * - Hold slack, SS / TT / FF (ps)
     - +9.4 / +8.8 / +2.1
     - +12.9 / +13.5 / +5.9
   * - Worst transition at SS
     - within 320 ps
     - 298.2 ps
   * - Synthesis cells, placed cells, registers
     - 41,179, 46,885, 8,432
     - 41,179, 48,025, 8,432
   * - Logic band at final (start), core utilization
     - 52.8% (49.5%), 67.4%
     - 53.0% (49.5%), 67.7%
   * - Hold buffers
     - 865
     - 1,893
   * - ``reg_clk`` offset, line store lead at FF / SS (ps)
     - 67.5 / 148.4, 79.3 / 159.3
     - 65.7 / 141.9, 79.3 / 160.9
   * - SLVT share at final
     - 3.6%
     - 3.9%
   * - Static IR drop, worst rail
     - 1.56%
     - 1.61%
   * - Power at TT on the workload (estimate)
     - 74.8 mW
     - 74.8 mW
   * - Wire, vias, DRC, router violations
     - 277,417 um, 453,668, 0, 0
     - 278,945 um, 458,942, 0, 0
   * - Reset check
     - 0 unknown in 39,657
     - 0 unknown in 39,657
   * - Mutants, control mutants, lines, branches
     - 96.7%, 100%, 99.1%, 99.0%
     - 96.7%, 100%, 99.1%, 99.0%

.. list-table:: ``nordend_sr_c7``, sign-off 10 and sign-off 11
   :header-rows: 1

   * - Figure
     - Sign-off 10
     - Sign-off 11
   * - Setup slack, SS / TT / FF (ps)
     - +34.2 / +159.3 / +229.0
     - +30.2 / +159.9 / +213.7
   * - Hold slack, SS / TT / FF (ps)
     - +2.0 / +6.8 / -0.8
     - +9.5 / +15.3 / +5.4
   * - Worst transition at SS
     - 321.4 ps
     - 288.8 ps
   * - Synthesis cells, placed cells, registers
     - 51,867, 55,523, 9,643
     - 51,867, 54,582, 9,643
   * - Logic band at final (start)
     - 55.3% (53.0%)
     - 54.8% (53.0%)
   * - Hold buffers
     - 1,485
     - 558
   * - ``reg_clk`` offset, line store lead at FF / SS (ps)
     - 72.5 / 155.0, 56.0 / 117.7
     - 62.8 / 140.7, 67.0 / 137.6
   * - SLVT share at final
     - 0.2%
     - 0.2%
   * - Static IR drop, worst rail
     - 1.76%
     - 1.76%
   * - Power at TT on the workload (estimate)
     - 79.4 mW
     - 79.2 mW
   * - Reset check
     - 0 unknown in 41,946
     - 0 unknown in 41,946

The hold buffers are counted by ``make clock-report`` on the final layout. The line store figures rest on the macros' typical view and are estimates. The ``rtl`` check left 226 of 26,635 compare points of ``nordend_sr`` (SAD ``score`` bits) and 1 of 30,262 of ``nordend_sr_c7`` (``pixel_width[0]``) to 20,000 random cycles.

Release run
~~~~~~~~~~~

The clone then pulled ``33cbff9``, whose commits after ``da4c302`` change only documents, the record and the pictures, and ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` again. The build step found every stage up to date (3 s), both blocks passed their 10 own checks, and sign-off ended in ``SIGNOFF PASS`` on both with 30 checks passed, writing the same ``runs/signoff.csv``.

Hold buffers of ``nordend_sr``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-report THREADS=8`` ran on the final layout of the second build in the same clone, one corner and mode a session. Its estimate, by the class of each buffer's worst path at FF in ``func``::

   hold: merge 1893 hold buffers in each of 6 runs
   hold: none: 1066 (35 chain hop from a register, 743 chain hop from a line store, 280 skew from a register, 8 skew from an input port)
   hold: SS func, TT func, FF func, SS shift, TT shift, FF shift: 397 (15 chain hop from a register, 90 reg_clk offset from a register, 86 skew from a register, 206 skew from an input port)
   hold: SS func, SS shift: 282 (282 chain hop from a line store)
   hold: FF func, FF shift: 80 (4 chain hop from a register, 76 skew from a register)
   hold: TT func, FF func, TT shift, FF shift: 68 (1 chain hop from a register, 62 skew from a register, 5 skew from an input port)

Of the 1,025 buffers behind line store outputs, 743 are needed at no corner or mode of the final layout and 282 at SS only. The tree stage's hold repair, on its estimate of an 89.1 ps lead where the final layout has 79.3 ps, had 711 of its 833 misses on these paths; which stage inserted each buffer was not traced.

What stays open
~~~~~~~~~~~~~~~

- The line store lead of ``nordend_sr_c7`` is 67.0 ps at FF, 2 ps above the 65 ps that the specification asks for, because no tap of its tree reached the 85 ps aim. The port buffer at the root of the ``core_clk`` tree is not among the tap candidates, and no layout with it as a candidate was built.
- ``nordend_sr`` carries 1,893 hold buffers against 865 in sign-off 10. The earlier tap that gave 89.1 ps on the tree stage's estimate, against 79.3 ps on the final layout, moved the line stores' read data earlier, and most of the hold misses that the tree stage repaired were on the line stores' ``capture`` registers. The final lead differed from the tree stage's estimate by +5.4 and -19.2 ps in sign-off 10 and by -9.8 and +0.9 ps in sign-off 11 (``nordend_sr`` and ``nordend_sr_c7``), so the aim needs a wide margin over 65 ps, and at the estimate of 89.1 ps the tree stage of ``nordend_sr`` repaired 711 read paths, where the whole layout of sign-off 10, at 73.9 ps, had 865 hold buffers. No layout with another aim was built.
- The mending rounds found nothing in sign-off 11, so only the trial on the routed database of sign-off 10 has exercised their edits.
