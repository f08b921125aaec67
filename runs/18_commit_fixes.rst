Configuration commit, input copy reset, ENABLE and keep-out fixes
=================================================================

Simulation at the ports showed four defects in both blocks, and both were laid out again with the fixes. This record gives each cause and fix with the tests that failed before it, and the closing run of both blocks (sign-off 10), which also applies the new locked limits: a size bar of 72,000 cells for both blocks and the outline goal of ``nordend_sr_c7``.

Committed set
-------------

``config_shadow`` loaded the input copy at a committing frame's ``in_sof`` but the pixel copy from the live register file at the frame's output start, 16 to 20 cycles later when the previous frame had drained, and until that frame's last pixel had left otherwise. Only the refusal of writes while ``UPDATE`` is 1 kept the two loads equal. The commit of the first frame after a core reset has no ``UPDATE``, and a register reset clears ``UPDATE`` together with the values, so in both cases the frame got values that it never committed. The acknowledge queued for a frame also survived a register reset and cleared the next ``UPDATE`` that software set.

A held set (``COEF``, ``GAIN`` and ``DETAIL_OFF``, 329 flops) now loads with the input copy at the committing ``in_sof``, and the pixel copy loads from the input copy and the held set. The first frame after a core reset loads its pixel copy in the cycle after its ``in_sof``, because no earlier frame is in the pipeline, so only ``UPDATE`` commits wait in the queue. No ``UPDATE`` commit starts while a commit or acknowledge is queued, so one held set is enough, and the queued acknowledges are dropped when ``UPDATE`` falls.

Input copy reset
----------------

The input copy had no reset. It is loaded only at a committing frame start, or in every cycle while ``scan_en`` opens its clock gate, and the input stage computes the first ``column_last`` and ``row_last`` flags of every frame from the old copy, one cycle ahead. After power-up or a scan session the first frame was framed against whatever the copy held. The copy now resets with the core domain to 1,936 x 2,160, the reset values of ``WIDTH`` and ``HEIGHT``.

ENABLE at a frame's end
-----------------------

``in_ready`` was registered from the framing state of the pixel in the head register, not of the pixel that the port takes in the same cycle. After a frame's last pixel the port stayed open one cycle more, and an ``in_sof`` offered directly behind it started a frame although ``ENABLE`` was 0. The input stage now tracks the frame at the port, from the accepted ``in_sof`` to the ``in_eol`` of its last row counted against the input copy, and ``ENABLE`` 0 closes the port as soon as no frame is open there. The port still takes one more pixel after an early ``in_sof``, and the frame that it starts is produced.

Monitor keep-out
----------------

``flow/floorplan.py`` and ``scripts/check_floorplan.py`` centred the keep-out a third of the way in from the core edges instead of the outline's, 0.72 um east and north of where the SoC places its monitor. Both now use the die. On the floorplan that the previous script builds for ``nordend_sr``, the check now reports::

   check_floorplan: keep-out position    centre (66.24, 51.12), 1.02 um off 1/3    FAIL

.. list-table:: Keep-out after the fix (``make floorplan``)
   :header-rows: 1

   * - Block
     - Centre (um)
     - Nearest channel mouth (um)
     - Nearest halo (um)
   * - ``nordend_sr``
     - (65.52, 50.40)
     - 2.30 (was 2.94)
     - 5.64 (was 4.92)
   * - ``nordend_sr_c7``
     - (67.392, 51.840)
     - 3.50 (was 2.78)
     - 8.52 (was 7.80)

Tests
-----

``make bench-tests`` (``scripts/bench_tests.py``) builds the testbench of each block with Verilator and runs 13 tests on each. Each compares every output word with the model and reads ``STATUS`` at the end. On the RTL before the fixes all 26 runs failed, each on its own defect:

.. list-table::
   :header-rows: 1

   * - Test
     - Case
     - Before the fixes (``nordend_sr``)
   * - ``commit_register_reset``
     - register reset 0 to 3 cycles after a committing ``in_sof``
     - wrong data from pixel (1,0) of the frame, then the assertion ``line_control: second frame pending``
   * - ``commit_register_update``
     - register reset after B's ``in_sof``, ``UPDATE`` restored before B's line 0
     - B 32 pixels wide instead of 48
   * - ``commit_core_reset``, ``commit_core_reset_coef``
     - writes after the first ``in_sof`` after a core reset
     - frames of 32x20, 32x20 and 32x10, then no output, and new coefficients in the first frame
   * - ``power_up`` (seven input copy sizes)
     - input copy at 1 to 3 columns after power-up
     - no output within 20,000 cycles, the assertion, or wrong data from the first line
   * - ``enable_stop``, ``enable_stop_drop``
     - ``in_sof`` directly behind a frame's last pixel with ``ENABLE`` 0
     - ``input word 128 (in_sof 1) taken with ENABLE 0, 1 cycles after the last word of the frame``

