Run 03: placement and clock tree with flat logic mapping
========================================================

This run took the RTL of commit 523971f through ``make cts`` with the flat,
delay-driven mapping of run 02 (8 threads). Synthesis gave 40,093 cells flat
(5,622 um2); the count by unit is in the table of run 01's form below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - Forward path
     - 15,704
     - 1,878
   * - Correlation
     - 13,636
     - 1,668
   * - Solver
     - 6,891
     - 881
   * - Capture
     - 856
     - 268
   * - Control
     - 2,152
     - 354
   * - SRAM wrappers, synchronizers, top
     - 1,686
     - 362
   * - Total, module boundaries kept
     - 40,925
     - 5,411

Placement holds 44,233 standard cells, 2,425 tap cells and the six macros
in a core of 193.37 x 96.66 um, at 52% utilization. The scan chains hold 651
or 652 flip-flops each on ``clk`` and 92 on ``pclk``.

.. list-table::
   :header-rows: 1

   * - Stage (SS, 5% OCV, 27 ps uncertainty)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Utilization
   * - Placed, before run 02's mapping (run 01)
     - -548.8
     - -251.1
     - 28.6
     - 52%
   * - Placed, this run, ideal clocks
     - -29.1
     - -1.13
     - 28.7
     - 52%
   * - After CTS and repair, propagated clocks, placement parasitics
     - +5.7
     - 0
     - +10.9 (SS and FF)
     - 54%

From build/wight_dpd/reports/4_place_timing.txt and 5_cts_timing.txt::

    worst slack max -29.1
    tns max -1130.5
    u_solver.u_cell0.p[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  838.03  867.15  -29.12 (VIOLATED)
    u_solver.u_pivot.g_entry[0].entry[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  828.17  854.41  -26.23 (VIOLATED)

    worst slack max 5.7
    tns max 0.0
    worst slack min 10.9
    u_solver.u_pivot.g_entry[7].entry[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1280.62 1274.93    5.69 (MET)

The worst placed paths end in the solver's pivot-row registers and the
CORDIC cell's linear-mode accumulator (``u_solver.u_cell0.p``), both about
30 ps short. Repair after the clock tree closed them without SLVT cells. The
clock tree reached an insertion delay of about 500 ps at SS on the deepest
flip-flops, with the clock gates' inputs about 180 ps from the root, so
gated and free branches differ by about 350 ps. The placement met the trial
netlist's target of WNS no worse than -44 ps.

Not checked in this run: routing, extracted parasitics, the skew of the port
registers against the sign-off window, and clock-pin slew.
