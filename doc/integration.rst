Wight-DPD integration notes
===========================

Wight-DPD is delivered as one flat hard block, the predistorter of one laser
lane. You place four copies, one per lane, each with its south edge against
its lane's front-end interface block. The ports and registers are given in
the Wight-DPD interface document and the design in the Wight-DPD
specification. Each figure below names the flow run that produced it.

Hand-off views
--------------

``make views`` builds the final database if it is out of date and writes the
views to build/views under the block's name. These are release 1.1.2's
views. The views of releases 1.0.1, 1.1.1 and 1.2 are built at commit
1d69d2f (``make views``, ``patch-views`` and ``metal-views``), with the same
files and names. Take one set only. Release 1.1.2 has release 1.1.1's
function with the START hand-off after an ABORT mended, in a layout of its
own with its own spare cells, so its netlist, layout and timing differ from
the earlier releases'. The LEF of every release has the same outline and
pins.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - wight_dpd.gds
     - Layout, with the kit's standard-cell layouts merged in
   * - wight_dpd.lef
     - Abstract with the outline, signal and supply pins and obstructions
   * - wight_dpd_func_ss.lib
     - Timing model of the functional mode at SS (0.63 V, 100 C)
   * - wight_dpd_func_ff.lib
     - Timing model of the functional mode at FF (0.77 V, 0 C)
   * - wight_dpd_shift_ss.lib
     - Timing model of scan shift mode at SS
   * - wight_dpd_shift_ff.lib
     - Timing model of scan shift mode at FF
   * - wight_dpd.v
     - Final netlist
   * - wight_dpd.spef
     - Parasitics extracted from the final layout
   * - wight_dpd_func.sdc
     - Constraints of the functional mode
   * - wight_dpd_shift.sdc
     - Constraints of the scan shift mode

The two SDC files are written from the final database with every value
resolved, so they read nothing from outside the views. They hold what the
mode's constraints set: clocks, uncertainty, derates, crossing bounds, port
budgets, drivers, loads and the case analysis on ``scan_en``. The target ends
by reading every view back and comparing the timing models with flat timing,
and it fails when a view is missing or cannot be read, or a model is
optimistic.

The timing models are built from flat timing of the final netlist and SPEF,
one session for each mode and corner, so that each holds the delays of its
own corner only. ``write_timing_model`` gives the cell, its pins and their
capacitance. Every port arc is then rebuilt from the flat slack of that pin,
as a table of the clock pin's slew against the data pin's slew (setup and
hold) or against the output load (clock-to-output). Each output has two
clock-to-output arcs, the longest path for setup and the shortest for hold,
written under the clock's two states so that OpenSTA keeps both. The tables
run to a data slew of 100 ps and a load of 96 fF, so that a data input driven
one size weaker than the constraints assume, ``scan_en`` included, stays
inside them. The arcs are finally set so that the model's slack at every pin
is exactly 4 ps below the flat slack under the constraints' own drivers and
loads. The section Timing models against flat timing gives how close they
are.

The delay arcs are written before derating, because your top derates them as
it derates its own cells. Set the same global derates as the SDC files (0.95
early and 1.05 late on cell and net delays) and no other on the block, and
the models' slack is 4 ps below what flat timing gives. The setup and hold arcs carry
no derate of their own, as OpenSTA applies none to checks.

In the GDS the six SRAMs are empty cells named after their masters
(``fakeram_256x64``, ``fakeram7_128x64`` and ``fakeram7_256x32``), because
the kit's fakeram macros have no layout. Merge your memory layouts into them,
or treat them as black boxes in your DRC and LVS. The kit has no
device-level LVS deck, so the LVS of run 14 traced the GDS's metal and vias
to the cells' pins.

Placement and abutment
----------------------

The outline is 195.966 x 99.09 um, with a core of 193.806 x 96.93 um set
1.08 um in from every side. It is fixed in the flow settings and was frozen
with the RTL. Place the block unrotated, with its long side south. Take the
pin coordinates from the LEF abstract, whose origin is the lower-left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Pin size (um)
     - Placement (um, from the LEF)
   * - South
     - 65: ``sample_in``, ``dac_out``, ``clk``, ``obs_in``
     - M3
     - 0.018 wide, 0.3 deep
     - Centres from x = 3.996 to 191.952, 2.916 or 2.952 apart
   * - West
     - 104: APB, ``pclk``, ``presetn``, ``rst_n``, scan
     - M4
     - 0.024 tall, 0.3 deep
     - Centres from y = 52.956 down to 3.084, 0.48 or 0.528 apart
   * - North, east
     - none
     -
     -
     -

