Layout of the frozen RTL and the hold ECO
=========================================

The frozen RTL (``7a8f163``) was built from an empty build folder through ``make final handoff picture`` with 8 threads, so every stage from synthesis to GDS ran on the current flow. The sign-off run of ``runs/09_second_signoff.rst`` judged the layout after the first ECO round, and ``runs/10_third_signoff.rst`` the one after the second, which is in the README picture.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - WNS setup SS (ps)
     - WNS hold FF (ps)
     - Instances
   * - synthesis
     - 72 s
     - 0.3 GB
     -
     -
     - 47,525 with the macros
   * - placement (global, stitch, repair, detail)
     - 711 s
     - 1.1 GB
     - -1.49
     -
     - 55,664
   * - clock tree and repair
     - 549 s
     - 1.0 GB
     - -0.43
     - 0.00
     - 62,935
   * - global route and repair
     - 1,007 s
     - 1.9 GB
     - -3.21 (estimate)
     - 0.00
     - 63,174
   * - detailed route
     - 2,080 s
     - 9.6 GB
     - +9.77
     - -5.08
     - 63,174
   * - hold ECO, first round only
     - 1,777 s
     - 10.7 GB
     - +10.39
     - -2.88
     - 63,536
   * - fill, final database, GDS, after the first round
     - 210 s
     - 1.9 GB
     -
     - -2.88
     - 63,536 plus 201,001 fill

Setup and hold after routing come from the flow's own extraction, read at both corners. Global routing ended with no overflow and 14.6% usage (M2 36%, M3 30%, M4 18%, M5 5%, M6 7%, M7 0.2%), and detailed routing converged to 0 violations from 10,314 after the first pass.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - ``core_clk`` insertion, mean (min to max)
     - 406.7 ps (378.3 to 492.1)
     - 213.7 ps (198.2 to 261.0)
   * - ``reg_clk`` insertion, mean (min to max)
     - 490.3 ps (487.1 to 495.4)
     - 248.5 ps (246.7 to 256.4)
   * - ``reg_clk`` offset against ``core_clk``
     - 83.6 ps
     - 34.7 ps
   * - line store tap ahead of the registers
     - 145.7 ps
     - 76.5 ps
   * - worst clock pin slew
     - 76.2 ps
     -

The table gives the tree stage's figures with placement parasitics. Timed on the final database with its extracted parasitics, the mean insertion is 365 ps at SS and 193 ps at FF for the ``core_clk`` registers, 478 and 244 ps for the ``reg_clk`` registers, and 220 and 113 ps for the line store clock pins.

The tree step moved 14 clock gates to earlier taps and delayed 23, and 11 root buffers put ``reg_clk`` behind ``core_clk``. Repair after the tree added 5,697 hold buffers: none on a line store input, 185 on status paths from ``core_clk`` to ``reg_clk`` and 96 on configuration paths from ``reg_clk`` to ``core_clk``. A count of the 1,971 hold misses before that repair, made with placement parasitics on ``4_1_tree.odb``, found 1,671 on scan inputs fed by the previous flop of the chain, 120 on registers that capture line store read data, 118 on other register-to-register paths and 62 from input ports. The scan hops dominate because chains are stitched by location across gated branches whose arrivals differ by up to 114 ps at SS.

Hold ECO
--------

``flow/eco.tcl`` reads the routed database, extracts it with the platform's rules and via resistances, and repairs hold at both corners with a 10 ps margin while keeping setup. The new cells are legalized with every other cell locked.

The first version kept the old wires and routed only the nets of the new cells. On the earlier layout the incremental detailed route laid new routes over the old wires and stood at 478,834 violations after 30% of its first pass, so it was stopped. The stage now takes every signal wire off and routes the whole design again from new guides, keeping placement, clock buffers and the supply grid. On this layout that inserted 369 buffers and took hold at FF from -5.08 ps to -2.05 ps with 0 routing violations.

That run also showed 820 ``STA-1652`` warnings in the final report (``pin gate_delay_17148:8 not found``). ``insert_buffer`` had given the tree step's 23 gate delay buffers and their nets the same names, so the SPEF nodes of those clock nets read as pins of the buffers and lost their parasitics. The ECO stage now renames the 25 nets that share an instance's name before it extracts, and the warnings are gone. The rerun inserted 362 buffers and ended at -2.88 ps on two scan inputs::

   u_line_control/u_line_store_5/read_pending_reg/SI (SDFHx1_ASAP7_75t_L)  249.82  246.94   -2.88 (VIOLATED)
   u_line_control/credits[0]_reg/SI (SDFHx1_ASAP7_75t_L)  249.79  248.03   -1.76 (VIOLATED)

Both were +20.4 and +22.1 ps before the ECO. Their launch flops in the input stage now receive the clock 24 ps earlier, because routing every net again changed the clock wires: the leaf net from ``clkbuf_leaf_5_core_clk`` to ``u_input_stage/clock_gate_6`` went from 47.5 to 33.1 ps and the gated root net from 28.7 to 22.4 ps.

Second repair round
-------------------

The stage now repairs a second time in the same session. It extracts the new wires, repairs hold with a 2 ps margin, and lets the global and detailed routers reroute only the changed nets, so the clock wires stay as the first round left them. The ECO stage then took 3,563 s and 11.0 GB.

.. list-table::
   :header-rows: 1

   * - Point in the ECO stage
     - WNS hold FF (ps)
     - TNS hold (ps)
     - Buffers added
     - Routing violations
   * - routed database, before repair
     - -5.08
     - -8.71
     -
     - 0
   * - after the first round, every signal net routed again
     - -2.88
     - -4.63
     - 362
     - 0
   * - after the second round, changed nets routed again
     - +2.05
     - 0
     - 3
     - 0

Setup at SS stayed at +10.39 ps. The final database has 63,539 instances and 200,992 fill cells. The sign-off run on it is ``runs/10_third_signoff.rst``.

Other checks on this layout
---------------------------

The own checks of ``make signoff`` ran on the final database. Scan shift passed on all eight chains (1,096 or 1,097 flops on chains 0 to 6, 419 on chain 7), the four-state reset check and the latency check passed, and the cell list reports show 0 cells outside the list at every stage, with SLVT at most 2.6% of the logic instances. The floorplan check failed on one rule. The logic band is at 61.5% at the final stage, above the 60.9% that the check allows for growth from the starting 53%. The hold buffers of the tree, global route and ECO stages (5,697, 177 and 362, then 3 in the second ECO round) account for most of that growth. Core utilization is 72.2% with the macros.
