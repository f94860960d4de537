# Wight-DPD global placement

source flow/common.tcl
source flow/scan.tcl
load_checkpoint $build_dir/3_pdn.odb

# Swap in scan flops
swap_scan_flops

# Place timing-driven
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding

# Stitch the chains by placement
stitch_scan_chains $build_dir/scan_chains.txt
global_connect

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build_dir/4_1_global_place.odb
puts "global_place: wrote $build_dir/4_1_global_place.odb"
