Derivative nordend_sr_c7: first full pass
=========================================

``nordend_sr_c7`` is the design at seven candidate columns, 21 positions, built beside the released ``nordend_sr`` from the same RTL. Its top module sets ``CANDIDATE_COLUMNS`` to 7 on the released top and adds no logic. This record covers its first synthesis, its outline and floorplan, the judgement at placement, the first full pass to GDS and sign-off, and two findings on release 1.1. Unless a line names another run, the figures of the full pass come from the closing run (sign-off 8, below).

First synthesis
---------------

The release 1.1 synthesis script on ``design_c7.json`` gives 46,991 standard cells of 7,261.1 um2 with 9,300 flip-flops and eight line stores. The size table of ``runs/14_area_recovery.rst`` gave 46,906 cells of 7,254 um2 at seven columns with the parameter set on the released top. The two netlists differ in the top module and its instance prefix ``u_sr/``, and the mapper's result moved by 85 cells between them, which was not analysed further. Both sit 2% under the planned 48,000 instances.

Synthesis of ``nordend_sr`` from the same tree is byte for byte the netlist of release 1.1 (``cmp`` of ``1_synth.v`` against the closing run of ``b50c00e``). The derivative changes no RTL of the released block.

Outline
-------

``flow/floorplan.py`` sizes the core by the specification's method when a block has no frozen outline (``CORE_SIZE`` empty in ``flow/blocks/<block>.mk``). With the macro row flush east, as in ``nordend_sr``, the keep-out came too close to a channel mouth:

::

   floorplan: the logic needs 28693.9 um2 of core at 53%
   floorplan: sized core 195.264 x 149.040 um (29102.1 um2)
   floorplan: keep-out to mouth of channel (0,1): 1.63 um (TOO CLOSE)
   floorplan: ERROR monitor keep-out is within 2 um of a halo or channel mouth

The block's settings therefore stand the macro row 1.08 um (20 sites) off the east core edge and count the sliver as halo. The logic then needs 28,786.8 um2, which snaps to the same core, and the keep-out clears the mouth by 2.41 um. The next height step (core 197.856 x 151.20 um) would also have cleared it, at about 49% in the logic band. The outline is a core of 195.264 x 149.040 um and a die of 199.584 x 153.360 um (30,608 um2, aspect 1.301). ``doc/specification.rst`` gives the derivation and the floorplan. The static drop estimate at the floorplan gave 1.160% on VDD and 1.237% on VSS.

The first detailed placement on this outline stopped on 16 cells without VSS:

::

   [WARNING PSM-0039] Unconnected instance g35058/VSS at location (65.556um, 58.860um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The keep-out's south and north edges lie 0.02 um from two row boundaries, and the grid drops the M1 and M2 rails that run within the spacing of the keep-out's obstruction. The rows on both sides were intact, so cells sat on the dropped rails. The floorplan script now also cuts the rows whose rail runs within 0.027 um of the keep-out (1,882 row segments instead of 1,880). On the released outline no rail comes that close, and its floorplan database is unchanged byte for byte.

Block settings
--------------

Every own script that names a block, its top, its outline rule, its sizing area or its latency bench now reads them from the block's settings file. Each check was run once with the other block's settings:

- The floorplan check on the derivative's floorplan with the released block's settings fails on three rules:

  ::

     check_floorplan: core outline              195.264 x 149.040 um (frozen 192.240 x 146.880) FAIL
     check_floorplan: synthesized cell area     7261 um2 (outline sized from 6771 um2)          FAIL
     check_floorplan: east gap                  line store 7 1.080 um from the core edge (block setting 0.000) FAIL

- ``scripts/latency.py`` on the derivative with the released block's column count fails with ``latency: FAIL ID 4e530107 and a pipeline of 7 candidate columns, expected 5``.
- The testbench with the derivative as design and the released column count fails its ``axi`` run on the ``ID`` read (``read 000: 4e530107 ... expected 4e530105``) and its workload run on the line time (``line time 3892 ... expected 3888``).
- The reset X-state check and the scan shift simulation fail when the netlist defines another module than the block's top.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` passes on both blocks with the one testbench. The derivative's data come from the model at seven columns (``tests/cases/generate.py --columns 7``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nordend_sr``
     - ``nordend_sr_c7``
   * - Line cycles (``bench_line_cycles``)
     - 3,888
     - 3,892
   * - Lines and branches covered
     - 99.1%, 98.9%
     - 99.1%, 98.9%
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Latency (``make latency``), odd pixels
     - 13 on 256
     - 13 on 256

In the derivative's first draw a carry mutant of the upscaler's dot product survived, because no coefficient set of the frames case sets bit 6 or 7 on an outer tap. The derivative's frames case now adds four frames with wide coefficient sets, which catch it. The released block's case data are locked, so its bench does not have these frames.

Placement
---------

The placement was judged at SS with scan flops, clock gates, 5% OCV and the 28 ps uncertainty, with ideal clocks, on the stitched database before repair (``3_2_stitch.odb``, placement parasitics). The same probe was run on release 1.1's stitched database.

.. list-table:: Worst setup slack before repair (ps)
   :header-rows: 1

   * - Endpoints
     - ``nordend_sr`` (release 1.1)
     - ``nordend_sr_c7``
   * - whole block
     - -182.6
     - -169.6
   * - SAD scores
     - -182.6
     - -169.6
   * - upscaler output window (its registers carry the match array's name in ``nordend_sr``)
     - -154.3
     - -150.5
   * - compare tree, group stage
     - +111.6
     - +143.0
   * - compare tree, second stage (winner)
     - +196.1
     - +53.9
   * - blend unit
     - +50.8
     - +32.2

The second compare stage, with 21 comparators instead of 10, loses 142 ps against the released block but keeps 53.9 ps before repair, so no third compare stage is needed and the latency stays 13. The worst paths are those of the released block: the SAD score adders and the upscaler's last adder and clamp into its output window, which repair closes in ``nordend_sr`` (release 1.1 signs off at +11.4 ps at SS). The aim of placed timing within 47 ps of the period before repair is missed by 123 ps. A shorter path there needs another pipeline stage in ``sad_unit`` or ``upscaler``, shared with the released block, so either the released netlist changes or the stage depends on the column count. Neither was done in this pass.

Global routing (``nordend_sr_c7``, sign-off 8) had no overflow, 16.8% usage (M2 39.6%, M3 33.2%, M4 23.6%) and 415,740 um. ``scripts/density_map.py`` on its global route database, in 10.8 um bins (route-guide demand, an estimate; its M2 mean over logic bins, 39.7%, matches the router's 39.6%):

::

   density_map: pin density (pins/um2)  logic bins 8.976  max 14.480  match array 12.552  around keep-out 9.202
   density_map: M2  logic bins  39.7%  around keep-out  41.3% (max  64.5%)  match array  56.0%  worst bin  66.5% at (131.8, 13.0)
   density_map: M3  logic bins  31.1%  around keep-out  30.5% (max  46.7%)  match array  39.7%  worst bin  60.8% at (13.0, 121.0)
   density_map: M4  logic bins  20.7%  around keep-out  27.3% (max  45.6%)  match array  33.1%  worst bin  51.4% at (56.2, 56.2)

The same on ``nordend_sr`` (sign-off 8): match array 12.276 pins/um2, M2 53.8% over the match array and 39.1% around the keep-out. The match array is the densest logic in both blocks and no bin reaches 70% on any layer.

The closing run (sign-off 8)
----------------------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran uninterrupted in a fresh clone of ``e46ab51`` with an empty ``HOME`` and the locked files beside it, both blocks side by side. Both builds passed (``nordend_sr`` 7,972 s, ``nordend_sr_c7`` 10,019 s). Their hand-off views were committed (``9b108cd`` and ``f21bf62``) and pulled into the clone before each sign-off step. The timing models of ``nordend_sr`` differ from release 1.1's in the last digits (model area 18,433.541 against 18,433.469 um2, 948 hold buffers against 947): the layout did not repeat exactly on this machine. The cause was not found. Every own check passed on both blocks. The verdicts::

   nordend_sr:     SIGNOFF PASS nordend_sr: 30 passed; not applicable: frozen, antenna, levels, record
   nordend_sr_c7:  SIGNOFF FAIL nordend_sr_c7 (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, levels, record
   nordend_sr_c7:  FAIL  clocks       14 of 16 items passed
                   fail slew/func/TT: 73.176 ps (at most 60), u_sr/u_pixel_pipeline/column_data[36]_reg/CLK; 13 of 9300 pins over

The slew miss is listed in ``signoff/pending``. SS and FF pass the slew limit, and the 13 pins' leaf net was not analysed in this pass.

.. list-table:: Figures of sign-off 8
   :header-rows: 1

   * - Figure
     - ``nordend_sr``
     - ``nordend_sr_c7``
   * - Setup slack, SS / TT / FF (ps)
     - +10.0 / +173.8 / +235.1
     - +7.3 / +151.6 / +205.5
   * - Hold slack, SS / TT / FF (ps)
     - +17.1 / +11.6 / +4.4
     - +13.2 / +15.7 / +5.2
   * - Clock slew, worst (ps)
     - 40.2
     - 73.2 at TT (fail)
   * - Synthesis cells, placed cells, registers
     - 38,854, 45,214, 8,089
     - 46,991, 55,085, 9,300
   * - Die (um), area (um2)
     - 196.56 x 151.20, 29,720
     - 199.584 x 153.360, 30,608
   * - Logic band at final (start), core utilization
     - 51.1% (47.7%), 66.6%
     - 58.4% (53.0%), 69.7%
   * - Hold buffers
     - 948
     - 1,101
   * - ``reg_clk`` offset, line store lead at FF / SS (ps)
     - 63.0 / 136.6, 79.8 / 160.7
     - 68.6 / 150.3, 75.3 / 146.4
   * - SLVT share at final
     - 4.7%
     - 5.5%
   * - Static IR drop, worst rail
     - 1.56%
     - 1.72%
   * - Power at TT on the workload (estimate)
     - 74.6 mW
     - 81.0 mW
   * - Wire, vias, DRC, router violations
     - 271,639 um, 440,336, 0, 0
     - 326,159 um, 539,410, 0, 0
   * - Line cycles, latency, reset checks
     - 3,888, 13, 0 unknown in 1,139
     - 3,892, 13, 0 unknown in 1,139
   * - Scan chains 0 to 6, chain 7
     - 1,095 to 1,096, 419
     - 1,268 to 1,269, 419

Worst setup path of ``nordend_sr_c7`` at SS: ``g_match[2].u_match_array/g_candidate[6].u_sad_unit/magnitude[1][7]_reg/QN`` to ``score[14]_reg/D``, +7.3 ps, the SAD score adder that the placement probe found first. Worst hold at FF: ``u_sr/frame_count[0]_reg/QN`` to ``s_axi_rdata[8]_reg/D``, +5.2 ps. Sign-off's ``rtl`` check passes on the derivative with 9,129 of 9,452 registers' next states proved and no difference in 64 random runs of 20,000 cycles. The layout picture is ``doc/layout_c7.png`` (``make picture BLOCK=nordend_sr_c7 THREADS=8`` in the clone).

Hold buffers by corner and mode
-------------------------------

``make hold-report`` on each block's final layout of sign-off 8 (SS, TT and FF in ``func`` and ``shift``; "needed" when a path through the buffer's endpoints, less its hold buffers' delay, ends below 0 ps there; an estimate)::

   nordend_sr:     class at FF func          buffers  SS func  TT func  FF func  some  none
                   chain hop from a register      40       11       11       16    16    24
                   chain hop from a line store   360      197        0        0   197   163
                   reg_clk offset                 91       91       91       91    91     0
                   skew from a register          238       16       28       85    85   153
                   skew from an input port       219      219      219      219   219     0
                   hold buffers                  948      534      349      411   608   340
   nordend_sr_c7:  chain hop from a register      61       13       17       19    19    42
                   chain hop from a line store   449       47        0        0    47   402
                   reg_clk offset                 89       89       89       89    89     0
                   skew from a register          265       29       61      145   145   120
                   skew from an input port       237      232      233      233   233     4
                   hold buffers                 1101      410      400      486   533   568

``shift`` needs the same buffers as ``func`` at each corner in both blocks. The line store chain hops are needed only at SS, where the line store clock leads by about 150 ps and its typical-only view gives the same clock to output: 197 of 360 in ``nordend_sr`` and 47 of 449 in the derivative, and the rest (163 and 402) at no corner. Those hops are the next tree change: a smaller line store lead at SS, or a hold repair that judges them with the SS lead.

Register power of release 1.1
-----------------------------

Release 1.0 was rebuilt from ``d2f8778`` (``make final THREADS=8``) and its sign-off ``power`` check run again (76.536 mW, as recorded). ``scripts/power_by_cell.py`` on that run and on sign-off 8's ``nordend_sr``::

   power_by_cell: run    master               count  internal  switching    total   energy
   power_by_cell: 1.0    SDFHx1_ASAP7_75t_L    7839     7.671      1.007    8.700    0.791
   power_by_cell: 1.0    SDFHx4_ASAP7_75t_L     224     0.684      0.063    0.749    0.689
   power_by_cell: 1.0    registers             8089     8.375      1.079    9.477    0.788
   power_by_cell: 1.1    SDFHx1_ASAP7_75t_L    7637     7.346      1.410    8.777    1.169
   power_by_cell: 1.1    SDFHx4_ASAP7_75t_L     383     1.148      0.134    1.284    0.872
   power_by_cell: 1.1    registers             8089     8.560      1.568   10.151    1.146

The toggle rates are the same in both (clock 1,235.1 MHz, output 169.2 MHz, every register with a twin). The registers draw 0.67 mW more: 0.49 mW of switching, because each output toggle costs 1.146 fJ against 0.788 (the flattened synthesis of 1.1 drives logic straight from each flop's QN, where 1.0 had an inverter behind most flops, so the flop now drives the larger load), and 0.19 mW of internal power, because 1.1 has 383 ``SDFHx4`` flops against 224. The combinational logic gained more than that back (``runs/14_area_recovery.rst``).