The south order, from west to east, is the front-end interface block's
order given in the interface document, section Pin placement. ``clk`` lies
between ``dac_out[19]`` and ``obs_in[0]``, at x = 121.464 um. The pins are
spread evenly from 4 um inside each corner and snapped to the M3 tracks,
which gives the two spacings.

The west pins lie below the workspace SRAM in the north-west corner. From
north to south they are:

* ``apb_paddr[11]`` down to ``apb_paddr[0]``
* ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``pclk`` (y = 45.708 um)
  and ``presetn``
* ``apb_pwdata[31]``, ``apb_prdata[31]`` and on pair by pair down to bit 0
* ``apb_pready``, ``apb_pslverr``, ``apb_irq``, ``rst_n`` and ``scan_en``
* ``scan_in[0]``, ``scan_out[0]`` and on pair by pair up to chain 8

Routing over the block
----------------------

The abstract obstructs every metal layer from M1 to M9 over the whole
outline. Only the pins and a clear region around each pin shape are left
open, so your router can reach every pin but cannot route over the block.
The block was timed and extracted with nothing routed above it, and the
obstructions keep the top to that.

Each clear region runs from the pin shape to the die edge. On each side it is
as wide as the larger of one routing pitch and the spacing that the kit
requires from a wide shape over the length of that side. The kit sets
``USEMINSPACING OBS OFF``, so your router spaces a wire from an obstruction
as it would from a wide shape.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pins
     - Clear region around each pin shape (um)
   * - M3
     - South signal pins
     - 0.036 on each side, one pitch
   * - M4
     - West signal pins
     - 0.072 on each side, the wide-shape spacing
   * - M9
     - ``VDD`` and ``VSS`` straps
     - 1.0 beside each strap, 0.08 beyond each end

The table below gives the share of the outline that the abstract covers on
each layer. On M1 to M8 it counts the obstructions, and on M9 the
obstructions and the supply pins together, each as a union of rectangles.
The figures come from run 14, read back by the view check that ``make
views`` runs.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
     - Outline covered (run 14)
   * - M1
     - Cell rails and pins
     - 100%
   * - M2
     - Signals and cell rails
     - 100%
   * - M3
     - Signals and the south pins
     - 99.990%
   * - M4
     - Signals, clock, the west pins and the SRAM pins
     - 99.967%
   * - M5
     - Signals, clock and supply straps at 5.4 um
     - 100%
   * - M6
     - Signals, clock and supply straps at 5.4 um
     - 100%
   * - M7
     - Clock and signals (87 um of wire in run 14), supply straps at 10.8 um
     - 100%
   * - M8
     - Horizontal supply straps at 10.8 um
     - 100%
   * - M9
     - Vertical supply straps, which are the supply pins
     - 67.547% (28.757% of it pins)

Connect your grid to the M9 straps from the Pad layer through V9, or with
M9 straps of your own laid exactly over them. The open 1.0 um beside each
strap is the spacing that the kit requires next to a 1.6 um strap over its
full length, so it is not routing space. The Pad layer is not obstructed,
so that you can reach the straps. Route no signals on it over the block,
because the extraction had nothing there.

The cut layers carry no obstructions. Every point of the outline is
obstructed on at least one of the two metals of each via from V1 to V8, so
no via of yours fits over the block, and V9 stays open for the connections
onto the straps.

Clocks
------

``clk`` enters on the south edge and ``pclk`` on the west edge. The two are
asynchronous. ``pclk`` can run at any frequency up to 200 MHz, and you can
stop it while no APB access is in progress. The block's clock trees start at
the pins, and you balance your tree against their insertion delay. In run 14
it was as follows, as a mean over the block's registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 349
     - 245
     - 186
   * - ``pclk``
     - 84
     - 59
     - 45

The Liberty views carry the insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the ``clk`` and ``pclk`` pins.

The skew inside the block is closed with the block. In run 14 the ``clk``
tree had 73.7 ps of skew at SS, and the registers on port paths arrived
within 28.7 ps of the mean, against the sign-off limit of 5% of the period
(44.4 ps). The port budgets count from that mean, so what the block leaves
to you is the skew between it and the registers on the other side of each
interface. Balance ``clk`` so that the front-end interface block's registers
see the edge at the mean in the table above, because any skew between the two
comes out of that block's share of the cycle. The same holds for ``pclk`` and
your APB master.

