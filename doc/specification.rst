Nordend-SR specification
========================

Nordend-SR doubles one vertical strip of 4K luma in both directions. For every output pixel it forms a 3x3 query patch from a polyphase upscale of the source, finds the most similar low-pass patch among 15 nearby source positions (five columns by three rows), and adds that position's high-frequency residual to the upscaled pixel. The residual is scaled by a gain that depends on the local range and the result is clamped to the range of the four nearest source pixels. This is self-example super-resolution: detail that the upscaler cannot make is borrowed from the same image one scale down.

The block is one flat level, ``nordend_sr``, built in ASAP7 on the approved cell list with eight ``fakeram_256x128`` line stores. The SoC instantiates it twice, once for each half of an 8K frame.

The same RTL is also built at seven candidate columns (21 positions) as a block of its own, ``nordend_sr_c7``. The last section of this document gives what differs for it. Everything before that section describes ``nordend_sr`` and holds for both blocks unless that section says otherwise.

Frame format and throughput
---------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Source line
     - 1,936 pixels (1,920 plus 8 of overlap on each side), 10-bit luma
   * - Output line
     - 3,872 pixels, two output lines for each source line
   * - Output rate
     - one pixel per ``core_clk`` cycle within a line
   * - Line time available
     - 4,024 cycles (8K60 line time of 3.788 us at 1.0625 GHz)
   * - Line time used
     - 2 x (``WIDTH`` + 8) = 3,888 cycles at full width
   * - Input rate
     - bursts of up to one pixel per cycle; on average one source line per 8,048 cycles (two 8K60 line times)

A source line feeds two output lines, so the block needs one source line per 2 x 3,888 = 7,776 cycles, which is less than the 8,048 cycles in which the SoC delivers one. The input therefore never limits the output rate in steady state.

The geometry registers ``WIDTH`` and ``HEIGHT`` reset to 1,936 and 2,160. Smaller frames are allowed (``WIDTH`` from 16 to 1,936 and even, ``HEIGHT`` from 8 to 4,095). The overlap is never used to hide edge handling. Every edge of the frame is extended by replication, so the output is defined for every frame size.

Algorithm
---------

The output is defined exactly by the integer arithmetic below. The reference model in ``model/`` implements it and produces the expected data of the testbench.

Notation
~~~~~~~~

``s(x, y)`` is the source pixel in column ``x`` and row ``y``, with ``0 <= x < W`` and ``0 <= y < H`` (``W`` = ``WIDTH``, ``H`` = ``HEIGHT``). Outside the frame the nearest edge pixel is used: ``s(x, y) = s(min(max(x, 0), W-1), min(max(y, 0), H-1))``. Every derived value below is computed from this extended source, including values at positions outside the frame. ``>>`` is an arithmetic shift right (rounding toward minus infinity) and ``clamp(v, a, b)`` is ``min(max(v, a), b)``.

Output pixel ``(X, Y)`` with ``0 <= X < 2W`` and ``0 <= Y < 2H`` has source column ``x = floor(X/2)``, source row ``y = floor(Y/2)`` and phases ``px = X mod 2`` and ``py = Y mod 2``. Its centre lies at source position ``(x - 1/4 + px/2, y - 1/4 + py/2)``, so a 2x enlargement is centred on the source grid and the chroma path beside the block needs no offset.

Low pass and residual
~~~~~~~~~~~~~~~~~~~~~

The low pass is the 3x3 binomial filter, kept with two fraction bits (10.2 format, 12 bits):

``L(x, y) = (sum over a, b in {-1, 0, 1} of w(a) * w(b) * s(x+a, y+b)) >> 2``, with ``w(-1) = w(1) = 1`` and ``w(0) = 2``.

The residual is the source in the same format minus the low pass, a signed 13-bit value:

``R(x, y) = 4 * s(x, y) - L(x, y)``

Upscaler
~~~~~~~~

The upscaler is a separable 4-tap polyphase filter. Coefficient set ``p`` (``p`` = 0 or 1) holds the four signed 9-bit values ``COEF[4p]`` to ``COEF[4p+3]``. Set 0 serves phase 0 (position ``x - 1/4``, taps at ``x-2`` to ``x+1``) and set 1 serves phase 1 (position ``x + 1/4``, taps at ``x-1`` to ``x+2``). The same sets serve rows and columns.

For output pixel ``(X, Y)``:

- vertical taps are rows ``y - 2 + py + k`` with coefficients ``cv(k) = COEF[4*py + k]``, ``k`` = 0 to 3
- horizontal taps are columns ``x - 2 + px + k`` with coefficients ``ch(k) = COEF[4*px + k]``
- ``V(c) = (sum over k of cv(k) * s(c, y - 2 + py + k) + 64) >> 7``, a signed 14-bit value
- ``U(X, Y) = clamp((sum over k of ch(k) * V(x - 2 + px + k) + 64) >> 7, 0, 1023)``

``U`` is defined for every integer ``X`` and ``Y`` by the same formulas (for example ``X = -1`` gives ``x = -1`` and ``px = 1``). The default coefficients are the bicubic kernel with ``a = -0.5`` at offsets of one quarter, scaled to a sum of 128:

