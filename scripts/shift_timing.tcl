#!/bin/sh
# Shift timing with scan_en free
# Under sh, the next line starts openroad on this file, and Tcl skips it as part of this comment. \
exec env CHECK_ARGS="$*" openroad -exit -no_init -threads 2 "$0"

set script [file normalize [info script]]
cd [file dirname $script]/..
source flow/settings.tcl
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set database [expr {[llength $arguments] > 0 ? [lindex $arguments 0] : "$build_dir/7_final.odb"}]
set spef [lindex $arguments 1]
set sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
set work [expr {[info exists ::env(SHIFT_TIMING_DIR)] ? $::env(SHIFT_TIMING_DIR) : "build/checks/shift_timing"}]

proc fail {message} {
    puts "shift_timing: $message"
    puts "shift_timing: FAIL"
    exit 1
}

# Run one session a corner and gather their figures
if {![info exists ::env(CHECK_CORNER)]} {
    file mkdir $work
    set rows {}
    set failed {}
    foreach corner {SS FF} {
        puts "shift_timing: $corner corner on $database[expr {$spef ne "" ? " with $spef" : " without SPEF, parasitics estimated from placement"}]"
        set ::env(CHECK_CORNER) $corner
        set session [open "|timeout 1800 openroad -exit -no_init -threads 2 $script 2>@1" r]
        set log [open $work/$corner.log w]
        while {[gets $session line] >= 0} {
            puts $log $line
            if {[regexp {^shift_timing: row (.*)$} $line -> row]} {
                lappend rows $row
            } elseif {[string match "shift_timing:*" $line]} {
                puts $line
            }
        }
        close $log
        if {[catch {close $session}]} { lappend failed $corner }
    }
    unset ::env(CHECK_CORNER)

    set header [format "%-6s %14s %14s %10s %12s %10s" corner setup_wns_ps hold_wns_ps violations scan_flops unclocked]
    puts $header
    foreach row $rows {
        puts [format "%-6s %14s %14s %10s %12s %10s" {*}$row]
    }
    if {[llength $rows] != 2} { fail "no figures at [join $failed { and }]" }
    if {[llength $failed]} { fail "violations or unclocked scan flops at [join $failed { and }]" }
    puts "shift_timing: PASS"
    exit 0
}

# Read the corner's views and the design
set corner $::env(CHECK_CORNER)
suppress_message STA 1212
foreach lib [cell_libs $corner {L R SL}] {
    read_liberty $lib
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
if {![file exists $database]} { fail "no database at $database" }
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }

# Propagate the clocks once a tree is built
set block [ord::get_db_block]
set tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set tree_built 1 }
}
set ::clock_tree_built $tree_built

# Read shift mode and free scan_en
# Both sign-off modes hold scan_en by case analysis, and OpenSTA then passes
# no clock edge through an ICG, which leaves the chain links behind the clock
# gates untimed. Freeing it times them.
if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }
unset_case_analysis [get_ports scan_en]
if {$tree_built} {
    set_propagated_clock [all_clocks]
    puts "shift_timing: $corner clocks propagated through the built tree"
} else {
    puts "shift_timing: $corner no clock tree in $database, clocks are ideal"
}

# Annotate parasitics
if {$spef ne ""} {
    if {![file exists $spef]} { fail "no SPEF at $spef" }
    if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }
} else {
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
    set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

# Find scan flops whose scan input is not timed
# A flop whose clock edge never arrives still has a clock in its pin
# properties, so the scan input's slack is what shows it. Spare flops
# (spare_*) are left out: their clock and scan pins are tied low until a
# metal-only change puts one into use.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
set scan_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SI"] {
    if {![string match spare_* [get_full_name $pin]]} { lappend scan_inputs $pin }
}
puts "shift_timing: $corner $spare_flops spare flops left out"
set unclocked {}
foreach pin $scan_inputs {
    set setup_slack [get_property $pin slack_max]
    set hold_slack [get_property $pin slack_min]
    if {$setup_slack eq "" || $hold_slack eq "" || $setup_slack > 1e20 || $hold_slack > 1e20} {
        lappend unclocked [get_full_name $pin]
    }
}
puts "shift_timing: $corner $scan_flops scan flops, [llength $scan_inputs] scan inputs timed, [llength $unclocked] of them without a clock"
foreach name [lrange $unclocked 0 4] {
    puts "shift_timing: $corner unclocked $name"
}
if {$scan_flops == 0} { fail "no scan flops in $database" }
if {[llength $scan_inputs] != $scan_flops} { fail "the timer sees [llength $scan_inputs] scan inputs on $scan_flops scan flops" }
check_setup -unconstrained_endpoints

# Worst slack and violating endpoints
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]
puts [format "shift_timing: %s setup worst slack %.1f ps, %d violating endpoints" $corner $setup $setup_violations]
puts [format "shift_timing: %s hold worst slack %.1f ps, %d violating endpoints" $corner $hold $hold_violations]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay min -fields {slew cap} -digits 1
puts "shift_timing: row [list $corner [format %.1f $setup] [format %.1f $hold] \
    [expr {$setup_violations + $hold_violations}] $scan_flops [llength $unclocked]]"
if {$setup_violations + $hold_violations > 0 || [llength $unclocked] > 0} { exit 1 }
exit 0
