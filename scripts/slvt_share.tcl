#!/bin/sh
# SLVT share check
# Under sh, the next line starts openroad on this file, and Tcl skips it as part of this comment. \
exec env CHECK_ARGS="$*" openroad -exit -no_init -threads 2 "$0"

set arguments [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
set database [expr {[llength $arguments] > 0 ? [lindex $arguments 0] : "build/wight_dpd/7_final.odb"}]
set limit 0.32

proc fail {message} {
    puts "slvt_share: $message"
    puts "slvt_share: FAIL"
    exit 1
}

if {![file exists $database]} { fail "no database at $database" }
puts "slvt_share: reading $database"
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$database holds no block" }

# Count cells by threshold flavor
# Fill, decap and tap cells carry no logic and are left out, as are the macros.
array set cells {L 0 R 0 SL 0 other 0}
array set excluded {fill 0 decap 0 tap 0 macro 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { incr excluded(macro); continue }
    if {[string match FILLER* $name] || [$master getType] eq "CORE_SPACER"} { incr excluded(fill); continue }
    if {[string match DECAP* $name]} { incr excluded(decap); continue }
    if {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} { incr excluded(tap); continue }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        incr cells($flavor)
    } else {
        incr cells(other)
    }
}
set total [expr {$cells(L) + $cells(R) + $cells(SL) + $cells(other)}]
puts "slvt_share: left out $excluded(fill) fill, $excluded(decap) decap, $excluded(tap) tap cells and $excluded(macro) macros"
puts "slvt_share: $total standard cells: $cells(L) LVT, $cells(R) RVT, $cells(SL) SLVT, $cells(other) of no known flavor"
if {$total == 0} { fail "no standard cells in $database" }

# Judge the share
set share [expr {double($cells(SL)) / $total}]
set figure [format "%.2f%% SLVT against a limit of %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} { fail $figure }
puts "slvt_share: $figure"
puts "slvt_share: PASS"
