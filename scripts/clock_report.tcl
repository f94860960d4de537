#!/bin/sh
# Clock tree report
# Under sh, the next line starts openroad on this file, and Tcl skips it as part of this comment. \
exec env CHECK_ARGS="$*" openroad -exit -no_init -threads 2 "$0"

set script [file normalize [info script]]
cd [file dirname $script]/..
source flow/settings.tcl
set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set database [expr {[llength $arguments] > 0 ? [lindex $arguments 0] : "$build_dir/7_final.odb"}]
set spef [lindex $arguments 1]
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set work [expr {[info exists ::env(CLOCK_REPORT_DIR)] ? $::env(CLOCK_REPORT_DIR) : "build/checks/clock_report"}]

proc fail {message} {
    puts "clock_report: $message"
    puts "clock_report: FAIL"
    exit 1
}

# Run one session a corner and gather their rows
# A generated or propagated latency mixes corners when several are loaded in
# one session, so each corner gets an openroad of its own.
if {![info exists ::env(CHECK_CORNER)]} {
    file mkdir $work
    set rows {}
    set failed {}
    foreach corner {SS TT FF} {
        puts "clock_report: $corner corner on $database[expr {$spef ne "" ? " with $spef" : ", parasitics estimated from placement"}]"
        set ::env(CHECK_CORNER) $corner
        set session [open "|timeout 1800 openroad -exit -no_init -threads 2 $script 2>@1" r]
        set log [open $work/$corner.log w]
        while {[gets $session line] >= 0} {
            puts $log $line
            if {[regexp {^clock_report: row (.*)$} $line -> row]} {
                lappend rows $row
            } elseif {[string match "clock_report:*" $line]} {
                puts $line
            }
        }
        close $log
        if {[catch {close $session}]} { lappend failed $corner }
    }
    unset ::env(CHECK_CORNER)

    # Write the table
    set table [open $work/clock_report.txt w]
    set header [format "%-6s %-6s %-10s %6s %9s %9s %9s %9s %11s" \
        corner clock sinks count min_ps mean_ps max_ps skew_ps worst_slew]
    puts $table "Clock latency and slew of $database"
    puts $table "Parasitics: [expr {$spef ne "" ? $spef : "estimated from placement"}], constraints: $sdc"
    puts $table "Latency is the rise arrival at each sink, midway between early and late."
    puts $table "Skew is the largest minus the smallest of those over the sinks of one clock."
    puts $table "For port_regs (registers on port paths), mean_ps is the mean over all the clock's registers and"
    puts $table "skew_ps is the largest offset of a port register from it."
    puts $table ""
    puts $table $header
    foreach row $rows {
        puts $table [format "%-6s %-6s %-10s %6s %9s %9s %9s %9s %11s" {*}$row]
    }
    close $table
    puts "clock_report: table in $work/clock_report.txt"
    puts $header
    foreach row $rows {
        puts [format "%-6s %-6s %-10s %6s %9s %9s %9s %9s %11s" {*}$row]
    }
    if {[llength $failed]} { fail "misses or missing figures at [join $failed { and }] (see the lines above and $work)" }
    puts "clock_report: PASS"
    exit 0
}

# Read the corner's views and the design
set corner $::env(CHECK_CORNER)
# Slew at registers' and SRAMs' clock pins at the typical corner, ps
set clock_pin_slew_limit 60
suppress_message STA 1212
foreach lib [cell_libs $corner {L R SL}] {
    read_liberty $lib
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
if {![file exists $database]} { fail "no database at $database" }
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }
set_propagated_clock [all_clocks]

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

# Clock-path slew limits set by the SDC
# write_sdc gives the limits in one form however the SDC wrote them.
write_sdc $work/$corner.sdc
set slew_limits {}
set handle [open $work/$corner.sdc]
foreach line [split [read $handle] \n] {
    if {![regexp {^set_max_transition\s+(.*)\s+(\S+)\s+\[get_clocks \{(\S+)\}\]$} $line -> options value clock]} continue
    if {[string match *-data_path* $options]} continue
    if {![dict exists $slew_limits $clock] || $value < [dict get $slew_limits $clock]} {
        dict set slew_limits $clock $value
    }
}
close $handle
puts "clock_report: $corner clock-path slew limits from the SDC: [expr {[dict size $slew_limits] ? $slew_limits : "none"}]"

