#!/usr/bin/env bash
# Scan shift on broken chains

set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/wight_dpd/4_place.odb}
chains=${2:-build/wight_dpd/scan_chains.txt}
work=build/checks/scan_shift_bad
mkdir -p "$work"
status=0

# Expect scan_shift.sh to fail with a given reason on one input
expect_failure() {
    label=$1
    reason=$2
    shift 2
    echo "scan_shift_bad: $label"
    if SCAN_SHIFT_DIR=$work/$label scripts/scan_shift.sh "$@" > "$work/$label.log" 2>&1; then
        echo "scan_shift_bad: ERROR scan_shift.sh passed on $label"
        status=1
    elif grep -q "$reason" "$work/$label.log"; then
        grep -E "FAIL|behaves as|matches no length|after scan_en changed" "$work/$label.log" | head -4 | sed 's/^/    /'
        echo "scan_shift_bad: caught $label"
    else
        echo "scan_shift_bad: ERROR scan_shift.sh failed on $label for another reason (see $work/$label.log)"
        status=1
    fi
}

# Skip one flop of chain 3
# Position 100 takes its scan input from position 98, so the chain is one
# link short and the flop at 99 drops out.
feeder=$(awk '$1 == 3 { if (++count == 99) print $2 }' "$chains")
skipped=$(awk '$1 == 3 { if (++count == 100) print $2 }' "$chains")
receiver=$(awk '$1 == 3 { if (++count == 101) print $2 }' "$chains")
cat > "$work/skip_flop.tcl" <<TCL
read_db $database
source tests/checks/find_flop.tcl
set scan_input [[find_flop {$receiver}] findITerm SI]
\$scan_input disconnect
\$scan_input connect [[[find_flop {$feeder}] findITerm QN] getNet]
puts {skip_flop: $skipped is out of chain 3}
write_db $work/skip_flop.odb
TCL
timeout 600 openroad -exit -no_init "$work/skip_flop.tcl" > "$work/skip_flop_build.log" 2>&1 \
    || { echo "scan_shift_bad: ERROR cannot build the broken database (see $work/skip_flop_build.log)"; exit 1; }
expect_failure skip_flop "chain 3 FAIL" "$work/skip_flop.odb" "$chains"

# Swap two neighbours of chain 5 in the chain list
awk '$1 == 5 { count++; if (count == 200) { held = $0; next } if (count == 201) { print; print held; next } } { print }' \
    "$chains" > "$work/swapped_chains.txt"
expect_failure swapped_order "chain 5 FAIL" "$database" "$work/swapped_chains.txt"

# Clock one flop of the pclk chain from clk
moved=$(awk '$1 == 8 { if (++count == 40) print $2 }' "$chains")
donor=$(awk '$1 == 0 { print $2; exit }' "$chains")
cat > "$work/mixed_clock.tcl" <<TCL
read_db $database
source tests/checks/find_flop.tcl
set clock_pin [[find_flop {$moved}] findITerm CLK]
\$clock_pin disconnect
\$clock_pin connect [[[find_flop {$donor}] findITerm CLK] getNet]
puts {mixed_clock: $moved of chain 8 now on clk}
write_db $work/mixed_clock.odb
TCL
timeout 600 openroad -exit -no_init "$work/mixed_clock.tcl" > "$work/mixed_clock_build.log" 2>&1 \
    || { echo "scan_shift_bad: ERROR cannot build the mixed-clock database (see $work/mixed_clock_build.log)"; exit 1; }
expect_failure mixed_clock "chain 8 FAIL" "$work/mixed_clock.odb" "$chains"

# Clock the first shift 2 ns after scan_en rises
SCAN_SHIFT_PLUSARGS=+scan_en_lead_ns=2 expect_failure early_scan_en "scan_en FAIL" "$database" "$chains"

if [ $status -ne 0 ]; then
    echo "scan_shift_bad: FAIL, a broken chain or an early clock edge was not caught"
    exit 1
fi
echo "scan_shift_bad: PASS, every broken chain and the early clock edge were caught"
