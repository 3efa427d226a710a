# Setup slack by path group

source [file join [file dirname [info script]] .. flow settings.tcl]
set stage [setting REPORT_STAGE 6_place]
if {![file exists $layout_dir/$stage.odb]} {
    puts "path_groups: FAIL $layout_dir/$stage.odb missing"
    exit 1
}

# Load the stage at the slow corner
load_stage $stage slow
read_timing
if {$stage in {6_place}} {
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    # A routed stage is timed with its maximum-RC parasitics, never a nominal file
    if {[file exists $layout_dir/${stage}_slow.spef]} {
        read_spef $layout_dir/${stage}_slow.spef
    } else {
        estimate_parasitics -global_routing
    }
}
puts "path_groups: $layout_dir/$stage at slow, [get_name [get_clocks clk]] period [get_property [get_clocks clk] period] ns"

# Name the group of a path by its ends
# Ports and crossings come first, then the SRAM outputs and inputs, then the
# unit of the endpoint register.
set unit_groups {
    solver     {*u_estimator?u_dcd?*}
    lane       {*u_estimator?g_lane*}
    projection {*u_estimator?u_gram?*}
    basis      {*u_estimator?u_basis?*}
    taps       {*u_estimator?u_taps?*}
    sequencer  {*u_estimator?u_seq?*}
    store      {*u_store_f*}
    capture    {*u_capture?*}
}
proc path_group {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_port [expr {[get_property $start is_port] ? $start_name : ""}]
    set end_port [expr {[get_property $end is_port] ? $end_name : ""}]
    foreach port [list $start_port $end_port] {
        if {[string match s_* $port]} { return capture_ports }
        if {[string match m_tap_* $port]} { return tap_ports }
        if {[string match h* $port] && $port ne ""} { return ahb }
    }
    if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
        return crossings
    }
    if {$start_port ne "" || $end_port ne ""} { return other_ports }
    if {$end_clock ne "" && [get_name $end_clock] eq "hclk"} { return ahb }
    set start_inst [get_property $start instance]
    if {$start_inst ne "" && [string match RM_IHPSG13_* [get_property $start_inst ref_name]]} {
        return sram_read
    }
    set end_inst [get_property $end instance]
    if {$end_inst ne "" && [string match RM_IHPSG13_* [get_property $end_inst ref_name]]} {
        return sram_inputs
    }
    foreach {group pattern} $::unit_groups {
        if {[string match $pattern $end_name]} { return $group }
    }
    return other
}

# Collect the worst path to every endpoint
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
puts "path_groups: [llength $path_ends] endpoints"
set worst {}
set count {}
set failing {}
foreach path_end $path_ends {
    set group [path_group $path_end]
    set slack [get_property $path_end slack]
    dict incr count $group
    if {$slack < 0} {
        dict incr failing $group
    }
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $path_end]
    }
}

# Collect the SRAM reads apart
# The select into a read register is often the worst path to it, so the reads
# are found from the macros themselves.
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $macros]} {
    set read_ends [find_timing_paths -path_delay max -from $macros -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    dict set count sram_read [llength $read_ends]
    dict set failing sram_read 0
    foreach path_end $read_ends {
        set slack [get_property $path_end slack]
        if {$slack < 0} {
            dict incr failing sram_read
        }
        if {![dict exists $worst sram_read] || $slack < [lindex [dict get $worst sram_read] 0]} {
            dict set worst sram_read [list $slack $path_end]
        }
    }
}

# Report each group with its worst path
set order {solver lane projection basis taps sequencer store capture sram_read
    sram_inputs capture_ports tap_ports other_ports ahb crossings other}
foreach group $order {
    if {![dict exists $count $group]} continue
    lassign [dict get $worst $group] slack path_end
    set failed [expr {[dict exists $failing $group] ? [dict get $failing $group] : 0}]
    puts [format "path_groups: %-13s %6d endpoints %5d failing  worst %+.3f ns  %s -> %s" \
        $group [dict get $count $group] $failed $slack \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
foreach group $order {
    if {![dict exists $worst $group]} continue
    puts "path_groups: worst path of $group"
    set path_end [lindex [dict get $worst $group] 1]
    report_checks -path_delay max -from [get_property $path_end startpoint] \
        -to [get_property $path_end endpoint] -format full -fields {fanout cap slew} -digits 3
}
