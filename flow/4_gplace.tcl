# Global placement

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_pdn
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every signal port
buffer_ports -inputs -outputs

# Keep each port on its buffer
# Timing repair otherwise takes the buffer off a tight port path, such as the
# capture tvalid into the tready join, where the outline of release 1.2 left
# s_fwd_tvalid driving logic directly.
set port_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(input|output)[0-9]+$} [[[lindex $iterms 0] getInst] getName]]} {
        $net setDoNotTouch 1
        incr port_nets
    }
}
puts "gplace: $port_nets port nets kept on their buffers"

# Hold the capture join where the two west pin groups meet
# Each tready is the room flag ANDed with both tvalid inputs, and the feedback
# pair sits next to the forward pair (design review DR-26). A small region there
# takes the join gate and the four port buffers, so that every tvalid to tready
# arc stays short, the two that cross between the streams included.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set join_cells {}
set join_drivers {}
set pin_ys {}
foreach port {s_fwd_tvalid s_fb_tvalid s_fwd_tready s_fb_tready} {
    set bterm [$block findBTerm $port]
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        puts "gplace: ERROR port $port has [llength $iterms] cell pins, not one buffer"
        exit 1
    }
    set buffer [[lindex $iterms 0] getInst]
    lappend join_cells $buffer
    set box [$bterm getBBox]
    lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]

    # Follow a tready back through its buffers to the gate that drives it
    # Synthesis drives one tready from the other through a buffer, which joins
    # the spot too.
    if {[string match *tready $port]} {
        set driver $buffer
        while {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            if {$driver ne $buffer} {
                lappend join_cells $driver
            }
            set output [[[$driver findITerm A] getNet] getFirstOutput]
            if {$output eq "NULL"} {
                puts "gplace: ERROR $port has no driving gate"
                exit 1
            }
            set driver [$output getInst]
        }
        lappend join_drivers $driver
    }
}
if {[lindex $join_drivers 0] ne [lindex $join_drivers 1]} {
    puts "gplace: ERROR the tready ports end at two gates, [join [lmap inst $join_drivers {$inst getName}] { and }]"
    exit 1
}
set join_gate [lindex $join_drivers 0]
lappend join_cells $join_gate
lassign $join_spot spot_width spot_height
set spot_middle [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set spot_box [list [[$block getCoreArea] xMin] [expr {$spot_middle - round($spot_height * $dbu / 2)}] \
    [expr {[[$block getCoreArea] xMin] + round($spot_width * $dbu)}] [expr {$spot_middle + round($spot_height * $dbu / 2)}]]
set region [odb::dbRegion_create $block capture_join]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$spot_box
set group [odb::dbGroup_create $region capture_join]
foreach inst $join_cells {
    $group addInst $inst
}
puts [format "gplace: capture join %s and %d buffers held in (%.2f, %.2f) to (%.2f, %.2f)" \
    [$join_gate getName] [expr {[llength $join_cells] - 1}] {*}[lmap value $spot_box {expr {$value / double($dbu)}}]]

# Give every tied pin a tie cell for placement
# Flops without a reset in the RTL have their reset pin tied high. The cells
# are placed beside their pins and shared by location in detailed placement.
foreach {tie_master tie_output} $tie_cells {
    repair_tie_fanout -separation 5 [get_lib_pins */$tie_master/$tie_output]
}

run_hook 4_gplace_pre
global_placement -timing_driven -routability_driven -density $place_density

# Find the cluster points
# The grid spreads clusters over the band between the strips. Each weighted unit
# gets its cells sorted west to east and cut into equal groups, one cluster at
# the centre of each group.
set db [ord::get_db]
set core [$block getCoreArea]
set band_low 0
set band_high 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set band_low [expr {max($band_low, [$bbox yMax] + round($macro_halo * $dbu))}]
    } elseif {$band_high == 0 || [$bbox yMin] < $band_high} {
        set band_high [expr {[$bbox yMin] - round($macro_halo * $dbu)}]
    }
}
set points {}
lassign $spare_grid columns rows
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend points [list grid \
            [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
            [expr {$band_low + ($row + 0.5) * ($band_high - $band_low) / $rows}]]
    }
}
foreach {unit count} $spare_units {
    set members {}
    foreach inst [$block getInsts] {
        if {[string first $unit. [$inst getName]] == 0} {
            lappend members [concat [$inst getLocation]]
        }
    }
    if {[llength $members] < $count} {
        puts "gplace: ERROR unit $unit has [llength $members] cells for $count spare clusters"
        exit 1
    }
    set members [lsort -integer -index 0 $members]
    set size [expr {[llength $members] / double($count)}]
    for {set group 0} {$group < $count} {incr group} {
        set part [lrange $members [expr {round($group * $size)}] [expr {round(($group + 1) * $size) - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 0}]] / double([llength $part])}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $part {lindex $member 1}]] / double([llength $part])}]
        lappend points [list $unit $x $y]
    }
}

