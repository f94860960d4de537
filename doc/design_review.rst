Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it. Each finding below was worked through as a concrete case and the plan was
corrected. The table gives the failing case, its severity, the fix and the
test or run that covers it. Bench runs are named by their ``+test`` argument.
A second set of cases (R2-1 to R2-5) came from a later reading of the plan and
the requirements; the design was changed where they held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A delay line on the observations with a coarse address offset gave
       D = 8c - f, so coarse 5, fine 5 paired u(n) with the observation of 10
       cycles earlier, and 505 to 511 could not be set.
     - blocks a requirement
     - No delay line. FINE delays the start of observation packing, so word a
       holds cycles 2a + D and 2a + D + 1 with D = 8c + f over 0 to 511.
     - ``align`` at D = 0, 45 (fine 5) and 511 against the model
   * - DR-2
     - Rounding w + 2^-k dw to Q2.11 froze the coefficients whenever
       abs(dw) < 2^(k - 12), 0.031 at k = 7.
     - likely miss
     - The solver keeps Q2.18 copies, adds the step at that precision, writes
       the rounded copy to the shadow bank and reloads the copy after an
       APB-written set is swapped in.
     - ``adapt``: repeated adaptations at k = 7 with steps below one Q2.11 LSB
   * - DR-3
     - The second of two back-to-back APB writes met the acknowledge of the
       first still high and was refused.
     - likely miss
     - The bridge inserts wait states until the previous handshake has
       returned to zero. Only an access during a core reset is refused.
     - ``apb``: nine back-to-back shadow writes, then read back
   * - DR-4
     - A constant or single-tone capture left pivots of a few LSB, so an exact
       zero test never fired and the null-space part of dw drove the
       coefficients to saturation.
     - likely miss
     - A pivot below p_0 x 2^-13 marks the matrix singular. That alone passed
       345 of 10,000 random single tones, because the 20-bit arithmetic leaves
       pivot noise on p_2 close to the smallest genuine pivots, and one such
       adaptation at k = 0 moved a coefficient by up to 5,343 LSB. A second
       threshold, p_2 below p_0 x 2^-8, now flags all 12,000 tones of the
       draw and no genuine capture, with margins of 1.55 and 3.06 bits. The
       model and the RTL use the same rule. Narrowband noise is flagged too:
       every band 0.02 wide, and bands up to 0.1 wide near DC or half the
       sample rate.
     - ``errors``: constant and single-tone captures flag SINGULAR and keep the
       coefficients. Two of the tones (tones 91 and 104 of the seed 99 draw)
       pass the first threshold and are flagged by the second alone. Tone 104
       (p_0 74,541, p_1 169, p_2 40) would pass a second threshold loaded from
       p_1 or from the last rotation write, and therefore also checks that
       the threshold is loaded from p_0. Solver unit bench:
       ``tone_below`` and ``tone_at_threshold``, with p_2 one LSB below and at
       the second threshold, at both depths. model/single_tone.py (seed 99)
       fails if a tone passes or a genuine capture is flagged
   * - DR-5
     - With synchronous resets behind clock gates, the active bank got no edge
       in reset and kept its random start state.
     - likely miss
     - Every clock-gate enable includes the synchronized reset, and the
       minimum reset length allows for the gate's latch.
     - Gate simulation from random and all-ones starts, the four-state Icarus
       run, and the identity output after reset in ``resets``
   * - DR-6
     - With ``scan_en`` held at 1, OpenSTA passes no edge through an ICG, so
       the flow repaired no shift-mode hold into gated registers.
     - likely miss
     - The flow's constraints leave ``scan_en`` free. Only the sign-off modes
       hold it by case analysis.
     - Sign-off timing in mode shift, hold at FF
   * - DR-7
     - A core reset after the acknowledge cleared the read-data register
       before the bridge sampled it, so the read returned the reset value
       with no error.
     - likely miss
     - The held address, write data and read data registers take no reset.
       A read cut by a core reset returns the value read before it.
     - ``resets``: a core reset in each cycle of an APB read and write
   * - DR-8
     - An APB swap accepted during the solver's update could meet a frame
       boundary between two coefficient writes and put a mixed set live.
     - likely miss
     - APB swaps, shadow writes and running-sum accesses are refused while an
       adaptation runs. The solver requests its swap after its last write.
     - ``apb``: a swap refused during an adaptation; ``workload``: outputs
       match the model across the solver's swap
   * - DR-9
     - A batch of 16 captures from zero peaks at 130,944, below the
       accumulator limit of 2^17, so saturation could never be exercised.
     - likely miss
     - APB reads and writes the running sums while idle, and KEEP starts a
       batch from the stored sums.
     - ``errors``: seeded sums near both limits saturate within one capture
   * - DR-10
     - W against the west boundary with S abutting it left one pin edge
       facing the boundary or the other macro's back.
     - likely miss
     - W (MY) and S (R0) face a shared channel of about 10 um that holds the
       solver's memory interface.
     - Placement and routing without pin-access errors; the floorplan check
       of macro orientation
   * - DR-11
     - Back-substitution on the divider's adder took about 850 cycles.
     - minor
     - Products on the three CORDIC cells in linear mode and quotients on the
       shared divider.
     - ``adapt_cycles`` in every adaptation; the cell count by unit
   * - DR-12
     - The ``pclk`` domain holds far fewer flip-flops than a ``clk`` chain,
       so nine chains could not all be balanced.
     - minor
     - Eight ``clk`` chains balanced to within one flip-flop, and a ninth
       holding the ``pclk`` domain alone.
     - The chain check and the scan shift simulation
   * - DR-13
     - Taps add 0.6 to 0.8 points of utilization, which put the first outline
       at about 56%.
     - minor
     - Utilization counts tap cells. The outline is fixed at RTL freeze from
       the placed area.
     - The utilization check on the placed design
   * - R2-1
     - In mode shift ``scan_en`` is held at 1, so no sign-off mode times the
       chain links between registers behind clock gates, and a hold miss
       after routing would pass.
     - likely miss
     - A project script times mode shift on the final parasitics at SS and FF
       with ``scan_en`` free, and fails on any setup or hold miss or an
       unclocked scan flip-flop.
     - ``scripts/shift_timing.tcl`` in ``make signoff``. On run 07's final
       database and parasitics it timed all 5,293 scan flip-flops, none
       unclocked, with a worst hold slack of 21.7 ps at SS and 7.5 ps at FF
       and no setup miss. An earlier run on a clock-tree database without
       extracted parasitics failed on hold at FF, as expected before the
       routed ECO
   * - R2-2
     - A Q2.18 copy saturated at 1,048,575 rounds to 8,192, which wraps to
       -4.0 in 14 bits.
     - likely miss
     - The rounded value saturates again to Q2.11, in the specification and
       the model.
     - ``errors``: a seeded solve drives a copy to its positive limit
   * - R2-3
     - An all-zero capture makes every pivot 0, and 0 < 2^-13 x 0 is false,
       so the solve divided 0 by 0.
     - likely miss
     - The matrix is also singular when p_0 = 0.
     - ``errors``: an all-zero capture flags SINGULAR
   * - R2-4
     - A GAIN write after pass 3 made elements 0 to 2 of r use the old gain
       and the rest the new one.
     - likely miss
     - START copies step shift, gain, delay, batch length, KEEP and
       ACCUMULATE_ONLY into working registers. Later writes apply to the next
       adaptation.
     - ``apb``: GAIN, CONFIG and DELAY written in mid-adaptation
   * - R2-5
     - Shadow writes after an APB swap request were accepted until the
       boundary, so the active bank could load a mixed set.
     - likely miss
     - Shadow writes are refused while a swap is pending, and STATUS shows
       SWAP_PENDING.
     - ``forward``: a shadow write just before and just after the boundary

