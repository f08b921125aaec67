Nordend-SR integration notes
============================

You instantiate ``nordend_sr`` twice in the picture processor, once for each vertical strip of the 8K frame. Each copy is a hard macro with its own LEF, Liberty, netlist, parasitics and GDS, built from this repository by ``make handoff``. This page lists what the SoC must provide and what it can rely on.

Clocks
------

``core_clk`` (941.176 ps) and ``reg_clk`` (1,882.352 ps) come from the SoC's clock controller. ``reg_clk`` must be a synchronous divide-by-two of ``core_clk`` with its rising edges aligned to every other rising edge of ``core_clk``. The block times every path between the two clocks as a single-cycle path at the ``core_clk`` period, so the SoC must never let their phase drift.

The SoC must keep the skew between the two clock ports within 20 ps at every corner. The block's constraints add this figure to the uncertainty between the clocks (48 ps for setup, 28 ps for hold). A larger skew can break hold on the status paths from the core domain to the register domain.

.. list-table:: Clock tree insertion delays, mean over the registers
   :header-rows: 1

   * - Clock
     - SS (ps)
     - FF (ps)
   * - ``core_clk`` to registers
     - 363
     - 192
   * - ``core_clk`` to the line store clock pins
     - 229
     - 118
   * - ``reg_clk`` to registers
     - 478
     - 243

The figures come from the final layout of the frozen RTL (``runs/11_fourth_signoff.rst``), timed by ``make clock-report`` with its extracted parasitics and the function mode's constraints, and they change with every layout. The line store figures rest on the macros' typical-only view and are estimates. The ``reg_clk`` tree is built later than the ``core_clk`` tree on purpose, so that the configuration paths meet hold.

Resets
------

Both resets are synchronous and active low, each sampled by its own clock. They may be asserted for a single cycle and in any order. The specification gives the exact edges at which the ports close and reopen.

Ports
-----

The port timing assumes a ``BUFx4_ASAP7_75t_R`` driving every input and a 10 fF load on every output. The budgets are counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External input delay (ps)
     - External output delay (ps)
   * - pixel input, ``out_ready``
     - ``core_clk``
     - 423
     -
   * - ``in_ready``, pixel output
     - ``core_clk``
     -
     - 376
   * - ``s_axi_*``
     - ``reg_clk``
     - 1,035
     - 1,035
   * - ``core_rst_n``
     - ``core_clk``
     - 470
     -
   * - ``reg_rst_n``
     - ``reg_clk``
     - 941
     -

Pixel input pins are on the west edge and pixel output pins on the east edge, so two copies placed side by side can be chained. The AXI4-Lite, clock and reset pins are on the north edge over the register file, and the scan pins are on the south edge.

Power
-----

Signals use M1 to M7. M8 and M9 carry only VDD and VSS, and the block's supply pins are its M9 straps. The static drop was analysed with the SoC's bump array modelled as 16 um pads, each rail's bumps on a 50 um grid with VDD and VSS interleaved, feeding the M9 straps under each pad, and with 3 mW in each line store macro. The block uses its share of the 2% limit only when the SoC's own grid above M9 adds nothing, so a hierarchy must divide the limit between the levels.

Test
----

The block has full scan with eight chains, entered on ``scan_in[7:0]`` and left on ``scan_out[7:0]`` with ``scan_en`` high at 100 MHz on both clock ports. Chain 7 holds the ``reg_clk`` registers and chains 0 to 6 the ``core_clk`` registers. The flip-flops have an inverting output, so a chain may invert the data that passes through it. The scan report in ``runs/`` gives each chain's length and inversion. The line stores are not part of the chains and are disabled while ``scan_en`` is high.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/nordend_sr/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``nordend_sr.gds``
   * - Abstract
     - ``nordend_sr.lef``
   * - Timing models at SS, TT and FF
     - ``nordend_sr_SS.lib``, ``nordend_sr_TT.lib``, ``nordend_sr_FF.lib``
   * - Netlist, logical and with physical cells
     - ``nordend_sr.v``, ``nordend_sr_physical.v``
   * - Parasitics
     - ``nordend_sr.spef``
   * - Constraints by mode
     - ``nordend_sr_func.sdc``, ``nordend_sr_shift.sdc``

The abstract blocks every layer from M1 to M9 over the whole block, with the signal pins on M4 and M5 at the edges and the supply pins on the M9 straps. You must place the block with its origin on a multiple of 8.64 um of the top level's track grid, because the pins are reachable only when they sit on the top level's tracks.

The timing models are written from the function mode only, one corner per session, and contain the block's own clock tree delay. They must be timed with propagated clocks, because with ideal clocks the clock-to-output arcs lose the tree delay (69.6 ps in place of 458 ps on ``out_data[0]`` at SS in a test on an earlier layout). The models leave out the SDC's 5% derates, the line stores' 10% derate and the clock uncertainty, so the top level must apply its own. The SDC files are written after the final layout is read, and each port budget in them names its reference register inside the block. They therefore serve flat timing with the netlist and SPEF, not timing with the models.
