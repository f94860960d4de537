#!/usr/bin/env bash
# Clock report without a tree and over a slew limit

set -uo pipefail
cd "$(dirname "$0")/../.."

placed=${1:-build/wight_dpd/4_place.odb}
treed=${2:-build/wight_dpd/5_cts.odb}
work=build/checks/clock_report_bad
mkdir -p "$work"
status=0

# Expect clock_report.tcl to fail with a given reason
expect_failure() {
    label=$1
    reason=$2
    shift 2
    echo "clock_report_bad: $label"
    if env CLOCK_REPORT_DIR=$work/$label "$@" > "$work/$label.log" 2>&1; then
        echo "clock_report_bad: ERROR clock_report.tcl passed on $label"
        status=1
    elif grep -q "$reason" "$work/$label.log"; then
        grep "$reason" "$work/$label.log" | head -2 | sed 's/^/    /'
        echo "clock_report_bad: caught $label"
    else
        echo "clock_report_bad: ERROR clock_report.tcl failed on $label for another reason (see $work/$label.log)"
        status=1
    fi
}

# Placed database, no tree yet
expect_failure no_tree "has no clock tree" scripts/clock_report.tcl "$placed"

# Clock-path slew limit below what the tree gives
cat > "$work/tight_slew.sdc" <<'SDC'
source constraints/func.sdc
set_max_transition -clock_path 20 [get_clocks clk]
SDC
expect_failure tight_slew "over its clock-path slew limit" CLOCK_SDC=$work/tight_slew.sdc scripts/clock_report.tcl "$treed"

if [ $status -ne 0 ]; then
    echo "clock_report_bad: FAIL, a fault was not caught"
    exit 1
fi
echo "clock_report_bad: PASS, every fault was caught"
