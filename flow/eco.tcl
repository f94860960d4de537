# Wight-DPD timing ECO on the routed database

set session_corners {slow fast}
source flow/common.tcl
load_checkpoint $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Extract the routed parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $scratch_dir/6_route.spef
foreach corner $session_corners {
    read_spef -corner $corner $scratch_dir/6_route.spef
}
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Each signal net's pins, with their cells' master, place and orientation
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend terms [list PIN [$bterm getName]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}
set block [ord::get_db_block]
set pins_before [net_pins $block]

# Repair setup, then hold, on the routed parasitics
global_route -start_incremental

# Setup repair only sizes cells, swaps their threshold flavor and swaps pins.
# Buffer removal and rebuffering rebuild a net's tree from the global routes,
# and on this database one such net stopped the repair (RSZ-0074). Sizing
# alone reached the margin.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement

# Count the nets whose pins were added, removed, resized or moved
set pins_after [net_pins $block]
set changed 0
dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} { incr changed }
}
puts "eco: [dict size $pins_after] signal nets, $changed with changed pins"
global_route -end_incremental

# Take the wires off every signal net and route again along the guides
# A detailed route of the changed nets alone, over the wires read back from
# the database, met every old wire as an obstacle (1.4 million violations in
# its first pass) and stopped at its connectivity check. The guides of the
# unchanged nets stay as global routing left them, so their routes change
# little.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires taken off $destroyed nets"

# Route the nets
detailed_route -output_drc $report_dir/6_eco_drc.rpt -verbose 1
write_db $build_dir/6_eco.odb
puts "eco: wrote $build_dir/6_eco.odb"

# Report on freshly extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $scratch_dir/6_eco.spef
foreach corner $session_corners {
    read_spef -corner $corner $scratch_dir/6_eco.spef
}
puts "eco: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
