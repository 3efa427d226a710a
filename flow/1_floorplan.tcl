# Floorplan

source [file join [file dirname [info script]] settings.tcl]

load_stage ""
read_verilog $synth_netlist
link_design $design
read_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_map [$master getName]]} {
        set scan_master [$db findMaster [dict get $scan_map [$master getName]]]
        set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
        incr flop_count
    }
}

# Count the spare clusters that global placement adds
set spare_area 0.0
set spare_count 0
set cluster_cells [concat $spare_mix [list $spare_tie $spare_ties]]
foreach {master_name count} $cluster_cells {
    set master [$db findMaster $master_name]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set spare_area [expr {$spare_area + $spare_clusters * $count * $area}]
    incr spare_count [expr {$spare_clusters * $count}]
}
puts [format "floorplan: %d spare cells in %d clusters add %.0f um2" $spare_count $spare_clusters $spare_area]

# Size the core from the cell area after scan
set filled_area [expr {$cell_area + $scan_growth + $spare_area + $macro_area}]
set core_area [expr {$filled_area / $target_utilization}]
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_height * $aspect_ratio / $site_width) * $site_width}]
puts [format "floorplan: standard cells %.0f um2, %d flops add %.0f um2 for scan" $cell_area $flop_count $scan_growth]
puts [format "floorplan: %d macros %.0f um2, filled %.0f um2 at %.0f%% gives core %.0f um2" \
    [llength $macros] $macro_area $filled_area [expr {100 * $target_utilization}] $core_area]

# Hold the frozen outline and report the utilization it now gives
if {[llength $frozen_core]} {
    if {abs($core_width - [lindex $frozen_core 0]) > 0.01 || abs($core_height - [lindex $frozen_core 1]) > 0.01} {
        puts [format "floorplan: note computed core %.2f x %.2f um, kept the frozen outline" $core_width $core_height]
    }
    lassign $frozen_core core_width core_height
} else {
    puts [format "floorplan: computed core %.2f x %.2f um, no outline frozen" $core_width $core_height]
}
puts [format "floorplan: core %.2f x %.2f um (%.3f:1), %.1f%% filled" $core_width $core_height \
    [expr {$core_width / $core_height}] [expr {100 * $filled_area / ($core_width * $core_height)}]]

# Check that both macro strips fit
set sram [$db findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
if {$layout_config eq "dpd_est_m4"} {
    set north_needed [expr {2 * $macro_width + 3 * $macro_halo}]
    set south_needed [expr {$north_needed + $macro_halo + $gateway_width}]
} else {
    set north_needed [expr {4 * $macro_width + 3 * 2 * $macro_halo}]
    set south_needed [expr {4 * $macro_width + 2 * 2 * $macro_halo + 2 * $macro_halo + $gateway_width}]
}
puts [format "floorplan: north strip needs %.2f um, south strip %.2f um" $north_needed $south_needed]
if {$south_needed > $core_width || $north_needed > $core_width} {
    puts "floorplan: ERROR the macro strips do not fit the core width"
    exit 1
}

# Lay out die, core and rows
lassign $core_margin margin_x margin_y
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $margin_x}]
set die_ury [expr {$core_ury + $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
make_tracks
puts [format "floorplan: die %.2f x %.2f um" $die_urx $die_ury]

# Sort the banks by stream and index
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $sram_master} {
        puts "floorplan: ERROR unexpected macro [$inst getName]"
        exit 1
    }
    if {![regexp {u_store_(fwd|fb)[./]u_bank_([0-3])[./]} [$inst getName] -> stream index]} {
        puts "floorplan: ERROR macro [$inst getName] is no sample store bank"
        exit 1
    }
    dict set banks $stream $index $inst
}

