# Wight-DPD timing model, flat timing of one mode and corner

set mode $::env(MODEL_MODE)
set model_corner $::env(MODEL_CORNER)
set session_corners [list [dict get {SS slow FF fast} $model_corner]]
source flow/common.tcl
source flow/port_timing.tcl
set work $build_dir/models
set name ${mode}_[string tolower $model_corner]
file mkdir $work

# Read the final netlist with the mode's constraints, drivers held back
# The netlist and SPEF are read as the comparison with the views reads them.
read_verilog $build_dir/7_final.v
link_design $design
set ::clock_tree_built 1
read_port_sdc constraints/$mode.sdc $mode
set_propagated_clock [all_clocks]
set port_spef $build_dir/7_final.spef

# Write the model as OpenSTA builds it, with the final parasitics
# write_timing_model counts a port's driving cell into every arc from it, so
# it runs before any driver is set. The SPEF is read first, or the pins'
# capacitance would leave out their wires. The arcs it gives leave out the
# derates, take every clock-to-output from the longest path and have no slew
# axis. flow/model_lib.py rebuilds them from the flat timing below.
read_port_spef
write_timing_model -library_name wight_dpd_${name}_raw -cell_name $design $work/$name.raw.lib
puts "timing_model: wrote $work/$name.raw.lib"

# Time every port pin at each grid point, then at the constraints' drivers and loads
# The grid sets slews at the pins and loads on the outputs, the axes of the
# model's tables. The data inputs' slew and the outputs' load step together,
# since no path runs from an input to an output. The loads lie off the
# constraints' loads and their doubles, so that the comparison tests the
# tables between their points.
set clock_slews {10 40 80 160}
set data_slews {3 6 10 16 26 40 64 100}
set loads {1 3 6 12 24 48 72 96}
set handle [open $work/$name.flat w]
puts $handle "axis clock $clock_slews"
puts $handle "axis data $data_slews"
puts $handle "axis load $loads"
set points {}
foreach clock_slew $clock_slews {
    foreach data_slew $data_slews load $loads {
        lappend points [list grid $clock_slew $data_slew $load]
    }
}
lappend points sdc
set checks {}
foreach condition $points {
    set label [join $condition :]
    set_port_condition $condition
    if {$checks eq ""} {
        set checks [port_checks]
        set clocked [clocked_checks $checks]
        puts "timing_model: $name has [llength $checks] port checks, [llength $clocked] with their clocks"
    }
    dict for {clock arrivals} [reference_arrivals] {
        puts $handle "reference $label $clock $arrivals"
    }
    foreach entry $clocked {
        lassign $entry port kind transition clock
        set slack [clocked_slack $entry]
        if {![string is double -strict $slack] || abs($slack) > 1e6} { error "no slack for $entry at $label" }
        set slew [expr {[get_property [get_ports $port] direction] eq "output" ? \
            [get_property [get_ports $port] slew_[dict get {setup max hold min} $kind]_$transition] : "-"}]
        puts $handle "row $label $port $kind $transition $clock $slack $slew"
    }
    puts "timing_model: $name timed at $label"
}

# Check the pins' own slacks against their worst paths
# The grid reads the slack of each pin, which is quick, and this confirms at
# the constraints' own drivers that it is the slack of the worst path.
close $handle
set worst [confirm_port_checks $checks]
puts "timing_model: wrote $work/$name.flat, pin and path slacks within [format %.4f $worst] ps"
