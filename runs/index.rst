Runs
====

Every flow run that decided something has a record beside this table. Times
are setup and hold worst slack at SS (hold at SS and FF where the stage
repairs both), with 5% OCV and 27 ps setup uncertainty. runs/signoff.csv holds
the figures of the last full sign-off run, written by ``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 trial synthesis
     - 0fb7acd
     - placement
     - -548.8
     - -251.1
     - 28.6
     - not run
     - not run
     - 5,590 (synthesis)
   * - 02 logic mapping
     - 523971f
     - synthesis, timed unplaced
     - +90
     - 0
     - not run
     - not run
     - not run
     - 5,573 (synthesis)
   * - 03 placement and clock tree
     - 523971f
     - CTS
     - +5.7
     - 0
     - +10.9
     - not run
     - not run
     - 6,670 (after CTS)
   * - 04 route and ECO
     - f0f546c
     - detailed route; ECO stopped
     - -8.8
     - -0.054
     - +2.6
     - 0
     - 0
     - 6,670 (after CTS)
   * - 05 SRAM clocks, repair at global route, ECO, sign-off
     - ca70f15, df492e6
     - GDS and full sign-off (FAIL: ir, electrical)
     - +3.4
     - 0
     - +7.1
     - 0
     - 0
     - 6,588 (final, no fill or taps)
   * - 06 denser upper grid, tie split, clean build and sign-off
     - 80cdf65, 618fa6f
     - GDS and full sign-off (PASS)
     - +1.9
     - 0
     - +6.0
     - 0
     - 0
     - 6,591 (final, no fill or taps)
   * - 07 ECO setup margin, driver-free timing views, clean build and sign-off
     - 7b26499
     - GDS, hand-off views and full sign-off (PASS)
     - +14.9
     - 0
     - +6.3
     - 0
     - 0
     - 6,591 (final, no fill or taps)
   * - 08 hand-off views and timing models, on run 07's database
     - 7b26499
     - views written and read back, models compared with flat timing
     - +14.9
     - 0
     - +6.3
     - 0
     - 0
     - 6,591 (run 07)
   * - 09 release 1.0: frozen outline, repair fanout, split clock gates, incremental ECO, tone threshold
     - 9a521f6
     - GDS, hand-off views and full sign-off (PASS, both modes)
     - +27.5
     - 0
     - +10.3
     - 0
     - 0
     - 6,468 (final, no fill or taps)
   * - 10 release 1.0.1: timing models against flat timing, shift-mode models, blocked abstract
     - 09bdde5
     - GDS, hand-off views with model comparison and full sign-off (PASS, both modes); layout equal to run 09
     - +27.5
     - 0
     - +10.3
     - 0
     - 0
     - 6,468 (final, no fill or taps)
   * - 11 release 1.1 functional ECO and spare cells, on run 10's routed database (working build)
     - b952e04
     - GDS and ECO sign-off (OPEN: two setup goals), views built once
     - +7.1
     - 0
     - +10.8
     - 0
     - 0
     - 6,534 (final, spares included)
   * - 12 release 1.1: release 1.0.1 rebuilt unchanged, then the ECO, both signed off
     - 0d55236, 0c03adc
     - GDS, both view sets and full sign-off of both databases (PASS, working and release bars)
     - +25.1
     - 0
     - +10.7
     - 0
     - 0
     - 6,534 (final, spares included)
   * - 13 releases 1.1.1 and 1.2: release 1.0.1 rebuilt unchanged, release 1.1.1 twice, then the metal ECO
     - cd6c3ca
     - GDS, three view sets and full sign-off of three databases (release 1.0.1 and 1.1.1 PASS in both bars; release 1.2 FAIL on goals only)
     - +27.4 (1.1.1), +17.6 (1.2)
     - 0
     - +10.8 (1.1.1), +1.1 (1.2)
     - 0
     - 0
     - 6,534 (final, spares included)
   * - 14 release 1.1.2: new layout with the START hand-off mended and spare cells by the flow (development build)
     - 6f05336, a8878af
     - GDS, hand-off views and full sign-off (PASS, working and release bars); views failed twice on the model comparison first
     - +19.0
     - 0
     - +9.1
     - 0
     - 0
     - 6,611 (final, spares included)
   * - 15 release 1.1.2: release run from a fresh clone
     - a8878af
     - GDS, hand-off views and full sign-off (PASS, working and release bars); every file equal to run 14's
     - +19.0
     - 0
     - +9.1
     - 0
     - 0
     - 6,611 (final, spares included)
