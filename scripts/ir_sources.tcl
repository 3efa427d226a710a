#!/usr/bin/env tclsh
# IR drop feed points

if {$argc < 2} {
    puts stderr "usage: ir_sources.tcl DEF TOML"
    exit 2
}
lassign $argv def_file toml_file

# Chip grid on TopMetal2
# Horizontal lines alternate between the nets, so each net has a line every
# 100 um. Each line feeds the block where it crosses a strap of its own net.
set grid_pitch 100.0
set grid_offset {VDD 25.0 VSS 75.0}
set strap_layer TopMetal1
set begin_marker "# begin IR feed points, written by scripts/ir_sources.tcl from the final DEF"
set end_marker "# end IR feed points"

# Read the supply straps from the DEF
set channel [open $def_file r]
set units 0
set section ""
set net ""
set straps {VDD {} VSS {}}
set die_height 0
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die_height [expr {($y1 - $y0) / double($units)}]
        continue
    }
    if {[regexp {^(SPECIALNETS|END SPECIALNETS)} $line -> section]} {
        continue
    }
    if {$section ne "SPECIALNETS"} {
        continue
    }
    if {[regexp {^\s*- (\S+)} $line -> net]} {
        continue
    }
    if {![dict exists $straps $net]} {
        continue
    }
    set pattern "$strap_layer (\\d+) \\+ SHAPE STRIPE \\( (-?\\d+) (-?\\d+) \\) \\( (-?\\d+) (-?\\d+) \\)"
    if {[regexp $pattern $line -> width x0 y0 x1 y1] && $x0 == $x1} {
        dict lappend straps $net [list \
            [expr {$x0 / double($units)}] \
            [expr {min($y0, $y1) / double($units)}] \
            [expr {max($y0, $y1) / double($units)}]]
    }
}
close $channel

if {$units == 0 || $die_height == 0} {
    puts stderr "ir_sources: $def_file has no units or die area"
    exit 1
}

# Place a feed point on each crossing
set fragment [list $begin_marker]
foreach net {VDD VSS} {
    set net_straps [lsort -real -index 0 [dict get $straps $net]]
    if {[llength $net_straps] == 0} {
        puts stderr "ir_sources: no vertical $strap_layer straps on $net"
        exit 1
    }
    set points {}
    for {set y [dict get $grid_offset $net]} {$y < $die_height} {set y [expr {$y + $grid_pitch}]} {
        foreach strap $net_straps {
            lassign $strap x y_low y_high
            if {$y >= $y_low && $y <= $y_high} {
                lappend points [format {    ["%s", %.3f, %.3f],} $strap_layer $x $y]
            }
        }
    }
    puts [format "ir_sources: %s has %d straps and %d feed points" \
        $net [llength $net_straps] [llength $points]]
    lappend fragment "sources.$net = \["
    lappend fragment {*}$points
    lappend fragment "\]"
}
lappend fragment $end_marker

# Replace the marked block in the configuration, or add it at the end
# The block sits inside the [power] table, whose other keys stay above it.
set channel [open $toml_file r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set first [lsearch -exact $lines $begin_marker]
set last [lsearch -exact $lines $end_marker]
if {$first >= 0 && $last > $first} {
    set lines [lreplace $lines $first $last {*}$fragment]
} elseif {$first < 0 && $last < 0} {
    lappend lines "" "\[power\]" {*}$fragment
} else {
    puts stderr "ir_sources: $toml_file has only one of the two markers"
    exit 1
}
set channel [open $toml_file w]
puts $channel [join $lines "\n"]
close $channel
puts "ir_sources: wrote the feed points into $toml_file"
