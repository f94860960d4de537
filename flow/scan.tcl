# Wight-DPD scan insertion

# Trace a register clock pin back through clock gates to its port
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set gate [$driver getInst]
        set clock_pin [$gate findITerm CLK]
        if {$clock_pin eq "NULL"} { set clock_pin [$gate findITerm A] }
        if {$clock_pin eq "NULL"} break
        set net [$clock_pin getNet]
    }
    error "scan: no clock port found for [[$iterm getInst] getName]"
}

# Swap plain flops for their scan twins
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} continue
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set location [$inst getLocation]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$flavor] $name]
        dict for {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        $scan_flop setLocation {*}$location
        incr count
    }
    global_connect
    puts "scan: swapped $count flops for SDFH"
    return $count
}

# Order flops along a west-to-east and back path
proc snake {flops} {
    set sorted [lsort -real -index 2 $flops]
    set half [expr {[llength $sorted] / 2}]
    set outward [lsort -real -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
    set back [lsort -real -decreasing -index 1 [lrange $sorted $half end]]
    return [concat $outward $back]
}

# Keep a synchronizer first stage off the end of a chain
proc keep_sync_off_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $::sync_first_stage [[lindex $chain $index 0] getName]]} break
    }
    if {$index < 0} { error "scan: a chain holds only synchronizer first stages" }
    if {$index != $last} {
        set keep [lindex $chain $index]
        set chain [lreplace $chain $index $index]
        lappend chain $keep
    }
    return $chain
}

# Connect one chain from its scan input port to its scan output port
proc stitch_chain {index chain handle} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach entry $chain {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        puts $handle "$index [string map {\\ {}} [$flop getName]]"
    }

    # Feed the port buffer from the last flop in place of the tie
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan: scan_out\[$index\] has no driver" }
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

# Stitch chains by placement
proc stitch_scan_chains {chain_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_flops {}
    set apb_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set entry [list $inst $x $y]
        switch [clock_root [$inst findITerm CLK]] {
            clk { lappend core_flops $entry }
            pclk { lappend apb_flops $entry }
            default { error "scan: [$inst getName] is on neither clk nor pclk" }
        }
    }

    # Cut the core flops into bands of equal count
    set chains {}
    set sorted [lsort -real -index 2 $core_flops]
    set total [llength $sorted]
    set start 0
    for {set index 0} {$index < $::scan_clk_chains} {incr index} {
        set end [expr {($index + 1) * $total / $::scan_clk_chains}]
        lappend chains [keep_sync_off_end [snake [lrange $sorted $start [expr {$end - 1}]]]]
        set start $end
    }
    lappend chains [keep_sync_off_end [snake $apb_flops]]

    set handle [open $chain_file w]
    set index 0
    foreach chain $chains {
        stitch_chain $index $chain $handle
        puts "scan: chain $index holds [llength $chain] flops"
        incr index
    }
    close $handle
}
