Nordend-SR runs
===============

Each row is one run of the flow. Slack is at SS with 5% OCV and the 28 ps setup uncertainty, with ideal clocks before the clock tree. Area is the standard-cell area without the eight macros (11,236 um2). A blank cell was not measured in that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - synth C=5
     - ``3cf24ad``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,421
     - 47,433
     - ``01_trial_synthesis.rst``
   * - synth C=7
     - ``3cf24ad``
     - synthesis
     - +77.4 (no wires)
     - 0
     - 
     - 
     - 
     - 7,590
     - 55,469
     - ``01_trial_synthesis.rst``
   * - synth C=9
     - ``3cf24ad``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,791
     - 63,845
     - ``01_trial_synthesis.rst``
   * - place C=7
     - RTL before ``3cf24ad``
     - detailed placement
     - -1.69
     - 
     - 
     - 
     - 
     - 
     - 
     - ``02_first_placement.rst``
   * - place C=5
     - RTL ``c3b2c1d``, flow ``a532a4e``
     - detailed placement
     - 0.00
     - 0.00
     - 
     - 0
     - 
     - 7,466
     - 53,119
     - ``02_first_placement.rst``
   * - route C=5
     - RTL ``c3b2c1d``, flow of this commit
     - detailed route
     - 0.00
     - 0.00
     - -113.48 (FF)
     - 0
     - 0
     - 8,254
     - 60,440
     - ``06_first_route.rst``
   * - final C=5
     - RTL ``c3b2c1d``, flow of this commit
     - fill, GDS
     - 0.00
     - 0.00
     - -9.31 (FF)
     - 0
     - 0
     - 8,254
     - 60,440
     - ``06_first_route.rst``
   * - sign-off 1
     - RTL ``c3b2c1d``, layout of ``final C=5``
     - sign-off
     - +20 (SS)
     - 0
     - -9.31 (FF)
     - 0
     - 0
     - 8,254
     - 60,440
     - ``07_first_signoff.rst``
   * - place C=5, buffered scan_en
     - ``1d2c1c0``
     - detailed placement
     - -1.49
     - -4.54
     - 
     - 
     - 
     - 7,744
     - 55,664
     - ``07_first_signoff.rst``
   * - route, frozen RTL
     - RTL ``7a8f163``, flow ``856432e``
     - detailed route
     - +9.77
     - 0
     - -5.08 (FF)
     - 0
     - 0
     - 8,542
     - 63,174
     - ``08_current_rtl_layout.rst``
   * - hold ECO and final
     - RTL ``7a8f163``, flow ``856432e``
     - ECO, fill, GDS
     - +10.39
     - 0
     - -2.88 (FF)
     - 0
     - 0
     - 8,568
     - 63,536
     - ``08_current_rtl_layout.rst``
   * - sign-off 2
     - RTL ``7a8f163``, layout of ``hold ECO and final``
     - sign-off
     - +10.4 (SS)
     - 0
     - -2.88 (FF)
     - 0
     - 0
     - 8,568
     - 63,536
     - ``09_second_signoff.rst``
   * - hold ECO, second round
     - RTL ``7a8f163``, flow ``171eeb9``
     - ECO, fill, GDS
     - +10.39
     - 0
     - +2.05 (FF)
     - 0
     - 0
     - 8,569
     - 63,539
     - ``08_current_rtl_layout.rst``
   * - sign-off 3
     - RTL ``7a8f163``, layout of ``hold ECO, second round``
     - sign-off
     - +10.4 (SS)
     - 0
     - +2.05 (FF)
     - 0
     - 0
     - 8,569
     - 63,539
     - ``10_third_signoff.rst``
   * - sign-off 4
     - RTL ``7a8f163``, flow ``bf227d2``
     - sign-off
     - +10.2 (SS)
     - 0
     - +2.27 (FF)
     - 0
     - 0
     - 8,346
     - 59,832
     - ``11_fourth_signoff.rst``
   * - sign-off 5 (closing, release 1.0)
     - RTL ``7a8f163``, flow ``f2897e3``
     - sign-off
     - +13.3 (SS)
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 8,300
     - 59,735
     - ``12_closure.rst``
   * - synth A (flatten first)
     - trial script on ``7a8f163``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,327
     - 44,312
     - ``14_area_recovery.rst``
   * - synth H (all adders on ``FAx1``)
     - trial script on ``7a8f163``
     - setup repair after global placement
     - -83.3
     - -2,019.7
     - 
     - 
     - 
     - 5,637
     - 37,851
     - ``14_area_recovery.rst``
   * - synth J C=5
     - ``5b8252d``
     - setup repair after global placement
     - +0.1
     - 0
     - 
     - 
     - 
     - 5,798
     - 38,697
     - ``14_area_recovery.rst``
   * - layout J
     - ``ad5e505``
     - ECO, fill, GDS
     - +11.7
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 7,574
     - 49,913
     - ``14_area_recovery.rst``
   * - synth C=5 (release 1.1)
     - ``9491cad``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 5,804
     - 38,854
     - ``14_area_recovery.rst``
   * - synth C=7
     - ``9491cad``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,026
     - 46,906
     - ``14_area_recovery.rst``
   * - synth C=9
     - ``9491cad``
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 8,257
     - 55,140
     - ``14_area_recovery.rst``
   * - sign-off 6 (closing, release 1.1)
     - RTL ``7a8f163``, flow ``9491cad``
     - sign-off
     - +16.5 (SS)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 7,618
     - 50,639
     - ``14_area_recovery.rst``
   * - hold trial A50
     - trial on ``9e13eef``
     - global route
     - -4.9
     - -39.1
     - 0.0 (FF)
     - 0
     - 
     - 7,586
     - 50,209
     - ``15_hold_recovery.rst``
   * - hold trial A60
     - trial on ``9e13eef``
     - global route
     - -4.9
     - -38.7
     - 0.0 (FF)
     - 0
     - 
     - 7,579
     - 50,115
     - ``15_hold_recovery.rst``
   * - hold trial B0
     - trial on ``9e13eef``
     - global route
     - -6.7
     - -98.7
     - 0.0 (FF)
     - 0
     - 
     - 7,586
     - 50,208
     - ``15_hold_recovery.rst``
   * - hold trial C
     - trial on ``9e13eef``
     - global route
     - -5.2
     - -81.3
     - 0.0 (FF)
     - 0
     - 
     - 7,591
     - 50,270
     - ``15_hold_recovery.rst``
   * - hold trial V1
     - trial on ``9e13eef``
     - global route
     - -13.8
     - -143.2
     - 0.0 (FF)
     - 0
     - 
     - 7,558
     - 49,819
     - ``15_hold_recovery.rst``
   * - hold trial V2
     - trial on ``9e13eef``
     - global route
     - -9.7
     - -88.2
     - 0.0 (FF)
     - 0
     - 
     - 7,557
     - 49,809
     - ``15_hold_recovery.rst``
   * - hold trial V3
     - trial on ``9e13eef``
     - global route
     - -13.8
     - -143.2
     - 0.0 (FF)
     - 0
     - 
     - 7,560
     - 49,849
     - ``15_hold_recovery.rst``
   * - sign-off 7 (closing, release 1.1)
     - RTL ``7a8f163``, flow ``d3b2de9``
     - sign-off
     - +11.4 (SS)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 7,563
     - 49,901
     - ``15_hold_recovery.rst``
   * - sign-off 8, ``nordend_sr``
     - RTL ``7a8f163``, flow ``e46ab51``
     - sign-off
     - +10.0 (SS)
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 7,427
     - 45,214 placed
     - ``16_derivative_c7.rst``
   * - sign-off 8, ``nordend_sr_c7`` (first full pass)
     - RTL ``7a8f163``, top ``3f48c9a``, flow ``e46ab51``
     - sign-off (FAIL: clock slew at TT)
     - +7.3 (SS)
     - 0
     - +5.2 (FF)
     - 0
     - 0
     - 8,914
     - 55,085 placed
     - ``16_derivative_c7.rst``
   * - probe, ``nordend_sr_c7`` first-pass RTL rebuilt
     - RTL ``7a8f163``, flow ``4ec711e``
     - scan stitch, before repair
     - -169.3
     - 
     - 
     - 
     - 
     - 7,261
     - 46,991
     - ``17_c7_freeze.rst``
   * - probe, ``nordend_sr_c7`` trial A (carry-save sums, plain final adder)
     - scratch
     - scan stitch, before repair
     - -136.3
     - 
     - 
     - 
     - 
     - 6,928
     - 43,787
     - ``17_c7_freeze.rst``
   * - probe, ``nordend_sr_c7`` trial B (prefix levels kept, SAD on ``FAx1``)
     - scratch
     - scan stitch, before repair
     - -80.3
     - 
     - 
     - 
     - 
     - 7,233
     - 47,548
     - ``17_c7_freeze.rst``
   * - probe, ``nordend_sr_c7`` trial C, new outline
     - RTL ``884a6b6``, flow ``42a3bb8``
     - scan stitch, before repair
     - -20.0
     - 
     - 
     - 
     - 
     - 7,561
     - 50,830
     - ``17_c7_freeze.rst``
   * - sign-off 9, ``nordend_sr``
     - RTL ``7a8f163``, flow ``42a3bb8``
     - sign-off
     - +12.5 (SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 7,427
     - 45,217 placed
     - ``17_c7_freeze.rst``
   * - sign-off 9, ``nordend_sr_c7`` (frozen RTL)
     - RTL ``884a6b6``, flow ``42a3bb8``
     - sign-off
     - +35.1 (SS)
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 8,790
     - 53,835 placed
     - ``17_c7_freeze.rst``
   * - first build, ``nordend_sr``
     - RTL ``d0b4eaa``
     - final
     - 0.00 (ECO extraction)
     - 0
     - 0.00 (ECO extraction)
     - 
     - 0
     - 
     - 51,252
     - ``18_commit_fixes.rst``
   * - first build, ``nordend_sr_c7``
     - RTL ``d0b4eaa``
     - ECO, crashed in its setup repair
     - -12.75 (ECO extraction)
     - -12.75
     - 0.00 (ECO extraction)
     - 
     - 0
     - 
     - 
     - ``18_commit_fixes.rst``
   * - closing run of ``c105b48``, ``nordend_sr``
     - RTL ``c1bf7ef``
     - final, stopped before sign-off
     - -35.32 (ECO extraction)
     - -190.47
     - 0.00 (ECO extraction)
     - 
     - 0
     - 
     - 51,093
     - ``18_commit_fixes.rst``
   * - closing run of ``c105b48``, ``nordend_sr_c7``
     - RTL ``c1bf7ef``
     - own checks passed, sign-off stopped
     - 0.00 (ECO extraction)
     - 0
     - 0.00 (ECO extraction)
     - 
     - 0
     - 
     - 60,135
     - ``18_commit_fixes.rst``
   * - sign-off 10, ``nordend_sr``
     - RTL and flow ``7f6bf3f``
     - sign-off, ``SIGNOFF PASS``
     - +10.5 (SS)
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 7,659
     - 46,885 placed
     - ``18_commit_fixes.rst``
   * - sign-off 10, ``nordend_sr_c7``
     - RTL and flow ``7f6bf3f``
     - sign-off, ``SIGNOFF FAIL`` (hold, transition)
     - +34.2 (SS)
     - 0
     - -0.8 (FF)
     - 0
     - 0
     - 8,990
     - 55,523 placed
     - ``18_commit_fixes.rst``
   * - ECO rebuild, ``nordend_sr_c7``
     - flow ``a38c347`` on the routed database of sign-off 10
     - ECO with mending rounds
     - 
     - 
     - +2.0 (SS), +4.8 (FF), ECO extraction
     - 
     - 
     - 
     - 
     - ``19_mend_rounds.rst``
   * - sign-off 11, first build, ``nordend_sr``
     - RTL ``7f6bf3f``, flow ``dd8cf27``
     - sign-off, ``SIGNOFF FAIL`` (routing, DRC, LVS: wire patches lost)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``19_mend_rounds.rst``
   * - sign-off 11, first build, ``nordend_sr_c7``
     - RTL ``7f6bf3f``, flow ``dd8cf27``
     - sign-off, ``SIGNOFF FAIL`` (routing, DRC, LVS; hold -4.5 ps at FF on a port path)
     - 
     - 
     - -4.5 (FF)
     - 
     - 
     - 
     - 
     - ``19_mend_rounds.rst``
   * - sign-off 11, ``nordend_sr``
     - RTL ``7f6bf3f``, flow ``da4c302``
     - sign-off, ``SIGNOFF PASS``
     - +10.1 (SS)
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 7,746
     - 48,025 placed
     - ``19_mend_rounds.rst``
   * - sign-off 11, ``nordend_sr_c7``
     - RTL ``7f6bf3f``, flow ``da4c302``
     - sign-off, ``SIGNOFF PASS``
     - +30.2 (SS)
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 8,915
     - 54,582 placed
     - ``19_mend_rounds.rst``
