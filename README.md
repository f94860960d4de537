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

FIGURES_TABLE

## Status

STATUS_TEXT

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
