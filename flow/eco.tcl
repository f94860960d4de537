# Wight-DPD timing ECO on the routed database

set session_corners {slow fast}
source flow/common.tcl
load_checkpoint $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Extract the routed parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $scratch_dir/6_route.spef
foreach corner $session_corners {
    read_spef -corner $corner $scratch_dir/6_route.spef
}
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup, then hold, on the routed parasitics
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
write_db $build_dir/6_eco.odb
puts "eco: wrote $build_dir/6_eco.odb"

# Report on freshly extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $scratch_dir/6_eco.spef
foreach corner $session_corners {
    read_spef -corner $corner $scratch_dir/6_eco.spef
}
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