if {$layout_config eq "dpd_est_m4"} {
    # Pair each stream's banks at the west end of its edge
    # Forward banks face south from the north edge, feedback banks face north
    # from the south edge, both in window order from the west.
    set pitch [expr {$macro_width + 2 * $macro_halo}]
    set north_y [expr {$core_ury - $macro_height}]
    for {set index 0} {$index < 2} {incr index} {
        set x [expr {$core_llx + $index * $pitch}]
        place_macro -macro_name [[dict get $banks fwd $index] getName] -orientation R0 -exact \
            -location [list $x $north_y]
        place_macro -macro_name [[dict get $banks fb $index] getName] -orientation MX -exact \
            -location [list $x $core_lly]
    }
    foreach inst $macros {
        $inst setPlacementStatus FIRM
    }

    # Open the gateway east of the feedback pair
    set gateway_left [expr {[[[dict get $banks fb 1] getBBox] xMax] / double($dbu) + $macro_halo}]
    set gateway_right [expr {$gateway_left + $gateway_width}]
} else {
    # North strip, forward banks with pins facing south
    # Place the banks exactly on the site grid. Their pins lie off the routing
    # tracks in any position, so snapping to tracks gains nothing.
    set pitch [expr {$macro_width + 2 * $macro_halo}]
    set strip_x [expr {$core_llx + round(($core_width - $north_needed) / 2.0 / $site_width) * $site_width}]
    set north_y [expr {$core_ury - $macro_height}]
    for {set index 0} {$index < 4} {incr index} {
        set inst [dict get $banks fwd $index]
        place_macro -macro_name [$inst getName] -orientation R0 -exact \
            -location [list [expr {$strip_x + $index * $pitch}] $north_y]
    }

    # South strip, feedback banks mirrored, split by the gateway
    set south_x [list \
        $core_llx \
        [expr {$core_llx + $pitch}] \
        [expr {$core_urx - $macro_width - $pitch}] \
        [expr {$core_urx - $macro_width}]]
    for {set index 0} {$index < 4} {incr index} {
        set inst [dict get $banks fb $index]
        place_macro -macro_name [$inst getName] -orientation MX -exact \
            -location [list [lindex $south_x $index] $core_lly]
    }
    foreach inst $macros {
        $inst setPlacementStatus FIRM
    }

    set gateway_left [expr {[[[dict get $banks fb 1] getBBox] xMax] / double($dbu) + $macro_halo}]
    set gateway_right [expr {[[[dict get $banks fb 2] getBBox] xMin] / double($dbu) - $macro_halo}]
}
puts [format "floorplan: south gateway %.2f to %.2f um, %.2f um wide" \
    $gateway_left $gateway_right [expr {$gateway_right - $gateway_left}]]

