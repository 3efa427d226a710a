# Clock trees and post-tree repair

source [file join [file dirname [info script]] settings.tcl]

load_stage 6_place {slow fast}
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the floorplan
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_width [expr {$core_urx - $core_llx}]
set south_top 0.0
set north_bottom [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set north_bottom [expr {min($north_bottom, [$bbox yMin] / double($dbu))}]
    } else {
        set south_top [expr {max($south_top, [$bbox yMax] / double($dbu))}]
    }
}
set band_low [expr {$south_top + $macro_halo}]
set band_high [expr {$north_bottom - $macro_halo}]
set band_middle [expr {($band_low + $band_high) / 2.0}]
puts [format "cts: band %.2f to %.2f um, spine at %.2f um" $band_low $band_high $band_middle]

proc port_location {name} {
    set box [[$::block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Make a placed buffer and the net that it drives
# Buffers go on the nearest row and site. Detailed placement later only moves
# them off cells that they overlap.
set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box yMin] [$box xMin] [$box xMax] $row
}]
set trunk_insts {}
set trunk_nets {}
proc add_buffer {name master_name x y input} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    set target_y [expr {round($y * $::dbu)}]
    set target_x [expr {round($x * $::dbu)}]
    set best ""
    foreach row $::rows {
        lassign $row row_y row_llx row_urx handle
        set row_x [expr {min(max($target_x, $row_llx), $row_urx - [$master getWidth])}]
        set distance [expr {abs($row_y - $target_y) + abs($row_x - $target_x)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row_y $row_llx $row_x $handle]
        }
    }
    lassign $best distance row_y row_llx row_x row
    set site_width [[$row getSite] getWidth]
    set snapped_x [expr {$row_llx + (($row_x - $row_llx) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $snapped_x $row_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    # Name the net apart from its driver, because the parasitics file maps both
    # names to one entry and the timer then finds no parasitics on the net.
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::trunk_insts $inst
    return $output
}

# Take a clock's sinks off its port net
proc take_sinks {port} {
    set net [[$::block findBTerm $port] getNet]
    $net setSigType CLOCK
    set sinks [$net getITerms]
    foreach iterm $sinks {
        $iterm disconnect
    }
    return [list $net $sinks]
}

# Group sinks by the nearest of a list of {name x y} sites
proc nearest_site {sinks sites} {
    set groups {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach site $sites {
            lassign $site name site_x site_y
            set distance [expr {abs($x - $site_x * $::dbu) + abs($y - $site_y * $::dbu)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $name]
            }
        }
        dict lappend groups [lindex $best 1] $iterm
    }
    return $groups
}

# Run the core clock trunk north from the gateway
lassign [take_sinks clk] clk_net clk_sinks
lassign [port_location clk] pin_x pin_y
set root_y [expr {[$core yMin] / double($dbu)}]
set net [add_buffer clk_trunk_root $trunk_buffer $pin_x $root_y $clk_net]
lappend trunk_nets $clk_net $net
set repeaters [expr {int(ceil(($band_middle - $root_y) / $trunk_repeater_distance))}]
for {set index 1} {$index <= $repeaters} {incr index} {
    set y [expr {$root_y + ($band_middle - $root_y) * $index / $repeaters}]
    set net [add_buffer clk_trunk_north_$index $trunk_buffer $pin_x $y $net]
    lappend trunk_nets $net
}
set centre_net $net
puts [format "cts: clk trunk from (%.2f, %.2f) north in %d stages to the spine" $pin_x $pin_y [expr {$repeaters + 1}]]

# Branch the spine west and east, one buffer for each half, then one for each column
set half_columns [expr {$trunk_columns / 2}]
set column_pitch [expr {$core_width / $trunk_columns}]
set tap_pitch [expr {($band_high - $band_low) / 2.0 / $taps_per_rib}]
set columns {}
set tap_sites {}
foreach half {west east} first [list 0 $half_columns] {
    set half_x [expr {$core_llx + ($first + $half_columns / 2.0) * $column_pitch}]
    set half_net [add_buffer clk_spine_$half $trunk_buffer $half_x $band_middle $centre_net]
    lappend trunk_nets $half_net
    for {set column $first} {$column < $first + $half_columns} {incr column} {
        set column_x [expr {$core_llx + ($column + 0.5) * $column_pitch}]
        set rib_net [add_buffer clk_rib_$column $trunk_buffer $column_x $band_middle $half_net]
        lappend trunk_nets $rib_net
        lappend columns [list $rib_net $column_x $band_middle]

        # Mark tap sites north and south along the rib
        for {set step 0} {$step < $taps_per_rib} {incr step} {
            foreach side {south north} sign {-1 1} {
                set tap_y [expr {$band_middle + $sign * ($step + 0.5) * $tap_pitch}]
                lappend tap_sites [list clk_tap_${column}_${side}_$step $column_x $tap_y $rib_net]
            }
        }
    }
}

# Put one tap in front of each SRAM clock pin, on the nearest rib
set sram_sinks {}
set register_sinks {}
foreach iterm $clk_sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_sinks $iterm
    } else {
        lappend register_sinks $iterm
    }
}
set sram_taps {}
dict for {rib_net pins} [nearest_site $sram_sinks $columns] {
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {min(max($y / double($dbu), $band_low), $band_high)}]
        set name clk_tap_sram_[llength $sram_taps]
        set tap_net [add_buffer $name $tap_buffer $x $y $rib_net]
        $iterm connect $tap_net
        lappend sram_taps $name
    }
}

