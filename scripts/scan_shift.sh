#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/wight_dpd/7_final.odb}
chains=${2:-build/wight_dpd/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-build/checks/scan_shift}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "scan_shift: $*"
    echo "scan_shift: FAIL"
    exit 1
}

mkdir -p "$work" || fail "cannot create $work"
[ -f "$netlist" ] || fail "no netlist or database at $netlist"
[ -f "$chains" ] || fail "no chain list at $chains"
for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# Write the netlist of a database
if [[ $netlist == *.odb ]]; then
    echo "scan_shift: writing the netlist of $netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/from_db.v" > "$work/write_netlist.tcl"
    timeout 600 openroad -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
        || fail "openroad could not write the netlist (see $work/write_netlist.log)"
    netlist=$work/from_db.v
fi

# Map every flavor onto the kit's RVT models
# The kit ships Verilog for RVT only, and L and SL cells have the same function.
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$work/netlist.v" || fail "cannot rewrite $netlist"
echo "scan_shift: $(grep -cE '^ +SDF' "$work/netlist.v") scan flops in $netlist"

# Give the flops a clock-to-output delay
# The kit models switch in zero time, so a flop behind a clock gate or a deeper
# tree branch would sample its neighbour's new value in the same time step.
# A 100 ps delay on the flop outputs keeps every capture on the old value.
sed -E '/^\s*buf \(QN?, int_fwire_IQN?\);/s/buf \(/buf #0.1 (/' \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$work/seq_delayed.v"
delayed=$(grep -c 'buf #0.1' "$work/seq_delayed.v")
[ "$delayed" -gt 0 ] || fail "found no flop output to delay in the kit's sequential models"
echo "scan_shift: delayed the outputs of $delayed sequential cell models"

# Generate the chain probes
python3 tests/scan/chain_probes.py "$chains" "$work/chains.vh" || fail "cannot read the chain list $chains"

# Compile
echo "scan_shift: compiling with Icarus"
iverilog -g2012 -o "$work/scan_shift.vvp" -I "$work" -s scan_shift_tb \
    tests/scan/scan_shift_tb.v "$work/netlist.v" tb/models/*.v "$work/seq_delayed.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/empty.v" > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "compilation failed (see $work/compile.log)"

# Simulate
echo "scan_shift: simulating"
timeout ${SCAN_SHIFT_TIMEOUT:-900} vvp -n "$work/scan_shift.vvp" ${SCAN_SHIFT_PLUSARGS:-} 2>&1 | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "simulation stopped with status $status (see $work/simulation.log)"
grep -q '^scan_shift_tb: PASS$' "$work/simulation.log" || fail "chains do not shift as listed"
echo "scan_shift: PASS"
