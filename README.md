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

![Wight-DPD layout](doc/images/placement.png)

The picture shows release 1.1.2's final layout, drawn by flow/picture.py
(`make picture-final`): each unit in its own colour as the legend names it,
the spare-cell groups in cyan, the six SRAMs in grey along the north edge,
fill dark, and the pins in red on the south and west edges.

## Release 1.1.2, the release to hand off

Release 1.1.2 is commit a8878af, signed off in run 15
(runs/15_release_1_1_2_release.rst). It is release 1.1.1's function with
one fault mended, in a layout of its own. In every earlier release, a START that the core took
while an aborted capture still ran (also one still waiting for its frame
boundary) hung in PHASE 1 until a core reset. The capture unit now also
takes a start in the tail cycle after its done, and the sequencer waits
for the aborted capture only while its done is low, so such a START waits
for the capture to end and then runs to DONE (interface document, section
Commands). ID still reads version 1, so software that must also run on the
earlier releases keeps the wait that the interface document gives after an
ABORT (section Registers).

The flow lays the release out afresh from rtl/, which now holds release
1.1.1's RTL with the mend, and places its own spare cells between placement
and the clock tree: 458 spares and 60 tie cells in 30 groups
(specification, section Spare cells). Its sign-off configuration is
signoff/wight_dpd_1_1_2.toml, with the same locked limits.

Run 14 (runs/14_release_1_1_2.rst) built and signed off the layout in
development. Run 15 repeated it from a fresh clone of a8878af with an empty
build folder and an empty `HOME`, in 111 minutes at 8 threads (`make -k -j2
signoff NUM_THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`, then `make
picture-final`). Both bars gave **SIGNOFF PASS** (28 and 29 checks, the
`record` check matching all 18 figures in runs/signoff.csv), every own check
passed, and every database file and view came out equal to run 14's. The
pending list is empty. Later commits change documents, a comment in the
floorplan check and a comment in the bench.

| Figure (sign-off) | Release 1.1.1 (run 13) | Release 1.1.2 (runs 14 and 15) |
|---|---|---|
| Setup WNS func SS / TT / FF | +27.4 / +283.8 / +335.3 ps | +19.0 / +273.4 / +326.5 ps |
| Hold WNS FF / TT / SS | +10.8 / +14.5 / +18.9 ps | +9.1 / +13.9 / +17.2 ps |
| Cell area, spares included (cells synthesized) | 6,534 um2 (39,986) | 6,611 um2 (40,002) |
| Wire length | 244,125 um | 255,183 um |
| Worst clock-pin slew (TT) | 36.2 ps | 23.5 ps |
| Power (workload, TT) | 56.58 mW | 56.82 mW |
| Static IR drop VSS | 1.29% | 1.29% |

The new bench run `restart` sweeps a START across the end of an aborted
capture, one `clk` cycle at a time, after an ABORT during the capture and
after one before the frame boundary, and runs each adaptation to DONE with
its sums compared with the reference model's, which now keeps the aborted
capture running too. tests/restart/seen_failing.sh shows it hanging on the
old RTL and on each half of the mend alone. The control unit bench's
capture stand-in now keeps busy through the tail cycle as the real unit
does, and sweeps the same START.

## Earlier releases

The earlier releases were built at commits that this one leaves in place.
Their ECO patches, stage scripts, make targets (eco/patch.mk,
eco/metal/metal.mk) and sign-off configurations stay in eco/, outside the
build and CI, and run at commit 1d69d2f, whose `make signoff` builds
releases 1.0.1, 1.1.1 and 1.2 (Wight-DPD ECO builds).

| Release | Commit | Run | Sign-off | What it is |
|---|---|---|---|---|
| 1.0 | 9a521f6 | 09 | PASS | The first layout |
| 1.0.1 | 09bdde5 | 10, 12, 13 | PASS | Release 1.0's layout with timing models rebuilt from flat timing and a blocked abstract |
| 1.1 | 0c03adc | 12 | PASS | An APB access ends with `apb_pslverr` exactly when it was refused, whatever reset meets it; a functional ECO with 30 groups of spare cells on release 1.0.1's routed database |
| 1.1.1 | cd6c3ca | 13 | PASS | Release 1.1's ECO made repeatable byte for byte |
| 1.2 | cd6c3ca | 13 | FAIL on its slack goals only | ID version 3 and CONFIG bit NARROWBAND, as a metal-only change on release 1.1.1's spares; commit dd0338a buffers its long taps and has not been routed |

Release 1.2's NARROWBAND switch is not in release 1.1.2. Every release
before 1.1.2 has the START hang above.

![Release 1.1 ECO layout](doc/images/eco_1_1.png)

Release 1.1's ECO layout (run 12): the spare cells in cyan and the new and
resized cells in white, on release 1.0.1's layout.