.. list-table::
   :header-rows: 1

   * - Set
     - Tap 0
     - Tap 1
     - Tap 2
     - Tap 3
   * - 0 (``COEF0`` to ``COEF3``)
     - -3
     - 29
     - 111
     - -9
   * - 1 (``COEF4`` to ``COEF7``)
     - -9
     - 111
     - 29
     - -3

Match
~~~~~

The query patch of output pixel ``(X, Y)`` is ``Q(i, j) = U(X + i, Y + j)`` for ``i`` and ``j`` in {-1, 0, 1}, nine 10-bit values at output spacing. Candidate ``k`` (``k`` = 0 to 3C - 1, with ``C`` = ``CANDIDATE_COLUMNS``) sits at source position ``(x + dx(k), y + dy(k))`` with ``dy(k) = floor(k / C) - 1`` and ``dx(k) = (k mod C) - (C - 1)/2``. The index is therefore row-major, top row first and left column first. Its score is the sum of absolute differences between the query, scaled to the 10.2 format, and the candidate's 3x3 low-pass patch at source spacing:

``S(k) = sum over i, j in {-1, 0, 1} of |4 * Q(i, j) - L(x + dx(k) + i, y + dy(k) + j)|``

The score needs 16 bits. The winner ``k*`` is the candidate with the lowest score, and the lowest index wins a tie. The sum of absolute differences is the matching norm of the corresponding-point search in the vision chip report (Research and Development of a Vision Chip for Handling Flexible Deformable Objects, section 1.2, equation 1.2).

Blend
~~~~~

The four source pixels around the output position are those in columns ``x - 1 + px`` and ``x + px`` and rows ``y - 1 + py`` and ``y + py``. Their maximum ``M`` and minimum ``m`` bound the output, and their range selects the gain:

- ``g = 0`` when ``CTRL.DETAIL_OFF`` is set, else ``g = GAIN[(M - m) >> 5]`` (8 bits, 1.7 fixed point)
- ``D = (R(x + dx(k*), y + dy(k*)) * g + 256) >> 9``
- output ``O(X, Y) = clamp(U(X, Y) + D, m, M)``

The gain curve and the clamp to the four neighbours' maximum and minimum follow the edge refinement of the super-resolution slides (Memory-Saving Single-Image Super-Resolution Architecture and its FPGA Implementation, slides 10 and 11). The default table is ``GAIN[i] = round(128 * tanh((i + 0.5) / 8))``: 8 in flat areas, 101 at a range of 256, and 128 (a gain of one) for ranges of 800 and more.

.. list-table:: Default gain table
   :header-rows: 1

   * - Entries
     - Values
   * - 0 to 7
     - 8, 24, 39, 53, 65, 76, 86, 94
   * - 8 to 15
     - 101, 106, 111, 114, 117, 120, 121, 123
   * - 16 to 23
     - 124, 125, 126, 126, 126, 127, 127, 127
   * - 24 to 31
     - 127, 128, 128, 128, 128, 128, 128, 128

Pipeline
--------

The line stores feed a column stream to the window unit. For each output line, columns ``c = -r`` to ``W - 1 + r`` are sent, where ``r = (C - 1)/2 + 2`` is the window's horizontal reach (4 at ``C`` = 5). Each column carries the seven source rows ``y - 3`` to ``y + 3``, already replicated at the top and bottom edges, and columns outside the frame repeat the edge column. A column arrives at most every second cycle. Column ``x + r`` completes the window of output pixels ``2x`` and ``2x + 1``, which enter the match stages in the two following cycles, even pixel first. An output line therefore takes ``2 x (W + 2r)`` cycles, 3,888 at full width, and the next line's first column can follow the previous line's last column directly.

The pipeline never stalls. A column that completes a window is only sent when the output buffer holds two free entries for its pixels, counted by credits, so ``out_ready`` reaches the pipeline only through the buffer. Every value that a pixel needs after the window stage either travels with it (the upscaled value, ``M``, ``m`` and the gain index) or is read from a copy of the residual window delayed by exactly the stages between the window and the residual select.

.. list-table:: Stages after the window column register (edge 0)
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - column ``x + r`` registered by the window unit
   * - 1 to 2
     - low pass and residual of the new column
   * - 3
     - window shift, pixel ``2x`` issued
   * - 4
     - absolute differences
   * - 5
     - score
   * - 6 to 7
     - compare tree
   * - 8
     - residual select
   * - 9 to 10
     - scale
   * - 11
     - add and clamp, pixel ``2x`` written to the output buffer
   * - 12
     - pixel ``2x`` on ``out_data``, pixel ``2x + 1`` written to the output buffer
   * - 13
     - pixel ``2x + 1`` on ``out_data``

