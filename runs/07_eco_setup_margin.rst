Run 07: setup margin from the routed ECO, driver-free timing views
===================================================================

Run 07 is ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record``
in a fresh clone of commit 7b26499 with an empty build folder and an empty
``HOME``. The flow took 87 minutes from synthesis to the hand-off views and
the sign-off 7 minutes. The verdict was **SIGNOFF PASS**: 27 checks passed,
none failed, and lock, frozen, antenna, rebuilt, levels, faults and record
had nothing to judge. Every own check passed.

Setup margin
------------

Run 06 closed setup at SS by 1.9 ps. Its ECO repaired to a 5 ps margin, found
one endpoint below it and resized one cell, and the reroute of every net then
took 2.2 ps back. On the run 06 final database, 25 endpoints lay within
25 ps: 23 in the forward path's adder tree (``f7_rows``) and 2 in the
solver's first CORDIC cell.

The ECO stage was rerun on the run 06 routed database with a 25 ps margin.
With every move allowed, the first repair pass stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_solver.u_cell0.linear_q$_SDFFE_PN0P_/QN' and net '_06091_' at grid
    (101745, 41895): found route to 1 pins, expected 7

The net's guides in the database are connected. Skipping rebuffering and
gate cloning gave the same error, as did a fresh global route ahead of the
repair. With buffer removal skipped as well, the repair ran through and
reached the margin on all 20 endpoints that it found, by sizing alone::

    [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0043] Swapped pins on 5 instances.

The ECO now runs that way with a 25 ps margin. The reroute again cost about
10 ps on the worst endpoint, a solver path (``u_cell0.p[25]``) whose
estimate after the repair was 25 ps, and sign-off read the same slack as the
flow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 06 setup, hold (ps)
     - Run 07 setup, hold (ps)
   * - Detailed route, extracted
     - +4.1, +0.9
     - +4.1, +0.9
   * - ECO, after the reroute
     - +1.9, +7.3
     - +14.9, +7.5
   * - Sign-off, SS setup and FF hold
     - +1.9, +6.0
     - +14.9, +6.3

The stages up to detailed routing gave the same databases as in run 06 (same
netlist, same slack at every stage), since the thread count was the same.
The ECO changed the pins of 61 nets (36 in run 06) and added 5 hold buffers,
and detailed routing ended with 0 violations.

Timing views
------------

``write_timing_model`` counts a port's driving cell from the SDC into every
arc from that port. Written from the run 06 database with and without the
drivers, the fast views differed by up to 12 ps in their setup, hold and
clock-to-output values, the largest at ``sample_in`` hold and ``dac_out``
clock-to-output. The timing model script now reads the functional SDC with
``set_driving_cell`` disabled. ``make views`` copies the GDS, LEF, Liberty at
SS and FF, netlist and SPEF to build/views, and ``make signoff`` builds it;
the integration notes named that target before it existed.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Setup WNS at SS (ps)
     - +1.9
     - +14.9
   * - Hold WNS at FF (ps)
     - +6.0
     - +6.3
   * - Placed cells
     - 44,921
     - 44,921
   * - Cell area (um2)
     - 6,590.8
     - 6,590.9
   * - Wire length (um)
     - 253,714
     - 253,733
   * - Power (mW, workload at TT)
     - 56.7
     - 56.7
   * - IR drop, worst rail
     - 1.29%
     - 1.29%
   * - ``clk`` skew, insertion at SS (ps)
     - 88.6, 424.6
     - 88.7, 424.9
   * - Port skew (ps)
     - 27.9
     - 28.3
   * - Worst slew at SS (ps, limit 320)
     - 297.5
     - 312.2
   * - DRC, router violations
     - 0, 0
     - 0, 0

The worst slew sits at the same pin in both runs (``_56056_/A1``), on a net
where a BUFx5 from placement repair drives 45 loads and 45 fF. It rose by
15 ps in this run and keeps 8 ps to its limit.

Release bars
------------

A second sign-off of the same database in the clone with ``--release`` also
ended in SIGNOFF PASS, its ``record`` check matching the figures that run 07
wrote to runs/signoff.csv::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS wight_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``lock`` check, run in the working tree at the same commit, passed (2 of
2 items).

Both modes
----------

``make signoff`` now runs the sign-off with the working bars and then with
the release bars in a folder of its own (build/signoff/wight_dpd-release).
Run as ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=12`` in the working tree on
the run 07 database, every flow stage was up to date, and both runs ended
the same way, the working tree's locked limits and runs/signoff.csv beside
them::

    SIGNOFF PASS wight_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed again, and the whole target took 18 minutes.

Unchecked
---------

The ``lock`` check had no locked limits beside the clone. The SRAM paths
rest on typical timing views and the SRAMs' power on their stated figures,
as the sign-off notes say. The LVS note is as in run 06: the kit has no
device-level deck, so the GDS's metal and vias were traced to the cells'
pins. The hand-off views were read back into OpenROAD with the kit's
technology LEF (one 195.966 x 99.09 um macro with 171 pins, both Liberty
views parsed) but were not used in any top-level run.