![Release 1.2 metal ECO layout](doc/images/metal_1_2.png)

Release 1.2's metal ECO layout (run 13): the 14 used spares in magenta and
the wires of the 39 changed nets in white.

## Targets and results

Figures are release 1.1.2's database, from runs 14 and 15, which built the
same files and recorded the same figures in runs/signoff.csv.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock at SS, 5% OCV, extracted | 888.9 ps, setup uncertainty 27 ps | setup WNS +19.0 ps (func; shift +7.43 ns) | sign-off `slack` |
| Hold at SS, TT and FF | uncertainty 8 ps | WNS +9.1 ps (FF) | sign-off `slack` |
| Clock tree | clock-pin slew 60 ps at TT, port registers within 5% of the period | 23.5 ps; port skew 28.7 ps; skew 73.7 ps, insertion 349 ps at SS | sign-off `clocks`, scripts/clock_breakdown.tcl |
| Samples per cycle | 2 | 2.0 | sign-off `bench`, `workload` |
| Forward latency | at most 13 cycles | 11 | sign-off `bench` |
| Capture end to swap | at most 25,000 cycles | 22,483 measured, 22,860 worst case | sign-off `bench`; specification, section Adaptation sequence and timing |
| SLVT share | at most 32% | 0.0% | scripts/slvt_share.tcl |
| Utilization | 54% | 54.3% | sign-off `placement` |
| Outline | 195.966 x 99.09 um, frozen | 19,418.3 um2 (goal 19,400 to 19,420) | sign-off `goals`, floorplan check |
| Cells | about 51,000 | 45,418 placed (40,002 synthesized), 518 of them spare and tie cells | sign-off `placement`, `size` |
| Signal layers | M1 to M7, M8 and M9 power | M2 to M7, 0 router violations, 0 DRC | sign-off `routing`, `drc` |
| Static IR drop | 2% per rail | 1.29% VSS, 1.02% VDD | sign-off `ir` |
| Slew and capacitance | Liberty limits | worst slew 285.4 ps of 320 at SS | sign-off `electrical` |
| South-edge pin order | as written in the interface document | matches | scripts/check_floorplan.tcl |
| Line and branch coverage | 90% | 99.4% and 99.1% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off `mutants` |
| Power (workload, TT) | none | 56.8 mW, 34.9 mW of it in the SRAMs and 4.9 mW in the clock tree | sign-off `power` |

## Status

Closed:

* The specification, interface, integration notes and design review table
  (doc/), the bit-exact reference model and its cases, and the RTL at
  `MEMORY_DEPTH` 3. The RTL was frozen at commit ca70f15. Its changes since
  give their reasons in their commits: the tone threshold (d222232), release
  1.1's completion rule (folded in at cebea75) and the START hand-off after
  an ABORT (1189ad6). The outline is fixed in the flow settings, and the
  floorplan check fails on any other.
* The self-checking testbench, ten runs, passing on the RTL and the final
  netlist, with coverage and mutants above their bars.
* The flow from synthesis to GDS, spare cells included, and the hand-off
  views, which `make views` builds and reads back, with one SDC and two
  timing models per mode.
* Timing models that are never optimistic against flat timing at any port
  pin and exactly 4 ps pessimistic at the constraints' drivers, checked at
  every pin in both modes at SS and FF, also with weaker drivers and doubled
  loads.
* An abstract that blocks every metal layer except the pins' access.
* Single tones: a second singular threshold on pivot p_2 flags every one of
  10,000 tones and none of the genuine captures (specification, section
  Singular test).
* Repair fanout is bounded at 25 loads with a 20% slew margin (specification,
  section Electrical limits), and the routed ECO repairs slew to 90% of the
  limit.
* Clock gates of more than 450 flops are split into regional copies before
  the clock tree. In run 14 the register tree has a mean insertion delay of
  349 ps and a skew of 73.7 ps at SS.
* The routed ECO reroutes only the nets that the repair changed and checks
  that every other wire is left as it was.
* Release 1.1's completion rule: an APB access ends with `apb_pslverr`
  exactly when it was refused, whatever reset meets it, with the
  `reset_sweep` test (design review R3-1 to R3-8).
* A START after an ABORT waits for the aborted capture and runs to DONE,
  with the `restart` test, its seen-failing script, the model's rule and
  the control unit bench's sweep (design review R4-8 and R4-9).
* Release 1.1.2 signed off in the working and release bars (runs 14 and
  15), with every own check.

Open:

* The routed ECO still repairs setup by sizing only. RSZ-0074 could not be
  reproduced on run 07's database, and with every move allowed the repair
  ended 2 endpoints short of its margin (runs/09_release_1_0.rst, section
  Routed ECO).
