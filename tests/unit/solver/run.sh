#!/bin/sh
# Solver unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/solver"
build="$root/build/solver/unit"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_model="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
failed=0

mkdir -p "$build"

# Check tools and kit model
for tool in iverilog vvp python3 timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL missing tool $tool"
        exit 1
    fi
done
if [ ! -f "$cell_model" ]; then
    echo "FAIL missing kit cell model $cell_model"
    exit 1
fi

# Write the vectors
echo "INFO writing vectors"
if ! python3 "$root/model/solver_vectors.py" "$build/model3" >"$build/model3.log" 2>&1; then
    cat "$build/model3.log"
    echo "FAIL model vector writer"
    exit 1
fi
for depth in 3 2; do
    if ! python3 "$here/make_vectors.py" "$build/spec$depth" "$depth" >"$build/spec$depth.log" 2>&1; then
        cat "$build/spec$depth.log"
        echo "FAIL vector writer for MEMORY_DEPTH $depth"
        exit 1
    fi
done

# Compile the bench at both depths
for depth in 3 2; do
    echo "INFO compiling tb_solver, MEMORY_DEPTH $depth"
    if ! iverilog -g2012 -Ptb_solver.MEMORY_DEPTH=$depth -o "$build/tb_solver_$depth.vvp" \
        "$here/tb_solver.v" \
        "$root/rtl/dpd_solver.v" \
        "$root/rtl/dpd_cordic_cell.v" \
        "$root/rtl/dpd_divider.v" \
        "$root/rtl/dpd_solver_normalize.v" \
        "$root/rtl/dpd_solver_update.v" \
        "$root/rtl/dpd_solver_pivot.v" \
        "$root/rtl/dpd_clock_gate.v" \
        "$root/rtl/dpd_sram_128x64.v" \
        "$root/rtl/dpd_sram_256x32.v" \
        "$root/tb/models/fakeram7_128x64.v" \
        "$root/tb/models/fakeram7_256x32.v" \
        "$cell_model" >"$build/compile_$depth.log" 2>&1; then
        cat "$build/compile_$depth.log"
        echo "FAIL tb_solver did not compile for MEMORY_DEPTH $depth"
        exit 1
    fi
done

# Run one case and keep its result
run_case() {
    depth=$1
    name=$2
    shift 2
    log="$build/$name.log"
    timeout 60 vvp -n "$build/tb_solver_$depth.vvp" "$@" >"$log" 2>&1
    status=$?
    if [ $status -ne 0 ]; then
        echo "FAIL $name exited with status $status"
        failed=1
    elif grep -q "^FAIL" "$log" || ! grep -q "^PASS" "$log"; then
        grep "^FAIL\|^INFO" "$log" | head -8
        echo "FAIL $name"
        failed=1
    else
        echo "PASS $name $(grep '^INFO T_' "$log")"
    fi
}

# Solve every case against the vectors
for name in $(cat "$build/model3/cases.txt"); do
    run_case 3 "model3_$name" +vectors="$build/model3/$name.hex"
done
for depth in 3 2; do
    for name in $(cat "$build/spec$depth/cases.txt"); do
        run_case $depth "spec${depth}_$name" +vectors="$build/spec$depth/$name.hex" +reload=1
    done
done

# Take the copy from the active set after reset, without a reload
run_case 3 "reset_copy" +vectors="$build/spec3/small_entries.hex"

# Abort in each phase, the update phase included
for phase in 0 1 2 3; do
    for delay in 0 37; do
        run_case 3 "abort_phase${phase}_$delay" +vectors="$build/spec3/basis_0.hex" +abort_phase=$phase +abort_delay=$delay
    done
done

# Reject a vector file with one wrong step
python3 - "$build/spec3/basis_0.hex" "$build/wrong_step.hex" <<'EOF'
import sys
lines = open(sys.argv[1]).read().split("\n")
# Line 1 is the title; then 1 shift, 90 sums, 9 copies, 1 flag and the steps
index = 1 + 1 + 90 + 9 + 1 + 4
width = len(lines[index])
lines[index] = format((int(lines[index], 16) + 1) % (16 ** width), "0%dx" % width)
open(sys.argv[2], "w").write("\n".join(lines))
EOF
timeout 60 vvp -n "$build/tb_solver_3.vvp" +vectors="$build/wrong_step.hex" >"$build/wrong_step.log" 2>&1
if grep -q "^FAIL steps differ" "$build/wrong_step.log"; then
    echo "PASS wrong_step rejected"
else
    echo "FAIL wrong_step was not rejected"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "FAIL solver unit tests"
    exit 1
fi
echo "PASS solver unit tests"
