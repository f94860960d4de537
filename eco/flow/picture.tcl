# Wight-DPD release 1.1 layout outlines

set patch_dir [expr {[info exists ::env(PATCH_DIR)] ? $::env(PATCH_DIR) : "build/patch"}]
file mkdir $patch_dir/reports
set ::env(PICTURE_ODB) $patch_dir/7_final.odb
set ::env(PICTURE_TSV) $patch_dir/reports/7_final_cells.tsv
source flow/picture.tcl

# List the spares and the cells that the release lacks or has in another size
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build_dir/6_eco.odb
set start_block [[$start_db getChip] getBlock]
set counts {spare 0 changed 0}
set handle [open $patch_dir/reports/7_final_marks.tsv w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} continue
    set start_inst [$start_block findInst $name]
    if {[string match spare_* $name]} {
        set mark spare
    } elseif {$start_inst eq "NULL" || [[$start_inst getMaster] getName] ne $master_name} {
        set mark changed
    } else {
        continue
    }
    dict incr counts $mark
    puts $handle [join [list $mark $name] "\t"]
}
close $handle
puts "picture: marked [dict get $counts spare] spare and [dict get $counts changed] new or resized cells"