# Walk each clock from its port through buffers, inverters and clock gates
set block [ord::get_db_block]
set status 0
foreach clock {clk pclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no port or net for $clock" }
    set pending [list [get_nets [[$port getNet] getName]]]
    set tree_pins {}
    set tree_cells 0
    set gates 0
    set registers {}
    set macros {}
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            lappend tree_pins $pin
            if {[string match fakeram* $master]} {
                lappend macros $pin
            } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
                lappend registers $pin
            } else {
                if {[string match ICG* $master]} { incr gates } else { incr tree_cells }
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend tree_pins $output
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne "" && $next ne "NULL"} { lappend pending $next }
                }
            }
        }
    }
    puts "clock_report: $corner $clock: $tree_cells buffers and inverters, $gates clock gates, [llength $registers] registers, [llength $macros] SRAM clock pins"
    if {$tree_cells == 0} {
        puts "clock_report: $corner $clock has no clock tree, so insertion delay and skew cannot be measured"
        set status 1
        continue
    }

    # Latency to the registers and the SRAMs
    set all_latencies {}
    foreach kind {registers macros} {
        set latencies {}
        set early_min 1e9
        set late_max -1e9
        foreach pin [set $kind] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq "" || abs($late) > 1e6} {
                puts "clock_report: $corner [get_full_name $pin] has no $clock arrival"
                set status 1
                continue
            }
            lappend latencies [expr {($early + $late) / 2.0}]
            set early_min [expr {min($early_min, $early)}]
            set late_max [expr {max($late_max, $late)}]
        }
        if {[llength $latencies] == 0} continue
        lappend all_latencies {*}$latencies
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set name [dict get {registers registers macros SRAMs} $kind]
        puts "clock_report: row [list $corner $clock $name [llength $latencies] \
            [format %.1f $early_min] [format %.1f $mean] [format %.1f $late_max] \
            [format %.1f [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]] -]"
    }
    if {[llength $all_latencies] == 0} {
        puts "clock_report: $corner $clock reaches no register"
        set status 1
        continue
    }

    # Registers on port paths against the mean arrival at the registers
    # The window is 5% of the period or 30 ps, whichever is larger, from the
    # mean rise arrival over the clock's flip-flops, as the port budgets
    # count from that mean.
    set register_latencies {}
    set register_pins {}
    foreach pin $registers {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e6} continue
        dict set register_pins [get_full_name $pin] [expr {($early + $late) / 2.0}]
        lappend register_latencies [expr {($early + $late) / 2.0}]
    }
    set mean [expr {[tcl::mathop::+ {*}$register_latencies] / [llength $register_latencies]}]
    set period [get_property [get_clocks $clock] period]
    set window [expr {max(0.05 * $period, 30.0)}]
    set data_inputs [lmap port [all_inputs -no_clocks] {
        expr {[regexp {^(rst_n|presetn|scan_)} [get_full_name $port]] ? [continue] : $port}}]
    set data_outputs [lmap port [all_outputs] {
        expr {[regexp {^scan_} [get_full_name $port]] ? [continue] : $port}}]
    set port_clock_pins {}
    set port_pins [concat \
        [get_fanout -from $data_inputs -endpoints_only -flat] \
        [get_fanin -to $data_outputs -startpoints_only -flat]]
    foreach pin $port_pins {
        if {[get_property $pin is_port]} continue
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"] {
            lappend port_clock_pins [get_full_name $clock_pin]
        }
    }
    set port_latencies {}
    set outside 0
    set worst_offset 0
    foreach name [lsort -unique $port_clock_pins] {
        if {![dict exists $register_pins $name]} continue
        set latency [dict get $register_pins $name]
        lappend port_latencies $latency
        set offset [expr {$latency - $mean}]
        if {abs($offset) > abs($worst_offset)} { set worst_offset $offset }
        if {abs($offset) > $window} {
            if {$outside < 5} { puts "clock_report: $corner $name arrives [format %+.1f $offset] ps from the mean of $clock, outside the window of [format %.1f $window] ps" }
            incr outside
        }
    }
    if {[llength $port_latencies] == 0} {
        puts "clock_report: $corner $clock has no register on a port path"
    } else {
        puts "clock_report: row [list $corner $clock port_regs [llength $port_latencies] \
            [format %.1f [tcl::mathfunc::min {*}$port_latencies]] [format %.1f $mean] \
            [format %.1f [tcl::mathfunc::max {*}$port_latencies]] [format %+.1f $worst_offset] -]"
        puts "clock_report: $corner $clock [llength $port_latencies] port registers, worst [format %+.1f $worst_offset] ps from the register mean of [format %.1f $mean] ps, window [format %.1f $window] ps"
        if {$outside} {
            puts "clock_report: $corner $clock has $outside port registers outside the port skew window"
            set status 1
        }
    }

    # Slew at every pin of the tree
    set worst_slew 0
    set worst_pin ""
    set over 0
    set limit [expr {[dict exists $slew_limits $clock] ? [dict get $slew_limits $clock] : ""}]
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            if {$over < 5} { puts "clock_report: $corner [get_full_name $pin] slew [format %.1f $slew] ps over the limit of $limit ps" }
            incr over
        }
    }
    puts "clock_report: $corner $clock worst slew [format %.1f $worst_slew] ps at $worst_pin, over [llength $tree_pins] tree pins"
    puts "clock_report: row [list $corner $clock all [llength $all_latencies] - - - \
        [format %.1f [expr {[tcl::mathfunc::max {*}$all_latencies] - [tcl::mathfunc::min {*}$all_latencies]}]] \
        [format %.1f $worst_slew]]"
    if {$over} {
        puts "clock_report: $corner $clock has $over pins over its clock-path slew limit of $limit ps"
        set status 1
    }

    # Slew at the registers' and SRAMs' clock pins against the specification's
    # limit, which holds at the typical corner
    if {$corner eq "TT"} {
        set sink_over 0
        set sink_worst 0
        foreach pin [concat $registers $macros] {
            set slew [get_property $pin slew_max]
            set sink_worst [expr {max($sink_worst, $slew)}]
            if {$slew > $clock_pin_slew_limit} {
                if {$sink_over < 5} { puts "clock_report: $corner [get_full_name $pin] clock-pin slew [format %.1f $slew] ps over $clock_pin_slew_limit ps" }
                incr sink_over
            }
        }
        puts "clock_report: $corner $clock worst clock-pin slew [format %.1f $sink_worst] ps at registers and SRAMs, limit $clock_pin_slew_limit ps"
        if {$sink_over} {
            puts "clock_report: $corner $clock has $sink_over clock pins over the clock-pin slew limit"
            set status 1
        }
    }
}
exit $status
