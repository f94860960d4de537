Run 05: SRAM clock buffers, repair at global route and the routed ECO
=====================================================================

Run 05 starts from the placed database of run 03 (commit ca70f15, ``make eco
finish``, 8 threads) with three changes that the routed database of run 04
called for.

SRAM clock pins
---------------

The clock report (``scripts/clock_report.tcl``) on the routed run 04 found
every register's clock pin under 60 ps at TT, but the six SRAM clock pins,
each 25 fF on a leaf net beside ten flops, at 66 to 111 ps::

    clock_report: TT u_sram_c0.u_macro/clk clock-pin slew 100.2 ps over 60 ps
    clock_report: TT clk has 6 clock pins over the clock-pin slew limit

The clock tree stage now gives each SRAM a BUFx12 of its own beside its clock
pin, fed from the net above its wrapper's leaf buffer, so the SRAM keeps
about the leaf flops' insertion delay. With placement parasitics the worst
clock-pin slew at TT fell to 23.1 ps, and hold repair at the clock tree
inserted 1,881 buffers against 3,644 in run 03.

Registers on port paths were already within the window: at most +22.1 ps
(SS), +13.5 ps (TT) and +9.7 ps (FF) from the mean register arrival, against
44.4 ps (5% of the period).

Repair at global route
----------------------

Run 04 read -28.7 ps at global route and -8.8 ps once extracted. The routing
stage now repairs on the global routes' parasitics before detailed routing::

    route: global route, before repair
    worst slack max -28.3
    tns max -3580.5
    route: global route, after repair
    worst slack max -14.4
    worst slack min 15.0
    tns max -20.7

It resized 481 cells and added 55 buffers and 122 hold buffers. Detailed
routing ended with 0 violations after eight passes.

Routed ECO
----------

The ECO of run 04 rerouted the changed nets over the old wires, met every old
wire as an obstacle (1.4 million violations in its first pass) and stopped at
DRT-0206. The stage now takes every signal wire off after the repair and
routes along the guides, which the incremental global route keeps for the
unchanged nets. On the extracted parasitics, before the ECO::

    eco: before repair
    worst slack max -1.6
    worst slack min -0.4
    tns max -1.6

It resized 2 cells for 4 setup endpoints and added 2 hold buffers for 13 hold
endpoints (34 nets with changed pins).

After the ECO, on freshly extracted parasitics at SS and FF::

    eco: after repair
    worst slack max 3.4
    worst slack min 8.0
    tns max 0.0

Detailed routing after the ECO ended with 0 violations. Finishing first
stopped at DPL-0050 (no fillers for the LVT implant) and passed once every
flavor's fillers were listed (commit df492e6).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` on the final database
(the figures are in runs/signoff.csv)::

    SIGNOFF FAIL wight_dpd (not signed off): 26 passed; failed: ir, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack was +3.4 ps (func, SS) and hold +7.1 ps (FF); clocks, crossings,
equivalence, gate simulation, routing, DRC (40 of 200 windows, as the command
samples them), LVS by wire trace, grid and power passed. The two misses::

    fail slew/func/SS: 12 pins over; worst u_forward.f5_basis[1]$_DFF_P_/D 4.556 ns (at most 0.32)
    fail drop/VDD: 2.3883 % (at most 2), 16.7 mV at u_sram_c3.u_macro (186.526, 77.136)
    fail drop/VSS: 3.669 % (at most 2), 25.7 mV at u_sram_c3.u_macro (186.526, 76.752)

Diagnosis and the fixes that follow:

* Slew: the 12 pins hang on net ``_36963_``, driven by one TIELOx1 with 104
  loads across the die. The ECO stage now splits tie nets
  (``repair_tie_fanout``, commit ccfe40e); that rerun had not finished when
  this record was written.
* IR drop: the worst drop sits at the supply pins of SRAM C3 in the
  north-east corner, fed over nine M9 straps at a 21.6 um pitch through M5
  straps of 0.12 um over the macro; VSS is worse than VDD. The next run from
  the power grid needs denser M8 and M9 straps and wider M5 straps over the
  east SRAMs.

The own checks beside it passed (scan shift, four-state, SLVT share, clock
report, shift timing) except the floorplan check, which stopped on a script
fault in its routing-layer walk (``getShapes`` is no dbWire method). The
fixed walk passed on the same database when run alone.

Clock report at SS, TT and FF on the final database and SPEF
(``scripts/clock_report.tcl``, excerpt)::

    corner clock  sinks       count    min_ps   mean_ps    max_ps   skew_ps  worst_slew
    SS     clk    registers    5201     356.2     424.4     505.2      89.6           -
    SS     clk    SRAMs           6     422.7     457.3     495.2      14.3           -
    SS     clk    port_regs      64     407.6     424.4     445.1     +20.7           -
    SS     clk    all          5207         -         -         -      89.6        81.6
    SS     pclk   registers      92      82.0      91.7     101.6       3.7           -
    SS     pclk   port_regs      80      89.8      91.7      93.4      -1.9           -
    SS     pclk   all            92         -         -         -       3.7        26.3
    TT     clk    registers    5201     251.0     297.4     353.9      61.7           -
    TT     clk    SRAMs           6     295.1     320.0     347.2      11.5           -
    TT     clk    port_regs      64     289.4     297.4     310.8     +13.4           -
    TT     clk    all          5207         -         -         -      61.7        62.7
    TT     pclk   registers      92      57.3      64.2      71.3       3.3           -
    TT     pclk   port_regs      80      62.5      64.2      65.8      -1.7           -
    TT     pclk   all            92         -         -         -       3.3        18.6
    FF     clk    registers    5201     191.1     225.1     267.4      45.8           -
    FF     clk    SRAMs           6     222.1     241.7     262.8      10.0           -
    FF     clk    port_regs      64     221.9     225.1     234.6      +9.5           -
    FF     clk    all          5207         -         -         -      45.8        54.4
    FF     pclk   registers      92      42.9      48.4      54.0       3.2           -
    FF     pclk   port_regs      80      46.7      48.4      49.9      -1.6           -
    FF     pclk   all            92         -         -         -       3.2        15.3

Latency is the mean of the early and late rise arrival at each sink. For
port_regs, mean_ps is the mean over all registers of the clock and skew_ps
the largest offset of a port register from it. The last column is the worst
slew on any pin of the tree, buffers included; the clock-pin slew of
registers and SRAMs at TT was at most 23.4 ps by the sign-off command.
