# Detailed routing

source [file join [file dirname [info script]] settings.tcl]

load_stage 8_grt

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

# Save the routed design
# Its parasitics and timing come from flow/9_timing.tcl, one corner a session.
save_stage 9_route
