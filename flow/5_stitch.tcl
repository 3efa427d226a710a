# Scan chain stitching

source [file join [file dirname [info script]] settings.tcl]

load_stage 4_gplace

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Order flops up the west half of a column and back down the east half
proc order_by_location {flops} {
    set xs [lsort -integer [lmap flop $flops {dict get $flop x}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach flop $flops {
        set band [expr {[dict get $flop y] / $::band_height}]
        set x [dict get $flop x]
        if {$band % 2} {
            set x [expr {-$x}]
        }
        if {[dict get $flop x] < $middle} {
            lappend up [list $band $x $flop]
        } else {
            lappend down [list [expr {-$band}] [expr {-$x}] $flop]
        }
    }
    set ordered {}
    foreach half [list $up $down] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

# Net on an output pin, made if the pin is unconnected
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc place_beside {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Collect the scan flops with their place and clock
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} continue
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ni $scan_domain_order} {
        puts "stitch: ERROR [$inst getName] is clocked from '$domain'"
        exit 1
    }
    lassign [$inst getLocation] x y
    lappend flops [dict create inst $inst x $x y $y domain $domain \
        first_stage [regexp $sync_first_stage [$inst getName]]]
    dict incr domains $domain
}
puts "stitch: [llength $flops] scan flops, by clock: $domains"

# Cut the flops into columns of equal count
set flops [lsort -integer -command {apply {{a b} {
    expr {[dict get $a x] - [dict get $b x]}
}}} $flops]
set total [llength $flops]
set bounds {}
for {set chain 0} {$chain <= $scan_chain_count} {incr chain} {
    lappend bounds [expr {$chain * $total / $scan_chain_count}]
}

# Put every flop of the first clock on one chain
# Only that chain then changes clock, and needs the one lockup latch.
set first_domain [lindex $scan_domain_order 0]
set first_flops {}
set other_flops {}
foreach flop $flops {
    if {[dict get $flop domain] eq $first_domain} {
        lappend first_flops $flop
    } else {
        lappend other_flops $flop
    }
}
puts "stitch: [llength $first_flops] $first_domain flops go on chain $scan_shared_chain"

set chains {}
set next 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set count [expr {[lindex $bounds [expr {$chain + 1}]] - [lindex $bounds $chain]}]
    if {$chain == $scan_shared_chain} {
        set count [expr {$count - [llength $first_flops]}]
    }
    set column [lrange $other_flops $next [expr {$next + $count - 1}]]
    incr next $count
    if {$chain == $scan_shared_chain} {
        set column [concat $first_flops $column]
    }

    # Take the hclk flops first, so that a chain changes clock once at most
    set ordered {}
    foreach domain $scan_domain_order {
        set members {}
        foreach flop $column {
            if {[dict get $flop domain] eq $domain} {
                lappend members $flop
            }
        }
        lappend ordered {*}[order_by_location $members]
    }

    # Keep a synchronizer's first stage off the end of the chain
    set end [expr {[llength $ordered] - 1}]
    for {set index $end} {$index > 0} {incr index -1} {
        if {![dict get [lindex $ordered $index] first_stage]} break
    }
    if {$index != $end} {
        set ordered [linsert [lreplace $ordered $index $index] end [lindex $ordered $index]]
    }
    lappend chains $ordered
}

# Wire each chain from scan_in to scan_out
set lockups 0
set tie_master [$db findMaster $tie_high_master]
set lockup [$db findMaster $lockup_master]
set buffer [$db findMaster $scan_buffer_master]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $previous
    }

    # Buffer scan_in at its pin, as every other input is
    set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$in_buffer findITerm X] connect $previous
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    place_beside $in_buffer [$pin_box xMin] [$pin_box yMax]
    # Keep it through repair, which otherwise folds it into the net
    $in_buffer setDoNotTouch 1
    set previous_flop ""
    foreach flop [lindex $chains $chain] {
        set inst [dict get $flop inst]

        # Hold the data for half a cycle where the chain passes to another clock
        if {$previous_flop ne "" && [dict get $previous_flop domain] ne [dict get $flop domain]} {
            set source [dict get $previous_flop inst]
            set name "scan_lockup_$chain"
            set latch [odb::dbInst_create $block $lockup $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            set tie_net [odb::dbNet_create $block "${name}_reset_b"]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous
            place_beside $latch [dict get $previous_flop x] [dict get $previous_flop y]
            place_beside $tie [dict get $previous_flop x] [dict get $previous_flop y]
            incr lockups
            puts "stitch: chain $chain lockup latch from [dict get $previous_flop domain] to [dict get $flop domain]"
        }

        [$inst findITerm $scan_data_pin] connect $previous
        set previous [output_net $inst Q]
        set previous_flop $flop
    }

    # Free scan_out from its tie and drive it from the chain through a buffer
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        set loads 0
        foreach term [$old_net getITerms] {
            if {![$term isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach driver [$old_net getITerms] {
                odb::dbInst_destroy [$driver getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $out_net
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
    place_beside $out_buffer [dict get $previous_flop x] [dict get $previous_flop y]

    set last_inst [dict get [lindex $chains $chain end] inst]
    puts "stitch: chain $chain has [llength [lindex $chains $chain]] flops, ends on [$last_inst getName]"
}

# Balance within the limit
set lengths [lmap chain $chains {llength $chain}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "stitch: $scan_chain_count chains of $shortest to $longest flops, $lockups lockup latches"
if {$longest - $shortest > $scan_balance * $longest} {
    puts "stitch: ERROR chains differ by more than [expr {100 * $scan_balance}]%"
    exit 1
}

run_hook 5_stitch
save_stage 5_stitch
