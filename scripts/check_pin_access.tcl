# Chip-side pin access test

source [file join [file dirname [info script]] .. flow settings.tcl]
set abstract [setting ACCESS_LEF build/views/dpd_est.lef]
set work_dir [setting ACCESS_DIR build/views/access]
set case [setting ACCESS_CASE good]
set routed_def [setting ACCESS_DEF ""]
file mkdir $work_dir
set drc_report $work_dir/$case.drc.rpt
file delete -force $drc_report

# Keep the block on the site rows and the Metal2 and Metal3 tracks, so that its
# pins stay on track in the top.
set top_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set block_origin {150.24 151.2}
set die_margin {150.24 151.2}
set pin_depth 0.72

set failed 0
proc verdict {ok item detail} {
    if {$ok} {
        puts "pin_access: pass $item: $detail"
    } else {
        incr ::failed
        puts "pin_access: FAIL $item: $detail"
    }
}

# Read the kit and the abstract
puts "pin_access: $case, abstract $abstract"
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set master ""
foreach lib [$db getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    puts "pin_access: FAIL abstract: no macro $design in $abstract"
    exit 1
}
set units [$tech getDbUnitsPerMicron]
proc dbu {value} {
    return [expr {round($value * $::units)}]
}
set block_width [$master getWidth]
set block_height [$master getHeight]

# Signal pin shapes of the abstract on routing layers
proc pin_box {mterm} {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Build and route a top, or take a routed one
if {$routed_def eq ""} {
    # Size the die around the block
    set chip [odb::dbChip_create $db]
    set block [odb::dbBlock_create $chip ${design}_access]
    lassign $block_origin origin_x origin_y
    lassign $die_margin margin_x margin_y
    set die_width [expr {$block_width + 2 * [dbu $margin_x]}]
    set die_height [expr {$block_height + 2 * [dbu $margin_y]}]
    $block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
    puts [format "pin_access: die %.2f x %.2f um, block %.2f x %.2f um at (%.2f, %.2f)" \
        [expr {double($die_width) / $units}] [expr {double($die_height) / $units}] \
        [expr {double($block_width) / $units}] [expr {double($block_height) / $units}] $origin_x $origin_y]

    # Place the block on the site and track grid
    set inst [odb::dbInst_create $block $master u_$design]
    set inst_x [dbu $origin_x]
    set inst_y [dbu $origin_y]
    $inst setOrigin $inst_x $inst_y
    $inst setPlacementStatus FIRM
    make_tracks

    # Find the nearest block edge of each signal pin
    set sides {west {} east {} south {} north {}}
    set pin_count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set boxes [pin_box $mterm]
        if {[llength $boxes] != 1} {
            verdict 0 pins/[$mterm getName] "[llength $boxes] shapes, one expected"
            continue
        }
        lassign [lindex $boxes 0] layer x1 y1 x2 y2
        set gaps [list west $x1 east [expr {$block_width - $x2}] south $y1 north [expr {$block_height - $y2}]]
        set side [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        set along [expr {$side in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
        dict lappend sides $side [list $along [$mterm getName] $layer [$mterm getIoType]]
        incr pin_count
    }
    puts "pin_access: $pin_count signal pins, west [llength [dict get $sides west]],\
        east [llength [dict get $sides east]], south [llength [dict get $sides south]],\
        north [llength [dict get $sides north]]"
    if {$pin_count == 0} {
        puts "pin_access: FAIL pins: the abstract has no signal pin"
        exit 1
    }

    # Put a top pin on the die edge facing each block pin
    # Top pins leave the access into standard-cell pins out of the test, which the
    # block's own routing already covers. Every second top pin is two layers above
    # the block pin, so that half of the nets change layer on their way in.
    set layer_above {Metal2 Metal4 Metal3 Metal5}
    set depth [dbu $pin_depth]
    foreach side {west east south north} {
        set index 0
        foreach entry [lsort -integer -index 0 [dict get $sides $side]] {
            lassign $entry along name layer direction
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            [$inst findITerm $name] connect $net
            set bterm [odb::dbBTerm_create $net $name]
            $bterm setIoType $direction
            if {$index % 2 && [dict exists $layer_above $layer]} {
                set layer [dict get $layer_above $layer]
            }
            set tech_layer [$tech findLayer $layer]
            set half [expr {[$tech_layer getWidth] / 2}]
            set x [expr {$inst_x + $along}]
            set y [expr {$inst_y + $along}]
            switch $side {
                west {set rect [list 0 [expr {$y - $half}] $depth [expr {$y + $half}]]}
                east {set rect [list [expr {$die_width - $depth}] [expr {$y - $half}] $die_width [expr {$y + $half}]]}
                south {set rect [list [expr {$x - $half}] 0 [expr {$x + $half}] $depth]}
                north {set rect [list [expr {$x - $half}] [expr {$die_height - $depth}] [expr {$x + $half}] $die_height]}
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $tech_layer {*}$rect
            $bpin setPlacementStatus FIRM
            incr index
        }
    }
    puts "pin_access: [llength [$block getNets]] nets from the block pins to top pins on the die edge"

    # Route on the chip's signal layers
    set_routing_layers -signal [lindex $top_layers 0]-[lindex $top_layers end]
    set start [clock milliseconds]
    if {[catch {global_route -verbose} message]} {
        puts "pin_access: FAIL route: global route stopped, $message"
        exit 1
    }
    if {[catch {detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $top_layers 0] \
        -top_routing_layer [lindex $top_layers end] -verbose 1} message]} {
        puts "pin_access: FAIL route: detailed route stopped, $message"
        exit 1
    }
    set route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
    puts [format "pin_access: global and detailed route took %.1f s" $route_seconds]
    write_def $work_dir/$case.def
} else {
    # Count the violations of a routed top without routing
    puts "pin_access: checking the routed top $routed_def"
    read_def $routed_def
    set block [ord::get_db_block]
    set inst [$block findInst u_$design]
    if {$inst eq "NULL"} {
        puts "pin_access: FAIL top: no instance u_$design in $routed_def"
        exit 1
    }
    lassign [$inst getOrigin] inst_x inst_y
    set start [clock milliseconds]
    if {[catch {detailed_route -check_only -output_drc $drc_report} message]} {
        puts "pin_access: FAIL route: the violation count stopped, $message"
        exit 1
    }
    set route_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
}

# Collect the metal of each net, with each via as one group of shapes
proc net_shapes {net} {
    set shapes {}
    set groups {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list $shapes $groups 0]
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    set vias 0
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$shape getVia] getBoxes]}]
            set bound [expr {$via ne "NULL" ? [$via getBBox] : [[$shape getVia] getBBox]}]
            set dx [expr {[$shape xMin] - [$bound xMin]}]
            set dy [expr {[$shape yMin] - [$bound yMin]}]
            set group {}
            foreach box $boxes {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                lappend group [llength $shapes]
                lappend shapes [list [$layer getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
            }
            lappend groups $group
            incr vias
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [list $shapes $groups $vias]
}

# Join shapes that touch on one layer
proc find_root {parents index} {
    upvar $parents parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}
proc touching {a b} {
    lassign $a layer_a ax1 ay1 ax2 ay2
    lassign $b layer_b bx1 by1 bx2 by2
    return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}
proc connected {shapes groups ends} {
    set all [concat $shapes $ends]
    set count [llength $all]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    foreach group $groups {
        foreach index [lrange $group 1 end] {
            set parent([find_root parent $index]) [find_root parent [lindex $group 0]]
        }
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[touching [lindex $all $i] [lindex $all $j]]} {
                set parent([find_root parent $j]) [find_root parent $i]
            }
        }
    }
    set roots {}
    for {set i [llength $shapes]} {$i < $count} {incr i} {
        lappend roots [find_root parent $i]
    }
    return [expr {[llength [lsort -unique $roots]] == 1}]
}

