# Wight-DPD synthesis

yosys -import
source flow/settings.tcl
set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "rtl/files.f"}]
file mkdir $report_dir $scratch_dir/lib

# Unpack the mapping libraries
set mapping_libs {}
foreach lib [cell_libs $synth_corner $synth_flavors] {
    set plain $scratch_dir/lib/[file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
        if {![file exists $plain]} { exec gzip -dc $lib > $plain }
    } else {
        set plain $lib
    }
    lappend mapping_libs $plain
}

# Read cells and macros as black boxes
foreach lib $mapping_libs {
    read_liberty -lib $lib
}
foreach macro $macro_masters {
    read_liberty -lib $lib_dir/$macro.lib
}

# Read the RTL
set sources {}
foreach line [split [string trim [read [open $rtl_list]]] "\n"] {
    set path [string trim $line]
    if {$path ne "" && ![string match "#*" $path]} { lappend sources $path }
}
puts "synth: reading [llength $sources] files from $rtl_list"
read_slang --keep-hierarchy --top $design {*}$sources
hierarchy -check -top $design

# Elaborate and optimize by unit
synth -top $design -booth -noabc -extra-map +/choices/$adder_map.v
opt_clean -purge

# Keep register names
splitnets
yosys rename -wire t:*DFF*

# Map flops
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $mapping_libs {
    lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# Write the mapping constraints
set constraint_file $scratch_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

# Count cells by unit on a copy mapped module by module
design -save flat_source
abc -D $synth_clock_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args
tee -q -o $report_dir/synth_stat.json stat -json {*}$liberty_args
design -load flat_source

# Map logic flat for the core clock at the slow corner
# ABC maps each module alone with its inputs at time 0 and then collapses the
# prefix adders into ripple chains, so map the flattened design with a
# delay-driven script and a target below the period.
flatten
opt_clean -purge
abc -script flow/abc_speed.script -D $abc_target_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Flatten and clean up
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
insbuf -buf {*}$port_buffer
opt_clean -purge
check
tee -q -o $report_dir/synth_flat_stat.txt stat {*}$liberty_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
puts "synth: wrote $build_dir/1_synth.v"