Every crossing between ``clk`` and ``pclk`` inside the block passes through
two-flop synchronizers, and each is bounded by ``set_max_delay`` with the hold
check false. No clock groups are used. The SDCs carry these bounds, so your
top needs no exception between the two clocks for the block.

Port budgets
------------

The block was closed with these budgets, in both modes, counted from the mean
clock arrival at its registers. They assume that the front-end interface
block abuts, so the top adds no routing of its own between the two.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Driver or load assumed
   * - ``sample_in`` to ``clk``
     - 360 ps input delay, 0 ps minimum
     - BUFx4_ASAP7_75t_R
   * - ``dac_out`` from ``clk``
     - 360 ps output delay, 0 ps minimum
     - 4 fF
   * - ``obs_in`` to ``clk``
     - 400 ps input delay, 0 ps minimum
     - BUFx4_ASAP7_75t_R
   * - APB inputs to ``pclk``
     - 2.0 ns input delay, 0 ns minimum
     - BUFx2_ASAP7_75t_R
   * - APB outputs from ``pclk``
     - 2.0 ns output delay, 0 ns minimum
     - 8 fF
   * - ``rst_n``, ``presetn``
     - asynchronous
     - BUFx2_ASAP7_75t_R
   * - ``clk``, ``pclk``
     - clock pins
     - BUFx4_ASAP7_75t_R, BUFx2_ASAP7_75t_R

The scan pins are covered under Scan below.

Resets
------

Both resets are asynchronous at the pins and are synchronized inside by two
flip-flops each. They can be released in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``pclk`` cycles, with both clocks running
     - Frame cycle 0 starts one ``clk`` edge after the first edge that
       samples ``rst_n`` high. ``sample_in`` and ``obs_in`` are ignored until
       then, and the pair driven in frame cycle 0 reaches ``dac_out`` in frame
       cycle 12. APB accesses end with ``apb_pslverr`` and have no effect
       until the reset status has crossed to ``pclk``, at most 4 ``pclk``
       cycles after the core leaves reset.
   * - ``presetn``
     - 4 ``pclk`` cycles, with ``pclk`` running
     - ``apb_irq`` is low during the reset, and from the fourth ``pclk``
       edge that samples ``presetn`` high it shows the core's pending,
       enabled interrupts again. The first access is held with wait states
       until the previous handshake has returned to zero, and then completes
       normally.

The 4 ``pclk`` cycles let the core's reset status reach the APB bridge
while the core is still in reset. With ``pclk`` at 200 MHz, the 32 ``clk``
cycles are the longer of the two.

At power-on, assert ``presetn`` no later than about two ``pclk`` cycles after
``rst_n``. From release 1.1 the core's request synchronizer and acknowledge
take no core reset and start known only by following the bridge's request to
zero, which ``presetn`` clears. With ``presetn`` asserted 14 ns or more after
``rst_n`` at their minimum lengths, the request synchronizer was still unknown
when the core left reset in a four-state simulation (release 1.0.1 showed the
same from 17 ns on). What happens to an access that meets a reset
edge is given in the interface document, section Resets.

Power
-----

The supply pins are the block's M9 straps, which run from y = 1.071 to
98.019 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Width (um)
     - First strap (x, um)
     - Pitch (um)
     - Count
   * - VSS
     - 1.6
     - 4.28 to 5.88
     - 10.8
     - 18
   * - VDD
     - 1.6
     - 7.48 to 9.08
     - 10.8
     - 18

The specification allows 2% of static drop per rail, from your supply to the
worst cell. The sign-off measures the block's part of it with all 36 strap
pins held at the ideal supply, at the workload's power at TT (0.7 V). The two
drops add, so your grid must reach every strap and may drop no more than the
rest at the block's pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block, run 14
     - Left for your grid
   * - VDD
     - 1.02% (7.16 mV, at the clock buffer of SRAM C0)
     - 0.98% (6.84 mV)
   * - VSS
     - 1.29% (9.03 mV, at SRAM W)
     - 0.71% (4.97 mV)

The workload power was 56.82 mW at TT in run 14, 34.9 mW of it in the SRAMs
and 4.9 mW in the clock tree.
The sign-off measured it on the final netlist with extracted parasitics, with
activity from the testbench's workload run: 32 frames of band-limited noise
at a quarter of full scale with one complete adaptation, ``clk`` at 888.9 ps
and ``pclk`` at 5 ns. That simulation has no cell delays, so glitch power is
not counted.

Scan
----

