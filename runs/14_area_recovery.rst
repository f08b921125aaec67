Area and power recovery for release 1.1
=======================================

Release 1.0 spent about a sixth of its standard cells on inverters and built every full adder from ``MAJx2`` and two XOR-type gates. This record covers the synthesis work that recovered that area on the frozen RTL ``7a8f163``, the hold buffer classification, power by group and the closing run of release 1.1. Areas are standard-cell areas from Yosys ``stat`` with the eight line stores' Liberty area (8 x 1,375.9 um2) taken off, as in the specification, and cell counts leave the line stores out.

Where the cells went
--------------------

In the release 1.0 netlist, 8,499 of 48,714 cells were ``INVx1``. Of those, 4,911 were driven by a flip-flop's ``QN``, because every flip-flop on the approved list that has a scan twin has only an inverting output. 1,892 of them fed only gates in another module and 888 fed gates in both. Synthesis mapped each module on its own and flattened afterwards, so the mapper could not fold those inverters into the reading gates. The rest sat between flip-flops (821 fed only ``D`` pins) or where a gate needed both polarities.

``FAx1`` was never used because ABC maps onto single-output cells only. ``FAx1`` has two outputs, ``CON`` and ``SN``, both inverting.

Synthesis trials
----------------

Each trial changed only ``flow/synth.tcl`` and ran on the SS view. The placement figures are the flow's own global placement and setup repair at SS with scan stitched, clock gates in, 5% OCV and 28 ps uncertainty, with ideal clocks. Both placement trials ran before the floorplan script was changed to keep the frozen outline, so they were placed on a core sized from their own area, about 7% smaller than the frozen one.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Area (um2)
     - ``INVx1``
     - ``FAx1``
     - ``MAJx2``
     - Result
   * - Release 1.0
     - 48,714
     - 6,771
     - 8,499
     - 0
     - 3,770
     - placement repair from -122.1 ps to met
   * - A: flatten before mapping
     - 44,312
     - 6,556
     - 4,661
     - 0
     - 3,644
     - 
   * - B: A, every flop stores the inverted value
     - 44,834
     - 6,582
     - 5,458
     - 0
     - 3,762
     - sign-off ``rtl`` fails
   * - C: A, stored polarity chosen along flop chains
     - 44,115
     - 6,544
     - 4,259
     - 0
     - 3,479
     - not taken, as B
   * - F: A, the ``$macc`` adders on ``FAx1``
     - 44,469
     - 6,321
     - 8,433
     - 1,826
     - 2,242
     - 
   * - G: A, every extracted full adder on ``FAx1``
     - 45,132
     - 6,203
     - 10,635
     - 3,731
     - 317
     - 
   * - H: G, adders moved onto inverted inputs
     - 37,851
     - 5,866
     - 3,677
     - 3,551
     - 565
     - placement repair from -344.8 ps to -83.3 ps, 63 SAD score endpoints failing
   * - J: H without the SAD units
     - 38,697
     - 6,026
     - 3,763
     - 2,231
     - 2,248
     - placement repair from -170.3 ps to +0.0 ps, and from -156.9 ps to +0.1 ps on the frozen outline, taken
   * - J with a tie cell for each constant input (release 1.1)
     - 38,854
     - 6,032
     - 3,763
     - 2,231
     - 2,248
     - see below
   * - K: H without the SAD units and the upscaler
     - 45,124
     - 6,628
     - 4,414
     - 184
     - 
     - for comparison only

Storing the inverted value in a flip-flop would have removed the inverters between flip-flops. Sign-off's register-by-register comparison does not accept it. On trial B it printed::

   FAIL  rtl          3 of 6 items passed, 412 s
           fail outputs: 45 of 55 outputs differ from the RTL: in_ready, out_eol, out_sof, out_valid, s_axi_arready and 40 more
           fail registers: 7770 of 8163 registers' next states differ from the RTL: busy, clear_frame_error, clear_line_error, column_emit, column_eof and 7765 more
           fail macros: 1040 of 1112 macro inputs differ from the RTL: u_line_control.u_line_store_7.u_ram.u_macro/addr_in[0], ...

The check pairs registers by name and starts both designs from matching states, so a register that holds the complement differs from the first cycle. No flip-flop of release 1.1 stores an inverted value. The inverters go instead by flattening before the flop and gate mapping (trial A), so the mapper folds the inversion into the reading gate wherever it can.

