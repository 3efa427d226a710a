# Global routing and antenna repair

source [file join [file dirname [info script]] settings.tcl]

load_scenes 7_cts

# Read the constraints behind the built tree
set ::clock_tree_built 1
read_scene_timing

# Keep signals and clocks on Metal2 to Metal5
# TopMetal1 carries only the block grid, and Metal1 only the rails and cell pins.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Reserve capacity on the crowded lower layers
# Metal2 holds most cell pin access, so the detailed router runs far faster with
# two thirds of it kept back.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route with timing
file delete -force $layout_dir/8_grt_congestion.rpt
set grt_start [clock seconds]
global_route -critical_nets_percentage 10 \
    -congestion_report_file $layout_dir/8_grt_congestion.rpt
puts [format "grt: first route took %d s" [expr {[clock seconds] - $grt_start}]]

# Repair timing on the global routes
# Setup is repaired at the slow corner and hold at the fast one. The static
# nets' trees are held from repair and sized on their own.
estimate_parasitics -global_routing
global_route -start_incremental
source [file join [file dirname [info script]] fanout_trees.tcl]
puts "grt: [size_fanout_trees [fanout_tree_insts] $tree_slew_margin] tree buffers sized up"
# Free the test ports while slew is repaired, because case analysis makes their
# nets constant to the repair while sign-off holds their pins to the slew limit
in_each_mode {unset_case_analysis [get_ports {scan_en test_mode}]}
repair_design -slew_margin 20
in_each_mode {set_case_analysis 0 [get_ports {scan_en test_mode}]}
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
# A hook may add options that only the router's repair takes.
set hold_options {}
run_hook 8_grt_hold
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental

# Repair antennas with a margin on every ratio
set antenna_start [clock seconds]
set antenna_before [check_antennas -report_file $layout_dir/8_grt_antenna_before.rpt]
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
set antenna_nets [check_antennas -report_file $layout_dir/8_grt_antenna.rpt]
puts [format "grt: antenna nets %d before repair, %d after, %d s" \
    $antenna_before $antenna_nets [expr {[clock seconds] - $antenna_start}]]

# Report overflow and wire length
# The router ends the stage with an error on any overflow and leaves the
# congested gcells in the congestion report, so a stage that gets here has none.
puts "grt: overflow 0"
report_wire_length -summary -global_route

# Report slack by clock and corner
# Each corner's mode holds its own clocks, so a clock is found by name there.
estimate_parasitics -global_routing
foreach name [lmap clock [all_clocks] {get_name $clock}] {
    foreach {corner delay label} {slow max setup fast min hold} {
        set_mode func_$corner
        set clock [get_clocks $name]
        set paths [find_timing_paths -path_delay $delay -scenes $corner -to $clock \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach path $paths {
            set tns [expr {$tns + [$path slack]}]
        }
        set worst [find_timing_paths -path_delay $delay -scenes $corner -to $clock \
            -group_path_count 1 -sort_by_slack]
        if {![llength $worst]} {
            error "grt: no $label path to $name at $corner"
        }
        puts [format "grt: %s %s %s WNS %.3f ns TNS %.3f ns, %d failing endpoints" \
            $name $label $corner [expr {[[lindex $worst 0] slack] * 1e9}] [expr {$tns * 1e9}] [llength $paths]]
        report_checks -path_delay $delay -scenes $corner -to $clock -format end -group_path_count 5
    }
}
set_mode func_slow
report_design_area

run_hook 8_grt
save_stage 8_grt
