#!/usr/bin/env bash
# Wight-DPD CI steps

status=0
passed=0
failed=0
summary=()

# Run one step and note its result and time
run_step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: step $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        summary+=("$(printf '%-10s passed %5d s  %s' "$name" $((SECONDS - start)) "$*")")
    else
        failed=$((failed + 1))
        status=1
        summary+=("$(printf '%-10s FAILED %5d s  %s' "$name" $((SECONDS - start)) "$*")")
    fi
}

run_step function make --no-print-directory ci-function
run_step flow make --no-print-directory ci-flow
run_step early make --no-print-directory ci-early
run_step reset bash scripts/four_state.sh

# Summarize what ran
echo "ci: summary"
printf 'ci:   %s\n' "${summary[@]}"
echo "ci: $passed passed, $failed failed"
exit $status
