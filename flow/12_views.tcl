# Hand-off views of one corner

source [file join [file dirname [info script]] settings.tcl]

set corner [setting VIEW_CORNER slow]
set step [setting VIEW_STEP timing]
set mode [setting VIEW_MODE func]
set views_dir [setting VIEWS_DIR build/views]
set python [setting PYTHON_EXE python3]
file mkdir $views_dir/timing

# Name the corner for the constraints
set corner_names {
    slow {slow slow_1p08V_125C}
    typ {typical typ_1p20V_25C}
    fast {fast fast_1p32V_m40C}
}
if {![dict exists $corner_names $corner] || $step ni {arrival timing setup hold plain}
    || $mode ni {func shift}} {
    error "views: corner '$corner', step '$step' or mode '$mode' unknown"
}
lassign [dict get $corner_names $corner] role corner_name
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_CORNER) $corner_name
set ::env(SIGNOFF_MODE) $mode
set ::dpd_est_corner $role
puts "views: $step, $mode mode at $corner_name"

# Derates of the grade, which the constraints must also set
# The models carry them in their delay arcs. A setup model is written from
# libraries and wires whose delays are already late-derated, a hold model from
# ones that are early-derated, because the model writer leaves derates out of
# its delay arcs and applies them only to the port checks.
set late_cell [expr {$role eq "slow" ? 1.10 : 1.05}]
set derates [dict create late_cell $late_cell late_net 1.05 early_cell 0.95 early_net 0.95]
if {$step in {setup hold}} {
    set lib_factor [dict get $derates [dict get {setup late_cell hold early_cell} $step]]
    set wire_factor [dict get $derates [dict get {setup late_net hold early_net} $step]]
}

# Load the finished layout at this corner alone
# Each corner gets a session of its own. With several corners loaded, the timing
# model takes the slow clock-to-output for every corner and hides hold at the top.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set spef $views_dir/dpd_est_$corner_name.spef
if {$step in {setup hold}} {
    file mkdir $views_dir/derated
    foreach lib [set ${corner}_libs] {
        set derated $views_dir/derated/[file rootname [file tail $lib]]_$step.lib
        puts [exec $python scripts/derate_liberty.py $lib $derated $lib_factor]
        read_liberty $derated
    }
    set derated_spef $views_dir/derated/dpd_est_${corner_name}_$step.spef
    puts [exec $python scripts/scale_spef.py $spef $derated_spef --res $wire_factor]
    set spef $derated_spef
} else {
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
}
read_db $layout_dir/final.odb

# Write the abstract in the slow session only, since it has no corner
if {$corner eq "slow" && $step eq "arrival"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/dpd_est.lef
    puts "views: wrote $views_dir/dpd_est.lef"
}

# Read the wires before the constraints
# The constraints ask for clock arrivals, and the timer keeps the wire models that
# it had by then.
read_spef $spef
set ::clock_tree_built 1
set sdc_file [expr {$step eq "arrival" ? "constraints/dpd_est_$mode.sdc" : "$views_dir/dpd_est_$mode.sdc"}]
if {$step in {setup hold plain}} {
    set ::timing_view 1
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Time on-chip variation with the common clock path credited, as sign-off does
# Without it the late and early derates of a shared clock path both count.
set_operating_conditions -analysis_type on_chip_variation
foreach {name value} $derates {
    if {![info exists ::${name}_derate] || [set ::${name}_derate] != $value} {
        error "views: the constraints set no $name derate of $value"
    }
}
puts "views: read $sdc_file and $spef"

# Measure the mean clock arrival at the registers
# The hand-off constraints count the port budgets from these numbers.
if {$step eq "arrival"} {
    set channel [open $views_dir/timing/$corner_name.arrival w]
    foreach clock {clk hclk} {
        set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $channel [format "%s %.3f" $clock $mean]
        puts [format "views: %s mean arrival %.3f ns over %d registers" $clock $mean [llength $arrivals]]
    }
    close $channel
    exit
}

# Report the block's own slack with the hand-off constraints
proc worst_slack {delay clock} {
    set worst [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    if {[llength $worst] == 0} {
        error "views: no $delay path to $clock"
    }
    return [expr {[[lindex $worst 0] slack] * 1e9}]
}
if {$step eq "timing"} {
    foreach clock {clk hclk} {
        foreach {delay label} {max setup min hold} {
            puts [format "views: %s %s %s %s WNS %.3f ns" $mode $corner $clock $label [worst_slack $delay $clock]]
        }
    }
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
}

# Record the arcs that the model check compares
# Each is measured from the clock edge or input edge at the block's port, with
# the constraints' drive and load, late for setup and early for hold.
proc arc_delay {delay from to} {
    if {$from in {clk hclk}} {
        set path [lindex [find_timing_paths -path_delay $delay -to [get_ports $to] -group_path_count 1 -sort_by_slack] 0]
    } else {
        set path [lindex [find_timing_paths -path_delay $delay -from [get_ports $from] -to [get_ports $to] \
            -group_path_count 1 -sort_by_slack] 0]
    }
    if {$path eq ""} {
        error "views: no path from $from to $to"
    }
    # The port's arrival property is in ns and the path's arrival in seconds
    set start [expr {$from in {clk hclk} ? 0.0 : [get_property [get_ports $from] arrival_${delay}_rise]}]
    return [expr {[$path arrival] * 1e9 - $start}]
}
set check_arcs {clk m_tap_tvalid s_fwd_tvalid s_fwd_tready hclk hrdata[0]}
if {$step eq "timing" && $mode eq "func"} {
    set channel [open $views_dir/timing/$corner_name.arcs w]
    foreach {from to} $check_arcs {
        foreach {delay kind} {max setup min hold} {
            set value [arc_delay $delay $from $to]
            puts $channel [format "%s %s %s %.4f" $kind $from $to $value]
            puts [format "views: %s arc %s to %s %.4f ns" $kind $from $to $value]
        }
    }
    close $channel
    exit
}
if {$step eq "timing"} {
    exit
}

# Take the grade out of the timer where the libraries already hold it
# The port checks then see late delays on data and early ones on clocks for
# setup, and the reverse for hold, as the block's own timing does.
if {$step eq "setup"} {
    set_timing_derate -late -cell_delay 1.0
    set_timing_derate -late -net_delay 1.0
    set_timing_derate -early -cell_delay [expr {[dict get $derates early_cell] / $lib_factor}]
    set_timing_derate -early -net_delay [expr {[dict get $derates early_net] / $wire_factor}]
} elseif {$step eq "hold"} {
    set_timing_derate -early -cell_delay 1.0
    set_timing_derate -early -net_delay 1.0
    set_timing_derate -late -cell_delay [expr {[dict get $derates late_cell] / $lib_factor}]
    set_timing_derate -late -net_delay [expr {[dict get $derates late_net] / $wire_factor}]
}

# Write the timing model
if {$step eq "plain"} {
    file mkdir $views_dir/check
    set model $views_dir/check/dpd_est_${corner_name}_plain.lib
} else {
    set model $views_dir/dpd_est_${corner_name}_$step.lib
}
write_timing_model -library_name [file rootname [file tail $model]] -cell_name dpd_est $model
puts "views: wrote $model"
