# Wight-DPD timing model for one corner

set session_corners [list $::env(MODEL_CORNER)]
source flow/common.tcl
read_db $build_dir/7_final.odb
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/7_final.spef
write_timing_model -library_name wight_dpd_$::env(MODEL_CORNER) $build_dir/7_final_$::env(MODEL_CORNER).lib
puts "timing_model: wrote $build_dir/7_final_$::env(MODEL_CORNER).lib"
