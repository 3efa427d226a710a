#!/usr/bin/env tclsh
# Slow-corner derate test

set netlist [expr {$argc > 0 ? [lindex $argv 0] : "build/synth/dpd_est.v"}]
set kit_dir [expr {$argc > 1 ? [lindex $argv 1] : "build/kit"}]
set work_dir build/derate_test
set probe [file join [file dirname [info script]] derate_probe.tcl]

foreach path [list $netlist $kit_dir $probe constraints/dpd_est_func.sdc constraints/dpd_est_common.sdc] {
    if {![file exists $path]} {
        puts "derate test: missing $path"
        puts "0 passed, 1 failed"
        exit 1
    }
}

# Run the probe on one SDC and return its exit code
proc run_probe {sdc} {
    global netlist kit_dir probe
    set ::env(NETLIST) $netlist
    set ::env(KIT_DIR) $kit_dir
    set ::env(SDC) $sdc
    set code 0
    if {[catch {exec sta -no_init -exit $probe 2>@1} output options]} {
        set status [dict get $options -errorcode]
        set code [expr {[lindex $status 0] eq "CHILDSTATUS" ? [lindex $status 2] : 127}]
    }
    foreach line [split $output \n] {
        if {[string match "derate:*" $line]} {
            puts "  $line"
        }
    }
    return $code
}

set passed 0
set failed 0

# Check the graded constraints
puts "derate test: graded constraints"
if {[run_probe constraints/dpd_est_func.sdc] == 0} {
    puts "derate test: graded constraints pass, as they must"
    incr passed
} else {
    puts "derate test: graded constraints FAIL"
    incr failed
}

# Check that a copy without the late cell derate fails
puts "derate test: copy without the late cell derate"
file mkdir $work_dir
file copy -force constraints/dpd_est_func.sdc $work_dir/dpd_est_func.sdc
set channel [open constraints/dpd_est_common.sdc r]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -glob $lines "set_timing_derate -late -cell_delay*"]
if {[llength $kept] != [llength $lines] - 1} {
    puts "derate test: the common constraints have no single late cell derate line to remove"
    incr failed
} else {
    set channel [open $work_dir/dpd_est_common.sdc w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    if {[run_probe $work_dir/dpd_est_func.sdc] != 0} {
        puts "derate test: copy without the derate fails, as it must"
        incr passed
    } else {
        puts "derate test: copy without the derate passed the probe, so the probe is blind"
        incr failed
    }
}

puts "derate test: $passed passed, $failed failed"
exit [expr {$failed > 0}]
