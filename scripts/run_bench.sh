#!/usr/bin/env bash
# Build and run the top-level testbench

set -euo pipefail

cd "$(dirname "$0")/.."
flow_home=${FLOW_HOME:-/opt/orfs/flow}
bench=${BENCH_BUILD:-build/bench}
build=$bench/verilator
start_args=""
period_ns=0.8889
all_tests="workload forward align adapt batch errors apb resets reset_sweep restart"

# Use the RTL unless BENCH_RTL names other design files, and pass BENCH_PLUSARGS to every run
# BENCH_BUILD moves the build and the logs out of build/bench
rtl=${BENCH_RTL:-$(ls rtl/*.v rtl/*.sv 2>/dev/null || true)}
if [ -z "$rtl" ]; then
    echo "run_bench: no design files in rtl/" >&2
    exit 1
fi

# Start the design from random or all-ones state when BENCH_START is random:SEED or ones
x_initial=""
case ${BENCH_START:-} in
    random:*)
        build=$bench/verilator_x
        x_initial="--x-assign unique --x-initial unique"
        start_args="+verilator+rand+reset+2 +verilator+seed+${BENCH_START#random:}"
        ;;
    ones)
        build=$bench/verilator_x
        x_initial="--x-assign unique --x-initial unique"
        start_args="+verilator+rand+reset+1"
        ;;
esac

# Build once for every test
mkdir -p "$build"
echo "run_bench: building with Verilator into $build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $x_initial \
    --top-module wight_dpd_tb -Mdir "$build" -o wight_dpd_tb \
    tb/wight_dpd_tb.sv $rtl tb/models/*.v \
    "$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Run each test and keep its log
tests=${*:-$all_tests}
failed=0
for test in $tests; do
    log=$bench/$test.log
    start=$(date +%s.%N)
    "$build/wight_dpd_tb" $start_args "+test=$test" ${BENCH_PLUSARGS:-} "+period_ns=$period_ns" > "$log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -1)
    grep -E '^(FIGURE|BENCH FAIL)' "$log" | sed "s/^/  $test: /" || true
    printf '%-10s %-12s %6.2f s\n' "$test" "${last:0:60}" "$seconds"
    [ "$last" = "BENCH PASS" ] || failed=$((failed + 1))
done
echo "run_bench: $failed failed"
[ "$failed" -eq 0 ]
