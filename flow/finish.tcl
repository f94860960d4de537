# Wight-DPD finishing

source flow/common.tcl
load_checkpoint $build_dir/6_eco.odb

# Fill and connect
# Each threshold flavor has its own implant, so every flavor needs its fillers.
set fill_masters {}
foreach cell $fill_cells {
    foreach flavor {R L SL} {
        lappend fill_masters [regsub {_R$} $cell _$flavor]
    }
}
filler_placement $fill_masters
global_connect
check_placement

# Write the database, netlist and abstract
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog $build_dir/7_final.v
write_abstract_lef $build_dir/7_final.lef

# Extract parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
puts "finish: wrote $build_dir/7_final.odb and its views"
