Nordend-SR interface
====================

The block has two pixel streams on ``core_clk``, an AXI4-Lite register port on ``reg_clk`` and the scan ports. Every output port is driven by a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - pixel clock, 941.176 ps
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 1,882.352 ps, rising edges aligned with every other ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronous reset of the core domain, active low
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - synchronous reset of the register domain, active low
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - input pixel valid
   * - ``in_ready``
     - out
     - 1
     - ``core_clk``
     - input pixel accepted when both are high
   * - ``in_data``
     - in
     - 10
     - ``core_clk``
     - source luma
   * - ``in_sof``
     - in
     - 1
     - ``core_clk``
     - first pixel of a frame
   * - ``in_eol``
     - in
     - 1
     - ``core_clk``
     - last pixel of a line
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - output pixel valid
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - output pixel taken when both are high
   * - ``out_data``
     - out
     - 10
     - ``core_clk``
     - output luma
   * - ``out_sof``
     - out
     - 1
     - ``core_clk``
     - first pixel of a frame
   * - ``out_eol``
     - out
     - 1
     - ``core_clk``
     - last pixel of a line
   * - ``s_axi_aw*``
     - in, ``awready`` out
     -
     - ``reg_clk``
     - ``awvalid``, ``awready``, ``awaddr[11:0]``, ``awprot[2:0]``
   * - ``s_axi_w*``
     - in, ``wready`` out
     -
     - ``reg_clk``
     - ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
   * - ``s_axi_b*``
     - out, ``bready`` in
     -
     - ``reg_clk``
     - ``bvalid``, ``bready``, ``bresp[1:0]``
   * - ``s_axi_ar*``
     - in, ``arready`` out
     -
     - ``reg_clk``
     - ``arvalid``, ``arready``, ``araddr[11:0]``, ``arprot[2:0]``
   * - ``s_axi_r*``
     - out, ``rready`` in
     -
     - ``reg_clk``
     - ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

The ``prot`` inputs are accepted and ignored. A transfer on either pixel stream happens at a rising edge of ``core_clk`` at which valid and ready are both high. ``in_valid`` and its data may be presented at any time and need not be held. ``out_valid`` stays high with the same pixel until the pixel is taken.

Pixel streams
-------------

A frame on ``in_*`` is ``HEIGHT`` lines of ``WIDTH`` pixels, the first pixel flagged with ``in_sof`` and the last pixel of each line with ``in_eol``. The output frame is ``2 x HEIGHT`` lines of ``2 x WIDTH`` pixels in raster order, with ``out_sof`` on its first pixel and ``out_eol`` on the last pixel of each line. The specification gives the arithmetic of every output pixel and the handling of framing errors. The output is produced in order, so no transfer on one stream ever depends on the timing of the other beyond the flow control of the line stores and the output buffer.

Register access
---------------

The register port is an AXI4-Lite slave with one write and one read in flight.

- Write address and write data are accepted independently, in either order or together. ``awready`` and ``wready`` are high while the slave is idle. Each falls after its channel is accepted and rises again at the edge that completes the write response.
- The write takes effect at the edge after the later of the two acceptances, and ``bvalid`` rises at that same edge. It stays high until ``bready`` is sampled high.
- ``arready`` is high while no read is in flight. The register is sampled at the edge after the address is accepted, and ``rvalid`` and ``rdata`` appear at that same edge and are held until ``rready`` is sampled high.
- When a read samples a register at the same edge as a write to it takes effect, the read returns the value from before the write.
- Reads and writes are independent, so their order is free in every other case.
- Address bits 1 and 0 are ignored. An offset that is not in the table below is unmapped. A read of it returns 0 with ``SLVERR``, and a write to it has no effect and returns ``SLVERR``.
- ``wstrb`` selects the bytes written. Bits of a field in a byte whose strobe is 0 keep their value. A write with every strobe 0 changes nothing and returns ``OKAY`` (or ``SLVERR`` where the table says so).
- Responses are ``OKAY`` (0) and ``SLVERR`` (2).

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Field
     - Access
     - Reset
   * - 0x000
     - ``ID``
     - 31:16, 15:8, 7:0
     - identifier 0x4E53, revision 0x01, ``CANDIDATE_COLUMNS``
     - read only
     - 0x4E530105
   * - 0x004
     - ``CTRL``
     - 0
     - ``ENABLE``
     - read, write
     - 0
   * -
     -
     - 1
     - ``UPDATE``
     - read, write 1 to set
     - 0
   * -
     -
     - 2
     - ``DETAIL_OFF``
     - read, write
     - 0
   * - 0x008
     - ``STATUS``
     - 0
     - ``LINE_ERROR``
     - read, write 1 to clear
     - 0
   * -
     -
     - 1
     - ``FRAME_ERROR``
     - read, write 1 to clear
     - 0
   * -
     -
     - 2
     - ``BUSY``
     - read only
     - 0
   * -
     -
     - 15:8
     - ``FRAME_COUNT``
     - read only
     - 0
   * - 0x00C
     - ``WIDTH``
     - 10:0
     - source pixels per line
     - read, write
     - 1,936
   * - 0x010
     - ``HEIGHT``
     - 11:0
     - source lines per frame
     - read, write
     - 2,160
   * - 0x020 to 0x03C
     - ``COEF0`` to ``COEF7``
     - 8:0
     - signed tap, two's complement
     - read, write
     - -3, 29, 111, -9, -9, 111, 29, -3
   * - 0x100 to 0x17C
     - ``GAIN0`` to ``GAIN31``
     - 7:0
     - gain, 1.7 fixed point
     - read, write
     - the default table of the specification

