# Wight-DPD floorplan and scan check

source flow/settings.tcl
source flow/scan.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/4_1_global_place.odb"}]
set fault [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}]
set check_cells [info exists ::env(CHECK_CELLS)]
set failures 0

proc verdict {name ok detail} {
    if {[string length $detail] > 400} { set detail "[string range $detail 0 400] ..." }
    puts [format "check_floorplan: %s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc first_used_flop {} {
    if {![llength $::used_flops]} { error "check_floorplan: the used spare list names no flop" }
    return [lindex $::used_flops 0]
}

proc group_tie_net {flop} {
    regexp {^(spare_[0-9]+)_} [$flop getName] -> group
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ${group}_tie_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
    }
    error "check_floorplan: no tie cell in group $group"
}

# Read the design
puts "check_floorplan: $odb"
read_lef $tech_lef
foreach lef [cell_lefs {L R SL}] {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]

# Read the spares that a metal ECO used
set used_list [expr {[info exists ::env(CHECK_USED_SPARES)] ? $::env(CHECK_USED_SPARES) : ""}]
set used_spares {}
set list_problems {}
if {$used_list ne ""} {
    if {[file exists $used_list]} {
        set handle [open $used_list]
        set used_spares [lmap line [split [read $handle] "\n"] {expr {[string trim $line] eq "" ? [continue] : [string trim $line]}}]
        close $handle
    } else {
        lappend list_problems "no list at $used_list"
    }
}
set used_flops [lmap name $used_spares {
    set inst [$block findInst $name]
    expr {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]

# Apply the requested fault
switch $fault {
    "" {}
    utilization { set target_utilization 0.70 }
    keepout {
        set victim [lindex $macros 2]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] eq "CORE"} break
        }
        $inst setLocation [expr {[[$victim getBBox] xMin] - int(0.5 * $dbu)}] [expr {[[$victim getBBox] yMin] + 4 * $dbu}]
    }
    pin_side {
        set pin [lindex [[$block findBTerm apb_psel] getBPins] 0]
        set box [lindex [$pin getBoxes] 0]
        set layer [$box getTechLayer]
        set width [expr {[$box xMax] - [$box xMin]}]
        odb::dbBox_destroy $box
        odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - $width}] [expr {[$die xMax] / 2 + $width}] [$die yMax]
    }
    pin_order {
        set first_pin [lindex [[$block findBTerm {sample_in[0]}] getBPins] 0]
        set second_pin [lindex [[$block findBTerm {dac_out[0]}] getBPins] 0]
        set first [lindex [$first_pin getBoxes] 0]
        set second [lindex [$second_pin getBoxes] 0]
        set shift [expr {[$second xMin] - [$first xMin]}]
        foreach pin [list $first_pin $second_pin] box [list $first $second] offset [list $shift [expr {-$shift}]] {
            set layer [$box getTechLayer]
            set corners [list [expr {[$box xMin] + $offset}] [$box yMin] [expr {[$box xMax] + $offset}] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $layer {*}$corners
        }
    }
    orientation {
        set victim [$block findInst u_sram_c1.u_macro]
        $victim setPlacementStatus PLACED
        $victim setOrient MY
    }
    chain {
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL" &&
                ![string match spare_* [$inst getName]]} break
        }
        [$inst findITerm SI] disconnect
    }
    sync_end {}
    spare_name {
        # A spare flop loses its spare name
        set spares [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
        if {![llength $spares]} { error "check_floorplan: no spare flop to rename" }
        [lindex $spares 0] rename "u_fault.stray_q"
    }
    spare_chained {
        # A chained flop takes a spare name
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL" &&
                ![string match spare_* [$inst getName]]} break
        }
        $inst rename "spare_fault_flop"
    }
    used_unclocked {
        # A used spare flop has its clock pin back on its group's tie cell
        set flop [first_used_flop]
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect [group_tie_net $flop]
    }
    used_se_off {
        # A used spare flop has SE back on its group's tie cell
        set flop [first_used_flop]
        [$flop findITerm SE] disconnect
        [$flop findITerm SE] connect [group_tie_net $flop]
    }
    used_unchained {
        # The chain steps over a used spare flop, whose SI goes back to the tie cell
        set flop [first_used_flop]
        set chain_in [[$flop findITerm SI] getNet]
        set next [lmap iterm [[[$flop findITerm QN] getNet] getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
        if {[llength $next] != 1} { error "check_floorplan: [$flop getName] drives [llength $next] scan inputs directly" }
        [lindex $next 0] disconnect
        [lindex $next 0] connect $chain_in
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect [group_tie_net $flop]
    }
    unused_chained {
        # A used spare flop is left off the list
        set used_spares [lsearch -all -inline -exact -not $used_spares [[first_used_flop] getName]]
        set used_flops [lrange $used_flops 1 end]
    }
    used_not_spare {
        # The list names a chained register that is no spare
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL" &&
                ![string match spare_* [$inst getName]]} break
        }
        lappend used_spares [$inst getName]
    }
    layers { set signal_layers {M2 M8} }
    wire_layer {
        # One signal net gets a wire segment on M8, above the signal layers
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} break
        }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer M8] ROUTED
        $encoder addPoint [expr {[$die xMax] / 4}] [expr {[$die yMax] / 2}]
        $encoder addPoint [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]
        $encoder end
    }
    slvt {
        set swapped 0
        foreach inst [$block getInsts] {
            if {![regexp {^(.*_ASAP7_75t_)[LR]$} [[$inst getMaster] getName] -> stem]} continue
            if {[string match TAPCELL* $stem]} continue
            $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
            if {[incr swapped] >= 0.4 * [llength [$block getInsts]]} break
        }
    }
    outline {
        set wider [odb::Rect]
        $wider init [$die xMin] [$die yMin] [expr {[$die xMax] + $dbu}] [$die yMax]
        $block setDieArea $wider
    }
    default { error "check_floorplan: unknown fault $fault" }
}
set die [$block getDieArea]