The latency of the block is 13 cycles, counted from the edge at which the window unit registers source column ``x + r`` to the edge after which output pixel ``2x + 1`` is valid on ``out_data``, with ``out_ready`` high throughout and no earlier pixel waiting in the output buffer. The chroma path beside the block is a delay line matched to this figure, which must never exceed 15. The window register is not visible at the ports, so an assertion in the RTL checks the count on every odd pixel that meets these conditions.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``input_stage``
     - registers the input port with a skid buffer, checks the framing against the input copy of ``WIDTH`` and ``HEIGHT``, packs 12 pixels into a 120-bit word
   * - ``line_store`` (x8), ``line_store_ram``
     - one source line each in a ``fakeram_256x128`` (162 words of 12 pixels), with a 120-bit capture register that gives one pixel every two cycles
   * - ``line_control``
     - rotates the roles of the eight line stores, maps the seven window rows to stores with edge replication, schedules reads one cycle before each word is needed, counts credits and sends the column stream
   * - ``window_unit``
     - low pass and residual of each new column, the low-pass window of C + 2 columns by five rows (420 bits at ``C`` = 5), the residual window of C columns by three rows, four-neighbour maximum, minimum and gain index. The residual window shifts at edge 7, when the compare tree's winner is known, so it is itself the delayed copy that the select needs
   * - ``upscaler``
     - polyphase filter and the 3x3 query patch
   * - ``match_array``, ``sad_unit``
     - one ``match_array`` for each candidate row, holding its own copy of the query and of the three low-pass rows it reads, so that no register drives more than one row of units, and C ``sad_unit`` instances
   * - ``compare_tree``
     - minimum score and its index, lowest index winning ties
   * - ``blend_unit``
     - residual select, gain, add and clamp
   * - ``output_buffer``
     - 32-entry FIFO with credits, drives ``out_*`` from registers
   * - ``axi_lite_regs``
     - AXI4-Lite slave and register file on ``reg_clk``
   * - ``config_shadow``
     - core-domain copies of the configuration (input copy, held set and pixel copy), the commit of ``CTRL.UPDATE`` and the status bits
   * - ``reset_tree``
     - boundary register and pipelined reset tree of one clock domain
   * - ``clock_gate``
     - wrapper around the kit's integrated clock gate

``CANDIDATE_COLUMNS`` is a parameter of ``nordend_sr``. It accepts 5, 7 and 9. The plan asked for the value whose first synthesis came nearest 48,000 instances, and ``nordend_sr`` uses 5. The derivative ``nordend_sr_c7`` sets it to 7.

.. list-table:: Synthesis on the SS view, eight macros included
   :header-rows: 1

   * - ``CANDIDATE_COLUMNS``
     - First synthesis, cells
     - First synthesis, area (um2)
     - Release 1.1 synthesis, cells
     - Release 1.1 synthesis, area (um2)
   * - 5
     - 47,433
     - 17,657
     - 38,862
     - 17,040
   * - 7
     - 55,469
     - 18,826
     - 46,914
     - 18,262
   * - 9
     - 63,845
     - 20,027
     - 55,148
     - 19,493

The release 1.1 synthesis keeps ``CANDIDATE_COLUMNS`` at 5. It flattens the design before mapping, so the inverter behind each flip-flop's inverting output is folded into the gate that reads it, and it builds the full adders outside the SAD units on ``FAx1``. About 3,800 inverters remain at 5 columns, against 8,500 before, and each constant input has a tie cell of its own.

Line stores
-----------

Each line store holds one source line of up to 162 words of 12 pixels (pixel ``12w + i`` in bits ``10i + 9`` to ``10i`` of word ``w``). Seven stores are read for the current output line and the eighth is filled by the input. When both output lines of source row ``y`` are done, the store that held the oldest row no longer needed is given to the input. The input can therefore run one source line ahead of the output within a frame. At the end of a frame the last output rows need only rows ``H - 4`` to ``H - 1``, so up to four rows of the next frame are accepted while the current frame is finished.

Output row ``y`` starts when source row ``min(y + 3, H - 1)`` is complete. With ``out_ready`` high, its first pixel is transferred at most 4r + 21 cycles after the last pixel of that row (37 at ``C`` = 5, 41 at ``C`` = 7). The line stores' chip enables are held low while ``scan_en`` is high.

Configuration
-------------

The register file lives in the ``reg_clk`` domain. The core works from two shadow copies in its own domain. The input copy (``WIDTH``, ``HEIGHT``) checks the framing of the frame being received. The pixel copy (``WIDTH``, ``HEIGHT``, ``COEF0`` to ``COEF7``, ``GAIN0`` to ``GAIN31`` and ``CTRL.DETAIL_OFF``) serves the frame being produced. The two copies serve different frames because the first rows of frame N+1 are received while the last output lines of frame N are produced.

A new set of values is committed with ``CTRL.UPDATE``:

1. Software writes the new values and then sets ``CTRL.UPDATE``.
2. When the input stage takes in the next ``in_sof``, the core decides once whether that frame commits. It commits if it is the first frame after a core reset, or if ``UPDATE`` is 1 and no earlier commit is still in progress. At that edge a committing frame loads the input copy and a held copy of the pixel copy's values from the register file.
3. The decision travels with the frame. Before output line 0 of the frame starts, ``line_control`` waits until no pixel of the previous frame is left in the pipeline. A committing frame then loads the pixel copy from the held copy. If it committed because ``UPDATE`` was 1, the core then clears ``UPDATE``.

