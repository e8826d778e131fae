Runs
====

Every layout run that decided something, newest last. Slacks are at SS
(0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty, hold at FF with
8 ps; "est." marks a figure from an estimate before extraction. Area is
standard-cell area from synthesis. Each run's record is the ``.rst`` file
named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Cells, area (um2)
   * - ``engine_first_pass``
     - erg_engine
     - placement
     - +30.3 est.
     - 0
     - -9.4 est. (before the tree)
     - 0.099 (placer)
     - not routed
     - 31,837, 7,608
   * - ``engine_first_pass``
     - erg_engine
     - clock tree
     - +21.7 est.
     - 0
     - +9.8
     - 
     - 
     - 
   * - ``engine_first_pass``
     - erg_engine
     - routed, extracted
     - +15.4
     - 0
     - +8.0
     - 0 after detailed routing
     - 0
     - 
   * - ``top_first_place``
     - houlton_erg
     - placement
     - +67.3 est.
     - 0
     - -1.2 est. (before the tree)
     - 
     - not routed
     - 7,382 own cells

   * - ``engine_signoff_2``
     - erg_engine
     - signed off
     - +38.1
     - 0
     - +8.3
     - 0
     - 0
     - 32,111
   * - ``top_signoff``
     - houlton_erg
     - signed off
     - +85.9
     - 0
     - +8.6
     - 0
     - 0
     - 7,375 own cells
   * - ``a0_reshape``
     - erg_engine
     - flow, final (2:1 width)
     - +22.8
     - 0
     - +9.4
     - 28 gcells at global route, none after
     - 0
     - 32,111
   * - ``a0_reshape``
     - erg_engine
     - signed off (2:1 width)
     - +28.7
     - 0
     - +9.0
     - 0
     - 0
     - 32,111
   * - ``top_signoff_2``
     - houlton_erg
     - sign-off ``--only equiv,rtl``, failed: latches from the scan stage
     -
     -
     -
     -
     -
     - 7,307 own cells
   * - ``top_signoff_2``
     - houlton_erg
     - sign-off whole, failed ``clocks``: latch clock slew 95 ps
     - 0.0 (latches)
     - 0
     -
     - 0
     - 0
     -
   * - ``top_signoff_2``
     - houlton_erg
     - sign-off ``--only clocks``, failed: one latch 140 ps
     -
     -
     -
     -
     -
     -
   * - ``top_signoff_2``
     - houlton_erg
     - signed off (2:1)
     - 0.0 at latches, +87.9 past them
     - 0
     - +9.3
     - 0
     - 0
     - 7,307 own cells
   * - ``b0_layouts``
     - erg_engine B0
     - ECO routed
     - +22.8
     - 0
     - +9.4
     -
     - 0
     - +4 spare gates, +1 spare flop in use
   * - ``b0_layouts``
     - houlton_erg B0
     - ECO routed
     - 0.0 at latches
     - 0
     - +7.6
     -
     - 0
     - no cell
   * - ``grade_trial``
     - erg_engine_fast
     - placement
     - +27.2 est.
     - 0
     - -5.8 est. (before the tree)
     - 18 gcell edges, 20 tracks over adjusted capacity (global route)
     - not routed
     - 32,904, 7,703
   * - ``grade_trial``
     - erg_engine_fast
     - routed, extracted
     - +15.7
     - 0
     - +8.9
     - 
     - 0
     - 
   * - ``grade_trial``
     - houlton_erg_fast
     - placement
     - -231.9 est. at the scan hand-overs (ideal clocks)
     - -1,499
     - 
     - 
     - not routed
     - 7,352 own cells
   * - ``grade_trial``
     - houlton_erg_fast
     - routed, extracted
     - -2.7 (Doppler accumulator)
     - -2.7
     - +8.8
     - 
     - 0
     - 
   * - ``grade_closure`` C2
     - houlton_erg_fast
     - routed, extracted
     - -14.6 (echo merge, hold padding)
     - -31.2
     - +5.4
     - 
     - 0
     - 7,430 own cells
   * - ``grade_closure`` C3
     - houlton_erg_fast
     - routed, repaired on extracted wires
     - 0.0 at latches, +6.1 past them
     - 0
     - +12.5
     - 
     - 0
     - 7,430 own cells
   * - ``grade_closure`` C4
     - erg_engine_fast
     - routed, extracted
     - +19.2
     - 0
     - +5.7
     - 
     - 0
     - 32,893, 7,698
   * - ``grade_closure`` C5
     - houlton_erg_fast
     - routed, extracted
     - 0.0 at latches, +5.7 past them
     - 0
     - +12.4
     - 
     - 0
     - 7,430 own cells
   * - ``grade_closure`` C6
     - houlton_erg_fast
     - routed, extracted
     - -14.1 against the flow's 770 ps reset bound
     - -30.5
     - +12.4
     - 
     - 0
     - 7,430 own cells
   * - ``grade_closure`` C7
     - erg_engine_fast
     - routed, extracted
     - +8.6 (reset path)
     - 0
     - +8.8
     - 
     - 0
     - 33,624, 7,759
   * - ``grade_closure`` C8
     - erg_engine_fast
     - routed, extracted
     - +4.9 (reset path), +15.0 on logic
     - 0
     - +6.5
     - 
     - 0
     - 32,943, 7,704
   * - ``grade_closure`` C8
     - houlton_erg_fast
     - routed, extracted
     - 0.0 at latches, +4.1 past them
     - 0
     - +12.5
     - 
     - 0
     - 7,430 own cells
   * - ``grade_b0`` E1
     - erg_engine_fast_b0
     - ECO, routed, extracted
     - +4.9 (reset path); changed paths +276.1
     - 0
     - +6.5; changed paths +48.2
     - 
     - 0
     - A0's cells; 1 spare flop and 4 spare gates in use
   * - ``grade_b0`` E1
     - houlton_erg_fast_b0
     - ECO, routed, extracted
     - 0.0 at latches, +4.1 past them; changed path +164.9
     - 0
     - +12.5; changed path +67.5
     - 
     - 0
     - A0's cells; no spare in use
   * - ``compact_first_pass`` P1
     - erg_engine_compact
     - placement
     - +25.4 est.
     - 0
     - -3.8 est. (before the tree)
     - 
     - not routed
     - 25,602, 6,652
   * - ``compact_first_pass`` P1
     - erg_engine_compact
     - routed, extracted
     - +21.0
     - 0
     - +7.9
     - 
     - 0
     - 
   * - ``compact_first_pass`` P1
     - houlton_erg_compact
     - routed, extracted
     - 0.0 at latches, +109.9 past them
     - 0
     - +8.8
     - 
     - 0
     - 7,277 own cells
   * - ``compact_b0`` E2
     - erg_engine_compact_b0
     - ECO, routed, extracted
     - +21.0; changed paths +254.2
     - 0
     - +7.9; changed paths +47.1
     - 
     - 0
     - compact A0's cells; 1 spare flop and 4 spare gates in use
   * - ``compact_b0`` E2
     - houlton_erg_compact_b0
     - ECO, routed, extracted
     - 0.0 at latches, +109.9 past them; changed path +205.6
     - 0
     - +8.8; changed path +40.4
     - 
     - 0
     - compact A0's cells; no spare in use
   * - ``power_recovery`` R1
     - erg_engine_compact
     - routed, extracted (gate change, frozen outline, status region)
     - +28.8
     - 0
     - +9.1
     - 
     - 0
     - 25,990, 6,698
   * - ``power_recovery`` R1
     - houlton_erg_compact
     - routed, extracted (echo ports' hold tightened)
     - 0.0 at latches, +119.2 past them
     - 0
     - +7.3; flat +7.3
     - 
     - 0
     - 
   * - ``power_recovery`` R2
     - erg_engine_compact
     - routed, extracted (leaf clusters up to 64)
     - +15.6
     - 0
     - +7.1
     - 
     - 0
     - 25,990, 6,698
   * - ``power_recovery`` R2
     - houlton_erg_compact
     - routed, extracted
     - 0.0 at latches, +87.3 past them
     - 0
     - +9.9; flat +7.1
     - 
     - 0
     - 129,059 cells
   * - ``power_recovery`` E3
     - erg_engine_compact_b0
     - ECO, routed, extracted
     - +15.6; changed paths +310.5
     - 0
     - +7.1; changed paths +48.6
     - 
     - 0
     - R2's cells; 1 spare flop and 4 spare gates in use
   * - ``power_recovery`` E3
     - houlton_erg_compact_b0
     - ECO, routed, extracted
     - 0.0 at latches; changed path +176.8
     - 0
     - +9.9; changed path +40.1
     - 
     - 0
     - R2's cells; no spare in use
   * - ``release_1_6`` L1
     - houlton_erg_fast
     - routed, extracted (timer mend)
     - -65.2 on the core reset wire to engine 4
     - -199.9
     - +12.6
     - 
     - 0
     - 133,607 cells; tree 206 buffers
   * - ``release_1_6`` L2
     - houlton_erg
     - routed, extracted (timer mend with the skip)
     - 0.0 at latches, +109.5 past them; flat +4.4 past them
     - 0
     - +9.7
     - 
     - 0
     - 131,975 cells
   * - ``release_1_6`` L2
     - houlton_erg_fast
     - routed, extracted (timer mend with the skip)
     - -90.1 on the core reset wire to engine 4; flat +5.1
     - -355.1
     - +12.5
     - 
     - 0
     - 133,611 cells
   * - ``release_1_6`` L2
     - houlton_erg_compact
     - routed, extracted (timer mend with the skip)
     - 0.0 at latches, +14.6 past them; flat +14.6
     - 0
     - +10.1
     - 
     - 0
     - 129,297 cells
   * - ``release_1_6`` R1
     - houlton_erg_fast
     - routed, extracted (reset trunks, 106 um segments)
     - -6.8 on the core reset wire to engine 4; sign-off share +13.3
     - -13.1
     - +12.6
     - 
     - 0
     - 133,947 cells
   * - ``release_1_6`` R2
     - houlton_erg_fast
     - routed, extracted (reset trunks, 127 um segments)
     - 0.0 at latches, +26.9 past them; sign-off share +22.3
     - 0
     - +12.7
     - 
     - 0
     - 133,086 cells
   * - ``release_1_6`` R3, L3
     - houlton_erg_fast
     - routed, extracted (reset trunks, 159 um segments)
     - 0.0 at latches, +10.2 past them; sign-off share +35.5; flat +15.0
     - 0
     - +12.6
     - 
     - 0
     - 132,969 cells

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Drop
     - Minutes
   * - ``clean_signoff``
     - erg_engine
     - SIGNOFF PASS
     - +28.7
     - +9.0
     - 0.23%
     - 20.9
   * - ``clean_signoff``
     - erg_engine_b0
     - SIGNOFF PASS
     - +28.7
     - +9.0
     - 0.23%
     - 21.8
   * - ``clean_signoff``
     - houlton_erg
     - SIGNOFF PASS
     - 0.0 at latches, +87.9 past them
     - +9.3
     - 1.15%
     - 37.6
   * - ``clean_signoff``
     - houlton_erg_b0
     - SIGNOFF PASS
     - 0.0 at latches
     - +9.3
     - 1.15%
     - 38.2
   * - ``release_1_1``
     - erg_engine
     - SIGNOFF PASS
     - +28.7
     - +9.0
     - 0.23%
     - 12.0
   * - ``release_1_1``
     - houlton_erg
     - SIGNOFF PASS
     - 0.0 at latches
     - +9.3
     - 1.15%
     - 18.1
   * - ``release_1_1``
     - erg_engine_b0
     - SIGNOFF PASS
     - +28.7
     - +9.0
     - 0.23%
     - 15.4
   * - ``release_1_1``
     - houlton_erg_b0
     - SIGNOFF PASS
     - 0.0 at latches
     - +9.3
     - 1.15%
     - 19.4
   * - ``grade_trial``
     - erg_engine_fast
     - SIGNOFF FAIL: record only (no row for a configuration not yet recorded), 28 checks passed
     - +24.2
     - +5.1
     - 0.27%
     - 14.6
   * - ``grade_bench``
     - houlton_erg_fast
     - before the fix (issue's run on ``24fd9f6``): bench 15 of 16, ``transfer_sweep +reset=ring`` failed
     - not run
     - not run
     - not run
     - 
   * - ``grade_bench``
     - houlton_erg_fast
     - SIGNOFF PARTIAL (``--only lock,design,bench``): 3 checks passed, bench 16 of 16
     - not run
     - not run
     - not run
     - 0.9
   * - ``grade_bench``
     - erg_engine_fast
     - SIGNOFF PARTIAL (``--only lock,design,bench``): 3 checks passed, bench 16 of 16
     - not run
     - not run
     - not run
     - 1.0
   * - ``grade_bench``
     - erg_engine
     - SIGNOFF PASS (clean ``make signoff`` of ``405d455``)
     - +28.7
     - +9.0
     - 0.23%
     - 12.9
   * - ``grade_bench``
     - houlton_erg
     - SIGNOFF PASS (clean ``make signoff`` of ``405d455``)
     - 0.0 at latches
     - +9.3
     - 1.15%
     - 20.7
   * - ``grade_bench``
     - erg_engine_b0
     - SIGNOFF PASS (clean ``make signoff`` of ``405d455``)
     - +28.7
     - +9.0
     - 0.23%
     - 16.2
   * - ``grade_bench``
     - houlton_erg_b0
     - SIGNOFF PASS (clean ``make signoff`` of ``405d455``)
     - 0.0 at latches
     - +9.3
     - 1.15%
     - 18.1
   * - ``grade_closure`` S3
     - houlton_erg_fast
     - SIGNOFF FAIL: slack (reset wire -15.8 ps) and crossings, 27 passed
     - -15.8
     - +12.3
     - 1.23%
     - 35
   * - ``grade_closure`` S4
     - erg_engine_fast
     - SIGNOFF PASS, recorded
     - +5.0
     - +2.2
     - 0.23%
     - 20
   * - ``grade_closure`` S5
     - houlton_erg_fast
     - SIGNOFF PASS, recorded
     - 0.0 at latches
     - +12.3
     - 1.23%
     - 35
   * - ``grade_b0`` S6
     - erg_engine_fast_b0
     - SIGNOFF PASS, recorded
     - +5.0
     - +2.2
     - 0.23%
     - 20.9
   * - ``grade_b0`` S7
     - houlton_erg_fast_b0
     - SIGNOFF FAIL: levels (started before S6 had judged the engine), 29 passed
     - 0.0 at latches
     - +12.3
     - 
     - 28.7
   * - ``grade_b0`` S8
     - houlton_erg_fast_b0
     - SIGNOFF PASS, recorded
     - 0.0 at latches
     - +12.3
     - 1.23%
     - 30.8
   * - ``release_1_3``
     - erg_engine
     - SIGNOFF PASS (clean ``make signoff`` of ``82330f5``), release run PASS
     - +28.7
     - +9.0
     - 0.23%
     - 17.2
   * - ``release_1_3``
     - houlton_erg
     - SIGNOFF PASS (clean ``make signoff`` of ``82330f5``), release run PASS
     - 0.0 at latches
     - +9.3
     - 1.15%
     - 31.5
   * - ``release_1_3``
     - erg_engine_b0
     - SIGNOFF PASS (clean ``make signoff`` of ``82330f5``), release run PASS
     - +28.7
     - +9.0
     - 0.23%
     - 22.1
   * - ``release_1_3``
     - houlton_erg_b0
     - SIGNOFF PASS (clean ``make signoff`` of ``82330f5``), release run PASS
     - 0.0 at latches
     - +9.3
     - 1.15%
     - 40.6
   * - ``release_1_3``
     - erg_engine_fast
     - SIGNOFF PASS (clean ``make signoff`` of ``82330f5``), release run PASS
     - +5.0
     - +2.2
     - 0.23%
     - 18.0
   * - ``release_1_3``
     - houlton_erg_fast
     - SIGNOFF PASS (clean ``make signoff`` of ``82330f5``), release run PASS
     - 0.0 at latches
     - +12.3
     - 1.23%
     - 34.1
   * - ``release_1_3``
     - erg_engine_fast_b0
     - SIGNOFF PASS (clean ``make signoff`` of ``82330f5``), release run PASS
     - +5.0
     - +2.2
     - 0.23%
     - 20.9
   * - ``release_1_3``
     - houlton_erg_fast_b0
     - SIGNOFF PASS (clean ``make signoff`` of ``82330f5``), release run PASS
     - 0.0 at latches
     - +12.3
     - 1.23%
     - 31.3
   * - ``compact_first_pass`` S9
     - erg_engine_compact
     - SIGNOFF PASS
     - +26.9
     - +7.7
     - 0.38%
     - 16.3
   * - ``compact_first_pass`` S10
     - houlton_erg_compact
     - SIGNOFF PASS
     - 0.0 at latches
     - +8.8
     - 1.25%
     - 32.2
   * - ``compact_clean``
     - erg_engine_compact
     - SIGNOFF PASS (clean ``make signoff-compact`` of ``6df4e39``), record
       equal to S9's
     - +26.9
     - +7.7
     - 0.38%
     - 12.7
   * - ``compact_clean``
     - houlton_erg_compact
     - SIGNOFF PASS (clean ``make signoff-compact`` of ``6df4e39``), record
       equal to S10's
     - 0.0 at latches
     - +8.8
     - 1.25%
     - 26.5
   * - ``compact_b0`` S11
     - erg_engine_compact_b0
     - SIGNOFF PASS, recorded (working build, 4 cores)
     - +26.9
     - +7.7
     - 0.38%
     - 28.6
   * - ``compact_b0`` S12
     - houlton_erg_compact_b0
     - SIGNOFF PASS, recorded (clean build of release 1.4, 3 cores)
     - 0.0 at latches
     - +8.8
     - 1.25%
     - 62.8
   * - ``release_1_4``
     - the eight of release 1.3
     - SIGNOFF PASS each (clean ``make signoff`` of ``683ea61``), record
       equal to the committed one
     - as release 1.3
     - as release 1.3
     - as release 1.3
     - 33.6 to 96.3
   * - ``release_1_4``
     - erg_engine_compact
     - SIGNOFF PASS (clean ``make signoff`` of ``683ea61``), record equal
       to S9's
     - +26.9
     - +7.7
     - 0.38%
     - 35.7
   * - ``release_1_4``
     - houlton_erg_compact
     - SIGNOFF PASS (clean ``make signoff`` of ``683ea61``), record equal
       to S10's
     - 0.0 at latches
     - +8.8
     - 1.25%
     - 85.8
   * - ``release_1_4``
     - erg_engine_compact_b0
     - SIGNOFF PASS (clean ``make signoff`` of ``683ea61``), record equal
       to S11's
     - +26.9
     - +7.7
     - 0.38%
     - 39.3
   * - ``release_1_5`` S13
     - erg_engine_compact
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``e524c7c``, 3
       cores); 17.508 mW
     - +21.9
     - +7.0
     - 0.41%
     - 33.5
   * - ``release_1_5`` S14
     - houlton_erg_compact
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``e524c7c``);
       143.3 mW
     - 0.0 at latches
     - +9.2
     - 1.23%
     - 72.7
   * - ``release_1_5`` S15
     - erg_engine_compact_b0
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``e524c7c``)
     - +21.9
     - +7.0
     - 0.41%
     - 37.1
   * - ``release_1_5`` S16
     - houlton_erg_compact_b0
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``e524c7c``);
       143.3 mW
     - 0.0 at latches
     - +9.2
     - 1.23%
     - 62.9
   * - ``release_1_6`` S17
     - erg_engine
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``7f3bf4a``)
     - +28.7
     - +9.0
     - 0.23%
     - 41.8
   * - ``release_1_6`` S18
     - erg_engine_b0
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``7f3bf4a``)
     - +28.7
     - +9.0
     - 0.23%
     - 46.0
   * - ``release_1_6`` S19
     - erg_engine_fast
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``7f3bf4a``)
     - +5.0
     - +2.2
     - 0.23%
     - 42.6
   * - ``release_1_6`` S20
     - erg_engine_fast_b0
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``7f3bf4a``)
     - +5.0
     - +2.2
     - 0.23%
     - 46.0
   * - ``release_1_6`` S21
     - erg_engine_compact
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``7f3bf4a``)
     - +21.9
     - +7.0
     - 0.41%
     - 35.2
   * - ``release_1_6`` S22
     - erg_engine_compact_b0
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``7f3bf4a``)
     - +21.9
     - +7.0
     - 0.41%
     - 38.0
   * - ``release_1_6`` S23
     - houlton_erg
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``7f3bf4a``);
       139.6 mW
     - 0.0 at latches
     - +9.6
     - 1.15%
     - 90.2
   * - ``release_1_6`` S24
     - houlton_erg_b0
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``7f3bf4a``);
       139.6 mW
     - 0.0 at latches
     - +9.6
     - 1.15%
     - 90.3
   * - ``release_1_6`` S25
     - houlton_erg_fast
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``7f3bf4a``);
       148.9 mW
     - 0.0 at latches; reset share +35.5
     - +12.3
     - 1.23%
     - 92.3
   * - ``release_1_6`` S26
     - houlton_erg_fast_b0
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``7f3bf4a``);
       148.9 mW
     - 0.0 at latches; reset share +35.5
     - +12.3
     - 1.23%
     - 93.3
   * - ``release_1_6`` S27
     - houlton_erg_compact
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``7f3bf4a``);
       143.3 mW
     - 0.0 at latches
     - +9.0
     - 1.23%
     - 84.8
   * - ``release_1_6`` S28
     - houlton_erg_compact_b0
     - SIGNOFF PASS, recorded (clean ``make signoff`` of ``7f3bf4a``);
       143.3 mW
     - 0.0 at latches
     - +9.0
     - 1.23%
     - 72.2

The ``release_1_1`` rows are the recorded runs of release 1.1's clean
build, whose release runs passed too. The ``release_1_5`` rows are the
recorded runs of release 1.5's clean build; ``make release`` in that build
then gave SIGNOFF PASS on all twelve configurations, with figures equal to
those runs' (``runs/release_1_5.rst``). The ``release_1_6`` rows are the
recorded runs of release 1.6's clean build; the release runs in that build
then gave SIGNOFF PASS on all twelve configurations, with the lock check
compared, after one engine run had failed on a proof's time
(``runs/release_1_6.rst``). The clean sign-off's whole runs are in
the table above; its failed first
attempts are in its record.

Rows that say "signed off" or name a sign-off run give sign-off's extracted
figures; the others are the flow's. The sign-off command's runs are
recorded in the records named. On the 2:1 top, a lockup latch that borrows
time reads 0 slack; "past them" is the worst path that ends elsewhere.
