Wight-DPD ECO builds
====================

Releases 1.1, 1.1.1 and 1.2 were built as ECOs on earlier layouts. Releases
1.1 and 1.1.1 are one all-layer change, the functional fix and the spare
cells, on release 1.0.1's routed database, and release 1.2 is a metal-only
change on release 1.1.1's final database. Their RTL and bench patches, stage
scripts, make targets (eco/patch.mk and eco/metal/metal.mk) and sign-off
configurations are in eco/. They run at commit 1d69d2f, whose Makefile
includes the targets. Release 1.1.2 is laid out afresh by the flow from the
RTL, with spare cells of its own (Wight-DPD specification, section Spare
cells), so none of them is in its build. This document describes how they
work, for a later change on one of those databases or on release 1.1.2's
spares.

Repeatable builds
-----------------

Release 1.1.1 is release 1.1's ECO built so that its own commit rebuilds it
byte for byte. Release 1.1's netlist stage ordered the gates that it swept by
OpenROAD object handles, whose text is an address, so the free ids, and then
the spare and repair cells' ids and the routes, changed from run to run.
Every list that decides an id, a name, a placement or a route is now ordered
by the objects' names. ``make patch-repeat`` builds the ECO stages a second
time from the same release 1.0.1 database in build/patch_repeat, and
eco/flow/compare_builds.sh then fails unless the two final databases, DEFs
and netlists are byte-equal and the two GDS files have the same layout
digest.

ECO change counts
-----------------

The ECO's sign-off configuration bounds three counts of its frozen check
against release 1.0.1's routed database: the cells added, the cells removed
and the nets rerouted. Sign-off counts a net as rerouted when it is new, when
its pins or its wire changed, and counts each net of a removed gate too. Each
bound is what the stages fix before routing plus an allowance for the
routing stage, so a build that changes more than the patch and the spares
need fails its goals.

Before routing, the netlist stage's report gives the new cone gates, the
gates that it sweeps from the old cones with their nets, and the nets whose
pins changed, new nets included. The spare plan gives the spare and tie
cells, and each tie cell drives a net of its own.

The routing stage works in up to three rounds. After the first and the
second it repairs slew, capacitance, fanout, setup and hold on the cells and
nets that the change touched, and the next round reroutes what the repair
changed. The third round routes and checks only, so a build has at most two
repairs. Setup repair only sizes cells, and no repair removes a cell. The
router rewrites only the changed nets and their neighbours, which are the
nets with a wire or via on M1 to M3 within 0.2 um of a new or moved cell.
Every other wire is held fixed and compared step by step after the route.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells added
     - Cells removed
     - Nets rerouted
   * - New cone gates (netlist stage)
     - 201
     -
     -
   * - Nets with changed pins (netlist stage)
     -
     -
     - 432
   * - Swept gates and their nets (netlist stage)
     -
     - 174
     - 174
   * - Spare and tie cells, tie nets (spare plan)
     - 544
     -
     - 61
   * - Two repairs, 20 cells and 60 nets each
     - 40
     - 0
     - 120
   * - Neighbours changed by the router
     -
     -
     - 166
   * - Bound
     - 785
     - 174
     - 953

The repair allowance covers 20 added or resized cells a repair. A buffer
splits one net into two, and a resized cell changes the pins of each of its
nets, so 60 nets a repair allows three for each of those cells. In run 12 the
first repair changed 20 cells and the second 3, which added 11 cells in all
and rerouted 23 and 10 nets in the rounds after them.

The neighbour allowance is a tenth of the 1,654 neighbours that the first
round finds in the placed database before it routes. The router changes a
neighbour's wire only where a new pin or its access lies on it, which it did
for 78 neighbours in run 12, and the later rounds' neighbours lie around the
few cells that a repair changed.

If you change the patch or the spare plan, take the fixed parts again from
the netlist stage's report and the spare plan, and keep the allowances.

Metal-only change
-----------------

Release 1.2 is made on release 1.1.1's final database in the metal layers
alone. No cell is added, removed, moved or resized, and the fill stays where
it is, so the base layers of release 1.1.1 can be reused. The logic that the
change needs is built from the spare cells (Wight-DPD specification, section Spare cells), and the
only other edits are to connections.

The change is found and built as follows:

#. The patched RTL is synthesized with the release's synthesis script and
   settings. This netlist is the change's reference, against which the final
   netlist is proved.
