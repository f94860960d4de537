Run 02: logic mapping for the core clock
========================================

The first placed runs missed setup by 549 ps at SS, on ripple-carry chains in
the solver, the divider and the correlator's accumulators, although the RTL
writes those adders as parallel-prefix structures. The synthesis script kept
the module hierarchy through ABC and called it with ``-D 888.9`` and Yosys's
default script. ABC then maps each module on its own, takes every module input
as arriving at time 0, and recovers area by collapsing the prefix trees. A
sweep of ``-D`` from 100 to 888.9 gave identical netlists.

The fix flattens the design before logic mapping and maps with a
delay-oriented ABC script (structural choices, ``&nf`` mapping, then buffering
and gate sizing against the SS libraries). Three netlists were timed in
OpenSTA at SS with ideal clocks, 27 ps of setup uncertainty, 5% derating and
the port budgets, no wires and no scan:

.. list-table::
   :header-rows: 1

   * - Netlist
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Area (um2)
   * - Hierarchical ABC, ``-D 888.9`` (flow as it was)
     - -556
     - -212.7
     - 41,884
     - 5,590
   * - Flat, Yosys's default script, ``-D 600``
     - -260
     - -68.9
     - 38,457
     - 5,386
   * - Flat, delay-oriented script, ``-D 600``
     - +90
     - 0
     - 39,658
     - 5,573

The worst remaining path of the last netlist ends in the solver's pivot-row
registers. The flow takes the last setting. Cell counts by unit still come
from a separate count with module boundaries kept.
