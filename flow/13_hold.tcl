# Adaptation hold on the routed release 1.2 layout

source [file join [file dirname [info script]] settings.tcl]

load_stage "" {slow fast}
set start_odb [setting START_ODB build/layout/10_finish.odb]
read_db $start_odb
puts "hold: start $start_odb"

set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Note every cell before the change
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Read the change plan
set plan_file [setting HOLD_PLAN flow/hold_change.txt]
set plan {}
set handle [open $plan_file r]
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 4} {
        puts "hold: ERROR plan line is not instance, pin, layout net and netlist net: $line"
        exit 1
    }
    lappend plan [lrange $line 0 2]
}
close $handle
puts [format "hold: %d connections in %s" [llength $plan] $plan_file]

# Move each pin onto its net
# Every net that gains or loses a pin loses its wires, so that it is routed again.
global_route -start_incremental
set touched [dict create]
set created 0
foreach step $plan {
    lassign $step inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        puts "hold: ERROR no instance $inst_name"
        exit 1
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        puts "hold: ERROR no pin $inst_name/$pin_name"
        exit 1
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        incr created
    }
    # Lift dont_touch for the move and set it again
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        dict set touched [$old getName] 1
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
    dict set touched $net_name 1
}
set cleared 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts [format "hold: %d nets touched, %d created, wires of %d cleared" \
    [dict size $touched] $created $cleared]

# Load counts of the touched nets
# The plan keeps every net to eight loads, the fanout limit of the constraints.
set over 0
foreach net_name [lsort [dict keys $touched]] {
    set net [$block findNet $net_name]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads > 8} {
        incr over
    }
    puts [format "hold: net %-40s %d loads" $net_name $loads]
}
if {$over} {
    puts "hold: ERROR $over nets above eight loads"
    exit 1
}

# Route the touched nets
global_route -end_incremental
set_thread_count 8
set route_start [clock seconds]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $layout_dir/13_hold_drc.rpt -verbose 1
puts [format "hold: detailed route took %d s" [expr {[clock seconds] - $route_start}]]

# Repair antennas by a change of layer only
# A diode is a cell, and the change may add none.
set antenna_nets [check_antennas -report_file $layout_dir/13_hold_antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 10
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $layout_dir/13_hold_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $layout_dir/13_hold_antenna.rpt]
}
puts [format "hold: %d antenna nets" $antenna_nets]

# Count the router's markers
set markers 0
if {[file exists $layout_dir/13_hold_drc.rpt]} {
    set report [open $layout_dir/13_hold_drc.rpt r]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $report
}
puts [format "hold: %d DRC markers" $markers]

# Compare every cell with the start
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $before $name]} {
        puts "hold: ERROR cell $name added"
        incr changed
    } elseif {[dict get $before $name] ne $state} {
        puts "hold: ERROR cell $name changed from [dict get $before $name] to $state"
        incr changed
    }
    dict unset before $name
}
dict for {name state} $before {
    puts "hold: ERROR cell $name removed"
    incr changed
}
puts [format "hold: %d cells added, removed, moved or resized" $changed]
if {$changed} {
    exit 1
}

# Write the database, DEF and netlist
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
run_hook 13_hold
save_stage 13_hold
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $fill_cells $layout_dir/final.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $layout_dir/final_pg.v

# Stream the GDS with the kit's cell and SRAM layouts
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
puts "hold: wrote $layout_dir/final.gds"
