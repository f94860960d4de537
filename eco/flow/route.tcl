# Wight-DPD release 1.1 routing and repair

set patch_dir [expr {[info exists ::env(PATCH_DIR)] ? $::env(PATCH_DIR) : "build/patch"}]
set patch_scratch $patch_dir/flow
file mkdir $patch_dir/reports $patch_scratch
set route_round [expr {[info exists ::env(ECO_ROUTE_ROUND)] ? $::env(ECO_ROUTE_ROUND) : 0}]

# Run each round in a session of its own
# A round routes the change or the repair before it, and repairs what it
# left. Within one session the global router's routes went stale with the
# repair, and its next incremental route took the wires off 101 nets whose
# pins had not changed. A fresh session reads the routes from the guides and
# took off none. Sessions kept open for their rounds ran out of memory by
# the third, so this session only starts them one after the other.
if {$route_round == 0} {
    source flow/settings.tcl
    set rounds {}
    set timing_rows {}
    for {set round 1} {1} {incr round} {
        file delete $patch_scratch/5_route_result_$round.txt
        exec env ECO_ROUTE_ROUND=$round openroad -exit -no_init -threads $threads eco/flow/route.tcl >@ stdout 2>@ stderr
        set handle [open $patch_scratch/5_route_result_$round.txt]
        lassign [read $handle] entry rows missed failed next
        close $handle
        lappend rounds $entry
        lappend timing_rows {*}$rows
        if {!$next} break
    }

    # Report
    set lines {}
    foreach entry $rounds {
        lassign $entry round result repaired
        lappend lines "Round $round: [llength [dict get $result changed]] nets rerouted, [llength [dict get $result neighbours]] neighbours ([llength [dict get $result mended]] changed by the router), [dict get $result untouched] untouched ([llength [dict get $result altered]] altered by the router), [llength $repaired] cells changed by the repair after it"
    }
    lappend lines ""
    lappend lines [format "%-34s %9s %9s %9s %9s %9s" "worst slack (ps)" "setup SS" "hold SS" "setup FF" "hold FF" "TNS"]
    foreach row $timing_rows {
        lappend lines [format "%-34s %9s %9s %9s %9s %9s" {*}$row]
    }
    lappend lines ""
    foreach entry $rounds {
        lassign $entry round result repaired
        foreach net [dict get $result altered] { lappend lines "round $round untouched net altered by the router: $net" }
        foreach net [dict get $result mended] { lappend lines "round $round neighbour changed by the router: $net" }
        foreach net [dict get $result lost] { lappend lines "round $round net lost its wire in the global route: $net" }
        foreach cell $repaired { lappend lines "round $round cell changed by the repair: $cell" }
    }
    set handle [open $patch_dir/reports/5_route.txt w]
    foreach line $lines {
        puts $handle $line
    }
    close $handle
    foreach line [lrange $lines 0 [expr {[llength $rounds] + [llength $timing_rows] + 2}]] {
        puts "route: $line"
    }
    if {$failed} {
        error "route: the last round misses a limit or fails timing"
    } elseif {$missed} {
        puts "route: the last round meets every limit, with less than the ECO margins"
    }
    exit
}

# Read the round's database
set session_corners {slow fast}
source flow/common.tcl
load_checkpoint [expr {$route_round > 1 ? "$patch_scratch/5_route_repaired.odb" : "$patch_dir/4_place.odb"}]
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Take the wire procedures of the release ECO
# They are evaluated from its script, not copied, so that both ECOs record,
# write back and compare wires the same way.
set handle [open flow/eco.tcl]
set command ""
foreach line [split [read $handle] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} { eval $command }
    set command ""
}
close $handle
foreach name {net_pins cell_places wire_steps wire_rects rewrite_wire crosses_outline} {
    if {[info procs $name] eq ""} { error "route: flow/eco.tcl defines no $name" }
}

# Tell whether a net's pins changed in place or shape
# The kit's threshold flavors of a cell share their pin and blockage shapes
# and differ in implant only, so a swap of flavor leaves the wires valid.
proc pins_moved {before after} {
    set pattern {_ASAP7_75t_(SL|L|R)\M}
    expr {[regsub -all $pattern $before {}] ne [regsub -all $pattern $after {}]}
}

# Read a worst slack, ps
proc worst_slack {kind corner} {
    return [sta::worst_slack -$kind -corner $corner]
}

