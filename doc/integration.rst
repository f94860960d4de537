Integration notes
=================

Wight-DPD is delivered as one flat hard block for one lane of the transmitter
DSP. You place four copies, one per lane, each abutting its lane's front-end
interface block on the south edge. This page gives what you need to connect,
clock, power and time the block. The ports and registers are in the Wight-DPD
interface document.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File
   * - GDS, cells kept as instances
     - ``make views``
     - build/views/wight_dpd.gds
   * - LEF abstract
     - ``make views``
     - build/views/wight_dpd.lef
   * - Liberty at SS and FF
     - ``make views``
     - build/views/wight_dpd_ss.lib, build/views/wight_dpd_ff.lib
   * - Netlist
     - ``make views``
     - build/views/wight_dpd.v
   * - Parasitics
     - ``make views``
     - build/views/wight_dpd.spef
   * - Constraints
     - committed
     - constraints/func.sdc, constraints/shift.sdc

Each Liberty view is written in a session that has only its own corner loaded,
because with several corners loaded the fast view takes the slow
clock-to-output delays and hides hold misses at the top. The views are
written without the constraints' port drivers, so every arc starts at the pin
and your own drivers add their delay at the top. On the database of run 06, a
fast view written with the drivers differed from one written without them by
up to 12 ps in its setup, hold and clock-to-output values.

Clocks and resets
-----------------

``clk`` enters on the south edge between the DAC and observation pins, and
``pclk`` on the west edge. The two clocks are asynchronous. Every crossing
inside the block is synchronized and bounded by ``set_max_delay`` with the hold
check false, so the top needs no exception between them beyond its own. Drive
both resets low for at least their minimum length (32 ``clk`` cycles and 4
``pclk`` cycles) with both clocks running.

The block's own clock trees start at the pins. Balance the top's tree against
their insertion delay, which the Liberty views carry as clock-tree path arcs.
In run 07 it was as follows, as a mean over the registers (``clk`` skew 89 ps
at SS).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 425
     - 298
     - 225
   * - ``pclk``
     - 92
     - 64
     - 48

Sample interfaces
-----------------

The sample, DAC and observation pins lie on the south edge in the front-end
interface block's order. The budgets assume that block abuts, so the top adds
no routing of its own between them: 360 ps of input delay on ``sample_in``,
400 ps on ``obs_in`` and 360 ps of output delay on ``dac_out``, counted from
the mean clock arrival at the block's registers.

Power
-----

The block's supply pins are its M9 straps (VDD and VSS), 1.6 um wide and
running the full core height, one pair every 10.8 um. Static IR drop inside
the block is held to its share of the 2% budget per rail. For IR analysis each
256 x 64 SRAM draws 3 mW and each other SRAM 2 mW.
