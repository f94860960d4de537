#!/usr/bin/env bash
# Shift timing on unclocked scan flops

set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/wight_dpd/4_place.odb}
work=build/checks/shift_timing_bad
mkdir -p "$work"
status=0

# Expect shift_timing.tcl to report unclocked scan flops
expect_unclocked() {
    label=$1
    shift
    echo "shift_timing_bad: $label"
    if env SHIFT_TIMING_DIR=$work/$label "$@" > "$work/$label.log" 2>&1; then
        echo "shift_timing_bad: ERROR shift_timing.tcl passed on $label"
        status=1
    elif grep -qE "scan inputs timed, [1-9][0-9]* of them without a clock" "$work/$label.log"; then
        grep -E "without a clock|unclocked" "$work/$label.log" | head -3 | sed 's/^/    /'
        echo "shift_timing_bad: caught $label"
    else
        echo "shift_timing_bad: ERROR shift_timing.tcl failed on $label for another reason (see $work/$label.log)"
        status=1
    fi
}

# Hold the test enable of every clock gate at 1
# This is what case analysis on scan_en does, and OpenSTA then passes no edge
# through the gates, so the flops behind them lose their clock.
cat > "$work/held_gates.sdc" <<'SDC'
source constraints/shift.sdc
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
SDC
expect_unclocked held_gates SHIFT_SDC=$work/held_gates.sdc scripts/shift_timing.tcl "$database"

# Cut the clock pin of one scan flop
cat > "$work/floating_clock.tcl" <<TCL
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[\$inst getMaster] getName]]} {
        [\$inst findITerm CLK] disconnect
        puts "floating_clock: [\$inst getName] has no clock"
        break
    }
}
write_db $work/floating_clock.odb
TCL
timeout 600 openroad -exit -no_init "$work/floating_clock.tcl" > "$work/floating_clock_build.log" 2>&1 \
    || { echo "shift_timing_bad: ERROR cannot build the database (see $work/floating_clock_build.log)"; exit 1; }
expect_unclocked floating_clock scripts/shift_timing.tcl "$work/floating_clock.odb"

if [ $status -ne 0 ]; then
    echo "shift_timing_bad: FAIL, unclocked scan flops went unseen"
    exit 1
fi
echo "shift_timing_bad: PASS, every unclocked scan flop was caught"