# Hang registers and clock gates on the nearest tap site
set tap_nets {}
set loads {}
dict for {name pins} [nearest_site $register_sinks $tap_sites] {
    set site [lsearch -inline -index 0 $tap_sites $name]
    lassign $site name x y rib_net
    set tap_net [add_buffer $name $tap_buffer $x $y $rib_net]
    foreach iterm $pins {
        $iterm connect $tap_net
    }
    lappend tap_nets [$tap_net getName]
    lappend loads [llength $pins]
}
puts "cts: clk has [llength $register_sinks] register and gate sinks on [llength $tap_nets] of\
    [llength $tap_sites] tap sites, [tcl::mathfunc::min {*}$loads] to [tcl::mathfunc::max {*}$loads] a tap,\
    and [llength $sram_taps] SRAM taps"

# Give the fabric clock one tap beside its registers
lassign [take_sinks hclk] hclk_net hclk_sinks
lassign [port_location hclk] pin_x pin_y
set sum_x 0.0
set sum_y 0.0
foreach iterm $hclk_sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $hclk_sinks] / $dbu}]
set centre_y [expr {$sum_y / [llength $hclk_sinks] / $dbu}]
set net [add_buffer hclk_trunk_root $trunk_buffer $pin_x $root_y $hclk_net]
lappend trunk_nets $hclk_net $net
set tap_net [add_buffer hclk_tap $tap_buffer $centre_x $centre_y $net]
foreach iterm $hclk_sinks {
    $iterm connect $tap_net
}
lappend tap_nets [$tap_net getName]
puts [format "cts: hclk has %d sinks on one tap at (%.2f, %.2f)" [llength $hclk_sinks] $centre_x $centre_y]

# Legalize the trunk and hold it
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $trunk_nets {
    $net setDoNotTouch 1
}

# Build the trees behind the clock gates, then below the taps
# Built in this order, the tap trees see each gate's own insertion delay and
# feed the gate early enough to balance it against the plain registers.
set gate_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "cts: leaf trees on [llength $gate_nets] clock gates and [llength $tap_nets] taps"
# A hook may add options that only the router's tree builder takes.
set tree_options {}
run_hook 7_cts_tree
foreach nets [list $gate_nets $tap_nets] {
    clock_tree_synthesis -clk_nets $nets \
        -buf_list $clock_buffers \
        -sink_clustering_buffer $leaf_buffer \
        -sink_clustering_size $leaf_fanout \
        -apply_ndr none \
        {*}$tree_options
}
report_cts

