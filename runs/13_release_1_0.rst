Release 1.0
===========

Release 1.0 is commit ``d2f8778``. It holds RTL ``7a8f163``, the flow of ``f2897e3``, the hand-off views of ``6ed3345`` and ``runs/signoff.csv`` as the closing run in ``runs/12_closure.rst`` wrote it.

The release run
---------------

The sign-off command takes ``--release`` and ``--record`` only in separate runs, so the closing run could not serve as the release run. ``make signoff SIGNOFF_ARGS=--release THREADS=8`` therefore ran once more, in the closing run's clone after ``d2f8778`` was pulled into it, with the locked limits beside it and an empty ``HOME`` apart from the folders that the earlier starts had made. Since then only ``runs/signoff.csv`` had changed among the inputs of the build and of sign-off, so every stage of the clone's build folder was up to date and the run judged the closing run's layout again. It was not a fresh clone, because a new build takes over two hours.

Every own step passed, and the sign-off command, with the release bars and nothing open, passed 31 checks, the ``record`` check included, which compared the figures with the closing run's record::

   signoff: build passed (7 s)
   signoff: cell-lists passed (0 s)
   signoff: floorplan passed (24 s)
   signoff: scan-shift passed (160 s)
   signoff: reset-xcheck passed (15 s)
   signoff: latency passed (1 s)
   signoff: power-sources passed (4 s)
   signoff: clock-report passed (100 s)
   signoff: scan-enable passed (88 s)
   signoff: signoff passed (1095 s)
   10 passed, 0 failed

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  bench        13 of 13 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  parasitics   3 of 3 items passed, 211 s
   PASS  electrical   13 of 13 items passed, 211 s
   PASS  slack        36 of 36 items passed, 218 s
   PASS  placement    4 of 4 items passed, 219 s
   PASS  corners      11 of 11 items passed, 220 s
   PASS  grid         7 of 7 items passed, 233 s
   PASS  crossings    4 of 4 items passed, 247 s
   PASS  macros       7 of 7 items passed, 342 s
   PASS  lvs          7 of 7 items passed, 374 s
   PASS  exceptions   3 of 3 items passed, 465 s
   PASS  constrained  19 of 19 items passed, 466 s
   PASS  clocks       16 of 16 items passed, 466 s
   PASS  sdc          21 of 21 items passed, 466 s
   PASS  routing      6 of 6 items passed, 658 s
   PASS  gatesim      18 of 18 items passed, 755 s
   PASS  power        4 of 4 items passed, 846 s
   PASS  rtl          7 of 7 items passed, 920 s
   PASS  mutants      2 of 2 items passed, 952 s
   PASS  drc          3 of 3 items passed, 980 s
   PASS  ir           2 of 2 items passed, 1008 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 72 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS nordend_sr: 31 passed; not applicable: frozen, antenna, levels

Its report gives ``"release": true``. The figures of the README's targets table and of the integration notes are the closing run's, and this run's record check found its 15 main figures within 2% of that run's record.

Hand-off views
--------------

``make handoff`` wrote these views from the final database of the run and read each one back. The abstract, the three timing models and the pin order view are committed in ``handoff/`` and equal the built ones (sign-off's ``rebuilt`` check).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - For
   * - Layout
     - ``nordend_sr.gds``
     - the chip's GDS merge
   * - Abstract
     - ``nordend_sr.lef``
     - placement and routing at the top level
   * - Pin order
     - ``nordend_sr_pins.csv``
     - edge, order, layer, position and clock domain of every signal pin
   * - Timing models at SS, TT and FF
     - ``nordend_sr_SS.lib``, ``nordend_sr_TT.lib``, ``nordend_sr_FF.lib``
     - timing the top level with the block as one cell
   * - Netlists, logical and with physical cells
     - ``nordend_sr.v``, ``nordend_sr_physical.v``
     - flat timing, simulation and LVS at the top level
   * - Parasitics
     - ``nordend_sr.spef``
     - flat timing with the netlist, at every corner
   * - Constraints by mode
     - ``nordend_sr_func.sdc``, ``nordend_sr_shift.sdc``
     - flat timing with the netlist and SPEF
   * - Cell list script and reports
     - ``cells/cells.py``, ``cells/*_cells.md``
     - the approved list checked at every stage

Cell list
---------

``flow/cells.py`` wrote one report for every stage of the run, and ``make handoff`` copied them with the script into ``handoff/cells/`` and checked them. Each report counts every instance of its stage's database, so the hold buffers of the tree, global route and ECO stages and the ECO's cells are among them. The clock report counted 1,234 hold buffers on the final layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Report
     - Outside the list
     - Disallowed cells on clock nets
     - SLVT share of logic instances
   * - synthesis
     - ``1_cells.md``
     - 0
     - 0
     - 0.0% (0/48714)
   * - placement
     - ``3_4_cells.md``
     - 0
     - 0
     - 1.3% (656/52153)
   * - tree
     - ``4_1_cells.md``
     - 0
     - 0
     - 1.2% (656/53668)
   * - tree repair
     - ``4_2_cells.md``
     - 0
     - 0
     - 2.0% (1085/54622)
   * - global route
     - ``5_1_cells.md``
     - 0
     - 0
     - 2.8% (1510/54795)
   * - detailed route
     - ``5_2_cells.md``
     - 0
     - 0
     - 2.8% (1510/54795)
   * - ECO
     - ``5_3_cells.md``
     - 0
     - 0
     - 2.7% (1510/55047)
   * - final
     - ``6_cells.md``
     - 0
     - 0
     - 2.7% (1510/55047)

The final report, as written by the run::

   # Cell list report, final

   Source: build/nordend_sr/6_final.odb

   | check                                 | value             | limit | result |
   |---------------------------------------|-------------------|-------|--------|
   | instances outside the list            | 0                 | 0     | pass   |
   | cells on clock nets not allowed there | 0                 | 0     | pass   |
   | SLVT share of logic instances         | 2.7% (1510/55047) | 32%   | pass   |

CI
--

``.ci/run`` passed on ``0eda69f`` in a fresh clone with an empty ``HOME`` in 871 s, at ``nice -n 10`` beside the release run's sign-off step (``9 passed, 0 failed``, function checks done after 249 s).
