Run 14: release 1.1.2, a new layout with the START hand-off mended
===================================================================

Run 14 is the development build and sign-off of release 1.1.2: release
1.1.1's function with the START hand-off after an ABORT mended, laid out
afresh by the flow with spare cells of its own. It ran in the working
checkout at 8 threads, the flow at commit 6f05336 (the stages read nothing
that later commits change, up to a8878af) and the views and sign-off at
a8878af. Both bars gave **SIGNOFF PASS**: 28 checks in the working bars and
29 in the release bars, and every own check passed. The first two builds of
the views failed the comparison of the timing models with flat timing, which
changed the models' axis and guard before the sign-off.

The fault
---------

A START after an ABORT in phase 1, while the aborted capture still ran,
hung in PHASE 1 until ``rst_n`` in every release so far. Two paths lost the
capture unit's one-cycle done. The sequencer left its drain state on the
done and raised the capture start a cycle later, in the capture unit's tail
cycle, where the unit still read busy and dropped it. And a START that
reached the sequencer in the cycle of the done entered the drain state
after the pulse had passed. The capture unit now takes a start in its tail
cycle too, and the sequencer enters the drain state only while the done is
low. The correlator's and the solver's hand-offs were read for the same
pattern and have none.

The new bench run ``restart`` sweeps the START's arrival across the aborted
capture's end one ``clk`` cycle at a time, after an ABORT during the
capture and one before the frame boundary, and runs 20 adaptations to DONE
with all 90 sums compared with the model's. tests/restart/seen_failing.sh,
run in the own-check lane::

    old                hangs, caught    ... poll of 014 from cycle 2837: still 00000101 ... restart case 1 step 0 of 9 ...
    capture_mended     hangs, caught    ... restart case 1 step 5 of 9 (... START set up 16 cycles before the aborted capture ends ...)
    sequencer_mended   hangs, caught    ... restart case 1 step 0 of 9 ...
    mended             passes           BENCH PASS
    seen_failing: PASS

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (end time)
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Note
   * - Placement (16:54)
     - -66.6
     - -4.45
     -
     - ideal clocks, placement estimate; 51% utilization
   * - Spare cells (16:55)
     -
     -
     -
     - 458 spares and 60 tie cells in 30 groups, 51.31% without and 51.62% with them
   * - Clock tree and repair (16:57)
     - -0.2
     - -0.0002
     - +13.0
     - 3,099 hold buffers; 54% utilization
   * - Global route, before and after repair
     - -35.5, -11.7
     - -4.58, -0.14
     - +1.9, +14.9
     - no overflow
   * - Detailed route (17:33), extracted
     - +5.6
     - 0
     - +4.2
     - 0 violations
   * - Routed ECO (17:53)
     - +19.0
     - 0
     - +9.1
     - 9 cells resized, 1 hold buffer, 47 nets rerouted with 170 neighbours, 0 untouched wires altered
   * - Sign-off (SS setup, FF hold)
     - +19.0
     - 0
     - +9.1
     - equal to the flow's last figures

The layout took 68 minutes from synthesis to GDS, 36 of them in the
routing stage and 18 in the ECO's detailed route.

Timing models
-------------

``make views`` failed twice on the comparison of the models with flat
timing. With ``scan_en`` driven one size weaker (HB1xp67 for BUFx2), the
shift-mode model at SS was optimistic on its hold::

    model_compare: shift_ss weak: scan_en hold rise is optimistic by 3.430 ps  (first build)
    model_compare: shift_ss weak: scan_en hold rise is optimistic by 0.013 ps  (data slew axis to 100 ps)

The port net of ``scan_en`` drives a hold buffer and a BUFx12 over a long
wire in this layout, and the weak driver gives it 84 ps of rise slew and
62 ps of fall, past the model table's last point of 40 ps. With points at
64 and 100 ps the extrapolation is gone. What remains comes from the
driver's delay into the model's lumped pin capacitance against the wire's
RC in flat timing, which the residual taken at the constraints' drivers
does not cover for another driver. A denser axis (56, 78 and 110 ps) left
0.59 ps. The guard went from 3 to 4 ps, so the models are exactly 4 ps
pessimistic at the constraints' drivers (commit a8878af).

Mutants
-------

The mutant run on the new RTL and bench left a survivor in the control
logic: the correlator's write enable left set at the end of CLEAR_SUMS. It
turns the first KEEP pass's read of the old row into writes of zeros, which
that pass's own write-back covers, so only an ABORT between the two shows
it. The errors case now seeds row 0 after a CLEAR_SUMS, aborts a KEEP pass
half way and reads the row back. The working bars then caught 27 of 30 and
18 of 20, and the five survivors are those listed in the README.

Own checks on bad inputs
------------------------

``make check-demo`` ran on this layout after the views. Every fault was
caught, the spare flip-flop faults now on the placed database with its
spares::

    check_demo: caught spare_name: check_floorplan: FAIL scan_chains ..., 47 spare flops outside them; 1 ...
    check_demo: caught spare_chained: check_floorplan: FAIL scan_chains ..., 48 spare flops outside them; ...
    check_demo: every fault was caught

The scan-shift, four-state, SLVT, shift-timing, clock-report, ACTIVE-swap,
view and model-comparison bad-input scripts each reported PASS. The used
spare faults and the four-state register list need a metal ECO's database
and were not run.

Not run
-------

No gate-level simulation beyond sign-off's ``gatesim`` was run.
