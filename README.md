# Wight-DPD

Wight-DPD is the memory-polynomial predistorter of one laser lane of a
four-lane analog radio-over-fiber transmitter. It takes two 10-bit samples per
core cycle, passes them through three basis functions (x, x|x|, x^3) over three
taps with double-buffered coefficients, and drives the DAC serializer with two
samples per cycle. On command it captures a frame of inputs and feedback-ADC
observations, correlates them, solves for a coefficient step by Givens
rotations on 20-bit CORDIC cells, and swaps the new set in at a frame boundary.
The block is hardened flat on ASAP7 at 1.125 GHz with six SRAM macros and an
APB register port on its own clock.

![Placed Wight-DPD](doc/images/placement.png)

The picture shows the final block of run 07, drawn by flow/picture.py from
its final database: the SRAMs in dark grey along the north edge, logic and
fill in light grey, unit registers in colour, and the sample, DAC and
observation pins on the south edge.

## Targets and results

Figures come from flow run 07 and its full sign-off (runs/07_eco_setup_margin.rst):
`make signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record` in a
fresh clone of commit 7b26499 with an empty build folder, recorded in
runs/signoff.csv. The verdict was **SIGNOFF PASS**: 27 checks passed and
none failed. The `lock` check had no locked limits beside the clone, so it
was run again in the working tree, where it passed. The pending list is
empty. A second sign-off of the same database with the release bars
(`signoff run signoff/wight_dpd.toml --release`) also ended in SIGNOFF PASS,
with its `record` check matching runs/signoff.csv (18 of 18 figures).
`make signoff` now runs both modes in turn; run in the working tree on the
run 07 database, each ended in SIGNOFF PASS with 29 checks passed, `lock`
and `record` included (runs/07_eco_setup_margin.rst, section Both modes).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, extracted | 888.9 ps, setup uncertainty 27 ps | setup WNS +14.9 ps (func mode; shift mode +7.59 ns) | sign-off `slack`, run 07 |
| Hold at SS, TT and FF | uncertainty 8 ps | WNS +6.3 ps (FF) | sign-off `slack`, run 07 |
| Clock tree | clock-pin slew 60 ps at TT, port registers within 5% of the period | 27.0 ps; port skew 28.3 ps; skew 88.7 ps, insertion 425 ps at SS | sign-off `clocks`; `scripts/clock_report.tcl`, run 07 |
| Samples per cycle | 2 | 2.0 | sign-off `bench`, `workload` |
| Forward latency | at most 13 cycles | 11 | sign-off `bench` |
| Capture end to swap | at most 25,000 cycles | 22,483 measured, 22,860 worst case | bench; specification, section Adaptation sequence and timing |
| SLVT share | at most 32% | 0.0% (0 of 44,921) | `scripts/slvt_share.tcl`, run 07 |
| Utilization | 54% | 54.2% | sign-off `placement`, run 07 |
| Outline | about 2:1 | 195.97 x 99.09 um die, 1.98:1 | run 07 |
| Cells | about 51,000 | 44,921 placed (40,087 synthesized) | sign-off `placement`, `size`, run 07 |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7, 0 router violations, 0 DRC | sign-off `routing`, `drc`, run 07 |
| Static IR drop | 2% per rail | 1.29% VSS, 1.02% VDD | sign-off `ir`, run 07 |
| Slew, capacitance, fanout | Liberty and SDC limits | worst slew 312 ps of 320 at SS, no pin over | sign-off `electrical`, run 07 |
| South-edge pin order | as written in the interface document | matches | `scripts/check_floorplan.tcl`, run 07 |
| Line and branch coverage | 90% | 99.0% and 98.3% | sign-off `coverage`, in CI |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off `mutants` |
| Power (workload, TT) | none | 56.7 mW, 34.9 mW of it in the SRAMs | sign-off `power`, run 07 |

The own checks of `make signoff` on run 07 passed: scan shift through all
nine chains with the scan enable protocol asserted, four-state reset
simulation, SLVT share, the floorplan check (outline, utilization, keep-outs,
pin sides and south order, macros, chains, routing layers), the clock report
(insertion delay, skew, port registers and clock-pin slew at SS, TT and FF)
and shift timing.

## RTL freeze

The RTL is frozen at commit ca70f15 with `MEMORY_DEPTH` 3: 40,087 cells
synthesized, 44,820 placed after scan, the clock tree and repair (run 05),
on a 195.97 x 99.09 um die whose standard cells and macros fill 54.2% of the
core. The south-edge pin order is that of the interface document, section
Pin placement. From here an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Status

Closed:

* The specification, interface, integration notes and design review table
  (doc/), the bit-exact reference model and its cases, and the full RTL at
  `MEMORY_DEPTH` 3, now frozen.
* The self-checking testbench: eight runs, all passing bit-exact on the RTL
  and the final netlist under the sign-off command, with coverage and
  mutants at their bars (coverage in CI).
