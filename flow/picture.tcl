# Wight-DPD placement outlines

source flow/settings.tcl
set odb [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "$build_dir/4_place.odb"}]
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box_fields {box} {
    return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

# Write the die, every instance and the signal pins
set handle [open $report_dir/4_place_cells.tsv w]
puts $handle [join [concat die [box_fields [$block getDieArea]] die] "\t"]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : ([string match TAPCELL* [$master getName]] ? "tap" : "cell")}]
    puts $handle [join [concat $kind [box_fields [$inst getBBox]] [list [$inst getName]]] "\t"]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        lassign [box_fields [$pin getBBox]] x0 y0 x1 y1
        puts $handle [join [list pin [expr {$x0 - 0.3}] [expr {$y0 - 0.3}] [expr {$x1 + 0.3}] [expr {$y1 + 0.3}] [$bterm getName]] "\t"]
    }
}
close $handle
puts "picture: wrote $report_dir/4_place_cells.tsv from $odb"
