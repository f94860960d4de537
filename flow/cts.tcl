# Wight-DPD clock tree

set session_corners {slow fast}
source flow/common.tcl
load_checkpoint $build_dir/4_spares.odb
set block [ord::get_db_block]
# Drives each SRAM's clock pin alone
set sram_clock_buffer BUFx12_ASAP7_75t_R
# Flops behind one clock gate copy
set clock_gate_sinks 450

# Estimate clock wires on M5
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of their wrapper flops. Each SRAM joins its wrapper's leaf net after.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# Split wide clock gates into regional copies
# One ICG drove the correlator's 1,668 flops over 159 um through five buffer
# levels, and the tree builder delayed every other branch to that depth. Each
# copy shares the gate's clock, enable and scan enable and takes a strip of
# its flops, so the gated function is unchanged.
proc split_clock_gate {gate parts} {
    set block [ord::get_db_block]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
    }
    set sinks [lsort -integer -index 1 $sinks]
    set size [expr {int(ceil([llength $sinks] / double($parts)))}]
    for {set part 0} {$part < $parts} {incr part} {
        set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
        if {$part == 0} {
            $gate setLocation $x $y
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_part$part"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_part$part"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
    }
    puts "cts: split [$gate getName] over [llength $sinks] sinks into $parts gates"
}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    if {$sinks > $clock_gate_sinks} {
        split_clock_gate $inst [expr {int(ceil($sinks / double($clock_gate_sinks)))}]
    }
}

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# Give each SRAM a clock buffer of its own, fed from the net above its
# wrapper's leaf buffer and placed at the SRAM's clock pin
# The SRAM clock pin carries 25 fF. Hung on a leaf net beside ten flops, it
# saw 125 ps of slew at SS, against 60 ps allowed at typical. A buffer beside
# the pin, one level below the leaf buffer's input, keeps the SRAM at about
# the leaf flops' insertion delay.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
foreach entry $sram_clocks {
    lassign $entry inst root_net
    set wrapper [lindex [split [$inst getName] .] 0]
    set leaf ""
    foreach flop [$block getInsts] {
        if {[string match "${wrapper}.*" [$flop getName]] && [string match SDFH* [[$flop getMaster] getName]]} {
            set leaf [[$flop findITerm CLK] getNet]
            break
        }
    }
    if {$leaf eq ""} { error "cts: no flop of $wrapper to take the clock from" }
    # The leaf buffer and the net feeding it; the chain up to the port holds
    # buffers only, so the SRAM stays on the free-running clock.
    set driver [net_driver $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "cts: the leaf net [$leaf getName] of $wrapper is not driven by a clock buffer"
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$wrapper]
    set net [odb::dbNet_create $block clk_sram_$wrapper]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    set pin_box [[$inst findITerm clk] getBBox]
    set core [$block getCoreArea]
    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    set x [expr {$side > 0 ? [$pin_box xMax] + 1000 : [$pin_box xMin] - 1000 - [$sram_buffer_master getWidth]}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$sram_buffer_master getWidth]))}]
    set y [expr {[$pin_box yMin]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] clocked by [$buffer getName] from [$upper getName], above leaf [$leaf getName]"
}

# Re-read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup in LVT and RVT first, then with SLVT for what is left
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_dont_use *_SL
repair_timing -setup -setup_margin $setup_margin
set_dont_use *_SL

# Hold SLVT to its share of the cells
# Cells with the most slack go back to LVT first, so the limit costs the
# least timing.
proc limit_slvt {limit} {
    set cells [get_cells *]
    set slvt [lmap cell $cells {expr {[string match *_SL [get_property $cell ref_name]] ? $cell : [continue]}}]
    set allowed [expr {int($limit * [llength $cells])}]
    puts "cts: [llength $slvt] SLVT cells of [llength $cells], [expr {$allowed}] allowed"
    if {[llength $slvt] <= $allowed} return
    set ranked {}
    foreach cell $slvt {
        set slack 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend ranked [list $cell $slack]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        if {[llength $slvt] - $swapped <= $allowed} break
        set cell [lindex $entry 0]
        set lvt [string range [get_property $cell ref_name] 0 end-2]L
        replace_cell $cell [lindex [get_lib_cells */$lvt] 0]
        incr swapped
    }
    puts "cts: returned $swapped SLVT cells to LVT"
}
limit_slvt $slvt_limit
report_cell_usage -verbose

# Repair hold at both corners
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report at both corners
estimate_parasitics -placement
with_output_to_variable timing_text {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_clock_skew
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay max -digits 1
}
set handle [open $report_dir/5_cts_timing.txt w]
puts $handle $timing_text
close $handle
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
write_db $build_dir/5_cts.odb
puts "cts: wrote $build_dir/5_cts.odb"
