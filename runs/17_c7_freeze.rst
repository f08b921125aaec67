Derivative nordend_sr_c7: adders, outline and clock slew before RTL freeze
==========================================================================

The first full pass of ``nordend_sr_c7`` (sign-off 8, ``runs/16_derivative_c7.rst``) left two things open: placed setup before repair 123 ps short of the aim of -47 ps, and a clock slew miss at TT. This record covers the RTL change for the first, the tree fix for the second, the new outline, and the closing run on that RTL.

Placed timing
-------------

The probe is that of ``runs/16_derivative_c7.rst``: the stitched database before repair (``3_2_stitch.odb``), placement parasitics, SS with 5% OCV and the 28 ps uncertainty, ideal clocks, worst setup slack by register group. The first-pass RTL was built again on this machine, and its placement differed a little from sign-off 8's: the upscaler window came first at -169.3 ps and the SAD scores at -154.7 ps (-150.5 and -169.6 in sign-off 8).

Both paths end in a final adder that the mapper built as a ripple chain. On the window path, two ``FAx1`` levels after the ``partial`` registers were followed by 17 cells of carry chain (``MAJx2``, ``AO21x1``, ``OA21x2``), 438 ps from 395 to 833 ps. The score path ran through two carry chains of six and five cells. ``abc -D`` at 800 and at 700 ps in place of the period gave a netlist with exactly the same cells and area, so the mapper's delay target does not reach these chains.

At seven columns both sums are now built by ``rtl/carry_save_sum.sv``: 3:2 levels down to two rows and a Kogge-Stone adder. Written as a plain ``+`` of two rows, the prefix adder came back as a ripple chain (an ``AO21x1`` and ``OA21x2`` pair per bit, trial A below). With a keep attribute on each generate and propagate level it stayed a prefix tree. The module's 3:2 level loop repeats the one in the upscaler's product tree, which stays as written so that the released netlist does not move. ``nordend_sr`` keeps its adders, and its synthesis in sign-off 9 is byte for byte the netlist that ``b50c00e``, release 1.1, synthesizes on the same cell view (``cmp`` of ``1_synth.v``).

.. list-table:: Worst setup slack before repair by register group (ps)
   :header-rows: 1

   * - Trial
     - Cells, area (um2)
     - Upscaler window
     - ``clamped_odd``
     - SAD score
     - SAD magnitude
     - Upscaler ``partial``
     - Compare, group stage
   * - First-pass RTL, rebuilt
     - 46,991, 7,261.2
     - -169.3
     - -151.3
     - -154.7
     - +161.6
     - +142.3
     - +103.8
   * - A: sums by ``carry_save_sum``, final ``+``, SAD tree on ``FAx1``
     - 43,787, 6,927.8
     - -103.1
     - -91.5
     - -136.3
     - 
     - 
     - 
   * - B: A with the prefix levels kept
     - 47,548, 7,233.0
     - -19.8
     - +8.5
     - -80.3
     - 
     - +93.8
     - 
   * - C: B with the SAD tree on ``MAJx2`` and ``XNOR2x2`` (taken)
     - 50,830, 7,561.3
     - -20.0
     - +7.9
     - +137.6
     - +141.2
     - +158.8
     - +163.2

Trials A and B ran on the first-pass core, C on the outline below. Trial C's second compare stage (the winner register) has +164.8 ps and the blend unit +106.1 ps. The SAD tree on ``FAx1`` was 80 ps short even with the prefix adder, as in release 1.1's trial H, so ``flow/synth.tcl`` keeps the carry-save modules inside the SAD units out of full-adder extraction by name. Trial C costs 3,839 cells and 300 um2 over the first pass. Keeping the prefix levels added 305 um2 (A to B) and the ``MAJx2`` trees 328 um2 (B to C).

In trial B, synthesis named the ``magnitude`` and ``partial`` registers after the new generate block (``g_prefix_score.rows``), because a register takes the alphabetically first name of the wires that it drives, and sign-off's RTL comparison pairs registers by name. The blocks are labelled ``sum_tree`` instead, and trial C's netlist keeps ``magnitude``, ``carry``, ``score`` and ``partial``.

