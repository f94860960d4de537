#!/usr/bin/env bash
# ACTIVE reads across a swap with a wrong expectation and with a torn read

set -uo pipefail
cd "$(dirname "$0")/../.."

flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=build/checks/active_swap_bad
mkdir -p "$work"
status=0
torn="ACTIVE\[[0-9]\] read at .* got [0-9a-f]\{8\}, old [0-9a-f]\{8\}, new [0-9a-f]\{8\}"

# Build the apb test from one testbench and register file, and expect it to fail with a torn read
expect_torn() {
    label=$1
    bench=$2
    regs=$3
    echo "active_swap_bad: $label"
    rtl=$(ls rtl/*.v | grep -v '^rtl/dpd_regs.v$')
    if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module wight_dpd_tb -Mdir "$work/$label" -o wight_dpd_tb \
        "$bench" $rtl "$regs" tb/models/*.v \
        "$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
        > "$work/$label.build.log" 2>&1; then
        echo "active_swap_bad: ERROR cannot build $label (see $work/$label.build.log)"
        status=1
        return
    fi
    "$work/$label/wight_dpd_tb" +test=apb +period_ns=0.8889 > "$work/$label.log" 2>&1
    last=$(grep -v '^- ' "$work/$label.log" | tail -1)
    if [ "$last" = "BENCH PASS" ]; then
        echo "active_swap_bad: ERROR the apb test passed on $label"
        status=1
    elif grep -q "^BENCH FAIL $torn" "$work/$label.log"; then
        grep "^BENCH FAIL" "$work/$label.log" | sed 's/^/    /'
        echo "active_swap_bad: caught $label"
    else
        echo "active_swap_bad: ERROR the apb test failed on $label for another reason (see $work/$label.log)"
        status=1
    fi
}

# Expect a new value one LSB off
sed 's|new_word = sext14(new_set\[14\*index +: 14\]);|new_word = sext14(new_set[14*index +: 14]) ^ 32'"'"'h1;|' \
    tb/wight_dpd_tb.sv > "$work/wrong_new.sv"
if cmp -s tb/wight_dpd_tb.sv "$work/wrong_new.sv"; then
    echo "active_swap_bad: ERROR found no new value to corrupt"
    exit 1
fi
expect_torn wrong_new "$work/wrong_new.sv" rtl/dpd_regs.v

# Read the upper seven bits of ACTIVE one cycle late, so a read in the first cycle of a frame is torn
sed 's|^\( *\)wire \[13:0\] active_word = active_coef\[14 \* word\[3:0\] +: 14\];|\1reg  [14*K-1:0] active_late;\
\1always @(posedge clk) active_late <= active_coef;\
\1wire [13:0] active_word = {active_late[14 * word[3:0] + 7 +: 7], active_coef[14 * word[3:0] +: 7]};|' \
    rtl/dpd_regs.v > "$work/dpd_regs.v"
if cmp -s rtl/dpd_regs.v "$work/dpd_regs.v"; then
    echo "active_swap_bad: ERROR found no ACTIVE read select to split"
    exit 1
fi
expect_torn late_high "tb/wight_dpd_tb.sv" "$work/dpd_regs.v"

if [ $status -ne 0 ]; then
    echo "active_swap_bad: FAIL, a bad ACTIVE read was not caught"
    exit 1
fi
echo "active_swap_bad: PASS, every bad ACTIVE read was caught"