``FAx1`` needed two steps. ``extract_fa`` takes the full adders out of the gate netlist, and ``flow/full_adder_map.v`` maps them onto ``FAx1``. With both outputs inverting, trial G then carried 10,635 inverters. A full adder is self-dual, so an adder whose three inputs arrive inverted can take them as they are and gives the true carry and sum. ``flow/adder_polarity.py`` chooses, adder by adder, which ones to move onto inverted inputs, in sweeps that flip an adder whenever that saves inverters. On the frozen RTL it settles in five sweeps, from 5,688 inverters around the adders to 1,610::

   adders: nordend_sr, 55836 cells, 2231 full adders
   adders: 5688 inverters at the adders with every adder on true inputs
   adders: sweep 1, 1440 flipped, 1861 inverters left
   adders: sweep 5, 0 flipped, 1610 inverters left
   adders: 1416 of 2231 full adders on inverted inputs, list in build/nordend_sr/adders.txt

``FAx1`` is slow on its sum output, 86 to 117 ps a stage at SS against 39 to 45 ps for an ``XNOR2x2`` on the same paths. In trial H the worst SAD score path passed six ``FAx1`` and two carry chains in one cycle, and repair left 63 score endpoints up to 83.3 ps short after repair. Trial J therefore keeps the SAD trees on ``MAJx2`` and ``XNOR2x2`` and uses ``FAx1`` everywhere else, mostly in the upscaler's products. Its worst path before repair ran through three ``FAx1`` sums in the upscaler (-170.3 ps), and repair met setup with 1,119 threshold-voltage swaps (661 in release 1.0). Sign-off's ``rtl`` and ``equiv`` checks passed on trial H and on trial J's netlist with the same 227 compare points left to random runs as in release 1.0, and the reset X-state check passed on trial H.

Release 1.1's synthesis is trial J with one tie cell for each constant input (below): 9,860 fewer cells (20.2%) and 739 um2 less area (10.9%) than release 1.0.

Size table
----------

With the release 1.1 script, nothing else changed and ``SYNTH_PARAMETERS="-G CANDIDATE_COLUMNS=N"``, synthesis gave:

.. list-table::
   :header-rows: 1

   * - Columns
     - Cells, first synthesis
     - Cells, release 1.1
     - Area, release 1.1 (um2)
     - Flip-flops
     - ``INVx1``
     - ``FAx1``
   * - 5
     - 47,425
     - 38,854
     - 6,032
     - 8,089
     - 3,763
     - 2,231
   * - 7
     - 55,461
     - 46,906
     - 7,254
     - 9,300
     - 4,330
     - 2,232
   * - 9
     - 63,837
     - 55,140
     - 8,485
     - 10,507
     - 4,948
     - 2,231

The first synthesis is that of ``runs/01_trial_synthesis.rst``, whose counts included the eight line stores, here taken off. Two more columns add about 8,100 cells and 1,230 um2 each time. ``CANDIDATE_COLUMNS`` stays at 5.

Hold buffers
------------

``make hold-report`` (``flow/hold_report.tcl``) follows each hold buffer through any further hold buffers to the pins it drives, and judges its cause on the worst hold path through those pins at FF with the extracted parasitics, in function mode. A buffer is counted under the first cause that matches: a scan chain hop with no logic, a path between ``core_clk`` and ``reg_clk``, then a capture clock later than the launch clock. It also estimates, for the paths within ``core_clk``, whether the endpoints would meet hold without their hold buffers, once as the clocks are and once at zero skew. The estimate takes off the buffers' cell delays and the wire between chained buffers, keeps the 8 ps hold uncertainty and leaves out the changed slews and loads. On 80 endpoints whose estimate lay within 15 ps of zero, removing the buffers in a scratch session and timing again agreed within about 3 ps on 77 of them.

On the release 1.0 layout:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Buffers
   * - scan input (``SI``) only
     - 341
   * - functional ``D`` only
     - 321
   * - input of a gate on the way to a register
     - 550
   * - several of these
     - 22
   * - clock gate enable, line store pin, output port
     - 0

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
   * - scan chain hop with no logic, capture later than launch
     - 581
   * - ``reg_clk`` offset (37 ``core_clk`` to ``reg_clk``, 70 ``reg_clk`` to ``core_clk``)
     - 107
   * - launch and capture skew within ``core_clk``
     - 546

Of the 951 buffers on ``core_clk`` paths, 214 would not be needed at zero skew (165 between registers, 49 from input ports), so they exist only because of the ``core_clk`` register spread. 727 would not be needed at FF even as the clocks are now, 231 of them behind line store outputs. Those were inserted in the tree stage (881 of the 1,234), where hold is repaired on placement parasitics with a 10 ps margin, and routing then moved the arrivals. The report judges function mode at FF only, so a buffer that it finds unneeded may still serve hold at SS or TT or in the shift mode.

On the release 1.1 layout the count rose to 1,683, of which the tree stage added 1,391, against 881 in release 1.0 and 788 on the layout before the tie cell fix:

