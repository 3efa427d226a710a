#!/usr/bin/env tclsh
# Long-life grade kit copies

set out_dir [expr {$argc > 0 ? [lindex $argv 0] : "build/kit"}]
set max_transition 0.6

if {![info exists env(PDK_ROOT)]} {
    puts stderr "grade: PDK_ROOT is not set"
    exit 1
}
set kit [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref]
set cell_lib [file join $kit sg13g2_stdcell lib]
set sram_lib [file join $kit sg13g2_sram lib]
set liberty_files [list \
    $cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $cell_lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

# Add the SRAMs of the released part and of the four-memory derivative
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
    lappend liberty_files \
        $sram_lib/${sram}_slow_1p08V_125C.lib \
        $sram_lib/${sram}_typ_1p20V_25C.lib \
        $sram_lib/${sram}_fast_1p32V_m55C.lib
}
set tech_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Write only on a change, so that stamps and dates stay put
proc write_if_changed {path text} {
    if {[file exists $path] && [read_file $path] eq $text} {
        return "unchanged"
    }
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
    return "written"
}

# Clamp every transition limit above the grade's
proc clamp_transitions {text limit count_name} {
    upvar $count_name count
    set count 0
    set result ""
    set pattern {((?:default_)?max_transition\s*:\s*"?)([0-9.eE+-]+)("?\s*;)}
    set start 0
    foreach {match head value tail} [regexp -all -inline -indices $pattern $text] {
        lassign $match from to
        set number [string range $text {*}$value]
        append result [string range $text $start [expr {$from - 1}]]
        if {$number > $limit} {
            append result [string range $text {*}$head] $limit [string range $text {*}$tail]
            incr count
        } else {
            append result [string range $text $from $to]
        }
        set start [expr {$to + 1}]
    }
    append result [string range $text $start end]
    return $result
}

file mkdir $out_dir
set failed 0

# Copy the Liberty files
foreach source $liberty_files {
    if {![file readable $source]} {
        puts stderr "grade: missing $source"
        exit 1
    }
    set text [read_file $source]
    if {![regexp {default_max_transition\s*:} $text]} {
        puts stderr "grade: [file tail $source] has no default_max_transition"
        exit 1
    }
    set graded [clamp_transitions $text $max_transition clamped]
    set note "/* Made by scripts/grade.tcl from the kit: every max_transition above $max_transition ns lowered to it. */\n"
    set target [file join $out_dir [file tail $source]]
    set state [write_if_changed $target $note$graded]
    puts "grade: [file tail $target]: $clamped limits lowered to $max_transition ns, $state"

    # Read the copy back
    foreach {- value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.eE+-]+)} [read_file $target]] {
        if {$value > $max_transition} {
            puts stderr "grade: [file tail $target] still has max_transition $value"
            set failed 1
        }
    }
}

# Copy the technology LEF as it stands
set target [file join $out_dir [file tail $tech_lef]]
set note "# Made by scripts/grade.tcl from the kit. The grade needs no change here.\n"
set state [write_if_changed $target $note[read_file $tech_lef]]
puts "grade: [file tail $target]: $state"

if {$failed} {
    puts "grade: FAIL"
    exit 1
}
puts "grade: done in $out_dir"