#. The patched netlist is compared with release 1.1.1's synthesis register
   by register, by name. A register whose next state differs on random
   vectors, or whose cone reads a register that the patch adds, is changed.
   A new register must be a flip-flop.
#. Each changed cone is rebuilt from the nets of the routed database where a
   net of the patched cone is proved equal to one (by decision diagrams), and
   from copies of the patched gates elsewhere. Before that, each changed
   endpoint is tried with one term ANDed or ORed into one net of its own cone
   in the database, a net that reaches no other endpoint. The term is a new
   register, a net of the database, or such a net gated by a new register;
   the vectors on which the function changed say where it must force the
   net, and those on which forcing would break it say where it must not.
   The candidates that give the patched function on every random vector are
   proved by ABC, cheapest and earliest-arriving first, and the first that
   holds is used. This leaves the cone's late paths as they were: the two
   read data bits and ``small_pivot`` take 2 to 6 gates each, against copies
   of 5 to 9 patched gates (21 spare cells for ``small_pivot`` alone). Where simulation
   shows that the new function is the old net ANDed or ORed with a net of the
   database, and at least 256 of the 65,536 vectors tell the two apart, that
   form is used when it needs fewer cells.
#. The copied gates are mapped by ABC onto the spare functions alone
   (inverter, NAND2, NOR2, AOI21, OAI21, AO22, XNOR2 and buffer).
#. Each new register takes the spare flip-flop, and its place in a chain,
   with the least sum of the distance to the cone that it feeds and reads and
   the chain's detour. Each mapped gate takes the free spare of its function
   with the least sum of distances to the nearest other pin of each of its
   nets, the endpoint register included, working from the routed nets
   inward, and two more passes move gates to better spares once their
   neighbours are placed. A used spare's inputs are cut from their tie nets.
#. A used spare flip-flop's clock pin joins the nearest leaf net under the
   same clock source (the clock gate or the port that its register's siblings
   hang on), and SE joins ``scan_en``. Its place in a chain lies in one of
   the shortest chains on its clock, so that the chains stay within one
   flip-flop of each other, after a flip-flop under the same clock source: a
   flip-flop on the register file's gated branch is clocked up to 80 ps after
   the main tree, and a main-tree flip-flop ahead of it missed hold in shift
   by 38 ps. It takes the net that fed its successor's SI, so a hold buffer
   on that link stays ahead of it.
#. A tap of an existing net takes the nearest point of the net's buffer
   tree, on a net with fewer than 25 loads (the flow's fanout limit), and a
   tap more than 12 um from that point gets a free spare buffer beside it,
   so that the tapped net sees one input and a short stub.
#. A register whose clock pin moves to a leaf is clocked later than on the
   trunk, so a free spare buffer beside it goes into its scan link: on
   ``u_solver.work_we`` the SI link otherwise kept 1.1 ps of hold at FF.
#. A net left with a driver and no load is taken off, and its driver stays in
   place, unloaded.
#. The changed netlist is proved equal to the patched synthesis (ABC, every
   register, port and macro pin) before it is routed.
#. Only the changed nets are routed. Every other wire is held as it was,
   except the nets within 0.2 um of a used spare on M1 to M3, which the
   router may mend around the new pins.

Timing is repaired, where it must be, only with what metal can do: routing,
layer choice, and free spare buffers and inverters.

The register ``u_solver.work_we`` hangs on a trunk net of the register clock
tree in releases 1.0.1 to 1.1.1, where its clock pin reads the block's worst
clock-pin slew. Release 1.2 moves the pin to the nearest leaf net of its tree
in the same metal change.

Count goals
^^^^^^^^^^^

The metal ECO's sign-off configuration bounds its counts from what the
netlist stage finds before routing. No cell is added, removed, moved or
resized. The bound on rerouted nets is the sum of three counts: the nets
whose pins change, the nets taken off, and the nets with a wire within
0.2 um of a used spare on M1 to M3, which the router may change. On a
development build of release 1.1.1's database, the netlist stage gives 48
and 0, and the routing stage's neighbour rule, which it applies after the
global route and before the detailed route, gives 69, so 117 nets. The goal
is set at 135, which leaves 18 nets (15%) for nets that a pin without access
(DRT-1231) brings into the route.

Setup and hold slack in both modes at every corner may be no more than 5 ps
below release 1.1.1's, and power must lie within 1% of it.
