#!/usr/bin/env tclsh
# Equivalence job for eqcheck

lassign $argv work_dir netlist stages_dir kit_dir threads sram_master
if {$sram_master eq ""} {
    puts stderr "eqcheck job: usage WORK_DIR NETLIST STAGES_DIR KIT_DIR THREADS SRAM_MASTER"
    exit 1
}
foreach path [list $work_dir/ref/ref.v $work_dir/ref/ref.v.boxes $work_dir/ref/findings.txt $netlist $stages_dir $kit_dir] {
    if {![file exists $path]} {
        puts stderr "eqcheck job: missing $path"
        exit 1
    }
}
# Refuse a relative path or one through a link, which the checker refuses too
if {$work_dir ne [file dirname [file normalize $work_dir/ref.v]]} {
    puts stderr "eqcheck job: $work_dir must be an absolute path without links"
    exit 1
}

# Copy the netlist with the scan outputs turned into plain wires
# The reference has no scan outputs, and the check compares every output port.
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp -indices {module\s+dpd_est\s*\(([^;]*)\);} $text - header]} {
    puts stderr "eqcheck job: no module dpd_est header in $netlist"
    exit 1
}
set ports [string range $text {*}$header]
set stripped [regsub -all {\s*,\s*\\?scan_out\M\s*|\s*\\?scan_out\M\s*,?} $ports ""]
if {$stripped eq $ports} {
    puts stderr "eqcheck job: scan_out is not a port of $netlist"
    exit 1
}
set text [string replace $text {*}$header $stripped]
set count [regsub -all {\moutput\s*(\[5:0\])\s*scan_out\s*;} $text {wire \1 scan_out;} text]
if {$count != 1} {
    puts stderr "eqcheck job: expected one scan_out declaration in $netlist, found $count"
    exit 1
}
file mkdir $work_dir/net
set channel [open $work_dir/net/dpd_est.v w]
puts -nonewline $channel $text
close $channel
puts "eqcheck job: netlist copy without scan outputs in $work_dir/net"

# Copy the stages, which guide the search
file delete -force $work_dir/stages
file copy $stages_dir $work_dir/stages

# Let an x of the reference take any value where the reference has one
# The reference writes x for reads past the end of an array and for undriven nets,
# and the netlist may hold any value there.
set channel [open $work_dir/ref/findings.txt r]
set x_findings [lsearch -all -inline -regexp [split [read $channel] \n] {^(x|undriven|full_case|parallel_case) }]
close $channel
set golden_x free
if {[llength $x_findings]} {
    set golden_x dont_care
    puts "eqcheck job: golden_x dont_care for [llength $x_findings] findings of the reference:"
    foreach finding $x_findings {
        puts "  $finding"
    }
}

# Write the job
set kit [file normalize $kit_dir]
set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:
  - \['ref/ref.v', 'ref/ref.v.boxes'\]
  - \['net/dpd_est.v', 'ref/ref.v.boxes'\]
verilog_design1_top: 'dpd_est'
verilog_design2_top: 'dpd_est'
liberty_files: \['$kit/sg13g2_stdcell_slow_1p08V_125C.lib', '$kit/${sram_master}_slow_1p08V_125C.lib'\]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: \['clk', 'hclk'\]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 4
hints: \['stages'\]
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $channel
puts "eqcheck job: $work_dir/job.yaml"