# Outline
set width [microns [expr {[$die xMax] - [$die xMin]}]]
set height [microns [expr {[$die yMax] - [$die yMin]}]]
set ratio [expr {$width / $height}]
verdict outline [expr {abs($ratio - $aspect_ratio) <= $aspect_tolerance * $aspect_ratio}] \
    [format "die %.2f x %.2f um, %.2f:1 with the long side south" $width $height $ratio]

# Frozen outline and core margin
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set frozen [expr {[$die xMin] == 0 && [$die yMin] == 0 &&
    [$die xMax] == round($die_width * $dbu) && [$die yMax] == round($die_height * $dbu)}]
foreach margin $margins {
    if {$margin != round($core_margin * $dbu)} { set frozen 0 }
}
verdict frozen_outline $frozen [format "die %.3f x %.3f um against %.3f x %.3f um, core margins %s um" \
    $width $height $die_width $die_height [lmap margin $margins {microns $margin}]]

# Utilization of cells, taps and macros over the core
set cell_area 0.0
set slvt_cells 0
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock] || [string match TAPCELL* $name]} continue
    incr logic_cells
    if {[string match *_SL $name]} { incr slvt_cells }
}
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
set utilization [expr {$cell_area / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% against %.1f%% +- %.1f" [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
set slvt_share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 0}]
verdict slvt_share [expr {$slvt_share <= $slvt_limit}] \
    [format "%d of %d cells, %.1f%% against %.0f%%" $slvt_cells $logic_cells [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]

# Keep-outs around the macros
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} { lappend intruders "row [$row getName]" }
    }
    foreach inst [expr {$check_cells ? [$block getInsts] : {}}] {
        if {[$inst isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        if {[overlaps [$inst getBBox] $keepout]} { lappend intruders [$inst getName] }
    }
}
verdict keepouts [expr {[llength $intruders] == 0}] "[llength $intruders] inside a macro halo of $macro_halo um: [lrange $intruders 0 4]"

# Pin sides and the south order
set south_order [exec python3 scripts/pin_order.py doc/interface.rst]
set south {}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { lappend misplaced "$name has [llength $pins] pins"; continue }
    set box [[lindex $pins 0] getBBox]
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $pdn_pin_layer} { lappend misplaced "$name on [$layer getName]" }
        continue
    }
    if {[$layer getRoutingLevel] > [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]} {
        lappend misplaced "$name on [$layer getName]"
    }
    if {[$box yMin] == [$die yMin]} {
        lappend south [list $name [$box xMin]]
        if {$name ni $south_order} { lappend misplaced "$name on the south edge" }
    } elseif {[$box xMin] == [$die xMin]} {
        if {$name in $south_order} { lappend misplaced "$name on the west edge" }
    } else {
        lappend misplaced "$name on neither the south nor the west edge"
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced: [lrange $misplaced 0 4]"
set placed_order [lmap entry [lsort -integer -index 1 $south] {lindex $entry 0}]
set difference -1
for {set index 0} {$index < max([llength $placed_order], [llength $south_order])} {incr index} {
    if {[lindex $placed_order $index] ne [lindex $south_order $index]} { set difference $index; break }
}
verdict south_order [expr {$difference < 0}] [expr {$difference < 0 ? "[llength $south_order] pins in the order of the interface document" : \
    "position $difference holds [lindex $placed_order $difference] in place of [lindex $south_order $difference]"}]

# Macro orientation and position
set core_top [$core yMax]
set row [expr {round($row_height * $dbu)}]
set problems {}
foreach {wrapper master_name orient side} $macro_plan {
    set found [lmap inst $macros {expr {[string match "${wrapper}*u_macro" [$inst getName]] && [[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]
    if {[llength $found] != 1} { lappend problems "$wrapper has [llength $found] $master_name"; continue }
    set inst [lindex $found 0]
    if {[$inst getOrient] ne $orient} { lappend problems "$wrapper is [$inst getOrient], not $orient" }
    if {$core_top - [[$inst getBBox] yMax] >= $row} { lappend problems "$wrapper is not flush with the north edge" }
}
if {[[[lindex $macros 0] getBBox] xMin] != [$core xMin]} { lappend problems "[[lindex $macros 0] getName] is not flush with the west edge" }
if {[[[lindex $macros end] getBBox] xMax] < [$core xMax] - $row} { lappend problems "[[lindex $macros end] getName] leaves a short row at the east edge" }
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    set gap [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    set pair "[$left getOrient] [$right getOrient]"
    if {$pair eq "MY R0"} {
        set wanted [expr {[string match *sram_c* [$left getName]] ? $channel_capture : $channel_workspace}]
        if {abs($gap - $wanted) > 0.1} { lappend problems [format "%s and %s face a %.2f um channel, not %.1f" [$left getName] [$right getName] $gap $wanted] }
    } elseif {$pair eq "R0 MY"} {
        if {$gap != 0 && $gap < 14} { lappend problems [format "%s and %s leave a %.2f um gap" [$left getName] [$right getName] $gap] }
    } else {
        lappend problems "[$left getName] and [$right getName] do not face each other ($pair)"
    }
}
verdict macros [expr {[llength $problems] == 0}] "[llength $macros] macros [join $problems {; }]"

# Follow a net through buffers to its scan inputs and ports
proc scan_sinks {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} $cell]} {
            lappend found {*}[scan_sinks [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc driver_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            return [driver_port [[[$iterm getInst] findITerm A] getNet]]
        }
    }
    return ""
}

# Trace the chains from their scan inputs
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set plain_flops [lmap inst [$block getInsts] {expr {[string match DFF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set chain_problems {}
set lengths {}
set seen [dict create]
for {set index 0} {$index <= $scan_clk_chains} {incr index} {
    set domain [expr {$index < $scan_clk_chains ? "clk" : "pclk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set ended 0
    while {[llength $chain] <= [llength $scan_flops]} {
        set sinks [scan_sinks $net]
        set flops [lmap sink $sinks {expr {[lindex $sink 0] eq "flop" ? [lindex $sink 1] : [continue]}}]
        set ports [lmap sink $sinks {expr {[lindex $sink 0] eq "port" ? [lindex $sink 1] : [continue]}}]
        if {"scan_out\[$index\]" in $ports && [llength $flops] == 0} { set ended 1; break }
        if {[llength $flops] != 1} {
            lappend chain_problems "chain $index breaks after [llength $chain] flops ([llength $flops] scan inputs follow)"
            break
        }
        set flop [lindex $flops 0]
        if {[dict exists $seen $flop]} { lappend chain_problems "chain $index reuses [$flop getName]"; break }
        dict set seen $flop $index
        lappend chain $flop
        if {[catch {clock_root [$flop findITerm CLK]} root]} {
            lappend chain_problems "chain $index holds [$flop getName], whose clock reaches no port"
        } elseif {$root ne $domain} {
            lappend chain_problems "chain $index holds [$flop getName] from another clock"
        }
        if {[driver_port [[$flop findITerm SE] getNet]] ne "scan_en"} { lappend chain_problems "[$flop getName] has SE off scan_en" }
        set net [[$flop findITerm QN] getNet]
    }
    if {$ended && $fault eq "sync_end" && $index == 0} { [lindex $chain end] rename "u_fault.stage1_q" }
    if {$ended && [string match $sync_first_stage [[lindex $chain end] getName]]} {
        lappend chain_problems "chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
    }
    lappend lengths [llength $chain]
}
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 1} { lappend chain_problems "clk chains differ by $spread flops" }

# Judge the spare flops
# A spare flop waits for a metal-only fix with its clock and
# inputs tied low and its output open, so it belongs in no chain and is
# exempt by its name. A spare that is chained, clocked, driven or loaded is
# no spare and fails, as does every other flop outside a chain. A metal ECO
# names the spares that it used (CHECK_USED_SPARES), and each used spare flop
# must take its clock from a tree buffer, SE from scan_en and a place in a chain.
proc tied_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
proc tree_clocked {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return [expr {![catch {clock_root $iterm} root] && $root in {clk pclk}}]
        }
    }
    return 0
}

# Check the used spare list
set used_names [dict create]
foreach name $used_spares {
    dict set used_names $name 1
    if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
        lappend list_problems "$name is no spare of the database"
    }
}
if {$used_list ne ""} {
    verdict used_spares [expr {[llength $list_problems] == 0}] \
        "[llength $used_spares] names in $used_list, [llength $used_flops] of them flops; [join [lrange $list_problems 0 4] {; }]"
}

# Check every spare flop
set spare_flops {}
set spare_problems {}
set used_count 0
set unchained 0
foreach flop $scan_flops {
    set name [$flop getName]
    set spare [string match spare_* $name]
    set used [expr {$spare && [dict exists $used_names $name]}]
    if {$used} {
        incr used_count
        set clock_pin [$flop findITerm CLK]
        if {![tree_clocked $clock_pin]} {
            set net [$clock_pin getNet]
            lappend spare_problems "used spare $name has CLK off the clock tree ([expr {$net eq "NULL" ? "no net" : [$net getName]}])"
        }
        if {![dict exists $seen $flop]} {
            lappend spare_problems "used spare $name is in no chain"
            set net [[$flop findITerm SE] getNet]
            if {$net eq "NULL" || [driver_port $net] ne "scan_en"} { lappend spare_problems "used spare $name has SE off scan_en" }
        }
        continue
    }
    if {[dict exists $seen $flop]} {
        if {$spare} { lappend spare_problems "spare $name is in chain [dict get $seen $flop]" }
        continue
    }
    if {!$spare} {
        incr unchained
        continue
    }
    lappend spare_flops $flop
    foreach pin {CLK D SE SI} {
        set net [[$flop findITerm $pin] getNet]
        if {$net eq "NULL" || ![tied_low $net]} { lappend spare_problems "spare $name has $pin off a tie-low cell" }
    }
    set net [[$flop findITerm QN] getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend spare_problems "spare $name drives [$net getName]"
    }
}

# List the spare findings ahead of the chain trace's
set chain_problems [concat $spare_problems $chain_problems]
if {$unchained} { lappend chain_problems "$unchained scan flops are in no chain" }
if {[llength $plain_flops]} { lappend chain_problems "[llength $plain_flops] flops have no scan twin" }
set spare_note [expr {[llength $spare_flops] ? ", [llength $spare_flops] spare flops outside them" : ""}]
if {$used_count} { append spare_note ", $used_count used spare flops among them" }
verdict scan_chains [expr {[llength $chain_problems] == 0}] "lengths $lengths$spare_note; [join $chain_problems {; }]"

# Routing layers against the locked limits
set limits [read [open signoff/wight_dpd.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set layer_problems {}
if {[lindex $signal_layers 1] ne $top_layer} { lappend layer_problems "signals reach [lindex $signal_layers 1], the limit is $top_layer" }
if {[lindex $clock_layers 1] ne $top_layer} { lappend layer_problems "clocks reach [lindex $clock_layers 1], the limit is $top_layer" }
if {$pdn_pin_layer ne $top_supply_layer} { lappend layer_problems "supply pins on $pdn_pin_layer, the limit is $top_supply_layer" }
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # Walk the wire's encoded segments and vias, layer by layer
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend layer_problems "[$net getName] routes on [$layer getName]"
            break
        }
    }
}
verdict routing_layers [expr {[llength $layer_problems] == 0}] "signals $signal_layers, supplies to $pdn_pin_layer; [join [lrange $layer_problems 0 4] {; }]"

# Verdict
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