Both copies therefore change for the same frame and take the values present at its ``in_sof``, and the old frame's last pixels are finished with the old gains. Writes and a register reset after that edge reach only a later commit. The first frame after a core reset commits whatever the value of ``UPDATE``, so a reset of the core domain alone keeps the programmed settings in force. No earlier frame is left in the pipeline then, so that frame loads its pixel copy in the cycle after its ``in_sof``. While ``UPDATE`` is 1 the register file refuses writes to the committed set (``interface.rst`` gives the responses). A register reset clears ``UPDATE``, and the core then never clears it for the frame that committed on the old set. An ``UPDATE`` set again after such a reset commits at the first ``in_sof`` after that frame's pixel load.

``CTRL.ENABLE`` acts at frame starts. While it is 0 and no frame is being received, ``in_ready`` is low. A frame is being received from its ``in_sof`` up to the ``in_eol`` of its last row (the one that ends the drop of a long last line included), so ``in_ready`` falls right after that pixel. A frame that has started, including one that an early ``in_sof`` starts while ``ENABLE`` is 0, is always received and produced to the end.

Framing
-------

The input stage counts columns and rows against its input copy and forwards exactly ``W x H`` pixels of each frame to the line stores. It corrects every framing error as below, sets the sticky error bit in ``STATUS`` and never loses the output's framing. The output always carries complete frames of ``2H`` lines of ``2W`` pixels, with ``out_sof`` on the first pixel of each frame and ``out_eol`` on the last pixel of every line.

.. list-table::
   :header-rows: 1

   * - Case
     - Recognized when
     - Action
     - Status
   * - Missing ``in_sof``
     - a pixel without ``in_sof`` arrives while no frame is being received
     - the pixel is accepted and dropped
     - ``FRAME_ERROR``
   * - Short line
     - ``in_eol`` on column ``c < W - 1``
     - columns ``c + 1`` to ``W - 1`` are filled with 0 (the port can take pixels meanwhile and holds them)
     - ``LINE_ERROR``
   * - Long line (or missing ``in_eol``)
     - no ``in_eol`` on column ``W - 1``
     - the line ends at ``W`` pixels, and the following pixels are accepted and dropped up to and including the next pixel with ``in_eol``
     - ``LINE_ERROR``
   * - Early ``in_sof``
     - ``in_sof`` on any pixel other than the first of a frame
     - the rest of the current frame is filled with 0 (the port takes at most one more pixel, which it holds, and ``in_ready`` is then low until the fill has ended), then the pixel starts a new frame
     - ``FRAME_ERROR`` only (the cut line sets no ``LINE_ERROR``)

While dropping the rest of a long line, a pixel with ``in_sof`` is treated as an early ``in_sof``. A fill runs at up to one pixel per cycle, as fast as the line stores accept it. Each event sets its bit once.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``core_clk``
     - 1.0625 GHz (941.176 ps), the pixel logic and the line stores
   * - ``reg_clk``
     - 531.25 MHz (1,882.352 ps), a synchronous divide-by-two of ``core_clk`` made by the SoC's clock controller, rising edges aligned with every other rising edge of ``core_clk``
   * - ``core_rst_n``
     - synchronous, active low, sampled by ``core_clk``
   * - ``reg_rst_n``
     - synchronous, active low, sampled by ``reg_clk``

Nothing in the block is asynchronous. The two clocks are timed together as related clocks. The only traffic between them is configuration (register file to shadow copies and to ``ENABLE``) and status (core to register file), all single-cycle paths at the ``core_clk`` period. The two clock trees start at different ports, so on-chip variation is not removed on them and the SoC must keep the skew between the two clock ports within 20 ps, which the constraints add to the uncertainty between the clocks. The ``reg_clk`` tree is built later than the ``core_clk`` tree at its registers, so the configuration paths meet hold without repair and only the status bits need hold buffers. The plan asked for about 40 ps. The tree stage aims at 50 ps at FF as placement parasitics read it, since those read the ``core_clk`` tree about 18 ps late at FF and the repairs before routing would otherwise buffer configuration paths that meet hold once routed; the routed offset is then about 63 ps at FF, and the configuration paths keep over 250 ps of setup slack at SS.

Status events never cross as pulses, because ``reg_clk`` samples only every other ``core_clk`` edge. The sticky error bits and the frame counter are held in the core domain and read as levels. A write of one to ``LINE_ERROR`` or ``FRAME_ERROR`` raises a clear level for one ``reg_clk`` cycle (two ``core_clk`` cycles). The core acts on the clear only in the first ``core_clk`` cycle of that level. A new error in that same cycle wins, and the bit stays set. Two clear levels are always separated by at least one ``reg_clk`` cycle, because a write completes its response before the next is accepted.

Resets
~~~~~~

