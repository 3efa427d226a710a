#!/usr/bin/env tclsh
# Solver equivalence job for eqcheck

lassign $argv work_dir kit_dir threads
foreach path [list $work_dir/golden/ref.v $work_dir/golden/ref.v.boxes $work_dir/golden/findings.txt \
        $work_dir/net/dpd_dcd.v $work_dir/stages $kit_dir] {
    if {![file exists $path]} {
        puts stderr "dcd equiv job: missing $path"
        exit 1
    }
}
if {$work_dir ne [file dirname [file normalize $work_dir/job.yaml]]} {
    puts stderr "dcd equiv job: $work_dir must be an absolute path without links"
    exit 1
}

# Let an x of the released unit take any value where it has one
set channel [open $work_dir/golden/findings.txt r]
set x_findings [lsearch -all -inline -regexp [split [read $channel] \n] {^(x|undriven|full_case|parallel_case) }]
close $channel
set golden_x free
if {[llength $x_findings]} {
    set golden_x dont_care
    puts "dcd equiv job: golden_x dont_care for [llength $x_findings] findings of the released unit:"
    foreach finding $x_findings {
        puts "  $finding"
    }
}

# Write the job
set kit [file normalize $kit_dir]
set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:
  - \['golden/ref.v', 'golden/ref.v.boxes'\]
  - \['net/dpd_dcd.v', 'golden/ref.v.boxes'\]
verilog_design1_top: 'dpd_dcd_released'
verilog_design2_top: 'dpd_dcd'
liberty_files: \['$kit/sg13g2_stdcell_slow_1p08V_125C.lib'\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \['clk'\]
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
hints: \['stages'\]
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $channel
puts "dcd equiv job: $work_dir/job.yaml"
