# Wight-DPD patched synthesis

# Lay out the patched copy, unless PATCH_RTL_LIST names other sources
set patch_dir [expr {[info exists ::env(PATCH_DIR)] ? $::env(PATCH_DIR) : "build/patch"}]
file mkdir $patch_dir
if {[info exists ::env(PATCH_RTL_LIST)]} {
    set patch_list $::env(PATCH_RTL_LIST)
} else {
    exec bash eco/flow/patch_src.sh $patch_dir/src >@ stdout 2>@ stderr
    set patch_list $patch_dir/src/rtl/files.f
}

# Run the release synthesis with its folders moved
# The release script sources the settings itself, so the folders are set
# again right after that line. The file list comes in by RTL_LIST, which the
# Makefile exports with the release's list, so it is replaced here.
set handle [open flow/synth.tcl]
set script [read $handle]
close $handle
set settings_line "source flow/settings.tcl\n"
if {[regexp -all -- "***=$settings_line" $script] != 1} {
    error "synth: flow/synth.tcl does not source flow/settings.tcl exactly once"
}
set moved_folders [join [list \
    "set build_dir [list $patch_dir]" \
    "set report_dir [list $patch_dir/reports]" \
    "set scratch_dir [list $patch_dir/flow]"] "\n"]
set script [string map [list $settings_line "$settings_line$moved_folders\n"] $script]
set ::env(RTL_LIST) $patch_list
puts "synth: release flow/synth.tcl into $patch_dir from $patch_list"
eval $script
