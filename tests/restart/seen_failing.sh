#!/usr/bin/env bash
# START after ABORT on faulty RTL
# Usage: tests/restart/seen_failing.sh

set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/restart
test=restart
hang='poll of 014 from cycle [0-9]+: still 00000101, .* in restart case [0-9]+ step [0-9]+ of [0-9]+'

fail() {
    echo "seen_failing: $*"
    echo "seen_failing: FAIL"
    exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -f tests/cases/$test/sweep.hex ] || fail "tests/cases/$test is missing, run python3 model/gen_cases.py"

# Put back the old capture or sequencer line in a copy of rtl/
revert() {
    local folder=$1 file=$2 pattern=$3 old=$4
    sed -i "s/$pattern/$old/" "$folder/rtl/$file"
    [ "$(diff "rtl/$file" "$folder/rtl/$file" | grep -c '^>')" -eq 1 ] || fail "$file: the mended line was not found"
}

# Lay out the three faulty copies and the mended RTL
start=$(date +%s)
variants=(old capture_mended sequencer_mended mended)
for variant in "${variants[@]}"; do
    rm -rf "${work:?}/$variant"
    mkdir -p "$work/$variant/rtl" || fail "cannot create $work/$variant"
    cp rtl/*.v "$work/$variant/rtl/"
done
capture_pattern='wire accept = start & (~busy_q | tail_q);'
capture_old='wire accept = start \& ~busy_q;'
sequencer_pattern='if (cmd_start && capture_active && !capture_done) begin'
sequencer_old='if (cmd_start \&\& capture_active) begin'
revert "$work/old" dpd_capture.v "$capture_pattern" "$capture_old"
revert "$work/old" dpd_sequencer.v "$sequencer_pattern" "$sequencer_old"
revert "$work/capture_mended" dpd_sequencer.v "$sequencer_pattern" "$sequencer_old"
revert "$work/sequencer_mended" dpd_capture.v "$capture_pattern" "$capture_old"
echo "seen_failing: old RTL and two half-mended copies laid out in $work"

# Build each bench and run the test, all four at once
echo "seen_failing: building four benches and running $test on each"
pids=()
for variant in "${variants[@]}"; do
    BENCH_BUILD="$work/$variant" BENCH_RTL="$(ls "$work/$variant"/rtl/*.v)" \
        timeout 1800 scripts/run_bench.sh "$test" > "$work/$variant/run.log" 2>&1 &
    pids+=($!)
done
for index in "${!variants[@]}"; do
    wait "${pids[$index]}"
    echo "seen_failing: ${variants[$index]} finished ($(( $(date +%s) - start )) s)"
done

# Each faulty copy must hang at a restart step, and the mended RTL must pass
problems=0
rows=()
for variant in "${variants[@]}"; do
    log=$work/$variant/$test.log
    if [ ! -x "$work/$variant/verilator/wight_dpd_tb" ] || [ ! -s "$log" ]; then
        tail -20 "$work/$variant/run.log"
        fail "$variant: the bench did not build or did not run"
    fi
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$variant" = mended ]; then
        [ "$last" = "BENCH PASS" ] && verdict="passes" || { verdict="does not pass"; problems=$((problems + 1)); }
    elif [[ "$last" == "BENCH FAIL "* ]] && grep -Eq -- "$hang" <<< "$last"; then
        verdict="hangs, caught"
    elif [ "$last" = "BENCH PASS" ]; then
        verdict="PASSES"
        problems=$((problems + 1))
    else
        verdict="fails elsewhere"
        problems=$((problems + 1))
    fi
    echo "seen_failing: $variant: $verdict"
    rows+=("$variant|$verdict|${last#BENCH FAIL }")
done

# Print the table
echo
printf '%-18s %-16s %s\n' "RTL" "$test" "last line"
for row in "${rows[@]}"; do
    IFS='|' read -r variant verdict line <<< "$row"
    printf '%-18s %-16s %s\n' "$variant" "$verdict" "$line"
done
echo
echo "seen_failing: $problems problems ($(( $(date +%s) - start )) s)"
[ $problems -eq 0 ] || fail "$test must fail on each faulty copy and pass on the mended RTL"
echo "seen_failing: PASS"
