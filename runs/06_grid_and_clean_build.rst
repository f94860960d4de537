Run 06: denser upper grid, tie split at placement, clean build to sign-off
=========================================================================

Run 06 is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``
in a fresh clone of commit 80cdf65 with an empty build folder and an empty
``HOME``. During detailed routing the clone was fast-forwarded to 618fa6f,
whose commits change the testbench, the pending list, the check-demo target
and the README but no input of a flow stage, so the sign-off ran on the
testbench and pending list of 618fa6f. The flow took 85 minutes from
synthesis to GDS and the sign-off 8 minutes. The verdict was **SIGNOFF
PASS**: 27 checks passed, none failed, and lock, frozen, antenna, rebuilt,
levels, faults and record had nothing to judge. The clone has no locked
limits beside it, so ``lock`` ran again in the working tree and passed (2 of
2 items).

Power grid
----------

Run 05 read 3.67% of drop on VSS and 2.39% on VDD at the supply pins of SRAM
C3 in the north-east corner, against 2%. The solver's currents showed the
SRAM's 4 mA leaving through M5 and M6 and then running about 10 um along M6
and M7 to the nearest M7 strap, with 3.3 mA in single M7 segments::

    M7,175.8800,70.6600,M7,175.8800,71.7930,3.271e-03

The standard cells in the channel beside C3 read 11.6 mV, the SRAM node
25.7 mV. The grid of the run 05 database was rebuilt and judged by the
sign-off drop check alone:

.. list-table::
   :header-rows: 1

   * - Grid (M7, M8, M9 pitch)
     - VDD drop
     - VSS drop
   * - 21.6, 21.6, 21.6 um (run 05)
     - 2.39%
     - 3.67%
   * - 21.6, 10.8, 10.8 um
     - 1.65%
     - 3.04%
   * - 10.8, 10.8, 10.8 um
     - 1.02%
     - 1.29%

M7 was the narrow part, and signals used only 89 um of it in run 05, so the
flow now builds M7 to M9 at 10.8 um. Run 06 read the same 1.02% and 1.29%,
the worst point now at SRAM W and no longer at C3::

    PASS  ir           2 of 2 items passed, 451 s

Tie cells
---------

Synthesis maps every constant to one TIELO and one TIEHI. In run 05 the
TIELO drove 104 inputs across the die, and 12 of them read 4.5 ns of slew.
A rerun of the run 05 ECO with ``repair_tie_fanout`` passed the sign-off
``electrical`` check (setup +7.6 ps, hold +6.9 ps). The split now sits in the
placement stage, ahead of repair and the parasitic estimate::

    [INFO RSZ-0042] Inserted 103 tie TIELOx1_ASAP7_75t_R instances.
    [INFO RSZ-0042] Inserted 1 tie TIEHIx1_ASAP7_75t_R instances.

Placed ahead of the parasitic estimate, it left placement timing as in run
05 (-29.1 ps). The first clean build put it after the estimate and stopped at
EST-0104 (inconsistent parasitics state), which 80cdf65 fixed. The worst slew
is now 298 ps at SS against 320 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - Placement
     - -29.1
     - 
     - TNS -1.13 ns
   * - Clock tree
     - +6.0
     - +10.9
     - 
   * - Global route, before and after repair
     - -29.4, -13.8
     - +9.2, +15.0
     - 0 overflow
   * - Detailed route, extracted
     - +4.1
     - +0.9
     - 0 violations
   * - ECO
     - +1.9
     - +7.3
     - 1 resize, 12 hold endpoints, 36 nets with changed pins, 0 violations
   * - Sign-off
     - +1.9 (SS)
     - +6.0 (FF)
     - 
   * - Run 05 sign-off
     - +3.4 (SS)
     - +7.1 (FF)
     - 

Setup at SS closes by 1.9 ps, which leaves almost no margin. The flow's last
slack and the sign-off's agree to 0.1 ps.

Clock tree
----------

``scripts/clock_report.tcl`` on the final database, from the own checks of
``make signoff``:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, mean (ps)
     - ``clk`` skew (ps)
     - Port registers from mean (ps)
     - Clock-pin slew (ps)
   * - SS
     - 424.6
     - 88.6
     - +20.6
     - 
   * - TT
     - 297.6
     - 61.0
     - +13.8
     - 27.1
   * - FF
     - 225.2
     - 45.1
     - +9.8
     - 

The six SRAM clock pins arrive within 12.9 ps of each other at SS, 34 ps
after the register mean. The sign-off's port skew was 27.9 ps against 44.4 ps.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Placed cells
     - 44,820
     - 44,921
   * - Cell area (um2)
     - 6,587.9
     - 6,590.8
   * - Utilization
     - 54.2%
     - 54.2%
   * - Wire length (um)
     - 254,021
     - 253,714
   * - Power (mW, workload at TT)
     - 56.7
     - 56.7
   * - IR drop VDD, VSS
     - 2.39%, 3.67%
     - 1.02%, 1.29%
   * - Slew misses
     - 12 pins
     - 0
   * - DRC
     - 0
     - 0

The own checks passed: the scan shift through all nine chains, now with the
scan enable protocol asserted, the four-state reset simulation, the SLVT
share (0 of 44,921 cells), the floorplan check (utilization 54.2%, pin
sides and south order, keep-outs, chains, routing layers), the clock report
and the shift timing.

Release bars
------------

A second sign-off of the same database in the clone, at commit 18c1722 with
``--release``, also ended in SIGNOFF PASS (28 checks), its ``record`` check
matching the figures that run 06 wrote to runs/signoff.csv::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wight_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Unchecked
---------

The power and drop figures rest on the SRAMs' stated power (3 mW for each
fakeram_256x64 and 2 mW for the others), and the SRAM paths on typical
timing views, as the sign-off notes say. No device-level LVS was run, since
the kit has no deck. The ``lock`` check of the clone's run had nothing to
compare and was run separately in the working tree.