# Check that every net reaches both of its pins
set opens {}
set wire_length 0
set via_count 0
foreach net [$block getNets] {
    set name [$net getName]
    lassign [net_shapes $net] shapes groups vias
    incr via_count $vias
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wire_length [$wire getLength]
    }
    set ends {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend ends [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        foreach box [pin_box [$iterm getMTerm]] {
            lassign $box layer x1 y1 x2 y2
            lappend ends [list $layer [expr {$x1 + $inst_x}] [expr {$y1 + $inst_y}] \
                [expr {$x2 + $inst_x}] [expr {$y2 + $inst_y}]]
        }
    }
    if {[llength $shapes] == 0} {
        lappend opens "$name unrouted"
    } elseif {[llength $ends] != 2} {
        lappend opens "$name has [llength $ends] pin shapes, two expected"
    } elseif {![connected $shapes $groups $ends]} {
        lappend opens "$name does not join its two pins"
    }
}
set net_count [llength [$block getNets]]
verdict [expr {[llength $opens] == 0}] opens \
    "[expr {$net_count - [llength $opens]}] of $net_count nets join the block pin to the top pin[expr {[llength $opens] ? ", [join [lrange $opens 0 7] {, }]" : ""}]"

# Read the violations from the router's report
if {![file exists $drc_report]} {
    verdict 0 violations "no report $drc_report"
} else {
    set channel [open $drc_report]
    set types {}
    set unread {}
    set near_pins 0
    set boxes 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type: (.+)$} $line -> type]} {
            dict incr types $type
        } elseif {[regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer \S+$} \
            $line -> x1 y1 x2 y2]} {
            incr boxes
            set left [expr {double($inst_x) / $units}]
            set bottom [expr {double($inst_y) / $units}]
            set right [expr {$left + double($block_width) / $units}]
            set top [expr {$bottom + double($block_height) / $units}]
            set outer [expr {$x2 >= $left - 5 && $x1 <= $right + 5 && $y2 >= $bottom - 5 && $y1 <= $top + 5}]
            set inner [expr {$x1 > $left + 5 && $x2 < $right - 5 && $y1 > $bottom + 5 && $y2 < $top - 5}]
            if {$outer && !$inner} {
                incr near_pins
            }
        } elseif {![regexp {^\s*srcs: } $line] && [string trim $line] ne ""} {
            lappend unread $line
        }
    }
    close $channel
    set total [tcl::mathop::+ 0 {*}[dict values $types]]
    set routed_count [detailed_route_num_drvs]
    set detail [expr {$total ? "[join [lmap {type count} $types {format "%s %d" $type $count}] {, }], $near_pins within 5 um of the block edge" : "none"}]
    if {[llength $unread] || $boxes != $total} {
        verdict 0 violations "[llength $unread] report lines not understood, first '[lindex $unread 0]',\
            $boxes boxes for $total violations"
    } elseif {$total != $routed_count} {
        verdict 0 violations "the report lists $total, the router counted $routed_count"
    } else {
        verdict [expr {$total == 0}] violations "$total in $drc_report ($detail)"
    }
}

# Report the figures of the run
puts [format "pin_access: figures %s, %d nets, wire %.1f um, %d vias, %d violations, route %.1f s" \
    $case $net_count [expr {double($wire_length) / $units}] $via_count \
    [expr {[info exists total] ? $total : -1}] $route_seconds]
if {$failed} {
    puts "pin_access: failed, $failed items"
    exit 1
}
puts "pin_access: every block pin routes clean"