With the fixes all 26 runs pass in 51 s. The four-state reset check (``make reset-xcheck``) now programs 16 x 8 after the resets, sends two frames and a third after an ``UPDATE`` to 24 x 10, and checks every control output in every cycle and the output counts. On the netlist before the fixes ``in_ready`` went unknown seven pixels into the first frame and no output pixel arrived (21,445 failed checks). The scan session case (random state shifted in, then both resets) is covered by the same check, since an unknown input copy stands for any value that a scan session leaves. It was not simulated with the scan chains.

Layout runs
-----------

A first build of both blocks from the RTL of ``d0b4eaa`` (``make BLOCK=<block> THREADS=8 final`` in the working build folder) routed both without violations. ``nordend_sr`` met setup and hold after the ECO stage. On ``nordend_sr_c7`` detailed routing left ``in_eol`` to the new ``port_row_last`` register with +15.8 ps at SS through 15 cells after the 423 ps input delay, and the ECO's hold repair turned that into -12.75 ps. The ECO's setup repair then crashed::

   0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -12.750 | -49310.8 | -12.8 | 2 | u_sr\/u_input_stage\/port_row_last_reg/D
  10* |  0 |  4 | 0 | 0 | 5 | +0.0% |  -5.322 | -49303.4 |  -5.3 | 2 | u_sr\/u_input_stage\/port_row_last_reg/D
  Signal 11 received

The row compare now reads registers only (``c1bf7ef``), and the port inputs reach ``in_ready`` and the row register through one gate level. The crash itself was not traced. It came in ``repair_timing -setup`` inside the incremental global route of the ECO's second round, after five pin swaps.

The first closing run, in a fresh clone of ``c105b48``, built ``nordend_sr_c7`` and passed every own check, and its sign-off run was passing check by check when it was stopped. ``nordend_sr`` missed setup. Global routing left -52.19 ps after repair (-34.98 ps in the first build), detailed routing -26.89 ps, and the ECO stage ended at -35.32 ps with ``[WARNING RSZ-0062] Unable to repair all setup violations``, having resized no cell. The ten failing endpoints were all ``upscaled_window`` registers of the first match array, reached from the upscaler's ``partial`` registers through the ripple carry chain of the row sum and the clamp, 25 cells in all, with the launch clock 65.6 ps later than the capture clock at global routing::

   419.34  ^ u_pixel_pipeline/u_upscaler/g_dot[4].partial[2][7]_reg/CLK (SDFHx1_ASAP7_75t_L)
  1299.07  v u_pixel_pipeline/g_match[0].u_match_array/upscaled_window[118]_reg/D (SDFHx1_ASAP7_75t_L)
  1294.94    clock network delay (propagated), capture
   -52.19    slack (VIOLATED)

The same launch-to-capture skew, 64 ps, was on that path in the first build, where the data path was 17 ps shorter. The path was the limit of ``nordend_sr`` in release 1.1 as well. At seven columns the carry-save tree and prefix adder had taken this path class from -169.3 ps to -20.0 ps before repair, so ``7f6bf3f`` builds the upscaler's row sums that way in both blocks. That run was stopped, and the closing run below started from ``7f6bf3f``. The views of the stopped run had already been committed (``1790837`` and ``b125fbe``), and the closing run below replaces them.

The closing run (sign-off 10)
-----------------------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a fresh clone of ``7f6bf3f`` with an empty ``HOME`` and the locked files beside it, both blocks side by side. The upscaler path that had failed was no longer among the worst: global routing left -5.04 ps after repair on a SAD score path, and detailed routing met setup on both blocks with 0 router violations. The views of both blocks were committed (``c42de18`` and ``41fb44d``) and pulled into the clone before each sign-off step.

