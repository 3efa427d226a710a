#!/usr/bin/env tclsh
# Cell count by unit

if {$argc != 1} {
    puts stderr "usage: tclsh scripts/cells_by_unit.tcl NETLIST"
    exit 1
}
set netlist [lindex $argv 0]
set channel [open $netlist r]
set text [read $channel]
close $channel

# Count instances under the first two levels of their path
set keywords {module input output inout wire reg assign endmodule supply0 supply1}

# Name the cells that the layout adds outside the units
proc layout_group {name} {
    foreach {pattern group} {
        {^(rebuffer|fanout|load_slew|split|wire)[0-9]} "repair buffers"
        {^fanout_tree_} "static net trees"
        {^hold[0-9]} "hold cells"
        {^(clk|hclk)_?} "clock tree"
        {^(input|output)[0-9]|^scan_(in|out)_buffer} "port buffers"
        {^scan_lockup} "scan lockups"
        {^ANTENNA} "antenna diodes"
    } {
        if {[regexp $pattern $name]} {
            return "(layout) $group"
        }
    }
    return "(top level)"
}
set pattern {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(}
foreach {- cell name} [regexp -all -line -inline $pattern $text] {
    if {$cell in $keywords} continue
    set levels [split [string trimleft $name \\] ./]
    set units [list total]
    if {[string match spare_* $name]} {
        set levels [list "(layout) spare cells"]
        lappend units [lindex $levels 0]
    } elseif {[string match sg13g2_tie* $cell]} {
        set levels [list "(layout) tie cells"]
        lappend units [lindex $levels 0]
    } elseif {[llength $levels] > 1} {
        lappend units [lindex $levels 0]
    } else {
        lappend units [layout_group $name]
    }
    if {[llength $levels] > 2} {
        lappend units "[lindex $levels 0].[lindex $levels 1]"
    }
    if {[string match RM_IHPSG13_* $cell]} {
        set kind srams
    } elseif {[string match sg13g2_*df* $cell]} {
        set kind flops
    } elseif {[regexp {^sg13g2_(buf_|tie)} $cell]} {
        set kind buffers
    } else {
        set kind logic
    }
    foreach unit $units {
        incr counts($unit,$kind)
        if {$kind ne "srams"} {
            incr counts($unit,cells)
        }
    }
}
if {![info exists counts(total,cells)]} {
    puts stderr "cells_by_unit: no cells found in $netlist"
    exit 1
}

# Print units by size, each followed by its larger parts
proc count_of {unit kind} {
    expr {[info exists ::counts($unit,$kind)] ? $::counts($unit,$kind) : 0}
}
proc print_row {unit label} {
    puts [format "%-34s %7d %7d %7d %5d" $label [count_of $unit cells] \
        [count_of $unit flops] [count_of $unit buffers] [count_of $unit srams]]
}
set top_units {}
set part_units {}
foreach key [array names counts *,cells] {
    set unit [string range $key 0 end-6]
    if {$unit eq "total"} continue
    if {[string first . $unit] < 0} {
        lappend top_units [list $unit $counts($key)]
    } else {
        lappend part_units [list $unit $counts($key)]
    }
}
puts [format "%-34s %7s %7s %7s %5s" unit cells flops buffers srams]
foreach row [lsort -integer -decreasing -index 1 $top_units] {
    set unit [lindex $row 0]
    print_row $unit $unit
    foreach part [lsort -integer -decreasing -index 1 $part_units] {
        set name [lindex $part 0]
        if {[string match $unit.* $name] && [lindex $part 1] >= 100} {
            print_row $name "  [string range $name [string length $unit.] end]"
        }
    }
}
print_row total total
