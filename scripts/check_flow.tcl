# Wight-DPD flow checks

source flow/common.tcl
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/4_1_global_place.odb"}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $flow_sdc}]
set fault [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}]
set failures 0

proc verdict {name ok detail} {
    if {[string length $detail] > 400} { set detail "[string range $detail 0 400] ..." }
    puts [format "check_flow: %s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# Read the design and the constraints
puts "check_flow: $odb with $sdc"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
if {$fault eq "unmatched"} {
    set bad_sdc $scratch_dir/unmatched.sdc
    set handle [open $bad_sdc w]
    puts $handle "source $sdc"
    puts $handle "set_false_path -to \[get_pins u_nosuch.stage1/D\]"
    close $handle
    set sdc $bad_sdc
}
if {$fault eq "unconstrained"} {
    set bad_sdc $scratch_dir/unconstrained.sdc
    set text [read [open constraints/functional_ports.sdc]]
    regsub -all -line {^set_output_delay .*dac_out.*$} $text "" text
    set handle [open $scratch_dir/unconstrained_ports.sdc w]
    puts $handle $text
    close $handle
    set text [read [open $sdc]]
    set handle [open $bad_sdc w]
    puts $handle [string map [list constraints/functional_ports.sdc $scratch_dir/unconstrained_ports.sdc] $text]
    close $handle
    set sdc $bad_sdc
}
with_output_to_variable sdc_messages { read_sdc $::sdc }
verdict clocks [expr {[llength [all_clocks]] == 2}] "[llength [all_clocks]] clocks read from $sdc"

# Constraints that match nothing
set unmatched [lsearch -all -inline -regexp [split $sdc_messages "\n"] {not found|no valid objects|matches nothing}]
verdict unmatched_constraints [expr {[llength $unmatched] == 0}] [join $unmatched "; "]

# Unconstrained endpoints and other setup problems
with_output_to_variable setup_text { check_setup -verbose }
set setup_text [string trim $setup_text]
verdict check_setup [expr {$setup_text eq ""}] [string map {"\n" "; "} $setup_text]
with_output_to_variable unconstrained_text { report_checks -unconstrained -path_delay max -format end -group_path_count 1000000 }
set unclocked [regexp -all -line {^\S+.*\(unconstrained\)|unconstrained\s*$} $unconstrained_text]
verdict unconstrained_paths [expr {$unclocked == 0}] "$unclocked unconstrained path ends"

# Macro legality
if {$fault eq "macro"} {
    set victim [$block findInst u_sram_c1.u_macro]
    $victim setPlacementStatus PLACED
    $victim setLocation [expr {[[$victim getBBox] xMin] + 8 * $dbu}] [[$victim getBBox] yMin]
    $victim setPlacementStatus FIRM
}
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "$name is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend problems "$name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
verdict macro_placement [expr {[llength $macros] == 6 && [llength $problems] == 0}] "[llength $macros] macros [join $problems {; }]"

# Supply pins
if {$fault eq "supply"} {
    set victim [$block findInst u_sram_w.u_macro]
    [$victim findITerm VDD] disconnect
}
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $open_supplies] == 0}] "[llength $open_supplies] open: [lrange $open_supplies 0 9]"

# Grid connectivity, with the cells too once they are legal
set grid_options [expr {[info exists ::env(CHECK_CELLS)] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net {*}$grid_options} message]}]
    verdict grid_$net $ok [expr {$ok ? "connected" : $message}]
}

# Vias from M5 down to each SRAM supply pin
set m4 [[ord::get_db_tech] findLayer M4]
foreach inst $macros {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set vias 0
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia]} continue
                set via [$shape getBlockVia]
                if {$via eq "NULL"} { set layer [[$shape getTechVia] getBottomLayer] } else { set layer [$via getBottomLayer] }
                if {$layer ne $m4} continue
                if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
        verdict macro_grid_${net_name} [expr {$vias > 0}] "[$inst getName] has $vias M4 vias"
    }
}

# Verdict
if {$failures} {
    puts "check_flow: $failures checks failed"
    exit 1
}
puts "check_flow: all checks passed"