* Release 1.2 (NARROWBAND) is not signed off, and release 1.1.2 does not
  carry it. In run 13 its setup slack at SS was 4.8 ps and its hold slack at
  FF 4.7 ps short of its goals. Commit dd0338a buffers the causes on release
  1.1.1's database; it has not been routed.
* The models' 4 ps cover the weaker drivers with doubled loads, which used
  up to 3.0 ps of it on `scan_en`'s hold in shift mode at SS, whose port net
  carries a long wire. A still weaker driver at the top has to be checked in
  flat timing.
* No top-level route has been run against the blocked abstract.
* The ACTIVE swap check in the `apb` test is tuned to the present bridge
  latency: the frame boundary fell in 39 successive core cycles of a read
  against the 38 it requires, so a latency change can fail it. Its 224 swaps
  come after the recorded input stream, so `dac_out` is not compared during
  them, and they lengthen the `apb` run from 27 to 237 us of simulated time.
* The `restart` test steers the START's arrival by the bridge's request
  edge, which the interface document does not give. The test found the
  edge by its own sweep, so a change of the bridge's latency can move its
  steps off the end of the aborted capture.
* Five mutants survive, analysed as unobservable at the ports: a constant in
  the solver's pivot gain addressing, an SRAM wrapper's read-valid flag, a
  clock gate in the update, a CORDIC cell's reset value that is always
  reloaded, and the capture unit's clock-gate enable.
* The tone threshold also flags narrowband captures of 0.02 of the sample
  rate and some of up to 0.1 near DC or half the sample rate, and weak
  broadband input below an rms of about 0.22 trips the first threshold
  (specification, section Singular test).
* The solver synthesizes to about 6,900 cells against its estimate of 4,000.
* The solver's modules each carry their own copy of the prefix-adder
  function, and tests/metal/mutants.sh repeats most of tests/eco/mutants.sh.
* The fakeram timing views are typical only; sign-off applies its derate to
  them and notes the paths as estimates.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks on the RTL, the flow through global placement with the
flow and floorplan checks, the early sign-off of the placed database
(`signoff run --early`) and the four-state reset simulation, and ends with
each step's result and time. It took 13 minutes on 15 cores at commit 8edd895.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `spares`, `cts`, `route`, `eco`, `finish` | One flow stage each, from the previous checkpoint in build/wight_dpd |
| `make views` | The hand-off views in build/views (GDS, LEF, Liberty of both modes at SS and FF, netlist, SPEF, one SDC per mode), read back by scripts/check_views.tcl and compared with flat timing by scripts/model_compare.py |
| `make picture`, `picture-final` | The pictures of the placed and the final layout |
| `make check-floorplan` | Utilization, keep-outs, pin sides and order, macro orientation, chains, spare flip-flops and layers on the placed database with its spares |
| `make -k -j2 signoff` | Sign-off of the final database in the working bars and then the release bars (build/signoff/wight_dpd_1_1_2-release), with the own checks and the restart seen-failing run beside it (SIGNOFF_ARGS=--record records the working run's figures) |
| `make check-demo` | Every own check run once on a bad input, which it must reject |
| `scripts/run_bench.sh [TEST]` | The testbench under Verilator, outside the sign-off command |
| `tests/restart/seen_failing.sh` | The `restart` test on the old RTL and on each half of the mend, where it must hang, and on the RTL, where it must pass |
| `python3 model/gen_cases.py [--release 1.2]` | Regenerates tests/cases (or release 1.2's tests/cases/release_1_2) from the reference model |

A stage reruns when the content of its inputs changes, not their dates.
`NUM_THREADS` (default 4) sets the tools' thread count, so runs repeat exactly.

## Tools

The project needs the installed tools of the ASAP7 design machine: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, GNU make, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/wight_dpd_1_1_2.toml` is signed off. The ASAP7 kit and its fakeram
macros are read from `$FLOW_HOME/platforms/asap7` at run time.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | The RTL, one module per file; rtl/files.f lists them |
| tb/ | The self-checking testbench and the SRAM behavioral models |
| model/ | The Python reference model, the case generator and the singular-test surveys |
| tests/ | Generated cases (release 1.2's in tests/cases/release_1_2), unit testbenches of each unit, own check benches, the restart seen-failing script, and the ECOs' mutant scripts |
| constraints/ | SDC by mode: func, shift and the flow's own |
| flow/ | One Yosys or OpenROAD script per stage, and the settings |
| scripts/ | Own checks and flow helpers |
| signoff/ | Release 1.1.2's sign-off configuration and the locked limits |
| eco/ | The earlier releases' ECO patches, stage scripts, make targets and sign-off configurations, which run at commit 1d69d2f |
| doc/ | Specification, interface, integration notes, ECO builds and design review |
| runs/ | The run table and a record of each run that decided something |
