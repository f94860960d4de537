Run 11: release 1.1 functional ECO
==================================

Run 11 puts release 1.1's change of the APB handshake (the Wight-DPD
interface, section Access completion and commit points) and the spare cells
into release 1.0.1's routed database (``build/wight_dpd/6_eco.odb`` of run
10's flow). It was built stage by stage in the working build folder, beside
release 1.0.1's build, with ``make patch-synth patch-netlist`` and the
physical stages (``eco/flow/spares.tcl``, ``place.tcl``, ``route.tcl``,
``finish.tcl``, ``gds.py``) at 8 threads, then judged by ``signoff run
signoff/wight_dpd_patch.toml --record`` and the own checks on the ECO
database. It is not the release run of 1.1: no clean clone has run ``make
signoff`` with the ECO yet.

The committed eco/flow/route.tcl is a later revision than the one that
routed run 11's database. It was changed while this record was written and
can take a third repair and route round; a run of it had reached that third
round, and its database has not been judged. The other stage scripts are the
ones that made run 11's database: the netlist and spare stages reproduce its
databases (same DEF), and eco/flow/gds.py, rewritten afterwards to run the
release's stream-out with the ECO's file names, gives the same layout digest
(161 cells, 475,014 shapes).

Netlist
-------

The patched RTL was synthesized by the release's own script and settings
(``eco/flow/synth.tcl``; with the release's file list it gives the release's
1_synth.v byte for byte). ``eco/flow/cone_diff.py`` compared every endpoint
of the two netlists: 3,026 match by structure, 2,713 by 8,192 random vectors
and 76 differ. The changed endpoints are ``u_regs.state``, the acknowledge,
the error and the read data held for the crossing, the request synchronizer
(which no longer reads the core reset), and the bridge's read data, ready,
error, request and state. No register was added or removed, so the scan
chains and the clock tree keep their sinks.

``eco/flow/netlist.tcl`` added 201 gates for the new cones (whole cones would
have taken 1,181; 115 existing nets with a function proved equal were
reused), swept 174 gates of the old cones and proved the result against the
patched synthesis with ABC: all 5,841 endpoint pins equal. The gate-level
bench passed ``resets``, ``apb`` and ``reset_sweep`` on that netlist.

Spares, placement and routing
-----------------------------

The spare stage put 30 groups on a 24.23 um grid (specification, section
Spare cells): 483 spare gates and flip-flops and 61 tie cells, 62.36 um2.
Utilization is 53.56% without the spares and 53.90% with them. The new
cells were placed with every start cell locked, and sign-off's frozen check
found no start cell moved.

The routing stage reroutes only the nets whose pins changed, and repairs
only cells and nets that the change touched. The first route read -129.9 ps
of setup at SS on extraction, on the new acknowledge cone behind
``u_regs.sum_high``'s repair buffers, against +27.5 ps estimated before it;
repair by sizing and a second route of 23 nets brought it to +7.1 ps on the
script's own extraction (+27.4 ps was its estimate with the 23 nets open,
before that route). Detailed routing took 17 minutes a round. An earlier
version of the routing script left 53 nets open after its second round,
which sign-off's routing and LVS checks showed: its second global route had
taken the wires off 101 more nets. In the version used here that global
route takes the wires off no further net, and sign-off found no open net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 10)
     - ECO (run 11)
   * - Cells added, removed, resized, moved
     - 
     - 755 (201 cone gates, 544 spare and tie cells, 10 repair buffers), 174, 9, 0
   * - Nets rerouted
     - 
     - 759
   * - Placed cells (spares included)
     - 44,146
     - 44,727
   * - Setup WNS, func, SS / TT / FF
     - +27.5 / +283.4 / +335.0 ps
     - +7.1 / +276.9 / +335.2 ps
   * - Setup WNS, shift, SS
     - +7,371.5 ps
     - +7,371.3 ps
   * - Hold WNS, FF / SS
     - +10.3 / +18.1 ps
     - +10.8 / +18.9 ps
   * - Power (workload, TT)
     - 56.59 mW
     - 56.58 mW
   * - Static IR drop, VSS
     - 1.29%
     - 1.29%
   * - Worst clock-pin slew, TT
     - 36.2 ps
     - 36.2 ps
   * - Wire length
     - 242,307 um
     - 244,114 um

Sign-off
--------

The ECO configuration passed every check, ``frozen`` among them with its
exceptions (the 174 swept gates and the spare flip-flops), except two of its
goals: setup at SS is 7.1 ps against the goal of 22.5 ps (release 1.0.1 less
5 ps), and at TT 276.9 ps against 278.4 ps. The worst path runs from
``u_regs.sum_high`` through three of its repair buffers and the read
multiplexer into the new cone of ``u_regs.cross_rdata[7]``::

    u_regs.sum_high$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   14.6 fF  136.3 ps
    place2965/Y (BUFx3_ASAP7_75t_L)    23 loads           95.4
    place2963/Y (BUFx2_ASAP7_75t_R)    14 loads          110.5
    place2962/Y (BUFx2_ASAP7_75t_R)    14 loads          105.6
    ... patch_172 to patch_175 ...
    u_regs.cross_rdata[7]$_DFFE_PP_/D                    slack 7.1 ps

The routing script's own extraction of its second round read the same
+7.1 ps. An earlier version of this record said the script read +27.4 ps on
this database and that the two timings differed by 20 ps; that figure was
the script's estimate before the second route, with the rerouted nets open,
and the two timings agree. The second round ended below the ECO's setup
margin of 25 ps with no round left to repair it. Both goals stand in
signoff/pending until a run with a third round is judged. The sign-off mutants of the patched copy passed once the
two survivors in the bridge's reset refusal had a better test.

The ECO's hand-off views (the ``write-views`` recipe on build/patch, from a
root whose flow settings name that folder) read back with every view passing,
and the model comparison passed at 5,208 checks, exactly -3.00 ps at the
constraints' drivers. Two faults were found on the way and fixed in the
Makefile: ``flow/models.sh`` wrote its models to the release's build folder,
and ``scripts/check_views.tcl`` compared the views with the release's
database, until the recipe passed each its build folder.

The own checks on the ECO database: scan shift through all nine chains,
four-state reset, SLVT share, floorplan (49 spare flip-flops outside the
chains, exempted by name), clock report, and shift-mode timing, which
failed at first on the 49 spare flip-flops without a clock and now leaves
them out by name.
