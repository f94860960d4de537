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

The picture shows the placed block: SRAMs in grey along the north edge, unit
registers in colour, and the sample, DAC and observation pins on the south
edge.

## Targets and results

Figures come from commit 88be8a6 (run 04 from f0f546c): the bench, coverage and mutants from the
sign-off command's function checks (`make ci-function`), and the physical
figures from flow run 03 (`make cts`, placement parasitics, not extracted).
The full sign-off has not been run yet, so the block is not signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV | 888.9 ps, setup uncertainty 27 ps | WNS +5.7 ps after CTS | run 03, estimated parasitics |
| Hold at SS and FF | uncertainty 8 ps | WNS +10.9 ps after CTS | run 03, estimated parasitics |
| Samples per cycle | 2 | 2.0 | bench, `workload` |
| Forward latency | at most 13 cycles | 11 | bench |
| Capture end to swap | at most 25,000 cycles | 22,483 measured, 22,860 worst case | bench; specification, section Adaptation sequence and timing |
| Correlation accumulate | one cycle | one cycle, met after CTS | RTL; run 03 |
| SLVT share | at most 32% | 0.0% (0 of 45,082) | `scripts/slvt_share.tcl` on run 03 |
| Utilization | 54% | 54% after CTS | run 03 |
| Outline | about 2:1 | 195.53 x 98.82 um die | run 03 |
| Cells | about 51,000 | 45,082 after CTS (40,093 synthesized) | run 03 |
| Signal layers | M1 to M7, M8 and M9 power | routed on M2 to M7, 0 router violations | run 04 |
| Routed timing, extracted, SS and FF | setup and hold 0 | setup -8.8 ps (TNS -54 ps), hold +2.6 ps before the ECO | run 04 |
| Static IR drop | 2% per rail | not run | |
| South-edge pin order | as written in the interface document | matches | `scripts/check_floorplan.tcl` in CI |
| Line and branch coverage | 90% | 99.0% and 98.3% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off `mutants` |

## Status

Closed:

* The specification, interface, integration notes and design review table
  (doc/), the bit-exact reference model and its cases, and the full RTL at
  `MEMORY_DEPTH` 3.
* The self-checking testbench: eight runs, all passing bit-exact on the RTL
  under the sign-off command, with coverage and mutants at their bars.
* Constraints by mode and the flow through clock tree synthesis, with the
  placed design at -29.1 ps and the clock tree at +5.7 ps before routing.
* CI (`make ci`) on every landing.

Open:

* The routed ECO stage stops with DRT-0206 (run 04), so 37 setup endpoints
  remain short by at most 8.8 ps on the routed database. GDS, the hand-off
  views and a full `signoff run` have not been run; the block is not signed
  off. RTL freeze is not declared. On the clock-tree database the sign-off
  command's size, equivalence, gate simulation, structure and crossings checks
  passed (`--only`, not a sign-off).
* The mutant score sits exactly at its bar (26 of 30). The six survivors that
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
* The flow's own constraints give `scan_en` an 11-cycle multicycle path; the
  sign-off modes hold it by case analysis, and no testbench assertion covers
  the shift protocol yet.
* No test reads an ACTIVE register in the cycle of a swap.
* The solver's modules each carry their own copy of the prefix-adder
  function, written so when synthesis mapped module by module; with flat
  mapping one shared module would do.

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
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `cts`, `route`, `finish` | One flow stage each, from the previous checkpoint in build/wight_dpd |
| `make picture` | The placement picture |
| `make check-floorplan` | Utilization, keep-outs, pin sides and order, macro orientation, chains and layers on the placed database |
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
