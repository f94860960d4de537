#!/bin/sh
# Bad-input runs of the flow checks

build=build/wight_dpd
scratch=build/flow/check_demo
threads=${NUM_THREADS:-4}
mkdir -p $scratch
status=0

# Run one check on one fault and expect its named item to fail
expect_failure() {
    script=$1
    fault=$2
    item=$3
    odb=$4
    log=$scratch/$fault.log
    echo "check_demo: $script with fault $fault"
    if CHECK_ODB=$odb CHECK_CELLS=1 BREAK=$fault timeout 900 openroad -exit -no_init -threads $threads scripts/$script > $log 2>&1; then
        echo "check_demo: ERROR $script passed with fault $fault"
        status=1
    elif line=$(grep -m1 "FAIL $item" $log); then
        echo "check_demo: caught $fault: $line" | cut -c1-240
    else
        echo "check_demo: ERROR $script failed without a FAIL $item line (see $log)"
        status=1
    fi
}

# Constraints, macros and supplies
expect_failure check_flow.tcl unmatched unmatched_constraints $build/4_1_global_place.odb
expect_failure check_flow.tcl unconstrained check_setup $build/4_1_global_place.odb
expect_failure check_flow.tcl macro macro_placement $build/4_1_global_place.odb
expect_failure check_flow.tcl supply supply_pins $build/4_1_global_place.odb

# Floorplan, pins, chains and layers
expect_failure check_floorplan.tcl outline frozen_outline $build/4_place.odb
expect_failure check_floorplan.tcl utilization utilization $build/4_place.odb
expect_failure check_floorplan.tcl keepout keepouts $build/4_place.odb
expect_failure check_floorplan.tcl pin_side pin_sides $build/4_place.odb
expect_failure check_floorplan.tcl pin_order south_order $build/4_place.odb
expect_failure check_floorplan.tcl orientation macros $build/4_place.odb
expect_failure check_floorplan.tcl chain scan_chains $build/4_place.odb
expect_failure check_floorplan.tcl sync_end scan_chains $build/4_place.odb
expect_failure check_floorplan.tcl layers routing_layers $build/4_place.odb
expect_failure check_floorplan.tcl wire_layer routing_layers $build/4_place.odb
expect_failure check_floorplan.tcl slvt slvt_share $build/4_place.odb

# Spare flops: the exemption is by name only
expect_failure check_floorplan.tcl spare_name scan_chains $build/4_spares.odb
expect_failure check_floorplan.tcl spare_chained scan_chains $build/4_spares.odb
expect_failure check_floorplan.tcl chain scan_chains $build/4_spares.odb

if [ $status -ne 0 ]; then
    echo "check_demo: some faults were not caught"
    exit 1
fi
echo "check_demo: every fault was caught"
