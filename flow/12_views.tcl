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

# Name the constraints of each mode
# The derivative has the 125 MHz grade alone, with its two-cycle SRAM reads.
if {$layout_config eq "dpd_est_m4"} {
    set mode_files {func dpd_est_m4_func shift dpd_est_shift}
} else {
    set mode_files {func dpd_est_func func_125 dpd_est_func_125 shift dpd_est_shift}
}
if {![dict exists $corner_names $corner] || $step ni {arrival timing setup hold plain}
    || ![dict exists $mode_files $mode]} {
    error "views: corner '$corner', step '$step' or mode '$mode' unknown"
}
lassign [dict get $corner_names $corner] role corner_name
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_CORNER) $corner_name
set ::env(SIGNOFF_MODE) [expr {$mode eq "shift" ? "shift" : "func"}]
set ::dpd_est_corner $role
puts "views: $step, $mode mode at $corner_name"

# Derates of the grade, which the constraints must also set
set late_cell [expr {$role eq "slow" ? 1.10 : 1.05}]
set derates [dict create late_cell $late_cell late_net 1.05 early_cell 0.95 early_net 0.95]

# Load the finished layout at this corner alone
# Each corner gets a session of its own. With several corners loaded, the timing
# model takes the slow clock-to-output for every corner and hides hold at the top.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
set spef $views_dir/dpd_est_$corner_name.spef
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
set sdc_name [dict get $mode_files $mode]
set sdc_file [expr {$step eq "arrival" ? "constraints/$sdc_name.sdc" : "$views_dir/$sdc_name.sdc"}]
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

# Record the clock periods as read, so that the views check sees each grade
if {$step eq "timing"} {
    set channel [open $views_dir/timing/$corner_name.$mode w]
    foreach clock {clk hclk} {
        set period [get_property [get_clocks $clock] period]
        puts $channel [format "period %s %.3f" $clock $period]
        puts [format "views: %s %s %s period %.3f ns" $mode $corner $clock $period]
        foreach {delay label} {max setup min hold} {
            set slack [worst_slack $delay $clock]
            puts $channel [format "slack %s %s %.3f" $clock $label $slack]
            puts [format "views: %s %s %s %s WNS %.3f ns" $mode $corner $clock $label $slack]
        }
    }
    close $channel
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
# The four tvalid to tready arcs include the two that cross between the streams.
set check_arcs {
    clk m_tap_tvalid
    s_fwd_tvalid s_fwd_tready
    s_fwd_tvalid s_fb_tready
    s_fb_tvalid s_fwd_tready
    s_fb_tvalid s_fb_tready
    hclk hrdata[0]
}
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

# Write the timing model
# The model writer applies the constraints' derates to the port checks and leaves
# them out of the delay arcs, which are derated below.
if {$step eq "plain"} {
    file mkdir $views_dir/check
    set model $views_dir/check/dpd_est_${corner_name}_plain.lib
} else {
    file mkdir $views_dir/arcs
    set model $views_dir/arcs/dpd_est_${corner_name}_${step}_underated.lib
}
write_timing_model -library_name dpd_est_${corner_name}_$step -cell_name dpd_est $model
puts "views: wrote $model"
if {$step eq "plain"} {
    exit
}

# Measure each delay arc of the model in the block's own timing
# The model is written from the block's own libraries and wires and derated
# afterwards, so that its slews stay the block's own. Library copies with scaled
# delay tables also slowed the slews along the clock tree, which a derate leaves
# alone, and the clock-to-output arcs read up to 9 ps long at slow.
set clock_ports {}
foreach clock [all_clocks] {
    lassign [lmap edge [$clock waveform] {expr {$edge * 1e9}}] rise fall
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] \
            [dict create sinks [all_registers -clock $clock -clock_pins] rise $rise fall $fall]
    }
}

# Time one arc from the clock edge or input edge at the port
proc model_arc_delay {pin related kind group edge} {
    global clock_ports
    set delay [expr {$kind eq "max_clock_tree_path" || ($kind ne "min_clock_tree_path" && $group eq "late")
        ? "max" : "min"}]
    set clock_port [expr {$kind eq "rising_edge" ? $related : $pin}]
    if {$kind ne "combinational" && ![dict exists $clock_ports $clock_port]} {
        error "views: the model arc $kind $related to $pin has no clock on $clock_port"
    }
    switch $kind {
        rising_edge {
            set path [lindex [find_timing_paths -path_delay ${delay}_$edge \
                -rise_from [dict get $clock_ports $related sinks] -to [get_ports $pin] \
                -group_path_count 1 -sort_by_slack] 0]
            if {$path ne ""} {
                return [expr {[$path arrival] * 1e9 - [dict get $clock_ports $related rise]}]
            }
        }
        combinational {
            set path [lindex [find_timing_paths -path_delay ${delay}_$edge -from [get_ports $related] \
                -to [get_ports $pin] -group_path_count 1 -sort_by_slack] 0]
            if {$path ne ""} {
                return [expr {([$path arrival] - [[[$path path] start_path] arrival]) * 1e9}]
            }
        }
        min_clock_tree_path - max_clock_tree_path {
            set arrivals [lmap sink [dict get $clock_ports $pin sinks] {get_property $sink arrival_${delay}_$edge}]
            if {[llength $arrivals] > 0} {
                return [expr {[tcl::mathfunc::$delay {*}$arrivals] - [dict get $clock_ports $pin $edge]}]
            }
        }
    }
    error "views: no $delay path for the model arc $kind $related to $pin ($group, $edge)"
}

# Time every arc of the step with the timer's derates, once at 1.0 and once graded
# Both edges of early and late paths take the step's derates, since the setup
# model holds late-derated delays only and the hold model early-derated ones.
set arcs [split [string trim [exec $python scripts/derate_liberty.py arcs $model]] \n]
set cell_factor [dict get $derates [dict get {setup late_cell hold early_cell} $step]]
set net_factor [dict get $derates [dict get {setup late_net hold early_net} $step]]
set measured {}
foreach {cell net} [list 1.0 1.0 $cell_factor $net_factor] {
    foreach timing {-early -late} {
        set_timing_derate $timing -cell_delay $cell
        set_timing_derate $timing -net_delay $net
    }
    foreach arc $arcs {
        dict lappend measured $arc [model_arc_delay {*}$arc]
    }
}
set delays_file $views_dir/arcs/dpd_est_${corner_name}_$step.delays
set channel [open $delays_file w]
puts $channel "derates $cell_factor $net_factor"
dict for {arc values} $measured {
    puts $channel [format "%s %.6f %.6f" $arc {*}$values]
}
close $channel
puts "views: timed [llength $arcs] delay arcs, derates $cell_factor on cells and $net_factor on nets"

# Derate the arcs of the model
set target $views_dir/dpd_est_${corner_name}_$step.lib
puts [exec $python scripts/derate_liberty.py apply $model $delays_file $target]
puts "views: wrote $target"