The bench, coverage and mutant checks passed on trial C's RTL for both blocks (``signoff run --only lock,design,bench,coverage,mutants``). Mutants were drawn in ``carry_save_sum`` on both the SAD and the upscaler copies, and every one was caught.

Outline
-------

Trial C synthesizes to 7,561.3 um2, which sizes the core one height step larger than the first pass, 197.856 x 151.200 um (die 202.176 x 155.520 um, 31,442.4 um2). With the macro row flush east the monitor keep-out clears the mouth of the channel between line stores 0 and 1 by 2.78 um, so the 1.08 um east gap of the first pass is dropped::

   floorplan: the logic needs 29260.2 um2 of core at 53%
   floorplan: sized core 197.856 x 151.200 um (29915.8 um2)
   floorplan: keep-out to mouth of channel (0,1): 2.78 um (ok)
   ir: VDD 12 pads, worst drop 7.47 mV = 1.067% of 0.70 V (limit 2.0%)
   ir: VSS 12 pads, worst drop 8.80 mV = 1.257% of 0.70 V (limit 2.0%)

The M9 straps and bump feed points are the same as on the first-pass die, so ``signoff/nordend_sr_c7.power_sources.toml`` did not change.

Clock slew
----------

Sign-off 8 failed the clock slew at TT, 73.2 ps on ``column_data[36]_reg/CLK`` and 12 more pins. On the rebuilt first pass, after the tree stage and with placement parasitics, 41 register clock pins were over 45 ps at SS, besides the eight line store clock pins at 48.8 to 49.3 ps. The worst nets were all branches below clock gates:

::

   net: clknet_2_0_0__43431_    92.2 ps  regs 1 bufs 6  driver clkbuf_2_0_0__43431_ BUFx12_ASAP7_75t_L at 74.4 51.3
   net: clknet_3_6_0__43432_    69.4 ps  regs 13 bufs 0 driver clkbuf_3_6_0__43432_ BUFx12_ASAP7_75t_L at 53.4 100.4
   net: clknet_4_9__leaf__39086_ 55.9 ps regs 10 bufs 0 driver clkbuf_4_9__f__39086_ BUFx16f_ASAP7_75t_L at 92.9 44.5
   net: clknet_3_7_0__43432_    52.9 ps  regs 9 bufs 0  driver clkbuf_3_7_0__43432_ BUFx12_ASAP7_75t_L at 54.6 102.1