# Report the worst slacks at both corners
set timing_rows {}
proc report_corners {label} {
    set row [list $label]
    foreach {corner kind} {slow max slow min fast max fast min} {
        lappend row [format %.1f [worst_slack $kind $corner]]
    }
    lappend row [format %.1f [sta::total_negative_slack -max]]
    lappend ::timing_rows $row
    puts [format "route: %-34s setup SS %s, hold SS %s, setup FF %s, hold FF %s, TNS %s ps" {*}$row]
}

# Extract the routed parasitics and read them at both corners
proc read_extracted {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::patch_scratch/$name.spef
    foreach corner $::session_corners {
        read_spef -corner $corner $::patch_scratch/$name.spef
    }
}

# Write the slew, capacitance and fanout violators to a report
proc report_limits {name} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    set handle [open $::patch_dir/reports/$name.txt w]
    puts $handle $text
    close $handle
    set count [llength [regexp -all -inline {\(VIOLATED\)} $text]]
    puts "route: $count slew, capacitance and fanout violators, listed in $::patch_dir/reports/$name.txt"
    return $count
}

# Record every signal wire as stored
# Extraction orders wires into trees that cannot be written back step by
# step, so wires are always recorded before it.
proc record_wires {} {
    set wires {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set wires [$net getName] [wire_steps [$net getWire]]
    }
    return $wires
}

