# Detailed routing

source [file join [file dirname [info script]] settings.tcl]

load_stage 8_grt {slow fast}

set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# Route on the global guides
# The thread count is fixed so that runs beside this one keep their share.
set_thread_count 8
set route_start [clock seconds]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $layout_dir/9_route_drc.rpt -verbose 1
puts [format "route: detailed route took %d s" [expr {[clock seconds] - $route_start}]]
run_hook 9_route_post

# Count the router's markers
set markers 0
if {[file exists $layout_dir/9_route_drc.rpt]} {
    set report [open $layout_dir/9_route_drc.rpt r]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $report
}
puts [format "route: %d DRC markers" $markers]

# Check antennas on the drawn wires
set antenna_nets [check_antennas -report_file $layout_dir/9_route_antenna.rpt]
puts [format "route: %d antenna nets" $antenna_nets]
report_wire_length -summary -detailed_route

# Save before extraction
# Extraction drops the router's patches, so the database is written first.
save_stage 9_route

# Report slack by clock and corner on extracted wires
# Both corners read the same nominal extraction here. Sign-off extracts each
# corner with its own RC, so these figures are estimates.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/9_route.spef
read_spef -corner slow $layout_dir/9_route.spef
read_spef -corner fast $layout_dir/9_route.spef
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {corner delay label} {slow max setup fast min hold} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -to $clock \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach path $paths {
            set tns [expr {$tns + [$path slack]}]
        }
        set worst [find_timing_paths -path_delay $delay -corner $corner -to $clock \
            -group_path_count 1 -sort_by_slack]
        set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] : 0.0}]
        puts [format "route: %s %s %s WNS %.3f ns TNS %.3f ns, %d failing endpoints" \
            $name $label $corner [expr {$wns * 1e9}] [expr {$tns * 1e9}] [llength $paths]]
    }
    report_checks -path_delay max -corner slow -to $clock -format end -group_path_count 5
    report_checks -path_delay min -corner fast -to $clock -format end -group_path_count 5
}
report_design_area