Release 1.1
-----------

The ECO targets, scripts and mutant lists that this section and the next
name (``make patch-*``, ``make metal-*``, eco/, tests/eco and tests/metal)
run at commit 1d69d2f. Release 1.1.2 carries release 1.1's function in its
own RTL and layout, and its bench keeps ``reset_sweep``.

The plan of release 1.1 (the completion rule of the Wight-DPD interface,
section Access completion and commit points, put into the routed database as
a functional ECO with spare cells) was read against the requirements before
the change was written. Cases R3-1 to R3-5 are that reading's. The changed
handshake was then reviewed apart from its writing: worked cycle by cycle
through each reset asserted and released in each cycle of a transfer, at the
resets' minimum lengths, and simulated in 93,320 reset trials (Icarus, every
target class, rst_n, presetn and both, released in either order, with each
synchronizer at its nominal latency or one cycle more). No trial broke the
completion rule. Cases R3-6 to R3-8 are the three places where the documents
did not match the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - CLEAR_SUMS was acknowledged at the edge that starts the sequencer, two
       edges before the correlator's first clear write, so a core reset in
       between gave OKAY with every sum unchanged.
     - blocks a requirement
     - CLEAR_SUMS commits at its first running-sum write, and the register
       file raises the acknowledge on the correlator's write strobe.
     - ``reset_sweep``: the CLEAR_SUMS sweep
   * - R3-2
     - The rule first read "pslverr exactly when the access had no effect",
       which would flag every read and every accepted no-op write.
     - likely miss
     - The rule is stated as refused, not as no effect. Reads, a COMMAND
       write of 0, ABORT while idle and SWAP while pending stay OKAY.
     - ``reset_sweep``: the read sweep, and ``apb``: the no-op commands
   * - R3-3
     - Spare flip-flops and the patch's new flip-flops fail the floorplan
       check's rules that every flip-flop is a scan flip-flop in a chain.
     - blocks a requirement
     - New flip-flops are swapped for their scan twins and stitched into the
       shortest chain. The check exempts spare flip-flops by name, with the
       reason, and fails on any other flip-flop outside a chain.
     - Floorplan check and scan shift simulation on the ECO database (run
       12), and the floorplan check's spare faults in scripts/check_demo.sh
   * - R3-4
     - A frozen-layout exception for an added flip-flop matches nothing
       unless the clock tree is among the kept items.
     - likely miss
     - The ECO configuration keeps the clock tree, and lists under its
       exceptions only what the change removes and the flip-flops it adds to
       the tree.
     - Sign-off ``frozen`` check of the ECO configuration (run 12)
   * - R3-5
     - Pointing ``make views`` at the ECO would lose release 1.0.1's views.
     - likely miss
     - ``make views`` keeps building release 1.0.1's views, and
       ``make patch-views`` writes the ECO's into a folder of its own.
     - The release run's comparison of both databases and both view sets
       (run 12: release 1.0.1's files and views equal run 10's)
   * - R3-6
     - The interface said that an access in progress when ``presetn`` falls
       gets no completion. The bridge is reset through its synchronizer and
       runs on for up to four ``pclk`` edges, so a GAIN write cut 15.86 ns in
       completed OKAY 19.14 ns after ``presetn`` fell, in 44 of 325 trials.
       Release 1.0.1 did the same.
     - low
     - The interface (section Resets) states that the access can still
       complete in those edges, by the completion rule.
     - ``reset_sweep``: the ``presetn`` sweeps accept a completion, checked
       against the rule, or none
   * - R3-7
     - The specification said that the read data and the error load at the
       edge that raises the acknowledge. For SHADOW writes, commands and
       CLEAR_SUMS they load at edge 2 and the acknowledge rises at edge 3 or
       5, and for running-sum reads the error loads at edge 2.
     - low
     - The specification, the RTL comment and the crossing's reason say "no
       later than the edge that raises the acknowledge, and held while it is
       high", which is the property the crossing needs.
     - Sign-off ``crossings`` on the ECO database
   * - R3-8
     - From an all-unknown start with both resets at their minimum lengths,
       ``presetn`` asserted 14 ns or more after ``rst_n`` left the core's
       request synchronizer unknown for up to 13 edges after the core left
       reset (release 1.0.1 from 17 ns on).
     - low
     - The integration notes (section Resets) ask for ``presetn`` no later
       than about two ``pclk`` cycles after ``rst_n`` at power-on.
     - Four-state reset simulation on the patched RTL, both resets asserted
       together