* The flow from synthesis to GDS (run 07): scan with nine chains stitched by
  placement, tie cells split beside their loads, clock trees with each SRAM
  on a buffer of its own, repair at global route, a routed ECO that repairs
  setup to a 25 ps margin and reroutes along the guides, fill, GDS and the
  hand-off views (`make views`, Liberty written without the port drivers),
  on a grid with M7 to M9 straps at 10.8 um.
* Sign-off: `make signoff` from a clean clone ends in SIGNOFF PASS (run 07),
  with every own check passing and setup at SS closed by 14.9 ps.
* The flow's own constraints give `scan_en` an 11-cycle multicycle path
  (specification, section Clock gating and scan). The scan shift simulation
  asserts the protocol behind it at every clock edge, and fails when the
  first shift edge comes 2 ns after `scan_en` rises.
* The floorplan check's routing-layer walk fails on a signal wire drawn on M8
  (`make check-demo`).
* The `apb` test reads ACTIVE back to back across 224 swaps, with the burst
  swept over every pclk edge and clk phase of one read, and fails on a torn
  or out-of-order value. `tests/checks/active_swap_bad.sh` shows it failing
  on a wrong expectation and on a register file that reads the upper bits one
  cycle late.

Open:

* The routed ECO repairs setup by sizing, flavor swaps and pin swaps only.
  Buffer removal stopped it at RSZ-0074 on a solver net whose guides are
  connected (runs/07_eco_setup_margin.rst), and the cause in the tool was not
  found.
* The worst slew at SS is 312 ps against 320 ps (run 07, 297 ps in run 06), at
  a buffer from placement repair that drives 45 loads (45 fF).
* The ACTIVE swap check in the `apb` test is tuned to the present bridge
  latency: the frame boundary fell in 39 successive core cycles of a read
  against the 38 it requires, so a latency change can fail it and call for
  new sweep counts. Its 224 swaps come after the recorded input stream, so
  `dac_out` is not compared during them, and it lengthens the `apb` run from
  27 to 237 us of simulated time.
* The mutant score sits close to its bar (26 of 30). The six survivors that
  remain were analysed and no legal input shows them: a constant in the
  solver's pivot gain addressing, the bridge's address hold during an APB
  reset, an SRAM wrapper's read-valid flag (the SRAM holds its output), a clock
  gate in the update, a CORDIC cell's reset value that is always reloaded, and
  the capture unit's clock-gate enable, which only saves power.
* The singular test passes 3 of 100 random single tones on the model, because
  the 20-bit arithmetic leaves pivot noise close to the smallest genuine
  pivots (specification, section Singular test).
* The solver synthesizes to 6,891 cells against its estimate of 4,000.
* An APB write whose acknowledge meets a core reset can take effect and still
  end with `apb_pslverr` (interface document, section Resets).
* The solver's modules each carry their own copy of the prefix-adder
  function, written so when synthesis mapped module by module; with flat
  mapping one shared module would do.
* The fakeram timing views are typical only; sign-off applies its derate to
  them and notes the paths as estimates.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks on the RTL, the flow through global placement with the
flow and floorplan checks, the early sign-off of the placed database
(`signoff run --early`) and the four-state reset simulation. It takes about
20 minutes on 15 cores.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `route`, `eco`, `finish` | One flow stage each, from the previous checkpoint in build/wight_dpd |
| `make views` | The hand-off views (GDS, LEF, Liberty at SS and FF, netlist and SPEF) in build/views; the SDC is committed under constraints/ |
| `make picture` | The placement picture |
| `make check-floorplan` | Utilization, keep-outs, pin sides and order, macro orientation, chains and layers on the placed database |
| `make signoff` | The full sign-off run with the working bars, again with the release bars (build/signoff/wight_dpd-release), and the own checks, on the final database (SIGNOFF_ARGS=--record records the first run's figures) |
| `make check-demo` | Every own check run once on a bad input, which it must reject |
| `scripts/run_bench.sh [TEST]` | The testbench under Verilator, outside the sign-off command |
| `python3 model/gen_cases.py` | Regenerates tests/cases from the reference model |

A stage reruns when the content of its inputs changes, not their dates.
`NUM_THREADS` (default 4) sets the tools' thread count, so runs repeat exactly.

## Tools

The project needs the installed tools of the ASAP7 design machine: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, GNU make, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/wight_dpd.toml` is signed off. The ASAP7 kit and its fakeram macros
are read from `$FLOW_HOME/platforms/asap7` at run time.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | The RTL, one module per file; rtl/files.f lists them |
| tb/ | The self-checking testbench and the SRAM behavioral models |
| model/ | The Python reference model and the case generator |
| tests/ | Generated cases, unit testbenches of each unit, own check benches |
| constraints/ | SDC by mode: func, shift and the flow's own |
| flow/ | One Yosys or OpenROAD script per stage, and the settings |
| scripts/ | Own checks and flow helpers |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, interface, integration notes and design review |
| runs/ | The run table and a record of each run that decided something |