Scan is full, with nine chains stitched by placement. The 48 spare
flip-flops of run 14 are on no chain, because their clock and inputs are
tied low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops (run 14)
     - Ports
   * - 0, 2, 5
     - ``clk``
     - 651 each
     - ``scan_in`` and ``scan_out`` of the same index
   * - 1, 3, 4, 6, 7
     - ``clk``
     - 652 each
     - ``scan_in`` and ``scan_out`` of the same index
   * - 8
     - ``pclk``
     - 92
     - ``scan_in[8]``, ``scan_out[8]``

Because the chains follow placement, their order changes from run to run. The
flow lists each chain in shift order, from ``scan_in`` to ``scan_out``, in
build/wight_dpd/scan_chains.txt. Each flip-flop takes its scan input from the
inverted output (QN) of the one before, so a bit is inverted at every stage.

Shift and capture run at 100 MHz on both clocks (the 10 ns period of the
shift mode constraints). ``scan_en`` high holds every scan flip-flop on its
scan input and every clock gate open. A load of the longest chain takes 652
shift cycles (6.52 us). ``scan_in`` and ``scan_out`` have a fifth of the shift
period (2 ns) outside the block, counted from the mean arrival of their
chain's clock. Shift-mode setup closed with 7.43 ns of slack at SS in run 14.

The shift-mode models time ``scan_in`` and ``scan_out`` for shift, and they
also carry setup and hold arcs from ``scan_en`` to both clocks. They are
built with ``scan_en`` left free, so its paths are timed at the shift period
as well. The data ports of the functional interfaces then also have arcs in
the shift models, timed at the shift period, and are met by far.

``scan_en`` drives about 5,000 loads. The sign-off modes hold it constant, so
no sign-off check times it, and the flow's own constraints give its paths 11
core cycles in place of one. You must therefore change ``scan_en`` only while
both clocks are stopped, and let at least 11 core periods (9.78 ns) pass
between its change at the block's pin and the next edge of ``clk`` or
``pclk``.

Estimates
---------

The SRAM macros have typical timing views only. The constraints derate their
cells by 10% (0.90 early, 1.10 late) in place of the 5% of the other cells,
so every path that starts or ends at an SRAM is an estimate at SS and FF.
Each port meets a register before any SRAM, so no port arc of the Liberty
views passes through one.

The power and the IR drop rest on the SRAMs' typical Liberty power and on
the currents stated for IR analysis (3 mW for each 256 x 64 SRAM and 2 mW for
each other SRAM), so both are estimates.

Timing models against flat timing
---------------------------------

``make views`` compares each timing model with flat timing of the final
netlist and SPEF under the same constraints, at every port pin, in both
modes and at SS and FF (``scripts/model_compare.py``). It takes the setup
and hold of each input and the longest and shortest clock-to-output of each
output, for each transition and each clock that the pin meets, 5,208 checks
in all. The target fails if any model is optimistic at any pin, or more than
10 ps pessimistic under the constraints' drivers and loads. It is run under
two conditions:

* the constraints' own drivers and loads
* each input's driver one size weaker, ``clk`` and ``pclk`` included (BUFx4
  to BUFx2, BUFx2 to HB1xp67), and each output load doubled

The table gives the model's slack less the flat slack, from run 14. Negative
figures are pessimistic.

.. list-table::
   :header-rows: 1

   * - Checks
     - Constraints' drivers, SS and FF (ps)
     - Weaker drivers, doubled loads, SS (ps)
     - Weaker drivers, doubled loads, FF (ps)
   * - Input setup (both modes)
     - -4.00
     - -1.34 to -4.07
     - -2.08 to -4.01
   * - Input hold (both modes)
     - -4.00
     - -0.99 to -3.40
     - -2.83 to -5.20
   * - Output setup (both modes)
     - -4.00
     - -3.22 to -3.73
     - -3.31 to -5.51
   * - Output hold (both modes)
     - -4.00
     - -1.15 to -3.47
     - -2.19 to -3.43

Nothing has to be added at the top for these pins beyond the SDC files'
derates. The models are set 4 ps below flat timing at the constraints'
drivers. In run 14 the weaker drivers and doubled loads used up to 3.01 ps of
that, on the hold of ``scan_en`` in shift mode at SS. A still weaker driver
can use up the rest, so check such a pin in flat timing.

The models leave out the paths inside the block (the SRAM paths among them)
and the crossings between ``clk`` and ``pclk``. No port arc passes through an
SRAM, so no model figure rests on the typical-only SRAM views.