The tree builder had left ``clkbuf_3_6_0__43432_`` at y = 100.4 um while its 13 ``column_data`` registers sit at y = 52 to 57 um, and hung one ``low_new`` register directly on a branch net that otherwise drives six leaf buffers. The tree stage now moves a branch buffer that drives only registers to their centroid, and moves a register hung alone on a net of buffers to the nearest of those buffers' nets, wherever a register's clock slew at SS with placement parasitics is over ``CTS_BRANCH_SLEW`` (45 ps, set for ``nordend_sr_c7`` only, so that ``nordend_sr``'s tree stays as released). On the first-pass layout it moved four buffers and three registers, and after the repair step the worst register clock pin read 44.4 ps at SS. The line store clock pins are on their own branch and are not moved.

The closing run (sign-off 9)
----------------------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran uninterrupted in a fresh clone of ``42a3bb8`` with an empty ``HOME`` and the locked files beside it, both blocks side by side. Both builds passed (``nordend_sr`` 3,891 s, ``nordend_sr_c7`` 3,850 s, on a faster machine than sign-off 8's). Their hand-off views were committed (``15237fb`` and ``187b771``) and pulled into the clone before each sign-off step. Every own check passed on both blocks. The verdicts::

   nordend_sr:     SIGNOFF PASS nordend_sr: 30 passed; not applicable: frozen, antenna, levels, record
   nordend_sr_c7:  SIGNOFF PASS nordend_sr_c7: 30 passed; not applicable: frozen, antenna, levels, record

On the derivative the tree stage moved one branch buffer and one register (``cts: moved 1 branch buffers to their registers and 1 registers to nearer branches, 0 clock pins over 45 ps SS``), and the worst clock slew at sign-off was 37.7 ps. Sign-off's ``rtl`` check left 2 of 29,233 compare points to random cycles (``u_sr.input_width[0]``, ``u_sr.pixel_width[0]``), where sign-off 8 proved the next states of 9,129 of 9,452 registers.

.. list-table:: Figures of sign-off 9
   :header-rows: 1

   * - Figure
     - ``nordend_sr``
     - ``nordend_sr_c7``
   * - Setup slack, SS / TT / FF (ps)
     - +12.5 / +173.4 / +235.8
     - +35.1 / +153.0 / +207.0
   * - Hold slack, SS / TT / FF (ps)
     - +17.2 / +11.7 / +4.7
     - +13.2 / +16.7 / +4.8
   * - Clock slew, worst (ps)
     - 40.5
     - 37.7
   * - Synthesis cells, placed cells, registers
     - 38,854, 45,217, 8,089
     - 50,830, 53,835, 9,300
   * - Die (um), area (um2)
     - 196.56 x 151.20, 29,720
     - 202.176 x 155.520, 31,442
   * - Logic band at final (start), core utilization
     - 51.1% (47.7%), 66.6%
     - 54.6% (53.0%), 67.4%
   * - Hold buffers
     - 951
     - 895
   * - ``reg_clk`` offset, line store lead at FF / SS (ps)
     - 63.0 / 136.6, 80.0 / 161.0
     - 60.7 / 131.8, 75.0 / 144.2
   * - SLVT share at final
     - 4.7%
     - 0.2%
   * - Static IR drop, worst rail
     - 1.56%
     - 1.75%
   * - Power at TT on the workload (estimate)
     - 74.6 mW
     - 79.6 mW
   * - Wire, vias, DRC, router violations
     - 271,614 um, 439,633, 0, 0
     - 331,467 um, 540,660, 0, 0
   * - Line cycles, latency, reset checks
     - 3,888, 13, 0 unknown in 1,139
     - 3,892, 13, 0 unknown in 1,139
   * - Scan chains 0 to 6, chain 7
     - 1,095 to 1,096, 419
     - 1,268 to 1,269, 419
   * - Mutants, control mutants, lines, branches
     - 96.7%, 100%, 99.1%, 98.9%
     - 100%, 100%, 99.1%, 98.9%

Worst setup path of ``nordend_sr_c7`` at SS: ``u_upscaler/g_dot[1].partial[1][13]_reg`` to ``g_dot[3].operand[12]_reg`` (the vertical window), +35.1 ps. Worst hold at FF: ``g_match[0].u_match_array/low_new[2]_reg`` to ``g_candidate[6].low_patch[26]_reg``, +4.8 ps. Global routing had no overflow, 16.6% usage (M2 40.0%, M3 33.2%, M4 21.8%) and 420,592 um. SLVT fell from 5.5% to 0.2% of the instances, with the score and window paths now within the aim before repair. Which paths had taken the SLVT cells in sign-off 8 was not listed. The ECO stage took 1,616 s of the build. The layout picture is ``doc/layout_c7.png`` (``make picture BLOCK=nordend_sr_c7 THREADS=8`` in the clone).

``make hold-report BLOCK=nordend_sr_c7 THREADS=8`` on the sign-off 9 layout in the same clone judged the 895 hold buffers in each of six runs (SS, TT and FF in ``func`` and ``shift``)::

   hold: class at FF func                   buffers   SS func   TT func   FF func  SS shift  TT shift  FF shift    some    none
   hold: chain hop from a register               57        17        21        23        17        21        23      23      34
   hold: reg_clk offset from a register          81        81        81        81        81        81        81      81       0
   hold: skew from a register                   514       229       354       434       229       354       434     434      80
   hold: skew from an input port                243       236       232       235       236       232       235     236       7
   hold: hold buffers                           895       563       688       773       563       688       773     774     121

FF in function mode needs 773 of them and SS 563, and 121 are needed in no run. The hold report was not run on ``nordend_sr`` in this pass.

``nordend_sr`` passed again with the netlist of release 1.1, but its layout did not repeat exactly: 951 hold buffers (947 in sign-off 7, 948 in sign-off 8), setup +12.5 ps against +11.4 and hold +4.7 ps at FF against +5.4. Its cell area, wire length and power stay within 0.03% of release 1.1's record. The synthesized netlist is the same byte for byte and the thread count is pinned, so the spread arises in the layout tools. The first stage that differs was not traced. ``runs/signoff.csv`` holds this run's figures for both blocks.