Bits not listed read 0 and ignore writes. ``COEFn`` reads back its nine bits in bits 8 to 0 without sign extension.

``CTRL.ENABLE`` lets the core start new frames. ``CTRL.UPDATE`` commits the configuration at the next frame start. Software sets it by writing 1, a write of 0 leaves it unchanged, and the core clears it once the frame that committed on it has loaded its pixel copy, and no later than that frame's first output pixel. A set of ``UPDATE`` after the ``in_sof`` of the first frame after a core reset therefore stays and commits at the following frame. If ``UPDATE`` is already 1 at that ``in_sof``, that frame clears it. ``CTRL.DETAIL_OFF`` forces the gain to zero from the next committed frame. ``STATUS.BUSY`` is 1 while a frame is being received (up to the ``in_eol`` that ends a dropped long last line) or produced, or a pixel is in the output buffer. ``STATUS.FRAME_COUNT`` counts output frames whose last pixel has been taken, modulo 256. The status bits live in the core domain and are cleared by its reset only. A read sees an error bit, ``BUSY`` or ``FRAME_COUNT`` change when it samples at least 3 ``core_clk`` cycles after the transfer that causes it, counted from the next rise of ``in_ready`` if ``in_ready`` falls in between. A pixel that the port takes during a short line's fill, or while the input waits for a line store, is held, and its change is counted from the end of the last fill or wait that holds it. A fill ends when its last word is written to a line store. A written ``ENABLE`` acts on ``in_ready`` from the next ``core_clk`` edge.

Write rules
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Write
     - Condition
     - Outcome
     - Response
   * - ``WIDTH``
     - the resulting value is odd or outside 16 to 1,936
     - no effect
     - ``SLVERR``
   * - ``HEIGHT``
     - the resulting value is outside 8 to 4,095
     - no effect
     - ``SLVERR``
   * - ``WIDTH``, ``HEIGHT``, ``COEFn``, ``GAINn``
     - ``CTRL.UPDATE`` is 1
     - no effect
     - ``SLVERR``
   * - ``CTRL``
     - ``CTRL.UPDATE`` is 1
     - ``ENABLE`` is written, ``DETAIL_OFF`` keeps its value
     - ``OKAY``
   * - ``ID``
     - always
     - no effect
     - ``OKAY``
   * - ``STATUS``
     - always
     - each error bit written with 1 is cleared, other bits are unaffected
     - ``OKAY``

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write address before write data, or the reverse
     - the write takes effect at the edge after the later acceptance
   * - Read and write of one register, the read sampling at the edge at which the write takes effect
     - the read returns the old value
   * - Write of one to an error bit in the ``core_clk`` cycle in which a new error of that kind occurs
     - the bit stays set
   * - New error in the second ``core_clk`` cycle of a clear level
     - the bit is set
   * - ``CTRL.UPDATE`` set between the acceptance of a frame's ``in_sof`` pixel and of its second pixel (after an early ``in_sof``, until the fill of the previous frame has ended)
     - the order is free. The set commits at this frame or at the next, and both copies change together at the frame that commits
   * - ``CTRL.UPDATE`` set after a frame's ``in_sof`` but before its output line 0
     - it commits at the next frame, and both copies change together there
   * - Core clears ``UPDATE`` in the ``reg_clk`` cycle in which software writes ``CTRL``
     - the core's clear wins for ``UPDATE``. ``ENABLE`` takes the written value and ``DETAIL_OFF`` keeps its value

Derivative ``nordend_sr_c7``
----------------------------

``nordend_sr_c7`` is the same design at seven candidate columns. Its ports, their widths and clocks, the register map, every reset value and the behaviour of the streams and registers are as described above, apart from the module name and the rows below.

.. list-table::
   :header-rows: 1

   * - Item
     - ``nordend_sr``
     - ``nordend_sr_c7``
   * - Module
     - ``nordend_sr``
     - ``nordend_sr_c7``
   * - ``ID`` reset value
     - 0x4E530105
     - 0x4E530107
   * - ``ID`` bits 7:0 (``CANDIDATE_COLUMNS``)
     - 5
     - 7
   * - ``core_clk`` cycles per output line at ``WIDTH`` = 1,936
     - 3,888
     - 3,892
   * - Latency (cycles)
     - 13
     - 13

Software can tell the two blocks apart by ``ID`` bits 7:0. The derivative takes 2 x (``WIDTH`` + 10) cycles for each output line, four more than ``nordend_sr`` at every width, and the latency is counted as in the specification. The pins are on the same edges and in the same order, at positions that follow the derivative's larger die.