# Size the leaf buffers below the clock gates down to the leaf buffer
# The tree builder drives the registers behind a gate from its largest buffer
# whatever the list says. Four of them on one gate put the weak gate's output past
# the clock slew limit, and each costs clock power for at most eight registers.
set leaf_master [$db findMaster $leaf_buffer]
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set pending [list [[$inst findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set buffer [$iterm getInst]
            set output [$buffer findITerm X]
            if {[$iterm isOutputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
            set loads [lmap load [[$output getNet] getITerms] {
                expr {[$load isOutputSignal] ? [continue] : [$load getInst]}
            }]
            if {[llength [lmap load $loads {expr {[$load findITerm X] eq "NULL" ? [continue] : $load}}]]} {
                lappend pending [$output getNet]
            } elseif {[llength $loads] <= $leaf_fanout && [$buffer getMaster] ne $leaf_master
                      && [[$buffer getMaster] getName] eq "sg13g2_buf_16"} {
                $buffer swapMaster $leaf_master
                incr resized
            }
        }
    }
}
puts "cts: $resized leaf buffers below clock gates sized to $leaf_buffer"

# Move each gate's first buffer beside the gate
# The clock gate comes in one weak size, so the buffer that it drives is put
# next to it and drives the wire to the gated registers instead.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gate_loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}
    }]
    if {[llength $gate_loads] == 1 && [[lindex $gate_loads 0] findITerm X] ne "NULL"} {
        [lindex $gate_loads 0] setLocation {*}[$inst getLocation]
    }
}

# Find the register and macro clock pins below a clock net, through buffers and gates
proc tree_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {$output eq "NULL"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                lappend sinks [string map {\\ ""} [$inst getName]]
            }
        }
    }
    return $sinks
}

# Balance the taps against the latest one
# The tree builder balances each tap on its own, so taps without a deep gated
# branch come early. Each gets buffers in front until it ends within one buffer
# of the latest tap. An SRAM tap aims ahead of the registers that launch into
# its macro, which saves hold cells at its inputs, but no further ahead of the
# latest tap than the skew budget allows. Its buffer count is rounded up, so it
# ends at or after its aim and never a step further ahead.
set tap_sinks {}
foreach name [concat [lmap net $tap_nets {regsub {_net$} $net ""}] $sram_taps] {
    if {[string match clk_* $name]} {
        dict set tap_sinks $name [tree_sinks [$block findNet ${name}_net]]
    }
}
set launchers {}
foreach name $sram_taps {
    set sram [lindex [dict get $tap_sinks $name] 0]
    set names {}
    foreach pin [get_fanin -to [get_pins $sram/A_*] -startpoints_only -flat] {
        set pin_name [get_full_name $pin]
        set register [string range $pin_name 0 [string last / $pin_name]-1]
        if {$register ne $sram} {
            lappend names $register
        }
    }
    dict set launchers $name [lsort -unique $names]
}
set delay_buffers 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set arrival {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set name [get_full_name $pin]
        dict set arrival [string range $name 0 [string last / $name]-1] [get_property $pin arrival_max_rise]
    }
    set latest {}
    dict for {name sinks} $tap_sinks {
        dict set latest $name [tcl::mathfunc::max {*}[lmap sink $sinks {dict get $arrival $sink}]]
    }
    set target [tcl::mathfunc::max {*}[dict values [dict remove $latest {*}$sram_taps]]]
    set added 0
    dict for {name time} $latest {
        set count [expr {int(($target - $time) / $balance_step)}]
        if {$name in $sram_taps} {
            set starts [lmap register [dict get $launchers $name] {
                expr {[dict exists $arrival $register] ? [dict get $arrival $register] : [continue]}
            }]
            set aim [expr {max([tcl::mathfunc::min {*}$starts] - $sram_clock_advance, $target - $sram_clock_reach)}]
            set count [expr {int(ceil(($aim - $time) / $balance_step))}]
        }
        if {$count <= 0} continue
        set tap [$block findInst $name]
        set input [[$tap findITerm A] getNet]
        $input setDoNotTouch 0
        $tap setDoNotTouch 0
        lassign [$tap getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            incr delay_buffers
            set buffer [insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $name/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name ${name}_delay_$delay_buffers -net_name ${name}_delay_${delay_buffers}_net]
            lappend trunk_insts [$block findInst [get_full_name $buffer]]
        }
        $input setDoNotTouch 1
        $tap setDoNotTouch 1
        incr added $count
    }
    puts [format "cts: balance round %d, taps end %.3f to %.3f ns, %d buffers added" \
        $round [tcl::mathfunc::min {*}[dict values $latest]] $target $added]
    if {$added == 0} break
}
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}