.. list-table::
   :header-rows: 1

   * - Count
     - Release 1.0
     - Before the tie cell fix
     - Release 1.1
   * - hold buffers
     - 1,234
     - 1,024
     - 1,683
   * - scan input, functional ``D``, gate input, several
     - 341, 321, 550, 22
     - 242, 257, 507, 18
     - 233, 541, 891, 18
   * - scan chain hop, ``reg_clk`` offset, skew within ``core_clk``
     - 581, 107, 546
     - 362, 84, 578
     - 632, 542, 509
   * - needed only because of the ``core_clk`` spread (estimate)
     - 214
     - 214
     - 164
   * - not needed at FF as the clocks are (estimate)
     - 727
     - 524
     - 802

The rise is on the paths from ``reg_clk`` to ``core_clk``, 469 buffers, where release 1.0 had 70. Those paths meet hold through the ``reg_clk`` offset, against the 28 ps hold uncertainty between the clocks. The tree stage aims the offset at 40 ps at FF, to within half a root delay buffer, and its report after repair gave 36.0 ps with placement parasitics, against 46.9 ps on the layout before the tie cell fix. A larger target for the offset is the fix at the cause, and it was not tried.

Setup after routing
-------------------

The first layout of the new synthesis met setup after placement repair (+0.1 ps) and after the tree stage, but global routing left -31.6 ps, and the route stage's repair reached -16.9 ps before its legalization and second global route left -39.0 ps. Detailed routing then gave -13.8 ps on one endpoint, against +13.3 ps for release 1.0 at the same point::

   route: after detailed routing
   wns max -13.82
   Startpoint: u_pixel_pipeline/u_upscaler/g_dot[4].partial[0][9]_reg
   Endpoint: u_pixel_pipeline/g_match[0].u_match_array/upscaled_window[110]_reg

The path runs from an upscaler product register through three ``FAx1`` and a carry chain into the first match array, and its launch register is clocked 56 ps after its capture register at SS (425.6 against 369.5 ps at global route). The ECO stage, which repaired only hold, now also repairs setup with a 5 ps margin (``ECO_SETUP_MARGIN``). In its first round, before any global route of that session, ``repair_timing -setup`` crashed in the global router three times, from the pin swap, rebuffer and unbuffer moves in turn, and with all three left out it resized nothing. The setup repair therefore runs in the second round, inside ``global_route -start_incremental``, ahead of the last hold repair (commit ``ad5e505``). The first closing clone, started on ``5b8252d``, was stopped at detailed routing once the route stage showed the miss, and a second one, started on the first ECO change ``3151dc1``, was stopped when that change crashed.

With the setup repair in place, the ECO's first round of hold repair and full reroute already brought setup back to +11.7 ps at SS, so its setup repair found nothing to do, and the last hold repair added one buffer.

One tie cell for the block
--------------------------

Sign-off's groups run on that layout in the work tree (``signoff run --out build/signoff_preview``) passed ``slack``, ``equiv``, ``lvs``, ``grid`` and the others it reached, but ``electrical`` failed in both modes at every corner::

   FAIL  electrical   7 of 13 items passed, 293 s
           fail slew/func/SS: 21 pins over; worst u_pixel_pipeline/u_upscaler/g_dot[2].partial[3][24]_reg/D 3.424 ns (at most 0.32), ...

All 21 pins hang on one net, ``u_axi_lite_regs/read_value[0]``, driven by the only ``TIELOx1`` of the block. Synthesis ran ``hilomap -singleton``, which gave one tie cell to each module before and one to the whole block once the design was flattened before mapping, and that net reached the upper write data bits of all eight line stores and ten upscaler registers. The back end does not buffer tie nets. Synthesis now gives each constant input a tie cell of its own, 177 in all (commit ``9491cad``), and the closing run was started again from a fresh clone of that commit.

Power by group
--------------

``scripts/power_groups.py`` tabulates the power groups that sign-off's ``power`` check reports for the workload at TT, with the extracted parasitics and the typical-only line store view, so every figure is an estimate. Release 1.0 is its release run's report, release 1.1 its closing run's::

   power_groups:                               1.0           1.1
   power_groups: clock network             7.06 mW       6.62 mW
   power_groups: registers                 9.48 mW      10.10 mW
   power_groups: combinational logic      12.11 mW       9.98 mW
   power_groups: line stores              47.90 mW      47.90 mW
   power_groups: total                    76.54 mW      74.60 mW

The combinational logic draws 2.13 mW (17.6%) less and the clock network 0.43 mW less. The registers draw 0.62 mW more, which was not analysed.

