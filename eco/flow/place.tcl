# Wight-DPD release 1.1 placement of the new cells

source flow/settings.tcl
set patch_dir [expr {[info exists ::env(PATCH_DIR)] ? $::env(PATCH_DIR) : "build/patch"}]
file mkdir $patch_dir/reports
read_db $patch_dir/3_spares.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the release database beside it
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build_dir/6_eco.odb
set start_block [[$start_db getChip] getBlock]
puts "place: comparing with $build_dir/6_eco.odb"

# Sort the cells into release, spare and new ones
set new_cells {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set start_inst [$start_block findInst $name]
    if {$start_inst eq "NULL"} {
        if {![string match spare_* $name]} { lappend new_cells $inst }
    } elseif {[[$start_inst getMaster] getName] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set removed 0
foreach inst [$start_block getInsts] {
    if {[$block findInst [$inst getName]] eq "NULL"} { incr removed }
}
puts "place: [llength $new_cells] new cells, [llength $resized] resized, $removed removed"

# Aim each new cell at the centre of the pins it connects to
# Clock, supply and high-fanout nets (scan enable, resets) would pull every
# cell towards their trunks, so only signal nets of up to 25 pins count. The
# new cells pull on each other, so the aim is refined a few times.
set max_pins 25
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set aims {}
foreach inst $new_cells {
    dict set aims $inst [centre $inst]
}
proc pin_centre {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::aims $inst]} { return [dict get $::aims $inst] }
    return [centre $inst]
}
for {set pass 0} {$pass < 10} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$net getITermCount] + [$net getBTermCount] > $max_pins} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [pin_centre $other] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                incr count
            }
        }
        if {$count} { dict set aims $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $new_cells {
    lassign [dict get $aims $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Record every cell's place before legalization
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Legalize the new cells around locked neighbours
# Every other cell is LOCKED for the legalizer and gets its own status back
# afterwards, so that only the new cells can move.
set statuses {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
suppress_message ODB 383
global_connect
check_placement -verbose

# Count the cells that moved
set moved {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    set name [$inst getName]
    if {[dict get $places_before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
        continue
    }
    set start_inst [$start_block findInst $name]
    if {$start_inst ne "NULL" && [list [$start_inst getLocation] [$start_inst getOrient]] ne [list [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}

# Report each new cell's distance from its aim
set lines {}
lappend lines "New cells: [llength $new_cells], resized: [llength $resized], removed: $removed"
lappend lines "Release and spare cells moved: [llength $moved]"
lappend lines ""
lappend lines [format "%-40s %-24s %10s %10s %8s" cell master x_um y_um from_aim]
set worst 0.0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
    lassign [dict get $aims $inst] x y
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)) / $dbu}]
    set worst [expr {max($worst, $distance)}]
    lappend lines [format "%-40s %-24s %10.3f %10.3f %8.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $distance]
}
lappend lines ""
lappend lines [format "Largest distance of a new cell from its aim: %.2f um" $worst]
foreach name [lrange $moved 0 19] { lappend lines "moved: $name" }
set handle [open $patch_dir/reports/4_place.txt w]
foreach line $lines {
    puts $handle $line
}
close $handle
foreach line [concat [lrange $lines 0 1] [lrange $lines end-[expr {min(20, [llength $moved])}] end]] {
    puts "place: $line"
}
if {[llength $moved]} {
    error "place: [llength $moved] release or spare cells moved"
}

write_db $patch_dir/4_place.odb
puts "place: wrote $patch_dir/4_place.odb"
