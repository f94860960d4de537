# Wight-DPD release 1.1 finishing

source flow/common.tcl
set patch_dir [expr {[info exists ::env(PATCH_DIR)] ? $::env(PATCH_DIR) : "build/patch"}]
file mkdir $patch_dir/reports
load_checkpoint $patch_dir/5_route.odb
set block [ord::get_db_block]

# Take the net and cell procedures of the release ECO
set handle [open flow/eco.tcl]
set command ""
foreach line [split [read $handle] \n] {
    append command $line \n
    if {![info complete $command]} continue
    if {[regexp {^\s*proc\s} $command]} { eval $command }
    set command ""
}
close $handle
foreach name {net_pins cell_places wire_rects} {
    if {[info procs $name] eq ""} { error "finish: flow/eco.tcl defines no $name" }
}

# Fill and connect
# Each threshold flavor has its own implant, so every flavor needs its fillers.
# The spare gates are dont_touch and were connected when they were made.
set fill_masters {}
foreach cell $fill_cells {
    foreach flavor {R L SL} {
        lappend fill_masters [regsub {_R$} $cell _$flavor]
    }
}
filler_placement $fill_masters
suppress_message ODB 383
global_connect
check_placement

# Write a wire as text, by names, in the order it is stored
proc wire_text {wire} {
    set text {}
    set rects {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set op [$decoder next]
    while {$op != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                lappend text path [[$decoder getLayer] getName] [$decoder getWireType]
            } $odb::dbWireDecoder_JUNCTION {
                lappend text junction [$decoder getJunctionValue] [$decoder getWireType]
            } $odb::dbWireDecoder_SHORT {
                lappend text short [$decoder getJunctionValue] [[$decoder getLayer] getName]
            } $odb::dbWireDecoder_VWIRE {
                lappend text vwire [$decoder getJunctionValue] [[$decoder getLayer] getName]
            } $odb::dbWireDecoder_RULE {
                lappend text rule [[$decoder getRule] getName]
            } $odb::dbWireDecoder_POINT {
                lappend text point {*}[$decoder getPoint]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend text point_ext {*}[$decoder getPoint_ext]
            } $odb::dbWireDecoder_VIA {
                lappend text via [[$decoder getVia] getName]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend text tech_via [[$decoder getTechVia] getName]
            } $odb::dbWireDecoder_RECT {
                if {$rects eq ""} { set rects [wire_rects $wire] }
                lappend text rect {*}[lindex $rects 0]
                set rects [lrange $rects 1 end]
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend text iterm [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            } $odb::dbWireDecoder_BTERM {
                lappend text bterm [[$decoder getBTerm] getName]
            } default {
                error "finish: wire of [[$wire getNet] getName] holds decoder step $op"
            }
        set op [$decoder next]
    }
    return $text
}

# Digest every signal net's wire
proc wire_digests {block} {
    set digests {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        dict set digests [$net getName] [expr {$wire eq "NULL" ? "" : [wire_text $wire]}]
    }
    return $digests
}

# Read the release database beside it
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build_dir/6_eco.odb
set start_block [[$start_db getChip] getBlock]
puts "finish: comparing with $build_dir/6_eco.odb"

# Count the cells added, removed, resized and moved
set places_start [cell_places $start_block]
set places_final [cell_places $block]
set added {}
set fill 0
set resized {}
set moved {}
dict for {name place} $places_final {
    if {![dict exists $places_start $name]} {
        if {[string match FILLER* [lindex $place 0]] || [string match DECAP* [lindex $place 0]]} {
            incr fill
        } else {
            lappend added $name
        }
        continue
    }
    set start [dict get $places_start $name]
    if {[lindex $start 0] ne [lindex $place 0]} { lappend resized $name }
    if {[lrange $start 1 2] ne [lrange $place 1 2]} { lappend moved $name }
}
set removed [lmap name [dict keys $places_start] {expr {[dict exists $places_final $name] ? [continue] : $name}}]
set spares [llength [lsearch -all -glob $added spare_*]]

# Compare every signal net's pins and wire with the release
# Fill is new, so only signal wires are compared. A swap of threshold flavor
# leaves a cell's pin shapes as they were, so it changes no net's pins here.
set flavor_pattern {_ASAP7_75t_(SL|L|R)\M}
set pins_start [net_pins $start_block]
set pins_final [net_pins $block]
set wires_start [wire_digests $start_block]
set wires_final [wire_digests $block]
set rerouted {}
set new_nets {}
set rewired {}
set unchanged 0
dict for {name digest} $wires_final {
    if {![dict exists $wires_start $name]} {
        lappend new_nets $name
    } elseif {[regsub -all $flavor_pattern [dict get $pins_start $name] {}] ne [regsub -all $flavor_pattern [dict get $pins_final $name] {}]} {
        lappend rerouted $name
    } elseif {[dict get $wires_start $name] ne $digest} {
        lappend rewired $name
    } else {
        incr unchanged
    }
}
set gone [lmap name [dict keys $wires_start] {expr {[dict exists $wires_final $name] ? [continue] : $name}}]

set lines {}
lappend lines "Cells added: [llength $added] ($spares spares, [expr {[llength $added] - $spares}] from the netlist and repair), fill $fill"
lappend lines "Cells removed: [llength $removed], resized: [llength $resized], moved: [llength $moved]"
lappend lines "Signal nets new: [llength $new_nets], with changed pins: [llength $rerouted], removed: [llength $gone]"
lappend lines "Signal nets with the same pins: [expr {$unchanged + [llength $rewired]}], wiring unchanged: $unchanged, wiring changed: [llength $rewired]"
lappend lines "Nets rerouted: [expr {[llength $new_nets] + [llength $rerouted] + [llength $rewired]}]"
lappend lines ""
foreach name $rewired { lappend lines "same pins, wiring changed: $name" }
foreach name $removed { lappend lines "removed: $name" }
foreach name $resized { lappend lines "resized: $name" }
foreach name $moved { lappend lines "moved: $name" }
foreach name [lsort $added] { lappend lines "added: $name [lindex [dict get $places_final $name] 0]" }
foreach name [lsort $rerouted] { lappend lines "changed pins: $name" }
foreach name [lsort $new_nets] { lappend lines "new net: $name" }
set handle [open $patch_dir/reports/7_final_changes.txt w]
foreach line $lines {
    puts $handle $line
}
close $handle
foreach line [lrange $lines 0 [expr {4 + min(20, [llength $rewired] + [llength $removed] + [llength $resized] + [llength $moved])}]] {
    puts "finish: $line"
}
# Fail on a release cell that moved without a new size
set stray [lmap name $moved {expr {$name in $resized ? [continue] : $name}}]
if {[llength $stray]} {
    error "finish: [llength $stray] release cells moved without a change of size: [lrange $stray 0 9]"
}

# Write the database, netlist and abstract
write_db $patch_dir/7_final.odb
write_def $patch_dir/7_final.def
write_verilog $patch_dir/7_final.v
write_abstract_lef $patch_dir/7_final.lef

# Extract parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $patch_dir/7_final.spef
puts "finish: wrote $patch_dir/7_final.odb and its views"
