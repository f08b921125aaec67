Nordend-SR integration notes
============================

You instantiate ``nordend_sr`` twice in the picture processor, once for each vertical strip of the 8K frame. Each copy is a hard macro with its own LEF, Liberty, netlist, parasitics and GDS, built from this repository by ``make handoff``. This page lists what the SoC must provide and what it can rely on.

Clocks
------

``core_clk`` (941.176 ps) and ``reg_clk`` (1,882.352 ps) come from the SoC's clock controller. ``reg_clk`` must be a synchronous divide-by-two of ``core_clk`` with its rising edges aligned to every other rising edge of ``core_clk``. The block times every path between the two clocks as a single-cycle path at the ``core_clk`` period, so the SoC must never let their phase drift.

The SoC must keep the skew between the two clock ports within 20 ps at every corner. The block's constraints add this figure to the uncertainty between the clocks (48 ps for setup, 28 ps for hold). A larger skew can break hold on the status paths from the core domain to the register domain.

.. list-table:: Clock tree figures of the release 1.3 layout
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - ``core_clk`` to registers, mean
     - 367.4
     - 194.0
   * - ``core_clk`` to registers, least to greatest
     - 336.2 to 434.7
     - 175.6 to 218.2
   * - ``core_clk`` to the line store clock pins, mean
     - 213.6
     - 111.6
   * - ``reg_clk`` to registers, mean
     - 509.4
     - 259.7
   * - ``reg_clk`` offset, mean ``reg_clk`` less mean ``core_clk``
     - 141.9
     - 65.7
   * - line store lead, least of the eight macros
     - 160.9
     - 79.3

The figures come from the final layout of release 1.3 (sign-off 11, ``runs/19_mend_rounds.rst``), timed by ``make clock-report`` in its closing run with its extracted parasitics and the function mode's constraints, and they change with every layout. The line store figures rest on the macros' typical-only view and are estimates. The ``reg_clk`` tree is built later than the ``core_clk`` tree on purpose, so that the configuration paths meet hold, and the line stores are clocked early so that their inputs meet the macros' hold requirement. The 20 ps limit on the skew between the two clock ports is the SoC's, and the block's constraints carry it as stated above.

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
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 470
     - 470
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 941
     - 941

In ``func`` the scan ports carry no traffic and ``scan_en`` is held at 0. In ``shift`` both clocks run at 10 ns and the scan ports have these budgets, while the functional ports keep theirs:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External input delay (ps)
     - External output delay (ps)
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 0 to 2,000
     - 0 to 2,000
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``reg_clk``
     - 0 to 2,000
     - 0 to 2,000
   * - ``scan_en``
     - ``core_clk`` and ``reg_clk``
     - 4,000 to 6,000
     -

The tester must drive ``scan_en`` from a channel timed to the shift clocks and change it only between 4,000 and 6,000 ps after a rising edge, in the middle of the cycle. It is high while the chains shift and low for the single capture cycle at 100 MHz, and the block's ``shift`` constraints time both. A DFT controller in the SoC that drives ``scan_en`` must keep the same window at the block's port.

The pixel input port, with ``in_ready``, is on the west edge and the pixel output port, with ``out_ready``, is on the east edge, in the direction in which the data flows through the block. Each copy is fed by the SoC's strip splitter and feeds the output side on its own, and nothing chains the two copies. The pin sides let the splitter's bus reach each copy from the west and the output bus leave it to the east without crossing the block, and since both copies are placed in the same orientation, their pins lie in the same order. The AXI4-Lite, clock and reset pins are on the north edge over the register file, and the scan pins and ``scan_en`` are on the south edge.

Pin order
---------

``handoff/nordend_sr_pins.csv`` gives every signal pin with its edge, its place in order along that edge, its layer, the centre of its shape and its clock domain. It is written from the final layout by ``flow/pin_order.py``, and ``make handoff`` checks it against the abstract LEF. Pins are numbered from west to east on the north and south edges and from south to north on the east and west edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins in order
   * - North
     - M5
     - ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``, then the AXI4-Lite channels in the order AW, W, B, AR, R, each bus from bit 0 up
   * - East
     - M4
     - ``out_valid``, ``out_sof``, ``out_eol``, ``out_data[0]`` to ``out_data[9]``, ``out_ready``
   * - South
     - M5
     - ``scan_en``, then ``scan_in[n]`` and ``scan_out[n]`` for each chain from 0 to 7
   * - West
     - M4
     - ``in_valid``, ``in_sof``, ``in_eol``, ``in_data[0]`` to ``in_data[9]``, ``in_ready``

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
   * - Pin order
     - ``nordend_sr_pins.csv``
   * - Cell list script and its report for every stage
     - ``cells/cells.py``, ``cells/*_cells.md``

The parasitics come from one extraction with the platform's ``rcx_patterns.rules``. ASAP7 has one set of extraction rules, not a minimum and a maximum, and sign-off extracts every corner with that set, so one SPEF serves SS, TT and FF.

The abstract blocks every layer from M1 to M9 over the whole block, with the signal pins on M4 and M5 at the edges and the supply pins on the M9 straps. You must place the block with its origin on a multiple of 8.64 um of the top level's track grid, because the pins are reachable only when they sit on the top level's tracks. The abstract does not show the 14 x 14 um keep-out for the SoC's process and thermal monitor, which holds no cells and no M1 to M4 wires of the block. It is centred one third of the way in from the block's west and south edges, at (65.52, 50.40) um in ``nordend_sr`` and (67.392, 51.840) um in ``nordend_sr_c7`` from the block's origin.

The timing models are written from the function mode only, one corner per session, and contain the block's own clock tree delay. They must be timed with propagated clocks, because with ideal clocks the clock-to-output arcs lose the tree delay (69.6 ps in place of 458 ps on ``out_data[0]`` at SS in a test on an earlier layout). The models leave out the SDC's 5% derates, the line stores' 10% derate and the clock uncertainty, so the top level must apply its own. The SDC files are written after the final layout is read, and each port budget in them names its reference register inside the block. They therefore serve flat timing with the netlist and SPEF, not timing with the models.