``nordend_sr`` built in 4,409 s, passed all 10 own checks and ended::

   SIGNOFF PASS nordend_sr: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table:: ``nordend_sr`` before and after
   :header-rows: 1

   * - Figure
     - Sign-off 9 (release 1.1 netlist)
     - Sign-off 10
   * - Setup slack, SS / TT / FF (ps)
     - +12.5 / +173.4 / +235.8
     - +10.5 / +155.3 / +229.4
   * - Hold slack, SS / TT / FF (ps)
     - +17.2 / +11.7 / +4.7
     - +9.4 / +8.8 / +2.1
   * - Synthesis cells, placed cells, registers
     - 38,854, 45,217, 8,089
     - 41,179, 46,885, 8,432
   * - Logic band at final (start), core utilization
     - 51.1% (47.7%), 66.6%
     - 52.8% (49.5%), 67.4%
   * - Hold buffers
     - 951
     - 865
   * - ``reg_clk`` offset, line store lead at FF / SS (ps)
     - 63.0 / 136.6, 80.0 / 161.0
     - 67.5 / 148.4, 79.3 / 159.3
   * - SLVT share at final
     - 4.7%
     - 3.6%
   * - Static IR drop, worst rail
     - 1.56%
     - 1.56%
   * - Power at TT on the workload (estimate)
     - 74.6 mW
     - 74.8 mW
   * - Wire, vias, DRC, router violations
     - 271,614 um, 439,633, 0, 0
     - 277,417 um, 453,668, 0, 0
   * - Reset check
     - 0 unknown in 1,139 (no frames)
     - 0 unknown in 39,657 (three frames)
   * - Mutants, control mutants, lines, branches
     - 96.7%, 100%, 99.1%, 98.9%
     - 96.7%, 100%, 99.1%, 99.0%

Worst setup at SS in sign-off 10 is +10.5 ps and worst hold at FF +2.1 ps. The ``rtl`` check proved the next states of 8,313 of 8,586 registers and left the rest to random cycles (240 SAD ``score`` bits, 32 ``blend_unit`` bits and ``pixel_width[0]``).

``nordend_sr_c7`` built in 4,603 s and passed all 10 own checks. Its sign-off step did not finish in the closing run, which was stopped after its ``slack`` and ``electrical`` checks had failed. ``signoff run signoff/nordend_sr_c7.toml --record`` then ran again on the same build in the same clone, with ``signoff/pending`` still empty, and gave these misses::

   fail hold/func/FF: -0.000807 ns (at least 0), u_sr/u_line_control/read_mask[3]_reg/QN to
        u_sr/u_line_control/u_line_store_3/read_pending_reg/D; 1 of 20442 endpoints miss
   fail hold/shift/FF: the same path
   fail slew/func/SS: 2 pins over; worst place3500/A 0.3214 ns (at most 0.32), g10266/A2 0.3203 ns (at most 0.32)
   fail slew/shift/SS: the same pins

The ECO's own extraction had shown the hold miss as well (``wns min -0.81`` after repair). Its second round repaired hold to a 2 ps margin, and the detailed route after that repair moved the path's wires, and no stage repairs hold or transition after that route. A trial of a repeated hold round after that route was rebuilt from the same routed database: the extraction found ``worst hold slack -0.81 ps before hold round 1``, and ``repair_timing -hold`` inside the incremental global route then found the endpoint at -0.807 ps but ended at +2.001 ps with no cell resized or inserted, so the trial changed nothing and was not kept. Both misses are listed in ``signoff/pending``, and no layout with a fix was built.

.. list-table:: ``nordend_sr_c7`` before and after
   :header-rows: 1

   * - Figure
     - Sign-off 9 (frozen RTL)
     - Sign-off 10
   * - Setup slack, SS / TT / FF (ps)
     - +35.1 / +153.0 / +207.0
     - +34.2 / +159.3 / +229.0
   * - Hold slack, SS / TT / FF (ps)
     - +13.2 / +16.7 / +4.8
     - +2.0 / +6.8 / -0.8
   * - Worst transition at SS
     - within 320 ps
     - 321.4 ps
   * - Synthesis cells, registers
     - 50,830, 9,300
     - 51,867, 9,643
   * - Logic band at final (start)
     - 54.6% (53.0%)
     - 55.3% (53.0%)
   * - Hold buffers
     - 895
     - 1,485
   * - ``reg_clk`` offset, line store lead at FF / SS (ps)
     - 60.7 / 131.8, 75.0 / 144.2
     - 72.5 / 155.0, 56.0 / 117.7
   * - SLVT share at final
     - 0.2%
     - 0.2%
   * - Reset check
     - 0 unknown in 1,139 (no frames)
     - 0 unknown in 41,946 (three frames)

The line store lead at FF fell under the 65 ps that the specification asks for, and the hold buffers rose by 590. Neither was analysed.
