Third whole sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` ran on the layout after the second ECO round (``runs/08_current_rtl_layout.rst``, RTL ``7a8f163``, flow ``171eeb9``) with 12 cores for the sign-off command. ``runs/signoff.csv`` now holds its figures. The four rows that the second run had found stale were gone from ``signoff/pending``, and the hold row was removed before this run.

The command ended with ``SIGNOFF OPEN``, 29 checks passed and one open::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  electrical   13 of 13 items passed, 224 s
   PASS  slack        36 of 36 items passed, 230 s
   PASS  lvs          7 of 7 items passed, 413 s
   PASS  gatesim      18 of 18 items passed, 930 s
   PASS  ir           2 of 2 items passed, 975 s
   PASS  drc          3 of 3 items passed, 1105 s
   OPEN  rtl          5 of 6 items passed, 1242 s
         fail registers: 443 of 8208 registers' next states differ from the RTL: u_pixel_pipeline.g_match[0].u_match_array.g_candidate[0].u_sad_unit.magnitude[1][0], ...
   SIGNOFF OPEN nordend_sr (not signed off): 29 passed; open: rtl; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (``runs/09_second_signoff.rst``)
     - This run
   * - setup slack, SS
     - +10.4 ps
     - +10.4 ps
   * - hold slack, SS
     - +3.9 ps (line store read data, estimate)
     - +3.9 ps (line store read data, estimate)
   * - hold slack, TT
     - +7.2 ps
     - +13.0 ps
   * - hold slack, FF
     - -2.88 ps on 2 endpoints
     - +2.05 ps
   * - static drop, VDD and VSS
     - 1.47% and 1.54%
     - 1.47% and 1.54%
   * - power on the workload, TT
     - 75.8 mW
     - 75.8 mW (estimate, typical line store view)
   * - standard-cell area (sign-off's figure)
     - 8,433.4 um2
     - 8,433.6 um2

The open item is the RTL-to-netlist proof of ``runs/09_second_signoff.rst``. It stands in ``signoff/pending`` with its cause.

The own checks: scan shift on all eight chains, the four-state reset check, latency, the cell lists of every stage and the feed point comparison passed. The floorplan check failed again on the logic band, at 61.5% against 60.9%, and stays in ``signoff/pending``.