# List the cells of one cluster and its width
set cluster_masters {}
foreach {master_name count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend cluster_masters [$db findMaster $master_name]
    }
}
set tie_master [$db findMaster $spare_tie]
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set tie_pin [$mterm getName]
    }
}
set inputs 0
foreach master $cluster_masters {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
}
if {$inputs > $spare_ties * $fanout_limit} {
    puts "gplace: ERROR $inputs spare inputs a cluster need more than $spare_ties tie cells"
    exit 1
}
set cluster_width 0
foreach master [concat $cluster_masters [lrepeat $spare_ties $tie_master]] {
    incr cluster_width [$master getWidth]
}

# Keep clusters out of the bank register strips
set keepouts {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Find the free row segment nearest a point
# A cluster sits in one row, clear of the strips and of the other clusters.
set rows_by_y {}
foreach row [$block getRows] {
    set bbox [$row getBBox]
    lappend rows_by_y [list [$bbox yMin] [$bbox xMin] [$bbox xMax] [$bbox yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set taken {}
proc free_spot {x y} {
    set best {}
    foreach row $::rows_by_y {
        lassign $row row_y row_left row_right row_top orient site
        set distance_y [expr {abs($row_y - $y)}]
        if {[llength $best] && $distance_y >= [lindex $best 0]} continue
        set left [expr {$row_left + round(($x - $::cluster_width / 2.0 - $row_left) / $site) * $site}]
        set left [expr {max($row_left, min($left, $row_right - $::cluster_width))}]
        if {$left + $::cluster_width > $row_right} continue
        set right [expr {$left + $::cluster_width}]
        set clear 1
        foreach box [concat $::keepouts $::taken] {
            lassign $box box_left box_bottom box_right box_top
            if {$left < $box_right && $box_left < $right && $row_y < $box_top && $box_bottom < $row_top} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set cost [expr {$distance_y + abs($left + $::cluster_width / 2.0 - $x)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $left $row_y $right $row_top $orient]
        }
    }
    return $best
}

# Place the clusters
# Each cell is fixed and kept from repair, and its inputs share the cluster's
# tie cells in order. Outputs stay open.
set cluster 0
set group_counts {}
foreach point $points {
    lassign $point unit x y
    set group [regsub {^.*\.?u_} $unit {}]
    dict incr group_counts $group 0
    set spot [free_spot $x $y]
    if {![llength $spot]} {
        puts "gplace: ERROR no free row segment near spare cluster $cluster ($unit)"
        exit 1
    }
    lassign $spot - left bottom right top orient
    lappend taken [list $left $bottom $right $top]
    set tag ${spare_prefix}_${group}_[dict get $group_counts $group]
    dict incr group_counts $group
    set ties {}
    for {set index 0} {$index < $spare_ties} {incr index} {
        set tie [odb::dbInst_create $block $tie_master ${tag}_tie_$index]
        set net [odb::dbNet_create $block ${tag}_low_$index]
        [$tie findITerm $tie_pin] connect $net
        lappend ties $tie
    }
    set cells {}
    set counts {}
    foreach master $cluster_masters {
        set kind [regsub {^sg13g2_} [$master getName] {}]
        dict incr counts $kind
        lappend cells [odb::dbInst_create $block $master ${tag}_${kind}_[dict get $counts $kind]]
    }
    set pin_index 0
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [[[lindex $ties [expr {$pin_index / $fanout_limit}]] findITerm $tie_pin] getNet]
                $iterm connect $net
                incr pin_index
            }
        }
    }
    set position $left
    foreach inst [concat [lrange $ties 0 1] $cells [lrange $ties 2 end]] {
        $inst setOrient $orient
        $inst setLocation $position $bottom
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr position [[$inst getMaster] getWidth]
    }
    foreach tie $ties {
        [[$tie findITerm $tie_pin] getNet] setDoNotTouch 1
    }
    puts [format "gplace: spare cluster %s at (%.1f, %.1f)" $tag \
        [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
    incr cluster
}
global_connect
puts "gplace: [expr {$cluster * ([llength $cluster_masters] + $spare_ties)}] spare cells in $cluster clusters"

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

run_hook 4_gplace
save_stage 4_gplace
