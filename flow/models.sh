#!/bin/sh
# Timing models of every mode and corner

set -u
build=${MODEL_BUILD:-build/wight_dpd}
views=${VIEWS_DIR:-build/views}
work=$build/models
guard=4.0
mkdir -p "$work"

# Build the model of one mode and corner
# The flat session times the block at the grid points and at the
# constraints' drivers, the raw model is timed at the same points under a
# top, and flow/model_lib.py rebuilds its arcs from the difference. The
# rebuilt model is timed once more at the constraints' drivers, and its
# remaining difference there is taken out.
build_model() {
    mode=$1
    corner=$2
    name=${mode}_$(echo "$corner" | tr A-Z a-z)
    log=$work/$name.log
    rm -rf "$work/$name.points" && mkdir -p "$work/$name.points"
    echo "models: $name flat timing"
    MODEL_MODE=$mode MODEL_CORNER=$corner openroad -exit -no_init -threads 2 flow/timing_model.tcl > "$log" 2>&1 || return 1
    grep "^timing_model: wrote .*flat" "$log" || return 1
    for point in $(awk '$1 == "row" { print $2 }' "$work/$name.flat" | uniq); do
        MODEL_MODE=$mode MODEL_CORNER=$corner MODEL_POINT=$point MODEL_WORK=$work/$name.points/$point \
            MODEL_LIB=$work/$name.raw.lib MODEL_SDC=$views/wight_dpd_$mode.sdc MODEL_FLAT=$work/$name.flat \
            MODEL_OUT=$work/$name.points/$point.rows \
            sta -no_init -no_splash -exit -threads 1 flow/model_session.tcl >> "$log" 2>&1 || return 1
    done
    echo "models: $name raw model timed at $(ls "$work/$name.points"/*.rows | wc -l) points"
    python3 flow/model_lib.py --raw "$work/$name.raw.lib" --flat "$work/$name.flat" \
        --model "$work/$name.points"/*.rows --sdc "$views/wight_dpd_$mode.sdc" \
        --library "wight_dpd_${name}_grid" --out "$work/$name.grid.lib" >> "$log" 2>&1 || return 1
    MODEL_MODE=$mode MODEL_CORNER=$corner MODEL_POINT=sdc MODEL_WORK=$work/$name.points/residual \
        MODEL_LIB=$work/$name.grid.lib MODEL_SDC=$views/wight_dpd_$mode.sdc MODEL_FLAT=$work/$name.flat \
        MODEL_OUT=$work/$name.residual.rows \
        sta -no_init -no_splash -exit -threads 1 flow/model_session.tcl >> "$log" 2>&1 || return 1
    python3 flow/model_lib.py --raw "$work/$name.raw.lib" --flat "$work/$name.flat" \
        --model "$work/$name.points"/*.rows --residual "$work/$name.residual.rows" --guard $guard \
        --sdc "$views/wight_dpd_$mode.sdc" --library "wight_dpd_$name" --out "$work/$name.lib" >> "$log" 2>&1 || return 1
    grep "^model_lib: wrote $work/$name.lib" "$log"
}

# Build the four side by side
status=0
pids=""
for mode in func shift; do
    for corner in SS FF; do
        build_model $mode $corner &
        pids="$pids $!"
    done
done
for pid in $pids; do
    wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
    echo "models: FAIL, see the logs in $work"
    exit 1
fi
echo "models: wrote $(ls "$work"/*_??.lib | tr '\n' ' ')"