Each reset acts on its own domain only. The reset port drives the port handshake registers directly (``in_ready`` and ``out_valid`` in the core domain, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` in the register domain). It also feeds a boundary register, which feeds one more pipelined stage (the tree) for the rest of the domain. The handshake registers stay low until the tree has released. Let edge ``t0`` be the first and ``t1`` the last edge of a domain's clock that samples its reset low.

.. list-table::
   :header-rows: 1

   * - Effect
     - Edge
   * - handshake outputs low
     - ``t0``
   * - rest of the domain cleared
     - ``t0 + 2`` to ``t1 + 2``
   * - rest of the domain running
     - from ``t1 + 3``
   * - handshake outputs can be high (ready outputs high if the port is otherwise free)
     - after ``t1 + 3``
   * - first transfer accepted
     - ``t1 + 4``

A reset of one cycle (``t0 = t1``) is enough. While the core domain is in reset, the pipeline, the line store control, the input stage, the output buffer, the status bits and the frame counter are cleared, the input copy returns to the reset values of ``WIDTH`` and ``HEIGHT``, and the register file keeps its contents. After it, the core waits for the next ``in_sof``, which commits as described above. While the register domain is in reset, the register file returns to its reset values and any transfer in progress is dropped without a response. A write that completes at ``t0`` or ``t0 + 1`` gets no response but may take effect, so a ``STATUS`` clear among them may act. The core finishes its frames with the copies it holds, and does not start a new one while ``ENABLE`` is 0.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
   * - ``func``
     - both at speed
     - 0
   * - ``shift``
     - 100 MHz (10 ns) on both clock ports
     - 1 while shifting, 0 for each capture cycle

The block has full scan with eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), inserted by the flow. Chain 7 holds every ``reg_clk`` register and chains 0 to 6 hold the ``core_clk`` registers, balanced within 1% of each other, so no chain crosses a clock. The chains are stitched by location after global placement. Once the clock tree is built, the flops between each chain's first and last are put in depth-first order along the tree, so that neighbours in a chain mostly share a clock leaf and few shift hops need hold buffers; the chains keep their members, lengths and inversion. The scan flops have only an inverting output, so a chain may invert its data, and the scan shift simulation accounts for it. Clock gates are the kit's integrated clock gates, whose test enable is ``scan_en``. The line stores are disabled while ``scan_en`` is high.

Port budgets
------------

Every port is timed against the mean clock arrival at the registers. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF, which is the SoC's assumption.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - pixel input and ``out_ready``
     - ``core_clk``
     - 0 to 423
     -
   * - ``in_ready`` and pixel output
     - ``core_clk``
     - 
     - 0 to 376
   * - ``s_axi_*``
     - ``reg_clk``
     - 0 to 1,035
     - 0 to 1,035
   * - ``core_rst_n``
     - ``core_clk``
     - 0 to 470
     -
   * - ``reg_rst_n``
     - ``reg_clk``
     - 0 to 941
     -

The scan ports are given budgets in both modes. In ``func`` they carry no traffic and are held to half a period (``scan_in[6:0]`` and ``scan_out[6:0]`` 470 ps against ``core_clk``, ``scan_in[7]`` and ``scan_out[7]`` 941 ps against ``reg_clk``). In ``shift`` they have 2,000 ps of the 10 ns period in each direction, and the functional ports keep their ``func`` budgets.

In ``shift`` the tester drives ``scan_en`` from a channel timed to the shift clocks, and changes it only between 4,000 and 6,000 ps after a rising edge, in the middle of the cycle. It goes low for the capture cycle and high again for the next shift. The ``shift`` constraints give it exactly that window against both clocks, so the enable's buffer tree to about 8,100 scan flops and the clock gates' test enables is timed for setup and hold, and the capture cycle at 100 MHz is timed as well as the shift. In ``func`` it is held at 0.

Timing and cell list
--------------------

The block is one flat level, so its sign-off timing is already flat and no separate flat timing across a hierarchy is needed. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, each with 5% on-chip variation early and late on cells and nets, 28 ps setup and 8 ps hold uncertainty. The line store macros have only a typical view, so they carry a 10% derate and every figure on their paths is an estimate.

The macros' clock pins are taken from an early tap of the ``core_clk`` tree, at least 65 ps ahead of the registers around them at FF (about 120 ps at SS). This covers the macros' 50 ps hold requirement on every input plus the hold uncertainty. The tree stage judges the lead on placement parasitics, which can misjudge the final lead by about 20 ps, so it keeps the latest tap that gives 85 ps there, or the earliest buffer of the tree where none does. The read path from a macro to its capture register has over 600 ps of setup slack, but the early tap also brings the read data earlier against the capture registers, and the hold repair buffers those paths where the lead exceeds their hold margin.

The cell list is generated at build time by ``flow/cells.py`` from the installed libraries, by removal only:

- every cell whose drive strength is not a whole number (``xp33``, ``xp5``, ``x1p5``, ``x5p33`` and the like), fillers aside
- AND-OR and OR-AND gates of five or more inputs (the ``AO``, ``AOI``, ``OA``, ``OAI``, ``A2O1A1`` and ``O2A1O1`` families)
- every SLVT sequential cell and clock cell

Clock nets may use only buffers and inverters of drive 4 and up, not SLVT, and the kit's integrated clock gate. ``DFFHQx4`` has no scan twin and is kept out of synthesis. SLVT cells may be at most 32% of the instances. The same script reports, for every stage's netlist or database, the instances outside the list (zero is required), the cells on clock nets and the SLVT share.

Floorplan
---------

The outline is sized from the synthesized standard-cell area at 53% utilization over the area left by the macros, their halos and the monitor keep-out. The channels between the macros count as placement area only as far as their own logic fills them at 53%, and any width beyond that counts as halo, so the logic band south of the macros itself starts at 53%.

.. list-table:: Outline at five candidate columns
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells at synthesis
     - 6,771 um2 (48,714 cells)
   * - Scan flip-flops in place of plain ones
     - +590 um2
   * - Logic area at 53%
     - (6,771 + 590) / 0.53 = 13,889 um2
   * - Macro row with halos
     - 163.84 x 86.00 um = 14,090 um2
   * - Channel area credited to logic
     - 565 of 1,015 um2 (the channels' own 299 um2 of cells at 53%)
   * - Monitor keep-out
     - 14 x 14 um = 196 um2
   * - Core
     - 13,889 + 14,090 + 196 - 565 = 27,611 um2, aspect 1.3, snapped to 192.24 x 146.88 um
   * - Die
     - 196.56 x 151.20 um (2.16 um margin on each side)

The eight macros (16.72 x 84 um) form one row flush with the north and east core edges, in R0 and MY only because their pins and supply stripes are on M4. Numbered west to east, macro 0 is MY, so its pins face east, and the orientations alternate from there. Macros 1 and 2, 3 and 4, and 5 and 6 stand back to back, and macro 7 puts its pinless edge against the east edge. The four channels, between 0 and 1, 2 and 3, 4 and 5, and 6 and 7, are 7.02 um wide and each serves two pin edges. A 2 um halo surrounds each group. West of the row, a full-height strip holds the input stage, the register file under the AXI pins, and the configuration copies.

The 14 x 14 um keep-out for the SoC's process and thermal monitor is centred one third of the way in from the west and south edges of the block's outline, at (65.52, 50.40) um, and spans (58.52, 43.40) to (72.52, 57.40) um. It holds no cells and no M1 to M4 wires. It lies south of the back-to-back pair 1 and 2, 5.64 um from their halo and 2.30 um from the mouth of the channel between macros 0 and 1, against the rule of at least 2 um from every halo and channel mouth.

Pixel input pins are on the west edge, pixel output pins on the east edge, the AXI4-Lite, clock and reset pins on the north edge over the west strip, and the scan pins on the south edge. Signals use M1 to M7, and M8 and M9 carry only VDD and VSS.

RTL freeze
----------

The RTL is frozen at commit ``7a8f163``. Since commit ``0d0e33c`` the synthesis script maps memories to registers before its coarse passes, because the RTL-to-netlist proof of sign-off found the registers of two merged array words under one name; the RTL itself did not change. Synthesis of the frozen RTL with that script gives 48,714 standard cells of 6,771 um2 (47,517 cells of 6,650 um2 before the script change), and the eight line stores add 11,008 um2 in their Liberty view. The outline follows from that area as derived above. The core is 192.24 x 146.88 um (28,236 um2) and the die is 196.56 x 151.20 um, which is 29,720 um2 at an aspect ratio of 1.30. This is the outline to fix in the limits. Any later RTL change needs a reason from a report, a review or a failing test, and that reason must be stated in its commit message.

Release 1.1 recovers area in synthesis alone, with the RTL unchanged. Its synthesis gives 38,854 standard cells of 6,032 um2, and the outline stays as frozen, because it is locked with the pin view that the SoC floorplan uses. The logic band south of the macros therefore starts at 53% x (6,032 + 590) / (6,771 + 590) = 47.7%, and the spare room is left to routing and to the buffers of timing and hold repair. The block's settings file ``flow/blocks/nordend_sr.mk`` fixes the core at 192.24 x 146.88 um (``CORE_SIZE``) and holds the sizing area of 6,771 um2 and the scan growth of 590 um2. ``flow/floorplan.py`` therefore only checks that the logic still fits that core at 53%, and the floorplan check scales its lower band limit with the synthesized area in the same way.

Later RTL changes, each with its reason in its commit message, mend the commit of the configuration and the reset of the input copy (``3a78b49``) and ``ENABLE`` at a frame's end (``d0b4eaa``), and take that fix's row compare off the paths from the port inputs (``c1bf7ef``). A fourth builds the upscaler's row sums by ``carry_save_sum`` in this block too (``7f6bf3f``), because the ripple adder left the path from the upscaler into the first match array 35 ps short after the ECO stage. The synthesis of that RTL gives 41,187 standard cells of 6,290 um2 with 8,432 flip-flops, so the logic band of the frozen outline starts at 49.5%.

Power
-----

The grid has M1 rails, M5 and M6 straps, M7 straps that join M6 to M8, and M8 and M9 straps, with M9 the top supply layer. Macro grids reach the macros' M4 stripes. For the static drop the block is fed from the SoC's bump array, modelled as 16 um pads with each rail's bumps on a 50 um grid, VDD and VSS interleaved, and feed points on the M9 straps under each pad. Each macro is taken at 3 mW. The limit is 2% of the supply per rail. The estimate at the floorplan, with the logic power spread evenly over the rows, gave 0.85% on VDD and 1.20% on VSS.

Derivative ``nordend_sr_c7``
----------------------------

``nordend_sr_c7`` is ``nordend_sr`` at seven candidate columns, so each output pixel is matched against 21 source positions (seven columns by three rows) instead of 15. Its top module ``rtl/nordend_sr_c7.sv`` instantiates ``nordend_sr`` as ``u_sr`` with ``CANDIDATE_COLUMNS`` set to 7 and adds no logic. The parameter is set in a top module of its own because a testbench may not override the parameters of the design it runs. Synthesis flattens the wrapper, so the netlist is one flat level as for ``nordend_sr`` and its instance names begin with ``u_sr``.

You build the derivative with ``make BLOCK=nordend_sr_c7``, which reads its settings from ``flow/blocks/nordend_sr_c7.mk``. It has its own design file ``design_c7.json``, build folder ``build/nordend_sr_c7/`` and sign-off configuration ``signoff/nordend_sr_c7.toml``. That configuration includes the locked limits ``signoff/nordend_sr_c7.limits.toml``, which hold the same targets as those of ``nordend_sr``. The outline goal joins them at this block's RTL freeze with the outline stated under RTL freeze below, and the locked file does not hold it yet.

.. list-table:: Differences from ``nordend_sr``
   :header-rows: 1

   * - Item
     - ``nordend_sr``
     - ``nordend_sr_c7``
   * - Top module
     - ``nordend_sr``
     - ``nordend_sr_c7``, a wrapper of ``nordend_sr``
   * - ``CANDIDATE_COLUMNS``
     - 5 (15 positions)
     - 7 (21 positions)
   * - Window reach r = (C - 1)/2 + 2
     - 4
     - 5
   * - Low-pass window
     - 7 x 5 x 12 bits = 420 bits
     - 9 x 5 x 12 bits = 540 bits
   * - Residual window
     - 5 x 3 x 13 bits = 195 bits
     - 7 x 3 x 13 bits = 273 bits
   * - SAD units
     - 15
     - 21
   * - Compare tree
     - 5 groups of 3, then every pair of group winners (10 comparators of 16 bits)
     - 7 groups of 3, then every pair of group winners (21 comparators of 16 bits)
   * - SAD score
     - as release 1.1 maps it
     - carry-save tree with a Kogge-Stone adder (``carry_save_sum`` in ``rtl/upscaler.sv``)
   * - Cycles per output line, 2 x (W + 2r) at W = 1,936
     - 3,888
     - 3,892
   * - Latency (cycles)
     - 13
     - 13
   * - ``ID`` register
     - 0x4E530105
     - 0x4E530107
   * - Sign-off configuration
     - ``signoff/nordend_sr.toml``
     - ``signoff/nordend_sr_c7.toml``
   * - Build folder
     - ``build/nordend_sr/``
     - ``build/nordend_sr_c7/``
   * - Outline
     - 196.56 x 151.20 um die, locked
     - 202.176 x 155.520 um die, derived at 53% from its own synthesis as below

Everything else is as for ``nordend_sr``. This covers the ports and their names, the clocks ``core_clk`` and ``reg_clk``, the modes ``func`` and ``shift``, the port budgets, the registers, the eight line stores, the pin sides and order, the monitor keep-out rule, the power grid and layers, the cell list and every target.

The input overlap of eight columns on each side covers the reach of five columns, so the 1,920 central columns of a half frame are still computed from real pixels of the neighbouring half. The residual select reads one of 21 positions, which the 5-bit winner index covers. An output line takes 2 x (1,936 + 10) = 3,892 cycles at full width, within the 4,024 cycles available. The block then needs one source line per 7,784 cycles, which is still less than the 8,048 cycles in which the SoC delivers one.

The group stage of the compare tree is unchanged. The second stage compares every pair of the seven group winners in the same cycle as before, and it keeps over 150 ps of setup slack at SS after placement, so the derivative needs no third compare stage and its latency stays 13 cycles.

Adders
~~~~~~

Two sums set the derivative's clock after placement: the SAD score (nine magnitudes and nine carries, edge 5) and the upscaler's sum of its six kept carry-save rows into the clamp (edge 4). The mapper met the period in its own wireless delay model and then recovered area by turning both final adders into ripple chains. After placement they were 169 ps (upscaler window) and 155 ps (SAD score) short at SS before repair.

The upscaler's row sums in both blocks, and the SAD score at seven columns, are built by ``carry_save_sum``. It reduces its rows to two with 3:2 carry-save levels and adds them with a Kogge-Stone adder whose generate and propagate levels carry a keep attribute, so that the mapper maps each level as it stands. The SAD unit counts its nine carries apart and adds the count as a tenth row. Its score tree stays on ``MAJx2`` and ``XNOR2x2``, because ``FAx1`` left the score 80 ps short before repair even with the prefix adder. The worst path before repair is then 20 ps short, in the upscaler window, within the aim of 47 ps (5% of the period).

At five columns the SAD units keep the adders of release 1.1. The parameter ``CANDIDATE_COLUMNS`` selects the SAD sum, and the labels of the generate blocks sort after the registers they read, because synthesis names a register after the alphabetically first wire that it drives, and the RTL-to-netlist comparison pairs registers by name.

Outline
~~~~~~~

The outline follows the rule of ``nordend_sr``, 53% utilization over the area left by the macros, their halos and the monitor keep-out, applied to the derivative's own synthesis. The figures below are from the synthesis and floorplan of the current RTL (``make BLOCK=nordend_sr_c7 floorplan``). The outline was fixed at the RTL freeze, whose synthesis of 7,561.3 um2 sized the same core. The later fixes below added 115.6 um2, which the core's snapping absorbs.

.. list-table:: Outline at seven candidate columns
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells at synthesis
     - 7,676.9 um2 (51,875 cells, 9,643 flip-flops)
   * - Scan flip-flops in place of plain ones
     - +703.0 um2
   * - Logic area at 53%
     - (7,676.9 + 703.0) / 0.53 = 15,811.1 um2
   * - Macro row with halos
     - 163.84 x 86.00 um = 14,090.2 um2
   * - Channel area credited to logic
     - 571.8 of 1,014.7 um2 (the channels' own 1,296 cells of 303.0 um2 at 53%)
   * - Monitor keep-out
     - 14 x 14 um = 196 um2
   * - Core
     - 15,811.1 + 14,090.2 + 196 - 571.8 = 29,525.6 um2, aspect 1.3, snapped to 197.856 x 151.200 um (29,915.8 um2)
   * - Die
     - 202.176 x 155.520 um = 31,442.4 um2, aspect 1.300 (2.16 um margin on each side)
   * - Keep-out clearance
     - 3.50 um to the mouth of the channel between line stores 0 and 1, against the 2 um rule

The core height is snapped up in steps of 2.16 um (eight rows), so every macro pin lands on an M4 track, and the width in steps of 0.432 um (eight sites). The floorplan sums the cell masters of the database, and the synthesis size report gives the same 7,676.9 um2 once the eight line stores' 11,007.5 um2 are taken off.

The keep-out clearance is part of the derivation, because ``flow/floorplan.py`` stops when the keep-out comes within 2 um of a halo or channel mouth. With this core and the macro row flush east, as in ``nordend_sr``, it clears the nearest mouth by 3.50 um.

Floorplan
~~~~~~~~~

The macro row has the orientations, groups and 7.02 um channels of ``nordend_sr`` and lies against the north core edge at y = 69.360 um. Line store 0 (MY) is placed at x = 38.176 um, the orientations alternate from there, and line store 7 (R0) is at x = 183.296 um, flush with the east core edge at 200.016 um. The west strip is 34.016 um wide, from the core edge at 2.16 um to the halo of line store 0 at 36.176 um.

The monitor keep-out is centred one third of the way in from the west and south edges of the outline, at (67.392, 51.840) um, and spans (60.392, 44.840) to (74.392, 58.840) um. It must keep at least 2 um from every halo and channel mouth.

.. list-table:: Keep-out clearances
   :header-rows: 1

   * - Nearest object
     - Clearance (um)
   * - Mouth of the channel between line stores 0 and 1
     - 3.50
   * - Halo of line stores 1 and 2
     - 8.52
   * - Halo of line store 0
     - 9.21

The pins are on the same edges, on the same layers and in the same order as for ``nordend_sr``, with 14 on the west edge and 14 on the east edge on M4, 116 on the north edge and 17 on the south edge on M5. Their positions follow the larger die.

Power
~~~~~

The static drop estimate at the floorplan (``flow/ir_estimate.tcl``) uses the bump model of ``nordend_sr`` with 12 pads per rail. It spreads 26.60 mW of logic power evenly over 16,622 um2 of rows and takes 3 mW for each macro. It gives 1.067% on VDD and 1.257% on VSS of 0.70 V, against the limit of 2%.

RTL freeze
~~~~~~~~~~

At the freeze the derivative added its top module and ``carry_save_sum``, and the SAD unit, the match array and the upscaler chose their sums by ``CANDIDATE_COLUMNS``. At the freeze, synthesis of ``nordend_sr`` gave the netlist of release 1.1 byte for byte.

The derivative's RTL is frozen at commit ``884a6b6``. Its full pass on that RTL (sign-off 9) ended in ``SIGNOFF PASS`` with every own check passed and called for no more RTL change. The outline to fix in the limits is a core of 197.856 x 151.200 um and a die of 202.176 x 155.520 um, which is 31,442.4 um2 at an aspect ratio of 1.300. ``flow/blocks/nordend_sr_c7.mk`` fixes that core (``CORE_SIZE``) with the macro row flush east, and the locked limits hold the die area as a goal of 31,420 to 31,443 um2. Any later RTL change needs a reason from a report, a review or a failing test, and that reason must be stated in its commit message.

Later changes, each with its reason in its commit message, mend the commit of the configuration and the reset of the input copy (``3a78b49``) and ``ENABLE`` at a frame's end (``d0b4eaa``), and take that fix's row compare off the paths from the port inputs (``c1bf7ef``). The move of ``carry_save_sum`` into ``rtl/upscaler.sv`` (``7f6bf3f``) leaves the derivative's logic as it was. The settings file holds the sizing area of their synthesis, 7,676.9 um2 rounded up to 7,677 um2, and its scan growth of 703 um2, so the floorplan check judges the outline against the current RTL.
