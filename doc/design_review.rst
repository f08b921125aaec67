Nordend-SR design review
========================

The plan was reviewed against the requirements before any design work, by reviewers who had no part in it, in three classes of failure: ordinary operation, limits and mode changes, and budgets. A second reading of the plan added six cases (S1 to S6). Every finding held for the plan and was fixed in the specification. The plan's figures assume seven candidate columns. The design was later set to five after the first synthesis, which changes none of the findings. The last column names the test or run that covers each finding, where "bench" runs are those of ``tb/nordend_sr_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - Column x+5 registers at edge 0 and the windows shift every two cycles, so when pixel 2x's index leaves the compare tree at edge 7 the residual window holds columns x-1 to x+5. Index 0 then returns the residual of (x-1, y-1).
     - high
     - The residual select reads a copy of the residual window delayed by exactly the stages between window and select. Every other late value travels with the pixel.
     - bench ``test=edges`` (images with a distinct residual at every candidate, compared with the model)
   * - O2
     - One shadow copy serves two frames (see L1).
     - medium
     - See L1.
     - See L1.
   * - O3
     - At one pixel per four cycles the input delivers a line in 7,744 cycles but the block uses 7,764 to 7,824, so ``in_ready`` drops every line.
     - low
     - The SoC's average is one line per 8,048 cycles (two 8K60 line times), and the block uses 7,776 at full width.
     - bench ``test=workload`` prints ``line_cycles``
   * - O4
     - Status pulses lost at the 2:1 clock ratio (see L4).
     - low
     - See L4.
     - See L4.
   * - O5
     - The latency starts at an internal register, so a bench at the ports cannot check it.
     - low
     - An assertion in the top checks the count of 13 on every odd pixel while ``out_ready`` stays high.
     - every bench run, and ``scripts/latency.py``; the sign-off fault ``tests/faults/extra_pipeline_stage.patch`` adds a stage and must fail both
   * - L1
     - Frame N+1's ``in_sof`` and first rows are accepted while frame N's last eight output lines are produced. One shadow loaded at ``in_sof`` gives frame N's tail the new settings, and one loaded at the output frame start checks frame N+1's input against the old ``WIDTH``.
     - high
     - An input copy and a held set loaded at ``in_sof``, and a pixel copy loaded from the held set before output line 0 of the same frame.
     - bench ``test=frames`` (back-to-back frames with different geometry, coefficients and gains), and ``make bench-tests`` runs ``commit_register_reset``, ``commit_register_update``, ``commit_core_reset`` and ``commit_core_reset_coef`` (register and core resets between a commit and the frame's pixel load)
   * - L2
     - With a pipelined reset tree the handshakes fall only after the reset pulse, so a transfer in the first cycle after reset is accepted and then lost.
     - high
     - The handshake registers take the reset port directly and stay low until the tree has released. The specification gives the edges.
     - bench ``test=resets``
   * - L3
     - A frame start between two of the forty writes of a coefficient and gain update gives a frame with a mixed set.
     - medium
     - ``CTRL.UPDATE`` commits a set at a frame start and the core clears it. ``STATUS.FRAME_COUNT`` counts frames.
     - bench ``test=frames``
   * - L4
     - ``reg_clk`` samples every other ``core_clk`` edge, so a one-cycle error pulse can be missed.
     - medium
     - Sticky bits and the frame counter are held in the core domain and read as levels. A clear is a one-cycle ``reg_clk`` level.
     - bench ``test=framing`` (errors at both clock phases)
   * - L5
     - The ``reg_clk`` domain has about 450 registers against about 900 in each core chain, so eight balanced chains cannot keep chain 7 to ``reg_clk``.
     - low
     - Chains 0 to 6 are balanced within 1% and chain 7 is the shorter ``reg_clk`` chain.
     - ``scripts/check_floorplan.py`` (chain lengths and domains)
   * - B1
     - About 45 mW over 27,700 um2 with each rail's bumps 100 um apart gives an estimated 2.8% to 3.6% of static drop against 2%.
     - high
     - The bump model puts each rail's bumps on a 50 um grid, with 16 um pads feeding the M9 straps under them, and the drop is checked at the floorplan.
     - ``flow/ir_estimate.tcl`` at the floorplan, and the sign-off ``ir`` check
   * - B2
     - The channels between the macros hold little logic, so the band south of the macros starts at 61% to 63% behind a 53% average.
     - high
     - Channels are sized to their own logic and spare width counts as halo, so the logic band itself starts at 53%.
     - ``scripts/check_floorplan.py`` (band and core utilization)
   * - B3
     - The two trees share no pin, so 5% OCV applies to each whole insertion, and crossing paths miss hold at FF by about 27 ps even with the trees balanced.
     - medium
     - The ``reg_clk`` tree lands about 40 ps after the ``core_clk`` tree, so configuration paths meet hold and only status bits need hold buffers. The flow aims at 50 ps as placement parasitics read it, about 63 ps routed, because the repairs before routing read the offset about 13 ps short (``runs/15_hold_recovery.rst``).
     - hold at FF and SS on the crossing paths after the clock tree
   * - B4
     - A macro clock tap 60 ps early at SS is only about 32 ps early at FF, against 58 ps needed.
     - medium
     - The macro tap is at least 65 ps early at FF (about 120 ps at SS).
     - hold at FF and SS on every macro input after the clock tree
   * - B5
     - The monitor keep-out falls 4 um below a channel mouth and leaves M1 to M4 a 3.9 um gap.
     - low to medium
     - The macro row is flush north and east and the keep-out lies south of the back-to-back pair 1 and 2.
     - ``scripts/check_floorplan.py`` (keep-out clearance)
   * - S1
     - The input copy loads at ``in_sof`` and the pixel copy up to four source lines later, each testing ``UPDATE`` on its own. ``UPDATE`` set between the two reaches only one copy.
     - high
     - The commit is decided once at ``in_sof``, carried to the frame's output line 0, and ``UPDATE`` is cleared after the pixel copy loads. Writes to the committed set are refused while ``UPDATE`` is 1.
     - bench ``test=frames`` and ``test=axi``
   * - S2
     - A reset of the core domain alone leaves the working copies at defaults or unknown while the register file still holds the programmed values.
     - medium
     - The first frame after a core reset loads both copies from the register file, whatever ``UPDATE`` holds.
     - bench ``test=resets``
   * - S3
     - The pixel copy loads when output line 0 starts while the old frame's last pixels are still before the gain stage, so they get the new gains.
     - medium
     - Before output line 0 of a new frame, ``line_control`` waits until the pipeline holds no pixel of the old frame, and only then loads the pixel copy.
     - bench ``test=frames`` (gains 0 then 128 with no blanking)
   * - S4
     - The skew between the two clock ports is not budgeted, so status hold repaired to near zero slack fails in the SoC if ``reg_clk`` arrives 20 ps late.
     - medium
     - The SoC must keep the port-to-port skew within 20 ps. The constraints add it to the uncertainty between the clocks, and the integration notes state it.
     - ``constraints/func.sdc`` and the sign-off timing run
   * - S5
     - Reading output X at source position x + X/2 shifts the picture by one 8K pixel against a centred chroma path, and a model written from the same sentence agrees with the RTL.
     - medium
     - Output X sits at source position x - 1/4 + px/2, and the taps, coefficient sets and clamp neighbours follow from it.
     - bench ``test=edges`` (ramp checked against 4X - 2 without the model)
   * - S6
     - A two-cycle clear level erases a new error that arrived in its first cycle, because the second cycle clears again.
     - medium
     - The core acts only on the first cycle of a clear level.
     - bench ``test=framing`` (clear meeting a new error in each cycle of the level)

Derivative ``nordend_sr_c7``
----------------------------

The derivative was reviewed for what breaks when the same RTL is built at seven candidate columns beside the released block. The review covered the floorplan, the testbench, the flow scripts that both blocks share and continuous integration. Bench runs are again those of ``tb/nordend_sr_tb.sv``, and ``make`` targets take ``BLOCK=nordend_sr`` or ``BLOCK=nordend_sr_c7``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - D1
     - The sizing method gives the derivative a core of 195.264 x 149.040 um, both at the 7,254 um2 of the seven-column synthesis in the specification's table and at the 7,261 um2 of its first synthesis. With the macro row flush east, the mouth of the channel between macros 0 and 1 is 1.63 um from the monitor keep-out against the 2 um rule, so ``flow/floorplan.py`` stops and the floorplan check fails. This holds for any synthesized area from about 7,015 to 7,457 um2.
     - high
     - The clearance is part of the outline derivation, and ``flow/floorplan.py`` stops when it is under 2 um. The first pass stood the macro row 1.08 um off the east core edge (``MACRO_EAST_GAP`` in ``flow/blocks/nordend_sr_c7.mk``), which gave 2.41 um with the same core. The frozen RTL synthesizes to 7,561.3 um2 and sizes the next core height, 197.856 x 151.200 um, where the row flush east clears the mouth by 3.50 um with the keep-out centred on the outline's thirds, so the gap is 0 as in ``nordend_sr``.
     - ``make floorplan`` on the derivative reports 3.50 um to that mouth, and ``make check-floorplan`` judges the clearance and the east gap. On the first pass's core with ``MACRO_EAST_GAP=0``, and the keep-out then centred on the core's thirds, the floorplan stopped with "monitor keep-out is within 2 um of a halo or channel mouth" at 1.63 um.
   * - D2
     - The bench expects the five-column ID, 0x4E530105, in its AXI checks and after restoring the defaults. The derivative reads 0x4E530107, so its ``test=axi`` run fails, and with it the sign-off checks ``bench``, ``gatesim`` and ``mutants``.
     - medium
     - The bench derives the expected ID from ``BENCH_COLUMNS``, the define in the design file that also chooses the block under test (``BENCH_DUT``) and its case folder (``BENCH_CASES``).
     - bench ``test=axi`` on both blocks, in the ``bench`` check of ``signoff/nordend_sr.toml`` and ``signoff/nordend_sr_c7.toml``
   * - D3
     - Shared scripts were fixed to the five-column block. The latency bench instantiated ``nordend_sr`` with no parameter and ``make latency`` read ``design.json``, so the derivative would have been measured on the 15-position pipeline. ``flow/floorplan.py`` fixed the core at 192.24 x 146.88 um, which is too small for the derivative's 14,966 um2 of logic at 53%. ``scripts/check_floorplan.py`` held the sizing area at 6,771 um2 and read the area of module ``nordend_sr`` only.
     - medium
     - Each block's top, outline rule, sizing area and latency bench come from its own settings file ``flow/blocks/<block>.mk``, which the Makefile exports to every recipe. ``scripts/latency.py`` builds its bench around the top of the block's design file and fails when the ``ID`` columns field differs from ``BENCH_COLUMNS``.
     - ``make latency`` and ``make check-floorplan`` on each block. The floorplan check on the derivative's floorplan with the settings of ``nordend_sr`` fails on core outline and synthesized cell area (``check_floorplan: FAIL 2 checks: core outline, synthesized cell area``); the east gap is 0 in both blocks since the derivative's outline was derived again. ``scripts/latency.py`` on the derivative with the released block's column count fails with "ID 4e530107 and a pipeline of 7 candidate columns, expected 5".
   * - D4
     - The repository holds two designs, against the rule of one design at full size with no reduced stand-in, and two tops double ``make signoff`` from about 2.5 h to 5 h.
     - medium
     - None, as this is not taken as a fault. ``nordend_sr`` is a signed-off release whose outline and pin view are locked for the SoC floorplan, and ``nordend_sr_c7`` is the same RTL in its planned configuration, kept beside its parent. The README presents them as one design in two configurations, and ``make signoff`` builds the two side by side.
     - ``make signoff`` from a clean checkout builds both blocks
   * - D5
     - If CI builds only the derivative's flow, a change to a shared script can re-size the released outline, for example to 28,046 um2 from its release 1.1 synthesis, outside the locked 29,700 to 29,720 um2. CI then stays green until ``make signoff``.
     - low to medium
     - CI also synthesizes ``nordend_sr``, builds its floorplan and runs its floorplan check with the ``--floorplan`` option (outline, keep-out, macros, pins and layers, with scan, band and straps reported as not judged). It then runs the early sign-off of ``nordend_sr`` on the synthesized netlist.
     - ``make ci`` on every change that lands (steps ``nordend_sr.floorplan``, ``nordend_sr.check-floorplan`` and ``nordend_sr.early``). A floorplan of ``nordend_sr`` sized again from its release 1.1 synthesis (die 190.944 x 146.880 um, 28,046 um2) fails the floorplan check on its core outline.
