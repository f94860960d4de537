# Wight-DPD spare cells

source flow/settings.tcl
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
if {[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]} {
    error "spares: $build_dir/4_place.odb already holds spare cells"
}

# Spare masters by function
# The kit has no 2-to-1 mux, so the group's mux is an AO22 with one of its
# own inverters on the select, as synthesis builds muxes here. The flop is
# the scan twin that the flow swaps in, in its flavor.
set spare_masters {
    inverter   INVx1_ASAP7_75t_R
    nand       NAND2x1_ASAP7_75t_R
    nor        NOR2x1_ASAP7_75t_R
    aoi        AOI21x1_ASAP7_75t_R
    oai        OAI21x1_ASAP7_75t_R
    mux        AO22x1_ASAP7_75t_R
    arithmetic XNOR2x2_ASAP7_75t_R
    buffer     BUFx2_ASAP7_75t_R
    flop       SDFHx1_ASAP7_75t_L
}
set base_mix {inverter 2 nand 2 nor 2 aoi 1 oai 1 mux 1 buffer 1 flop 1}
set spare_tie [lindex $tie_low 0]
set spare_share 0.01
set tie_loads 24

# Grid, reach and keep-outs, um
set reach 25.0
set macro_clearance 2.0
set pin_band 3.0
set search_radius 8.0
set min_region_share 0.1

# Sort a master into the function it can stand in for
proc function_of {master_name} {
    if {![regexp {^([A-Z0-9]+?)x(p?[0-9].*)?_ASAP7_75t_} $master_name -> base _]} { return "" }
    switch -regexp -- $base {
        {^(INV|CKINVDC)$} { return inverter }
        {^(BUF|HB[0-9])} { return buffer }
        {^N?AND[0-9]} { return nand }
        {^N?OR[0-9]} { return nor }
        {^(AO|AOI|OA|OAI)222?$} { return mux }
        {^(AO|AOI|A2O1A1I)} { return aoi }
        {^(OA|OAI|O2A1O1I)} { return oai }
        {^(XOR|XNOR|MAJ|MAJI|FA|HA)} { return arithmetic }
        {^(SDFH|SDFL|DFF)} { return flop }
    }
    return ""
}

# Gather the logic cells and the macro keep-outs
set logic {}
set keepouts {}
set clearance [expr {round(($macro_halo + $macro_clearance) * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        continue
    }
    set function [function_of [[$inst getMaster] getName]]
    if {$function eq ""} continue
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $function]
}
set band [expr {round($pin_band * $dbu)}]
lappend keepouts [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $band}]]
lappend keepouts [list [$core xMin] [$core yMin] [expr {[$core xMin] + $band}] [$core yMax]]
puts "spares: [llength $logic] logic cells, [llength $keepouts] keep-outs"

# Tell whether a point lies in a keep-out
proc inside_keepout {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Lay the grid so that every point of the core is within the reach of a grid
# point, measured along the routing directions
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / ($reach * $dbu)))}]
set rows [expr {int(ceil($core_height / ($reach * $dbu)))}]
set pitch_x [expr {double($core_width) / $columns}]
set pitch_y [expr {double($core_height) / $rows}]
puts [format "spares: grid of %d x %d points at %.2f x %.2f um, %.2f um from any core point to its grid point" \
    $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [expr {($pitch_x + $pitch_y) / 2 / $dbu}]]

# Count the logic of each grid region by function
set regions {}
foreach cell $logic {
    lassign $cell x y function
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $pitch_x))}]
    set row [expr {min($rows - 1, int(($y - [$core yMin]) / $pitch_y))}]
    dict update regions $column,$row region {
        dict incr region $function
        dict incr region total
        dict lappend region points [list $x $y]
    }
}
set mean_cells [expr {double([llength $logic]) / ($columns * $rows)}]

