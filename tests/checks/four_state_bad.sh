#!/usr/bin/env bash
# Four-state simulation on an unreset output

set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/checks/four_state_bad
mkdir -p "$work"

# Drop the reset of the bridge's pslverr register
sed '/pslverr <= 1'"'"'b0;/d' rtl/dpd_apb_bridge.v > "$work/dpd_apb_bridge.v"
if cmp -s rtl/dpd_apb_bridge.v "$work/dpd_apb_bridge.v"; then
    echo "four_state_bad: ERROR found no pslverr reset to remove"
    exit 1
fi
sed "s|^rtl/dpd_apb_bridge.v$|$work/dpd_apb_bridge.v|" rtl/files.f > "$work/files.f"
echo "four_state_bad: apb_pslverr left without reset"

# Expect a failure that names the port
if FOUR_STATE_DIR=$work/run scripts/four_state.sh "$work/files.f" > "$work/four_state.log" 2>&1; then
    echo "four_state_bad: FAIL, four_state.sh passed with an unreset output"
    exit 1
fi
if ! grep -q "apb_pslverr\[0\] is x" "$work/four_state.log"; then
    echo "four_state_bad: FAIL, four_state.sh failed for another reason (see $work/four_state.log)"
    exit 1
fi
grep -E "apb_pslverr|unknown output bits|four_state: FAIL" "$work/four_state.log" | head -3 | sed 's/^/    /'
echo "four_state_bad: PASS, the unknown output was caught"