# Keep rows clear of the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Hold each bank wrapper's registers in a strip before its macro's pin edge
set strip_depth [expr {round($bank_register_depth * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
dict for {stream indexes} $banks {
    dict for {index macro} $indexes {
        set bbox [$macro getBBox]
        if {[$macro getOrient] eq "R0"} {
            set strip_top [expr {[$bbox yMin] - $halo}]
            set strip_bottom [expr {$strip_top - $strip_depth}]
        } else {
            set strip_bottom [expr {[$bbox yMax] + $halo}]
            set strip_top [expr {$strip_bottom + $strip_depth}]
        }
        set name "bank_registers_${stream}_$index"
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [$bbox xMin] $strip_bottom [$bbox xMax] $strip_top
        set group [odb::dbGroup_create $region $name]
        set prefix [string range [$macro getName] 0 [string last u_sram [$macro getName]]-1]
        set members 0
        foreach inst [$block getInsts] {
            if {[string first $prefix [$inst getName]] == 0
                && [dict exists $scan_map [[$inst getMaster] getName]]} {
                $group addInst $inst
                incr members
            }
        }
        puts "floorplan: $name holds $members registers"
    }
}

# Pins by interface
set band_low [expr {$core_lly + $macro_height + $macro_halo}]
set band_high [expr {$core_ury - $macro_height - $macro_halo}]
set band_middle [expr {($band_low + $band_high) / 2.0}]
set fwd_pins {}
set fb_pins {}
set tap_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[string match s_fwd_* $name]} {
        lappend fwd_pins $name
    } elseif {[string match s_fb_* $name]} {
        lappend fb_pins $name
    } elseif {[string match m_tap_* $name]} {
        lappend tap_pins $name
    } else {
        lappend south_pins $name
    }
}
puts "floorplan: pins west [llength $fwd_pins] + [llength $fb_pins], east [llength $tap_pins], south [llength $south_pins]"
if {$pin_plan eq ""} {
    set_io_pin_constraint -pin_names $fwd_pins -region [format "left:%.2f-%.2f" $band_middle $band_high]
    set_io_pin_constraint -pin_names $fb_pins -region [format "left:%.2f-%.2f" $band_low $band_middle]
    set_io_pin_constraint -pin_names $tap_pins -region [format "right:%.2f-%.2f" $band_low $band_high]
    set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" $gateway_left $gateway_right]
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance $pin_min_distance
}

# Place the pins in the planned order along each range
# Each pin keeps its share of its range, on the nearest track at least the
# minimum distance from its neighbours. A run that overflows the range's end is
# pushed back toward its start, so the order on every edge stays as planned
# when the outline changes.
if {$pin_plan ne ""} {
    set ranges [dict create \
        west_fwd [list $band_middle $band_high] \
        west_fb [list $band_low $band_middle] \
        east [list $band_low $band_high] \
        south [list $gateway_left $gateway_right]]
    set tech [$db getTech]
    set planned [dict create]
    set channel [open $pin_plan r]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line]} continue
        dict lappend planned [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    set placed_pins 0
    dict for {range pins} $planned {
        lassign [dict get $ranges $range] low high
        set layer [lindex $pins 0 2]
        set layer_object [$tech findLayer $layer]
        set grid [$block findTrackGrid $layer_object]
        set tracks [expr {$range eq "south" ? [$grid getGridX] : [$grid getGridY]}]
        set tracks [lmap position $tracks {
            expr {$position >= $low * $dbu && $position <= $high * $dbu ? $position : [continue]}
        }]
        set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
        set step [expr {int(ceil($pin_min_distance * $dbu / double($pitch)))}]
        set slots {}
        foreach pin $pins {
            set target [expr {($low + [lindex $pin 0] * ($high - $low)) * $dbu}]
            lappend slots [expr {max(0, min([llength $tracks] - 1, round(($target - [lindex $tracks 0]) / double($pitch))))}]
        }
        for {set index 1} {$index < [llength $slots]} {incr index} {
            lset slots $index [expr {max([lindex $slots $index], [lindex $slots $index-1] + $step)}]
        }
        lset slots end [expr {min([lindex $slots end], [llength $tracks] - 1)}]
        for {set index [expr {[llength $slots] - 2}]} {$index >= 0} {incr index -1} {
            lset slots $index [expr {min([lindex $slots $index], [lindex $slots $index+1] - $step)}]
        }
        if {[lindex $slots 0] < 0} {
            puts "floorplan: ERROR the $range range holds no room for [llength $pins] pins"
            exit 1
        }
        foreach pin $pins slot $slots {
            lassign $pin fraction name layer width height
            set along [expr {[lindex $tracks $slot] / double($dbu)}]
            switch $range {
                south {set location [list $along [expr {$height / 2.0}]]}
                east {set location [list [expr {$die_urx - $width / 2.0}] $along]}
                default {set location [list [expr {$width / 2.0}] $along]}
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
            incr placed_pins
        }
    }
    if {$placed_pins != [llength [concat $fwd_pins $fb_pins $tap_pins $south_pins]]} {
        puts "floorplan: ERROR the pin plan places $placed_pins pins"
        exit 1
    }
    puts "floorplan: $placed_pins pins placed from $pin_plan"
}

run_hook 1_floorplan
save_stage 1_floorplan