# Choose each group's point, size and mix
# A grid point inside a keep-out moves to the centroid of its region's logic.
# A region with less than a tenth of the mean logic gets no group, since its
# cells lie within reach of the neighbouring groups.
set groups {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $regions $column,$row]} continue
        set region [dict get $regions $column,$row]
        set total [dict get $region total]
        if {$total < $min_region_share * $mean_cells} {
            puts "spares: region $column,$row holds $total logic cells, no group"
            continue
        }
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        set moved 0
        if {[inside_keepout $x $y]} {
            set sum_x 0.0
            set sum_y 0.0
            foreach point [dict get $region points] {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
            }
            set x [expr {round($sum_x / $total)}]
            set y [expr {round($sum_y / $total)}]
            set moved 1
        }
        set size [expr {max([tcl::mathop::+ {*}[dict values $base_mix]], round($spare_share * $total))}]
        set mix $base_mix
        set extra [expr {$size - [tcl::mathop::+ {*}[dict values $base_mix]]}]
        # Share the extra cells by the region's own functions, largest remainder first
        set quotas {}
        set given 0
        foreach function [dict keys $spare_masters] {
            set count [expr {[dict exists $region $function] ? [dict get $region $function] : 0}]
            set quota [expr {double($extra) * $count / $total}]
            set whole [expr {int($quota)}]
            dict incr mix $function $whole
            incr given $whole
            lappend quotas [list $function [expr {$quota - $whole}]]
        }
        foreach entry [lsort -real -decreasing -index 1 $quotas] {
            if {$given >= $extra} break
            dict incr mix [lindex $entry 0]
            incr given
        }
        lappend groups [dict create name [format "%02d" [llength $groups]] column $column row $row \
            x $x y $y moved $moved cells $total region $region mix $mix]
    }
}
puts "spares: [llength $groups] groups"

# Mark the rows' occupied stretches
# Every instance counts, macros and taps too.
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [expr {[lindex $row_list 0 3] - [lindex $row_list 0 1]}]
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    for {set y [expr {[$box yMin] / $row_height * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}

# Free stretches of a row, less the keep-outs
proc free_stretches {row} {
    lassign $row x0 y0 x1 y1
    set taken [expr {[dict exists $::occupied $y0] ? [dict get $::occupied $y0] : {}}]
    foreach box $::keepouts {
        lassign $box left bottom right top
        if {$bottom < $y1 && $top > $y0} { lappend taken [list $left $right] }
    }
    set stretches {}
    set start $x0
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span left right
        if {$left > $start} { lappend stretches [list $start [expr {min($left, $x1)}]] }
        set start [expr {max($start, $right)}]
        if {$start >= $x1} break
    }
    if {$start < $x1} { lappend stretches [list $start $x1] }
    return $stretches
}

# Find the nearest free site for a cell of the given width
# Distance counts along the routing directions.
proc nearest_site {x y width} {
    set best {}
    set radius [expr {round($::search_radius * $::dbu)}]
    set candidates {}
    foreach row $::row_list {
        set dy [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2 - $y)}]
        if {$dy < $radius} { lappend candidates [list $dy $row] }
    }
    set best_cost inf
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate dy row
        if {$dy >= $best_cost} break
        lassign $row row_x0 row_y0 row_x1 row_y1 orient site
        foreach stretch [free_stretches $row] {
            lassign $stretch left right
            set left [expr {$row_x0 + (($left - $row_x0 + $site - 1) / $site) * $site}]
            set last [expr {$right - $width}]
            if {$last < $left} continue
            set ideal [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
            set ideal [expr {min(max($ideal, $left), $left + (($last - $left) / $site) * $site)}]
            set cost [expr {abs($ideal + $width / 2 - $x) + $dy}]
            if {$cost >= $best_cost || $cost >= $radius} continue
            set best [list $ideal $row_y0 $orient]
            set best_cost $cost
        }
    }
    return $best
}

# Create and place each group, widest cells first, the tie cells last
set spare_insts {}
set placed_groups {}
foreach group $groups {
    set name [dict get $group name]
    set members {}
    dict for {function count} [dict get $group mix] {
        for {set index 0} {$index < $count} {incr index} {
            lappend members [list spare_${name}_${function}_$index [dict get $spare_masters $function]]
        }
    }
    set loads 0
    foreach member $members {
        foreach mterm [[$db findMaster [lindex $member 1]] getMTerms] {
            if {[$mterm getIoType] eq "INPUT"} { incr loads }
        }
    }
    set ties [expr {int(ceil(double($loads) / $tie_loads))}]
    set members [lsort -command {apply {{a b} {
        expr {[[[ord::get_db] findMaster [lindex $b 1]] getWidth] - [[[ord::get_db] findMaster [lindex $a 1]] getWidth]}
    }}} $members]
    for {set index 0} {$index < $ties} {incr index} {
        lappend members [list spare_${name}_tie_$index $spare_tie]
    }
    set worst 0
    set placed {}
    foreach member $members {
        lassign $member inst_name master_name
        set master [$db findMaster $master_name]
        set site [nearest_site [dict get $group x] [dict get $group y] [$master getWidth]]
        if {$site eq ""} {
            error "spares: no free site within $search_radius um of group $name for $inst_name"
        }
        lassign $site x y orient
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend occupied $y [list $x [expr {$x + [$master getWidth]}]]
        set distance [expr {abs($x + [$master getWidth] / 2 - [dict get $group x]) + abs($y + $row_height / 2 - [dict get $group y])}]
        set worst [expr {max($worst, $distance)}]
        lappend placed $inst
    }

    # Tie every input low
    set tie_cells [lrange $placed end-[expr {$ties - 1}] end]
    set tie_nets {}
    foreach tie $tie_cells {
        set net [odb::dbNet_create $block [string map {_tie_ _tie_net_} [$tie getName]]]
        [$tie findITerm [lindex $tie_low 1]] connect $net
        lappend tie_nets $net
    }
    set load 0
    foreach inst [lrange $placed 0 end-$ties] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
            $iterm connect [lindex $tie_nets [expr {$load / $tie_loads}]]
            incr load
        }
    }
    lappend spare_insts {*}$placed
    dict set group placed $placed
    dict set group worst $worst
    lappend placed_groups $group
}
set groups $placed_groups

