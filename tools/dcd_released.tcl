#!/usr/bin/env tclsh
# Released solver for the solver checks

lassign $argv source_file out_file variant
if {$out_file eq "" || $variant ni {ports resets}} {
    puts stderr "usage: tclsh tools/dcd_released.tcl RELEASED_SOURCE OUT_FILE ports|resets"
    exit 1
}
set channel [open $source_file r]
set text [read $channel]
close $channel

# Replace one exact piece of the released text, which must occur once
proc replace_once {label old new} {
    upvar text text
    set first [string first $old $text]
    if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
        puts stderr "dcd released: $label does not match exactly one place of the released source"
        exit 1
    }
    set text [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
    puts "dcd released: $label"
}

# Rename the module and add the scan enable port, which it leaves unread
replace_once "module renamed dpd_dcd_released" \
    "module dpd_dcd (\n" "module dpd_dcd_released (\n"
replace_once "scan_en port added" \
    "    input  logic               rst_n,\n" \
    "    input  logic               rst_n,\n    input  logic               scan_en,\n"

# Reset the first amplitude to 11 and both scale registers to 0, as the current solver does
if {$variant eq "resets"} {
    replace_once "first amplitude reset to 11" \
        "    always_ff @(posedge clk) begin\n        if (begin_d2) begin\n" \
        "    always_ff @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            amp_first <= 4'd11;\n        end else if (begin_d2) begin\n"
    replace_once "prepared scale reset to 0" \
        "    always_ff @(posedge clk) begin\n        if (solve_start) begin\n" \
        "    always_ff @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            prep_scale <= 4'd0;\n        end else if (solve_start) begin\n"
    replace_once "step scale reset to 0" \
        "        step_scale <= prep_scale;\n    end\n" \
        "    end\n\n    always_ff @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            step_scale <= 4'd0;\n        end else begin\n            step_scale <= prep_scale;\n        end\n    end\n"
}

file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
puts "dcd released: $out_file"