# Move every pin of a net to another, lifting dont_touch for the move
# A dont_touch cell refuses a new connection (ODB-0370).
proc move_pins {from to} {
    set net_flags [list [$from isDoNotTouch] [$to isDoNotTouch]]
    $from setDoNotTouch 0
    $to setDoNotTouch 0
    foreach iterm [$from getITerms] {
        set inst [$iterm getInst]
        set flag [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $to
        $inst setDoNotTouch $flag
    }
    foreach bterm [$from getBTerms] {
        $bterm disconnect
        $bterm connect $to
    }
    $from setDoNotTouch [lindex $net_flags 0]
    $to setDoNotTouch [lindex $net_flags 1]
}

# Route in detail
# tee takes the flags of a command given to it for its own, so the command
# goes in a procedure.
proc route_detail {} {
    detailed_route -output_drc $::drc_report -verbose 1
}

# Route the changed nets and hold every other wire
# The changed nets lose their wires inside an incremental global route. The
# global router gets no notice of a destroyed wire nor of edits made before
# the incremental route began, and it holds only nets that have guides. So a
# net with guides is marked dirty by reconnecting its pins, and a net without
# (one that the ECO made) is made afresh under its own name. A net with a
# wire on M1 to M3 over a new or moved cell is a neighbour, kept as routed so
# that the router can mend it against the new pins. Every other wire is
# written as FIXED, which the router neither rips up nor rewrites, and is
# checked step by step after.
proc route_changes {round changed cells wires} {
    set block $::block
    set changed [lsort -unique $changed]
    global_route -start_incremental
    set destroyed 0
    foreach name $changed {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        if {[llength [$net getGuides]]} {
            move_pins $net $net
        } else {
            set fresh [odb::dbNet_create $block ${name}_eco_fresh]
            $fresh setSigType [$net getSigType]
            $fresh setDoNotTouch [$net isDoNotTouch]
            if {[$net getNonDefaultRule] ne "NULL"} { $fresh setNonDefaultRule [$net getNonDefaultRule] }
            move_pins $net $fresh
            odb::dbNet_destroy $net
            $fresh rename $name
        }
    }
    puts "route: round $round, wires taken off $destroyed of [llength $changed] changed nets"
    global_route -end_incremental

    # Count the nets whose wires the global route took off as changed
    set changed_set {}
    foreach name $changed { dict set changed_set $name 1 }
    set lost {}
    dict for {name steps} $wires {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL" && ![dict exists $changed_set $name]} {
            lappend lost $name
            dict set changed_set $name 1
        }
    }
    puts "route: round $round, [llength $lost] more nets lost their wires in the global route: [lrange $lost 0 9]"

    # Check that every changed net with two pins or more has guides
    set unguided {}
    foreach name [dict keys $changed_set] {
        set net [$block findNet $name]
        if {[$net getITermCount] + [$net getBTermCount] >= 2 && [llength [$net getGuides]] == 0} {
            lappend unguided $name
        }
    }
    if {[llength $unguided]} {
        error "route: [llength $unguided] changed nets have no guides: [lrange $unguided 0 9]"
    }
    read_extracted 5_route_${round}_open
    report_corners "round $round, changed nets open"

    # Bucket the outlines of the new and moved cells, widened by 0.2 um
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {$dbu / 5}]
    set bucket [expr {2 * $dbu}]
    set outlines {}
    foreach name $cells {
        set box [[$block findInst $name] getBBox]
        set outline [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        for {set x [expr {[lindex $outline 0] / $bucket}]} {$x <= [lindex $outline 2] / $bucket} {incr x} {
            for {set y [expr {[lindex $outline 1] / $bucket}]} {$y <= [lindex $outline 3] / $bucket} {incr y} {
                dict lappend outlines $x,$y $outline
            }
        }
    }

    # Sort the other routed nets into neighbours and untouched nets
    set access_top 3
    set neighbours {}
    set untouched {}
    dict for {name steps} $wires {
        if {[dict exists $changed_set $name] || [$block findNet $name] eq "NULL"} continue
        set near 0
        set level 99
        set previous {}
        foreach step $steps {
            switch -- [lindex $step 0] {
                path {
                    set level [[lindex $step 1] getRoutingLevel]
                    set previous {}
                }
                junction {
                    set previous {}
                }
                short - vwire {
                    set level [[lindex $step 2] getRoutingLevel]
                    set previous {}
                }
                point - point_ext {
                    lassign [lrange $step 1 2] x y
                    if {$level <= $access_top} {
                        set from [expr {$previous eq "" ? [list $x $y] : $previous}]
                        set near [crosses_outline $outlines $bucket {*}$from $x $y]
                    }
                    set previous [list $x $y]
                }
                tech_via - via {
                    set bottom [[[lindex $step 1] getBottomLayer] getRoutingLevel]
                    set top [[[lindex $step 1] getTopLayer] getRoutingLevel]
                    if {$bottom < $access_top && $previous ne ""} {
                        set near [crosses_outline $outlines $bucket {*}$previous {*}$previous]
                    }
                    set level [expr {$level == $bottom ? $top : $bottom}]
                }
            }
            if {$near} break
        }
        if {$near} { lappend neighbours $name } else { lappend untouched $name }
    }
    puts "route: round $round, [dict size $changed_set] changed nets, [llength $neighbours] neighbours, [llength $untouched] untouched"

    # Route in detail, again after a pin without access
    # DRT-1231 can name a pin of a net that the change did not touch. That
    # net then loses its wire as well and is routed with the changed ones.
    set attempt 0
    while {1} {
        foreach name $untouched {
            rewrite_wire [$block findNet $name] [dict get $wires $name] FIXED
        }
        foreach name $neighbours {
            rewrite_wire [$block findNet $name] [dict get $wires $name] ROUTED
        }
        set start [clock seconds]
        set ::drc_report $::patch_dir/reports/5_route_drc_$round.rpt
        set code [catch {tee -variable route_log route_detail} message]
        puts "route: round $round, detailed route took [expr {[clock seconds] - $start}] s"
        if {!$code} break
        if {[incr attempt] > 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin]} {
            error "route: detailed route stopped: $message"
        }
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set net [[[$block findInst $inst_name] findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
        puts "route: $message on $pin, routing [$net getName] again with the changed nets"
        foreach list_name {untouched neighbours} {
            set index [lsearch -exact [set $list_name] [$net getName]]
            if {$index >= 0} { set $list_name [lreplace [set $list_name] $index $index] }
        }
        dict set changed_set [$net getName] 1
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set violations [drt::detailed_route_num_drvs]

    # Check the untouched wires and give them back their ROUTED type
    # A wire that the router altered all the same keeps the router's shapes,
    # since the new routes were checked against those, and is listed.
    set altered {}
    foreach name $untouched {
        set net [$block findNet $name]
        set steps [expr {[$net getWire] eq "NULL" ? {} : [wire_steps [$net getWire]]}]
        if {[string map {FIXED ROUTED} $steps] eq [dict get $wires $name]} {
            rewrite_wire $net [dict get $wires $name] ROUTED
            continue
        }
        lappend altered $name
        set recorded [dict get $wires $name]
        for {set index 0} {$index < max([llength $steps], [llength $recorded])} {incr index} {
            if {[string map {FIXED ROUTED} [lindex $steps $index]] ne [lindex $recorded $index]} break
        }
        puts "route: untouched net $name was altered from step $index of [llength $recorded]: [lindex $recorded $index] became [lindex $steps $index]"
        if {[llength $steps]} { rewrite_wire $net [string map {FIXED ROUTED} $steps] ROUTED }
    }

    # Count the neighbours that the router changed
    set mended {}
    foreach name $neighbours {
        set net [$block findNet $name]
        set steps [expr {[$net getWire] eq "NULL" ? {} : [wire_steps [$net getWire]]}]
        if {$steps ne [dict get $wires $name]} { lappend mended $name }
    }
    puts "route: round $round, $violations violations, [llength $altered] of [llength $untouched] untouched wires altered, [llength $mended] of [llength $neighbours] neighbours changed"
    if {$violations} {
        error "route: round $round left $violations routing violations"
    }
    return [dict create changed [dict keys $changed_set] neighbours $neighbours mended $mended \
        lost $lost violations $violations untouched [llength $untouched] altered $altered]
}

# Read the release database beside it
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build_dir/6_eco.odb
set start_block [[$start_db getChip] getBlock]
set pins_start [net_pins $start_block]
set places_start [cell_places $start_block]
puts "route: round $route_round, comparing with $build_dir/6_eco.odb"

# Find the nets and cells that the change touched
# These are the nets whose pins differ from the release and the cells that
# are new or differ in place or shape, the spares included.
proc changes_since_start {} {
    set nets {}
    dict for {name terms} [net_pins $::block] {
        if {![dict exists $::pins_start $name] || [pins_moved [dict get $::pins_start $name] $terms]} { lappend nets $name }
    }
    set cells {}
    dict for {name place} [cell_places $::block] {
        if {![dict exists $::places_start $name] || [pins_moved [dict get $::places_start $name] $place]} { lappend cells $name }
    }
    return [list $nets $cells]
}

# Take the nets and cells to route in this round
# The first round routes what the netlist stage, the spares and placement
# changed, and checks it against the netlist stage's own list. A later round
# routes what the repair before it changed.
if {$route_round == 1} {
    lassign [changes_since_start] changed cells
    set handle [open $patch_dir/changed_nets.txt]
    set listed [lsearch -all -inline -not [split [read $handle] \n] ""]
    close $handle
    set listed_only {}
    foreach name $listed {
        if {$name ni $changed && [$block findNet $name] ne "NULL"} {
            lappend changed $name
            lappend listed_only $name
        }
    }
    set unlisted [lmap name $changed {expr {$name in $listed || [string match spare_* $name] ? [continue] : $name}}]
    puts "route: [llength $changed] nets with changed pins, [llength $listed] listed by the netlist stage, [llength $listed_only] of them unchanged here, [llength $unlisted] found here alone: [lrange $unlisted 0 9]"
    puts "route: [llength $cells] cells new or changed in place or shape"
} else {
    set handle [open $patch_scratch/5_route_round_$route_round.txt]
    lassign [split [read $handle] \n] changed cells
    close $handle
}

# Route the round
set wires [record_wires]
set result [route_changes $route_round $changed $cells $wires]
set wires [record_wires]
write_db $patch_dir/5_route.odb
puts "route: wrote $patch_dir/5_route.odb"
read_extracted 5_route_$route_round
report_corners "round $route_round, extracted"
set violators [report_limits 5_route_limits_$route_round]
set setup_slack [worst_slack max slow]
set hold_slack [expr {min([worst_slack min slow], [worst_slack min fast])}]
set repaired {}
set next 0

# Repair where a limit or margin is missed
# The repair works on the extracted parasitics and estimates the nets that
# it changes from placement. With global routes as the source, repair_design
# stopped on a changed net whose route the incremental global route had
# rebuilt (RSZ-0074). Routed, the repair lost up to 20 ps of its setup
# estimate, so it may run again, up to the last round.
set last_round 3
set missed [expr {$violators || $setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin}]
set failed [expr {$violators || $setup_slack < 0 || $hold_slack < 0}]
if {$missed && $route_round < $last_round} {

    # Open the touched nets and cells to the repair
    # The changed nets are open with every cell on them, since a buffer
    # cannot go in ahead of a dont_touch load (RSZ-3006), and the new cells
    # too. Every other cell and net is dont_touch for the repair, the spares
    # too, and gets its own flag back afterwards.
    lassign [changes_since_start] touched_nets new_cells
    set touched_nets [lmap name $touched_nets {expr {[string match spare_* $name] ? [continue] : $name}}]
    set open_objects {}
    foreach name $touched_nets {
        set net [$block findNet $name]
        dict set open_objects $net 1
        foreach iterm [$net getITerms] {
            dict set open_objects [$iterm getInst] 1
        }
    }
    foreach name $new_cells {
        dict set open_objects [$block findInst $name] 1
    }
    set held_flags {}
    set open_cells 0
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[dict exists $open_objects $object] && ![string match spare_* [$object getName]]} {
            incr open_cells
            continue
        }
        dict set held_flags $object [$object isDoNotTouch]
        $object setDoNotTouch 1
    }
    puts "route: round $route_round repair open to [llength $touched_nets] nets and [expr {$open_cells - [llength $touched_nets]}] cells"
    set places_repair [cell_places $block]
    set pins_repair [net_pins $block]

    # Repair
    estimate_parasitics -placement
    foreach corner $session_corners {
        read_spef -corner $corner $patch_scratch/5_route_$route_round.spef
    }
    if {$violators} {
        puts "route: repairing $violators slew, capacitance and fanout violators"
        repair_design -slew_margin 10
    }
    if {$setup_slack < $eco_setup_margin} {
        puts [format "route: repairing setup, worst slack %.1f ps against a margin of %s" $setup_slack $eco_setup_margin]
        repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
    }

    # Read hold again after the setup repair
    # Sizing for setup can speed up a hold path, as an upsized register does
    # the scan link that it heads.
    set hold_slack [expr {min([worst_slack min slow], [worst_slack min fast])}]
    if {$hold_slack < $eco_hold_margin} {
        puts [format "route: repairing hold, worst slack %.1f ps against a margin of %s" $hold_slack $eco_hold_margin]
        repair_timing -hold -hold_margin $eco_hold_margin
    }
    dict for {object flag} $held_flags {
        $object setDoNotTouch $flag
    }

    # Legalize what the repair added or resized around locked neighbours
    set repaired {}
    dict for {name place} [cell_places $block] {
        if {![dict exists $places_repair $name] || [dict get $places_repair $name] ne $place} { lappend repaired $name }
    }
    if {[llength $repaired]} {
        set statuses {}
        foreach inst [$block getInsts] {
            if {[$inst getName] in $repaired} continue
            dict set statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
        detailed_placement
        dict for {inst status} $statuses {
            $inst setPlacementStatus $status
        }
        check_placement -verbose
    }
    set places_after [cell_places $block]
    set repaired {}
    set reshaped {}
    dict for {name place} $places_after {
        if {[dict exists $places_repair $name] && [dict get $places_repair $name] eq $place} continue
        lappend repaired $name
        if {![dict exists $places_repair $name] || [pins_moved [dict get $places_repair $name] $place]} { lappend reshaped $name }
    }
    set changed {}
    dict for {name terms} [net_pins $block] {
        if {![dict exists $pins_repair $name] || [pins_moved [dict get $pins_repair $name] $terms]} { lappend changed $name }
    }
    puts "route: round $route_round repair changed [llength $repaired] cells, [llength $reshaped] of them in place or shape, and [llength $changed] nets"

    # Hand the repair to the next round
    # Every wire that the repair left is written back in the order that this
    # round left it, since extraction reordered it.
    if {[llength $changed]} {
        set changed_set {}
        foreach name $changed { dict set changed_set $name 1 }
        dict for {name steps} $wires {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getWire] eq "NULL" || [dict exists $changed_set $name]} continue
            rewrite_wire $net $steps ROUTED
        }
        write_db $patch_scratch/5_route_repaired.odb
        set handle [open $patch_scratch/5_route_round_[expr {$route_round + 1}].txt w]
        puts $handle $changed
        puts $handle $reshaped
        close $handle
        set next 1
    }
}

# Hand the round's figures to the session that started it
set handle [open $patch_scratch/5_route_result_$route_round.txt w]
puts $handle [list [list $route_round $result $repaired] $timing_rows $missed $failed $next]
close $handle