# Connect the supplies, then hold the gates
# Global connection skips dont_touch cells, so it comes first. The flop keeps
# dont_touch off, since the clock tree builder stops on a dont_touch register
# (ODB-0370). Its clock pin is tied, which keeps it out of the tree and the
# chains.
global_connect
foreach inst $spare_insts {
    if {![string match *_flop_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Check the reach from every logic cell to its nearest group
set centers {}
foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [dict get $group placed] {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength [dict get $group placed]]
    lappend centers [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set distances {}
foreach cell $logic {
    lassign $cell x y
    set nearest inf
    foreach center $centers {
        set nearest [expr {min($nearest, abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]))}]
    }
    lappend distances [expr {$nearest / $dbu}]
}
set distances [lsort -real $distances]
set worst_reach [lindex $distances end]
set median_reach [lindex $distances [expr {[llength $distances] / 2}]]
set p99_reach [lindex $distances [expr {int(0.99 * [llength $distances])}]]

# Report count, area and utilization
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return $area
}
set placed_insts [lmap inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    expr {[string match FILLER* $master_name] || [string match DECAP* $master_name] ? [continue] : $inst}
}]
set core_area [expr {double($core_width) * $core_height}]
set spare_area [cell_area $spare_insts]
set total_area [cell_area $placed_insts]
set before [expr {100 * ($total_area - $spare_area) / $core_area}]
set after [expr {100 * $total_area / $core_area}]
set counts {}
foreach inst $spare_insts { dict incr counts [[$inst getMaster] getName] }

# Write the report
set lines {}
lappend lines [format "Spare cells: %d in %d groups, %.2f um2" [llength $spare_insts] [llength $groups] [expr {$spare_area / $dbu / $dbu}]]
lappend lines [format "Utilization: %.2f%% without spares, %.2f%% with them (cells, taps and macros over the core)" $before $after]
lappend lines [format "Grid: %d x %d points at %.2f x %.2f um" $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
lappend lines [format "Reach from a logic cell to the centre of its nearest group: median %.1f um, 99%% %.1f um, worst %.1f um" \
    $median_reach $p99_reach $worst_reach]
lappend lines ""
lappend lines [format "%-6s %-8s %9s %7s %7s %7s  %s" group region point_um cells spares worst_um mix]
foreach group $groups {
    set mix {}
    dict for {function count} [dict get $group mix] {
        if {$count} { lappend mix "$function $count" }
    }
    lappend lines [format "%-6s %-8s %9s %7d %7d %7.2f  %s" [dict get $group name] "[dict get $group column],[dict get $group row]" \
        [format "%.0f,%.0f%s" [expr {[dict get $group x] / double($dbu)}] [expr {[dict get $group y] / double($dbu)}] \
            [expr {[dict get $group moved] ? "*" : ""}]] \
        [dict get $group cells] [llength [dict get $group placed]] [expr {[dict get $group worst] / double($dbu)}] [join $mix ", "]]
}
lappend lines ""
lappend lines "Logic cells of each region by function"
lappend lines [format "%-6s %s" group [join [dict keys $spare_masters] " "]]
foreach group $groups {
    set region [dict get $group region]
    lappend lines [format "%-6s %s" [dict get $group name] [join [lmap function [dict keys $spare_masters] {
        expr {[dict exists $region $function] ? [dict get $region $function] : 0}
    }] " "]]
}
lappend lines ""
lappend lines "Spare masters"
dict for {master count} $counts { lappend lines [format "%-24s %d" $master $count] }
set handle [open $report_dir/4_spares.txt w]
foreach line $lines {
    puts $handle $line
    puts "spares: $line"
}
close $handle
if {$worst_reach > 1.2 * $reach} {
    error [format "spares: a logic cell lies %.1f um from the nearest group" $worst_reach]
}

write_db $build_dir/4_spares.odb
puts "spares: wrote $build_dir/4_spares.odb"
