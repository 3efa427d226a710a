# Timing ECO on the routed design

source [file join [file dirname [info script]] settings.tcl]

load_stage 10_finish slow

# Time the slow corner on the routed parasitics
# The parasitics are read before the constraints, so that the port budgets count
# from the routed clock arrival, and again after them, since the constraints set
# the port loads.
set spef [setting ECO_SPEF $layout_dir/9_route_slow.spef]
if {![file exists $spef]} {
    puts "eco: ERROR no routed parasitics $spef"
    exit 1
}
set_corner_role slow
set ::clock_tree_built 1
read_spef $spef
read_timing
set_propagated_clock [all_clocks]
read_spef $spef
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_slack {stage} {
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
        puts [format "eco: %s %s setup slow WNS %.3f ns TNS %.3f ns, %d failing endpoints" \
            $stage $name [expr {$wns * 1e9}] [expr {$tns * 1e9}] [llength $paths]]
    }
}
report_slack before

# Note every cell and its nets before the repair
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    dict set before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# Repair the last slew and setup misses
# Only new and resized cells may move in legalization, so the routed
# neighbourhood stays as it was. Hold is judged afterwards at the fast corner in
# a session of its own, since this session holds only the slow corner.
remove_fillers
global_route -start_incremental

# Free the test ports while slew is repaired
# Case analysis makes the scan enable and test nets constant, so the repair skips
# them, while sign-off still holds their pins to the slew limit. The functional
# values are set again before timing repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
            && [lrange [dict get $before [$inst getName]] 0 0] eq [list [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
report_slack after

# Clear the wires of every net whose pins were added, moved or removed
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $state} {
        dict unset before $name
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
    if {[dict exists $before $name]} {
        foreach net_name [lindex [dict get $before $name] 3] {
            dict set touched $net_name 1
        }
        dict unset before $name
    }
}
# Cells left in the list were removed by the repair
dict for {name state} $before {
    incr changed
    foreach net_name [lindex $state 3] {
        dict set touched $net_name 1
    }
}
set cleared 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts [format "eco: %d cells changed, wires of %d nets cleared" $changed $cleared]

# Route the changes
global_route -end_incremental
set_thread_count 8
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $layout_dir/11_eco_drc.rpt -verbose 1

# Count the router's markers
set markers 0
if {[file exists $layout_dir/11_eco_drc.rpt]} {
    set report [open $layout_dir/11_eco_drc.rpt r]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $report
}
puts [format "eco: %d DRC markers" $markers]

# Repair antennas on the new wires
set antenna_nets [check_antennas -report_file $layout_dir/11_eco_antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $layout_dir/11_eco_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $layout_dir/11_eco_antenna.rpt]
}
puts [format "eco: %d antenna nets" $antenna_nets]

# Fill again and write the final views
filler_placement $fill_cells
global_connect
check_placement
run_hook 11_eco
save_stage 11_eco
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $fill_cells $layout_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $layout_dir/final_pg.v

set root [file dirname [file dirname [file normalize [info script]]]]
set python [setting PYTHON_EXE python3]
exec $python $root/scripts/gds_merge.py \
    --def $layout_dir/final.def \
    --lef $tech_lef \
    --lef [lindex $cell_lefs 0] \
    --lef [lindex $cell_lefs 1] \
    --gds $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    --gds $kit_dir/sg13g2_sram/gds/$sram_master.gds \
    --top $design \
    --out $layout_dir/final.gds >@ stdout 2>@ stderr
puts "eco: wrote $layout_dir/final.gds"
