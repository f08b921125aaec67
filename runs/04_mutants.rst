Mutants and the bench that answers them
=======================================

The first mutant run of ``signoff run --only mutants,coverage`` on the RTL at five candidate columns passed both bars and left two survivors::

   PASS  coverage     3 of 3 items passed, 45 s
   PASS  mutants      2 of 2 items passed, 242 s
         note: survivor 0 (all): rtl/axi_lite_regs.sv:106: u_axi_lite_regs.address_accept stuck at 1 as the condition of 'write_word <= s_axi_awaddr[11:2];'
         note: survivor 22 (all): rtl/line_control.sv:294: 'column_count == 11'd0' stuck at 1 in 'issue && column_count == 11'd0'

Survivor 0 recaptures the write address in every cycle. The bench's AXI master held ``s_axi_awaddr`` steady after its handshake, so the fault was invisible. The master now drives random payloads whenever a valid is low and after each handshake, and writes with either channel up to three cycles ahead. Two further draws (``--seed 2`` and ``--seed 3``) were answered the same way, with a sweep of a ``CTRL`` write across the core's clear of ``UPDATE``, a stall of ``out_ready`` before the last column of a frame with new gains, and a wrap of ``FRAME_COUNT`` past 255.

.. list-table::
   :header-rows: 1

   * - Seed
     - Before (all, control)
     - After (all, control)
     - Survivor left
   * - default
     - 28/30, 20/20
     - 29/30, 20/20
     - 22
   * - 2
     - 28/30, 18/20
     - 29/30, 20/20
     - 23
   * - 3
     - 29/30, 19/20
     - 30/30, 19/20
     - 100

The three survivors left cannot change an output, as far as was shown:

- 22 reloads the read set of the line stores at every column instead of at the start of a line. The set depends only on registers that change with the last column of a line, which also returns the column count to 0, so the extra loads write the value already held. ``make prove-mutants`` proves this by k-induction on ``line_control`` for every width and height (see below).
- 23 loads the start-of-frame tag of the window unit in every cycle. The tag is read only for a valid even pixel, two cycles after its column, and both versions hold the same value by then. The same target proves this by k-induction on ``window_unit``, driven by the real ``line_control``.
- 100 gives each column the previous column's line parity when no column is valid. Only the first column of a line (column -4) gets the wrong parity, and the four-neighbour selection never reads that column. This one is argued, not proven.

The gate-level run of the bench on the synthesized netlist (``signoff run --only gatesim``) first failed in every run from every start. The bench judged an output at the first edge, before the reset had acted on the flip-flops' random state. The pixel monitor now starts at the edge after the first reset edge, and all nine runs pass on ``1_synth.v`` from three random starts and from all ones. The final netlist was not simulated, because no routed database existed then.

Equivalence proofs for 22 and 23
--------------------------------

``make prove-mutants`` (``tests/formal/proof.mk``) builds a miter of the original module and a copy patched with ``tests/cases/mutant_22.patch`` or ``tests/cases/mutant_23.patch``, and proves it with SymbiYosys (``smtbmc`` with Yices). Both copies get the same inputs and the same reset. They start from one arbitrary power-up state with reset asserted in the first cycle, and every output is compared in every cycle. ``CANDIDATE_COLUMNS`` is 5, as in ``nordend_sr``. Width and height are free inputs, so every 11-bit width is covered, the range of 16 to 1,936 included.

The eight line stores of ``line_control`` are cut out. Each store pair shares one free pixel value, and the store inputs of the two copies are compared instead. For 23 one original ``line_control`` drives both window units, so the column spacing and tag timing are the design's own. The two blocks take their reset from the same tree stage, and they share it in the miter too.

The induction uses these invariants, which are asserted and proven in the same run:

.. list-table::
   :header-rows: 1

   * - Proof
     - Invariants
   * - 22
     - Every register is equal in both copies, except the read set. The read set is equal once the original has loaded it at a column 0, and it has been loaded whenever ``s1_valid`` is set. After reset, a column count other than 0 means the state is ``SEND_LINE`` and the read set equals the window mask.
   * - 23
     - Every register is equal in both copies, except the start-of-frame tag. No two consecutive stages of ``s1_valid``, ``s2_valid``, ``s3_valid``, ``column_valid`` and ``stage[0]`` are set together. The tag is equal in both copies while ``stage[0]`` or ``stage[1]`` is set. While ``stage[0]`` is set, the original's tag equals ``column_emit && column_sof`` at the line control output.

The read set needs its own rule because the mutant can load it in the reset cycle after power-up, while the original keeps its power-up value. Both load the same value at the first column 0, before any read uses it.

Each proof is followed by a bounded check of the same miter on a patch that does alter an output, and the target passes only if that check reports a counterexample on the named output. The figures below are from one run of the whole target on two cores, which took 1 min 46 s:

.. list-table::
   :header-rows: 1

   * - Patch
     - Result
     - Time
   * - ``mutant_22.patch``
     - PASS, k-induction at depth 1
     - 3 s
   * - ``mutant_23.patch``
     - PASS, k-induction at depth 1
     - 7 s
   * - ``line_control_frame_start.patch`` (frame start at a drain count of 1)
     - FAIL as expected, ``output_frame_start`` differs in step 3
     - 4 s
   * - ``window_unit_emit_stage.patch`` (every column marked as emitting)
     - FAIL as expected, ``emit_stage`` differs in step 11
     - 91 s

::

   prove: mutant_22 PASS, k-induction at depth 1, 3 s
   prove: mutant_23 PASS, k-induction at depth 1, 7 s
   prove: line_control_frame_start FAIL as expected, output_frame_start differs in step 3 (also equal_state), 4 s
   prove: window_unit_emit_stage FAIL as expected, emit_stage differs in step 11 (also equal_state), 91 s
   prove-mutants: PASS

In the second trace the first column that the line control can deliver after reset (column 0, not emitting) reaches the window unit in step 10. You can repeat each run alone with ``make prove-mutant-22``, ``prove-mutant-23``, ``prove-line-control-change`` or ``prove-window-unit-change``. Work files and counterexample traces go to ``$(BUILD)/proof``. A proof that ends undecided or reaches ``PROOF_TIME_LIMIT`` (1,800 s by default) fails the target.

The target is not part of CI. The proofs cover the RTL of the two blocks, not the netlist or the rest of the chip. They assume that the two designs power up in the same state, and that a line store given the same inputs in both copies returns the same pixels. Survivor 100 is still argued, not proven.
