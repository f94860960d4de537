#!/usr/bin/env bash
# SLVT share on an SLVT-heavy database

set -uo pipefail
cd "$(dirname "$0")/../.."

database=${1:-build/wight_dpd/4_place.odb}
work=build/checks/slvt_share_bad
mkdir -p "$work"

# Swap 40% of the standard cells to SLVT
cat > "$work/swap.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
set wanted [expr {int(0.4 * [llength [\$block getInsts]])}]
set swapped 0
foreach inst [\$block getInsts] {
    if {![regexp {^(.*_ASAP7_75t_)[LR]\$} [[\$inst getMaster] getName] -> stem]} continue
    if {[string match TAPCELL* \$stem]} continue
    \$inst swapMaster [[ord::get_db] findMaster \${stem}SL]
    if {[incr swapped] >= \$wanted} break
}
puts "swap: \$swapped cells now SLVT"
write_db $work/slvt_heavy.odb
TCL
timeout 600 openroad -exit -no_init "$work/swap.tcl" > "$work/swap.log" 2>&1 \
    || { echo "slvt_share_bad: ERROR cannot build the SLVT-heavy database (see $work/swap.log)"; exit 1; }
grep '^swap:' "$work/swap.log"

# Expect the share check to fail on it
if scripts/slvt_share.tcl "$work/slvt_heavy.odb" > "$work/slvt_share.log" 2>&1; then
    echo "slvt_share_bad: FAIL, slvt_share.tcl passed at 40% SLVT"
    exit 1
fi
if ! grep -q "SLVT against a limit" "$work/slvt_share.log"; then
    echo "slvt_share_bad: FAIL, slvt_share.tcl failed for another reason (see $work/slvt_share.log)"
    exit 1
fi
grep '^slvt_share:' "$work/slvt_share.log" | tail -2 | sed 's/^/    /'
echo "slvt_share_bad: PASS, the SLVT excess was caught"
