# Wight-DPD power grid

source flow/common.tcl
load_checkpoint $build_dir/2_floorplan.odb

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set pdn_[string tolower $layer]]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Cross the SRAM supply pins with M5
set strap $pdn_sram_m5
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Build and check
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $build_dir/3_pdn.odb
puts "pdn: wrote $build_dir/3_pdn.odb"