The closing run
---------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran uninterrupted with an empty ``HOME`` in a fresh clone of ``9491cad``, with the locked files beside it and nothing else using its build folder. The build step passed after 7,116 s. Its hand-off timing models differed from the committed ones, so they were committed (``8f2d7a7``) and pulled into the clone during its own checks, before its sign-off step; the abstract and the pin view were unchanged. Every own check passed, with a logic band of 51.2%, all eight chains shifting, 0 unknown outputs in 1,139 reset checks and a latency of 13 cycles. The sign-off command wrote ``runs/signoff.csv`` (committed as ``94ffd69``) and passed 30 checks, the ``lock`` item and the outline goal included::

   signoff: build passed (7116 s)
   signoff: signoff passed (995 s)
   PASS  electrical   13 of 13 items passed, 161 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 311 s
   PASS  rtl          7 of 7 items passed, 904 s
   PASS  drc          3 of 3 items passed, 909 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nordend_sr: 30 passed; not applicable: frozen, antenna, levels, record

The release run
---------------

The sign-off command takes ``--record`` and ``--release`` only in separate runs. After ``94ffd69`` was pulled into the closing run's clone, ``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran there with the locked files beside it. Only ``runs/signoff.csv`` had changed among the inputs of the build and of sign-off, so every stage was up to date and the run judged the closing run's layout again. It was not a second fresh clone. Every own step passed, and the sign-off command, with the release bars and nothing open, passed 31 checks, the ``record`` check included, which compared the figures with the closing run's record::

   signoff: build passed (7 s)
   signoff: floorplan passed (23 s)
   signoff: scan-shift passed (115 s)
   signoff: clock-report passed (84 s)
   signoff: scan-enable passed (86 s)
   signoff: signoff passed (1060 s)
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS nordend_sr: 31 passed; not applicable: frozen, antenna, levels

Its report gives ``release`` as true. Release 1.1 is commit ``94ffd69``: RTL ``7a8f163``, the flow of ``9491cad``, the hand-off views of ``8f2d7a7`` and the closing run's record.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells at synthesis
     - 48,714
     - 38,854
   * - standard-cell area at synthesis
     - 6,771 um2
     - 6,032 um2
   * - ``INVx1`` at synthesis
     - 8,499
     - 3,763
   * - ``FAx1`` at synthesis
     - 0
     - 2,231
   * - instances after routing, fill aside
     - 59,735
     - 50,639
   * - hold buffers
     - 1,234
     - 1,683
   * - logic band at the final stage
     - 55.6%
     - 51.2%
   * - setup slack, SS, TT and FF
     - +13.3, +155.1, +213.6 ps
     - +16.5, +174.6, +235.1 ps
   * - hold slack, FF, TT and SS
     - +5.9, +14.7, +17.7 ps
     - +4.2, +14.2, +23.4 ps
   * - power on the workload at TT (estimate)
     - 76.5 mW
     - 74.6 mW
   * - clock network, registers, combinational logic, line stores
     - 7.06, 9.48, 12.11, 47.90 mW
     - 6.62, 10.10, 9.98, 47.90 mW
   * - IR drop, VDD and VSS
     - 1.35%, 1.65%
     - 1.54%, 1.57%
   * - SLVT share at the final stage
     - 2.7%
     - 4.7%
   * - ``core_clk`` registers at SS and FF, final layout
     - 322.4 to 408.9 ps, 167.5 to 228.7 ps
     - 334.1 to 410.0 ps, 176.0 to 219.6 ps
   * - ``reg_clk`` offset, SS and FF
     - 113.8, 51.8 ps
     - 109.8, 49.0 ps
   * - line store lead, SS and FF
     - 137.1, 69.8 ps
     - 158.2, 78.2 ps
   * - ``scan_en`` in ``shift``, setup at SS and hold at FF
     - 1,465.5, 3,997.1 ps
     - 1,185.2, 3,990.9 ps
   * - ``rtl`` points on random cycles
     - 227
     - 227

Aims
----

The synthesis aims are met: 9,860 fewer cells (at least 4,000 asked) and 10.9% less area (at least 8%). Power on the workload fell from 76.5 to 74.6 mW, and setup and hold pass at every corner. The hold buffer aim is missed: 1,683 against at most 1,234, after one attempt. Its limit is the ``reg_clk`` offset that the tree stage lands, as the hold section above shows.

Not checked
-----------

The placement trials ran on a core sized from their own area, and only trial J was carried to a routed layout. The routability probe at placement (global routing of the detailed placement, 0 overflow for both releases, 13.6% against 14.3% of the routing resources and 22.0 against 23.1 signal pins per um2 of cell area) was run on the layout before the tie cell fix, not on release 1.1's. The hold report judges FF in function mode only. The release run judged the closing run's layout again in the same clone, not in a fresh one.