Release 1.2
-----------

Release 1.2 is a metal-only change on the spare cells of release 1.1.1,
which is release 1.1's all-layer ECO made repeatable. Cases R4-1 to R4-4 are
the faults of release 1.1 that the release takes up. Cases R4-5 to R4-7 came
from a reading of the release's plan before the change was written. The
narrowband switch was then reviewed apart from its writing, worked through
the START copy, a CONFIG write while BUSY, both resets and the swap; cases
from R4-8 on are that review's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - A second clean build of release 1.1's commit gave another ECO
       database (setup at SS +27.2 ps against +25.1). The netlist stage
       sorted OpenROAD object handles, whose text is an address, before it
       destroyed the swept gates, so the free ids went to other cells from
       run to run.
     - blocks a requirement
     - Every list that decides an id, a name, a placement or a route is
       ordered by the objects' names (release 1.1.1).
     - ``make patch-repeat``: two builds from one release 1.0.1 database,
       compared file by file, in the release run
   * - R4-2
     - Release 1.1's count goals were copied from the run that they judged,
       and its clone moved forward one commit between building and signing
       off.
     - likely miss
     - Each count goal is derived in the specification from the netlist
       stage and the spare plan before the run, with a stated allowance.
       The release run builds and signs off at one commit.
     - Sign-off ``goals`` of both ECO configurations in the release run
   * - R4-3
     - The ID register read version 1 in releases 1.0.1 and 1.1, so software
       could not tell the 1.1 completion rule from release 1.0.1's
       exception.
     - likely miss
     - Release 1.2 reads version 3, and the interface document gives the
       value of each release and what software may rely on. Version 1 must
       be taken to keep the 1.0.1 exception.
     - Every release 1.2 case reads ID under a full mask
   * - R4-4
     - ``u_solver.work_we`` hung on a trunk net of the register clock tree,
       with the block's worst clock-pin slew (36.2 ps of 60 at TT).
     - low
     - The metal change moves its clock pin to the nearest leaf net of its
       tree.
     - scripts/clock_slew.tcl on the routed metal database
   * - R4-5
     - Every case reads ID under a full mask, the ``apb`` case expects
       CONFIG's reserved bits at 0, and the patched copy took its cases from
       tests/cases, which RTL and bench patches cannot change. A new ID
       stops every run of release 1.2's bench, and regenerated cases would
       stop release 1.0.1's.
     - blocks a requirement
     - The model and the case generator take the release, and release 1.2's
       cases have their own folder, tests/cases/release_1_2, which the
       patched copy's design description names.
     - CI runs release 1.1's and release 1.2's benches. The existing cases
       regenerate byte-equal.
   * - R4-6
     - Release 1.2's bench run on release 1.1's RTL stops at the first ID
       read, so "seen failing" would record the ID line for every test and
       nothing about the switch.
     - likely miss
     - The run on release 1.1's RTL expects release 1.1's ID
       (``+id_value``), and each test's own failing line is recorded.
     - tests/metal/seen_failing.sh
   * - R4-7
     - A reset-value test and a write-while-BUSY test that sets the switch
       both pass on release 1.1's RTL, and the latter also passes a design
       that reads CONFIG live.
     - likely miss
     - A mutant sets the switch's reset value to 1, and the START-copy test
       clears the switch while BUSY on a capture that needs it, so a live
       read ends SINGULAR.
     - tests/metal/mutants.sh (``switch_reset_one``, ``work_reads_live``,
       ``solver_reads_live``); ``narrowband_start``
   * - R4-8
     - START, ABORT before the capture boundary, and START again while the
       aborted capture still runs: the sequencer leaves its drain state on
       the aborted capture's done and pulses the capture start in the next
       cycle, while the capture unit is still busy in its tail cycle. The
       unit ignores the start, so the adaptation waits in PHASE 1 with BUSY
       set until a core reset, and later STARTs wait too. A START that
       reaches the sequencer in the cycle of that done hangs by a second
       path: the sequencer enters its drain state after the done pulse has
       passed. Every release before 1.1.2 does the same.
     - blocks a requirement
     - Release 1.1.2: the capture unit also takes a start in its tail cycle,
       and the sequencer enters its drain state only while the capture's
       done is low, so a START in the done cycle goes straight to the
       capture.
     - ``restart``, which sweeps the START's arrival across the aborted
       capture's end, after an ABORT during the capture and one before the
       boundary, and runs each adaptation to DONE with the sums compared.
       tests/restart/seen_failing.sh: it hangs on the old RTL and on each
       half of the mend alone.
   * - R4-9
     - The reference model drops an aborted capture and puts the next one at
       the next frame boundary (2,048 for a START at cycle 1,328, ABORT and
       START), where the interface has it wait for the aborted capture to
       end (3,117). The control unit bench's capture stand-in clears busy in
       the cycle of done, one cycle before the real unit, so its "START after
       an aborted capture" case passes while the RTL hangs.
     - likely miss
     - The model keeps the aborted capture running and starts the next
       capture at the first frame boundary after its end (4,096 in the
       example). The stand-in stays busy through the cycle after done and
       takes a start there.
     - ``restart`` against the model; the control unit bench's START sweep,
       which hangs on the old sequencer at the done cycle
   * - R4-10
     - No release 1.2 case wrote CONFIG during an adaptation with BATCH above
       0, so a design that took NARROWBAND live from the second capture on
       passed all twelve runs.
     - low
     - ``narrowband_start`` also runs a BATCH 1 adaptation with the switch
       changed between its captures.
     - ``narrowband_start``; the mutant ``batch_reads_live`` in
       tests/metal/mutants.sh
   * - R4-11
     - The solver and sequencer unit benches leave the new ports open on the
       release 1.2 RTL, so the solver bench's tone case fails there and no
       unit case sets the switch.
     - low
     - Open. The unit benches are not patched for release 1.2; the switch is
       tested in the block bench only.
     - Block bench ``narrowband_adapt`` and ``narrowband_start``
   * - R4-12
     - The specification's unit table listed the solver's inputs without the
       switch, and the interface did not ask software to write reserved bits
       as 0, so software for version 1 that writes CONFIG with all ones sets
       NARROWBAND on release 1.2.
     - documentation
     - The unit table lists ``narrowband``, and the register section asks
       for reserved bits to be written as 0.
     - Reading
