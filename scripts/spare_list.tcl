#!/usr/bin/env tclsh
# Spare cell list

if {$argc != 2} {
    puts stderr "usage: tclsh scripts/spare_list.tcl FINAL_DEF LIST"
    exit 1
}
lassign $argv def_file list_file
set channel [open $def_file r]
set text [read $channel]
close $channel

# Read the units and the spare components
if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $text -> dbu]} {
    puts "spare_list: FAIL $def_file has no distance units"
    exit 1
}
set pattern {^\s*- (spare_[a-z]+_\d+)_(\S+) (\S+) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;}
set rows {}
set clusters {}
foreach {- cluster rest master status x y orient} [regexp -all -line -inline $pattern $text] {
    if {$status ne "FIXED"} {
        puts "spare_list: FAIL ${cluster}_$rest is $status, not fixed"
        exit 1
    }
    lappend rows [list ${cluster}_$rest $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient $cluster]
    dict incr clusters $cluster
}
set named [regexp -all -line {^\s*- spare_\S+ sg13g2_} $text]
if {[llength $rows] == 0 || [llength $rows] != $named} {
    puts "spare_list: FAIL [llength $rows] spare components read of $named named in $def_file"
    exit 1
}

# Write one line a cell, by cluster
set channel [open $list_file w]
puts $channel "# dpd_est spare cells, written by scripts/spare_list.tcl from [file tail $def_file]"
puts $channel "# Placement fixed, inputs tied low by the cluster's tie cells, outputs open, on no scan chain"
puts $channel "# name master x_um y_um orientation cluster"
foreach row [lsort -index 5 -dictionary [lsort -real -index 2 $rows]] {
    puts $channel [format "%-28s %-16s %9.3f %9.3f %-3s %s" {*}$row]
}
close $channel
puts "spare_list: [llength $rows] spare cells in [dict size $clusters] clusters written to $list_file"
