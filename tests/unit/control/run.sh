#!/bin/sh
# Control unit tests

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/control/unit"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_model="$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
failed=0

mkdir -p "$build"

# Check tools and kit model
for tool in iverilog vvp timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "FAIL missing tool $tool"
        exit 1
    fi
done
if [ ! -f "$cell_model" ]; then
    echo "FAIL missing kit cell model $cell_model"
    exit 1
fi

# Compile and run one bench
run_bench() {
    name=$1
    shift
    echo "INFO compiling $name"
    if ! iverilog -g2012 -o "$build/$name.vvp" "$root/tests/unit/control/$name.v" "$@" >"$build/$name.compile.log" 2>&1; then
        cat "$build/$name.compile.log"
        echo "FAIL $name did not compile"
        failed=1
        return
    fi
    # Older Icarus releases leave the kit model's delayed timing signals
    # undriven, which turns every gated clock into X.
    if grep -q "will not be driven" "$build/$name.compile.log"; then
        echo "FAIL $name: this Icarus does not drive the kit cell model's delayed signals"
        failed=1
        return
    fi
    echo "INFO running $name"
    timeout 300 vvp -n "$build/$name.vvp" >"$build/$name.log" 2>&1
    status=$?
    cat "$build/$name.log"
    if [ $status -ne 0 ]; then
        echo "FAIL $name exited with status $status"
        failed=1
    elif grep -q "^FAIL" "$build/$name.log" || ! grep -q "^PASS $name\$" "$build/$name.log"; then
        failed=1
    fi
}

# Choose the RTL copy
rtl=${RTL_DIR:-$root/rtl}
echo "INFO RTL from $rtl"

run_bench tb_sram \
    "$rtl/dpd_sram_256x64.v" \
    "$root/tb/models/fakeram_256x64.v"

run_bench tb_crossing \
    "$rtl/dpd_apb_bridge.v" \
    "$rtl/dpd_regs.v" \
    "$rtl/dpd_sync.v" \
    "$rtl/dpd_reset_sync.v" \
    "$rtl/dpd_clock_gate.v" \
    "$rtl/dpd_sram_128x64.v" \
    "$root/tb/models/fakeram7_128x64.v" \
    "$cell_model"

run_bench tb_sequencer \
    "$rtl/dpd_sequencer.v"

if [ $failed -ne 0 ]; then
    echo "FAIL control unit tests"
    exit 1
fi
echo "PASS control unit tests"
