# Detailed placement and repair

source [file join [file dirname [info script]] settings.tcl]

load_stage 5_stitch
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair slew, load and fanout, scan nets included
estimate_parasitics -placement
run_hook 6_place_pre
repair_design
detailed_placement

# Repair setup at the slow corner
# Keep the synthesized logic cones and pin order. Rebuilt cones left the
# equivalence check without a register relation at its time budget.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
improve_placement
check_placement

# Report slack by clock
estimate_parasitics -placement
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -to $clock \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path $paths {
        set tns [expr {$tns + [$path slack]}]
    }
    set worst [find_timing_paths -path_delay max -to $clock -group_path_count 1 -sort_by_slack]
    set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] : 0.0}]
    puts [format "place: clock %s WNS %.3f ns TNS %.3f ns, %d failing endpoints" \
        $name [expr {$wns * 1e9}] [expr {$tns * 1e9}] [llength $paths]]
    report_checks -path_delay max -to $clock -format end -group_path_count 5
    report_checks -path_delay max -to $clock -fields {slew cap fanout}
}
report_design_area

run_hook 6_place
save_stage 6_place
write_verilog $layout_dir/6_place.v