# Time the ports against the built tree and repair
# The constraints count port budgets from the mean clock arrival, which they
# find only once the tree is built, so they are read again here.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Free the test ports while slew is repaired, because case analysis makes their
# nets constant to the repair while sign-off holds their pins to the slew limit
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
detailed_placement
check_placement

# Give every clock net above the last buffer level the trunk rule
# A net that reaches a register or macro clock pin is a leaf net and keeps the
# default rule. The rest, including those that the tree builder made, are trunk
# nets, and the router keeps them to the clock layers.
create_ndr -name $trunk_rule -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
set trunk 0
set leaf 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set is_leaf 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [$inst findITerm X] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} {
            set is_leaf 1
            break
        }
    }
    if {$is_leaf} {
        incr leaf
    } else {
        assign_ndr -ndr $trunk_rule -net [$net getName]
        incr trunk
    }
}
puts "cts: $trunk trunk nets with $trunk_rule on $clock_layers, $leaf leaf nets"

# Report the trunk buffers
foreach inst $trunk_insts {
    lassign [$inst getLocation] x y
    puts [format "  trunk buffer %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "cts: [llength $trunk_insts] trunk buffers, $delay_buffers of them for balance"

# Check the clock gates' own loads
set gate_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set flops 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getInst] findITerm X] eq "NULL"} {
            incr flops
        }
    }
    set gate_flops [expr {max($gate_flops, $flops)}]
}
puts "cts: a clock gate drives at most $gate_flops registers of its own"

# Measure the scan enable tree
set level [list [[$block findBTerm $scan_enable_port] getNet]]
set depth 0
set buffers 0
set widest 0
while {[llength $level]} {
    set next {}
    foreach net $level {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set widest [expr {max($widest, $loads)}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
            incr buffers
        }
    }
    set level $next
    incr depth
}
puts "cts: $scan_enable_port tree of $buffers buffers and inverters in [expr {$depth - 1}] levels, largest fanout $widest"

# Report the tree by clock and corner
estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_skew -scenes $corner
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals {}
        foreach pin [all_registers -clock $name -clock_pins] {
            with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
            if {[regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                lappend arrivals $late
            }
        }
        set arrivals [lsort -real $arrivals]
        puts [format "cts: %s %s insertion %.3f ns, skew %.3f ns over %d clock pins" $corner $name \
            [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals]]
    }
}
set worst 0.0
set register_worst 0.0
set pins 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        if {[get_property $pin is_register_clock]} {
            set register_worst [expr {max($register_worst, $slew)}]
        }
        incr pins
    }
}
puts [format "cts: slow clock slew at most %.3f ns on %d tree pins, %.3f ns at register and macro clock pins" \
    $worst $pins $register_worst]

# Report slack by clock and corner
foreach corner {slow fast} {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach delay {max min} check {setup hold} {
            set paths [find_timing_paths -path_delay $delay -to $clock -scenes $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
            set tns 0.0
            foreach path $paths {
                set tns [expr {$tns + [$path slack]}]
            }
            set worst [find_timing_paths -path_delay $delay -to $clock -scenes $corner -group_path_count 1 -sort_by_slack]
            set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] : 0.0}]
            puts [format "cts: %s %s %s WNS %.3f ns TNS %.3f ns, %d failing endpoints" $corner $name $check \
                [expr {$wns * 1e9}] [expr {$tns * 1e9}] [llength $paths]]
        }
    }
}
set hold_cells 0
set sram_hold_cells 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr hold_cells
    set net [[$inst findITerm X] getNet]
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [$iterm getInst]}}]
        set next "NULL"
        foreach load $loads {
            if {[[$load getMaster] isBlock]} {
                incr sram_hold_cells
            } elseif {[llength $loads] == 1 && [string match hold* [$load getName]]} {
                set next [[$load findITerm X] getNet]
            }
        }
        set net $next
    }
}
puts "cts: $hold_cells hold cells, $sram_hold_cells of them at SRAM inputs"
report_design_area

run_hook 7_cts
save_stage 7_cts
