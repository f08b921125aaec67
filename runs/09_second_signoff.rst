Second whole sign-off run
=========================

``make signoff SIGNOFF_ARGS=--record`` ran on the layout of ``runs/08_current_rtl_layout.rst`` with 10 cores for the sign-off command. The build step found every stage up to date, and the own checks ran first. ``runs/signoff.csv`` holds the figures of this run.

The command ended with ``SIGNOFF FAIL``, 25 checks passed and two open::

   PASS  rebuilt      4 of 4 items passed, 0 s
   FAIL  structure    7 of 8 items passed, 78 s
         fail pending/*: nothing fails under the pending row nordend_sr:structure: remove the row
   FAIL  electrical   13 of 15 items passed, 291 s
         fail pending/slew/*: nothing fails under the pending row nordend_sr:electrical:slew/*: remove the row
   OPEN  slack        34 of 36 items passed, 306 s
         fail hold/func/FF: -0.002877 ns (at least 0), u_input_stage/write_data[109]_reg/QN to u_line_control/u_line_store_5/read_pending_reg/SI; 2 of 17344 endpoints miss
   PASS  ir           2 of 2 items passed, 1232 s
   FAIL  gatesim      18 of 19 items passed, 1270 s
         fail pending/*: nothing fails under the pending row nordend_sr:gatesim: remove the row
   PASS  drc          3 of 3 items passed, 1501 s
   OPEN  rtl          5 of 6 items passed, 1606 s
         fail registers: 443 of 8208 registers' next states differ from the RTL: u_pixel_pipeline.g_match[0].u_match_array.g_candidate[0].u_sad_unit.magnitude[1][0], ...
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row nordend_sr:record: remove the row

Four of the failures are rows of ``signoff/pending`` for misses that this layout no longer has. The buffered ``scan_en`` and input ports pass the electrical check (worst slew 263 ps against 320 ps), the AXI bits under ``[[allow]]`` pass the structure check, the bench passes on both netlists, and the figures are now recorded. Those rows are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off (``runs/07_first_signoff.rst``)
     - This run
   * - setup slack, SS
     - +20.1 ps
     - +10.4 ps
   * - hold slack, FF
     - -9.31 ps on 13 endpoints
     - -2.88 ps on 2 endpoints
   * - static drop, VDD and VSS
     - 0.64%, fed over all M9 pins
     - 1.47% and 1.54% from the bump model's 27 and 24 feed points
   * - power on the workload, TT
     - 75.2 mW
     - 75.8 mW (estimate, typical line store view)
   * - ``core_clk`` port register skew, SS
     -
     - 21.8 ps (at most 47.1 ps)
   * - clock pin slew, TT
     -
     - 46.3 ps (at most 60 ps)
   * - coverage, lines and branches
     -
     - 99.1% and 98.9%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The two open items:

- ``slack``: the two scan inputs of ``runs/08_current_rtl_layout.rst`` miss hold at FF in both modes, by the same 2.88 ps that the flow's own extraction gave. Hold at SS passes by 3.9 ps on the line store read data, which rests on the typical-only macro view.
- ``rtl``: the proof pairs registers by name. Synthesis merged the nine 12-bit words of each sum of absolute differences unit's ``magnitude`` array into one register named ``magnitude[0]`` for words 0 to 7 and one named ``magnitude[1]`` for word 8, and did the same to ``upscaled_delay`` in the blend unit. The netlist's ``magnitude[1][0]`` is therefore the RTL's ``magnitude[8][0]``, so 180 registers are compared with the wrong bits and the score registers behind them have no partner. The bench and ``gatesim`` pass on the final netlist and ``equiv`` passes against the synthesized one, so nothing points at a functional difference, but the proof is not complete. Keeping each word as a register of its own in synthesis is the next step, and it needs a new layout.

The own checks: scan shift, the four-state reset check, latency, the cell lists of every stage and the feed point comparison passed. The floorplan check failed on the logic band at 61.5% (budget 60.9%). Each open miss stands in ``signoff/pending``.
