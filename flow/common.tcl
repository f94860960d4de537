# Wight-DPD session setup

source flow/settings.tcl
set_thread_count $threads
file mkdir $report_dir

# Read technology, cells and macros
read_lef $tech_lef
foreach lef [cell_lefs {L R SL}] {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# Read timing views, the fast corner too once hold is repaired
# The fakeram views are typical only, so both corners read the same file.
suppress_message STA 1212
if {![info exists session_corners]} { set session_corners {slow} }
if {[llength $session_corners] > 1} {
    define_corners {*}$session_corners
}
foreach corner $session_corners {
    set corner_option [expr {[llength $session_corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [cell_libs [dict get {slow SS fast FF} $corner] {L R SL}] {
        read_liberty {*}$corner_option $lib
    }
    foreach macro $macro_masters {
        read_liberty {*}$corner_option $lib_dir/$macro.lib
    }
}

# Load the previous checkpoint
proc load_checkpoint {odb} {
    read_db $odb
    read_sdc $::flow_sdc
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance -capacitance 1e-10
    set_layer_rc -layer M9 -resistance $::m9_resistance -capacitance 1e-10
    set_dont_use $::repair_dont_use
}
