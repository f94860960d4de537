# Wight-DPD timing model for one corner

set session_corners [list $::env(MODEL_CORNER)]
source flow/common.tcl
read_db $build_dir/7_final.odb

# Read the functional constraints without the port drivers
# write_timing_model counts a port's driving cell into every arc from it,
# which would put the clock driver's delay into each setup, hold and
# clock-to-output value. The integrator's own drivers load the pins instead.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $build_dir/7_final.spef
write_timing_model -library_name wight_dpd_$::env(MODEL_CORNER) $build_dir/7_final_$::env(MODEL_CORNER).lib
puts "timing_model: wrote $build_dir/7_final_$::env(MODEL_CORNER).lib"
