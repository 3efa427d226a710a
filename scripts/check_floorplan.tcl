# Floorplan and scan check

# Flow settings, then any deliberate change to them
source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    source $::env(CHECK_SETTINGS)
}
set def_file $::env(CHECK_DEF)
set stage [setting CHECK_STAGE placed]

# Targets of the plan
set plan_utilization 52.0
set plan_utilization_tolerance 0.5
set plan_placed_utilization 60.0
set plan_aspect 1.6
set plan_aspect_tolerance 0.01
set plan_halo 20.0
set plan_register_reach 60.0
set plan_gateway 120.0
set plan_chains 6
set plan_balance 0.05
set plan_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set plan_supply_layer TopMetal1
set plan_forbidden_layers {TopMetal2 TopVia2}
set plan_lockup sg13g2_dllrq_1
set plan_handshake_span 5.0
set plan_tie_high sg13g2_tiehi

# Banks and spare clusters of each part
# The derivative holds two banks a stream, in pairs at the west ends of the north
# and south edges, and two grid clusters fewer than the released part.
if {$layout_config eq "dpd_est_m4"} {
    set plan_stream_banks 2
    set plan_spare_clusters 32
} else {
    set plan_stream_banks 4
    set plan_spare_clusters 34
}
set plan_banks [expr {2 * $plan_stream_banks}]

set passed 0
set failed 0
proc verdict {ok item detail} {
    if {$ok} {
        incr ::passed
        puts "check_floorplan: pass $item: $detail"
    } else {
        incr ::failed
        puts "check_floorplan: FAIL $item: $detail"
    }
}

# Report a miss that signoff/pending lists under its key as pending, not as a pass
set pending_file [setting CHECK_PENDING [file join [file dirname [info script]] .. signoff pending]]
set pending_keys {}
if {[file exists $pending_file]} {
    set channel [open $pending_file r]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+\S} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $channel
}
set pending 0
proc verdict_listed {ok item detail key} {
    if {!$ok && $key in $::pending_keys} {
        incr ::pending
        puts "check_floorplan: PENDING $item: $detail, listed as $key in signoff/pending"
    } else {
        verdict $ok $item $detail
    }
}

puts "check_floorplan: $def_file at stage $stage"
load_stage ""
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tolerance 0.01

# Flow settings
verdict [expr {abs($target_utilization * 100 - $plan_utilization) < 1e-6}] settings/utilization \
    "target [expr {$target_utilization * 100}]%"
verdict [expr {abs($aspect_ratio - $plan_aspect) < 1e-6}] settings/aspect "ratio $aspect_ratio"
verdict [expr {$macro_halo >= $plan_halo}] settings/halo "$macro_halo um"
verdict [expr {$gateway_width >= $plan_gateway}] settings/gateway "$gateway_width um"
verdict [expr {$scan_chain_count == $plan_chains}] settings/chains "$scan_chain_count chains"
verdict [expr {$scan_balance <= $plan_balance}] settings/balance "[expr {100 * $scan_balance}]%"
verdict [expr {$lockup_master eq $plan_lockup}] settings/lockup $lockup_master
foreach {item range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    verdict [expr {$low in $plan_layers && $high in $plan_layers}] settings/${item}_layers $range
}
verdict [expr {$supply_pin_layer eq $plan_supply_layer}] settings/supply_layer $supply_pin_layer

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio / $plan_aspect - 1) <= $plan_aspect_tolerance}] outline/aspect \
    [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $ratio]

# Utilization of cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
set cells {}
set macros {}
set spares {}
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
        if {[string match ${spare_prefix}_* [$inst getName]]} {
            lappend spares $inst
        } elseif {[dict exists $scan_map [$master getName]]} {
            incr plain_flops
        }
    }
}
if {$fill > 0} {
    puts "check_floorplan: $fill fill cells of a finished layout left out"
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
# Hold the ceiling always, and the starting utilization unless its miss is listed
# The outline stays as frozen, so a smaller netlist fills less of it.
set utilization_text [format "%.2f%% of the core" $utilization]
set ceiling [expr {$stage eq "floorplan" ? $plan_utilization + $plan_utilization_tolerance : $plan_placed_utilization}]
verdict [expr {$utilization <= $ceiling}] utilization/ceiling "$utilization_text, at most $ceiling%"
if {$stage eq "floorplan"} {
    set low_ok [expr {abs($utilization - $plan_utilization) <= $plan_utilization_tolerance}]
} else {
    set low_ok [expr {$utilization >= $plan_utilization - $plan_utilization_tolerance}]
}
verdict_listed $low_ok utilization/start "$utilization_text, plan $plan_utilization%" starting_utilization
verdict [expr {$plain_flops == 0}] scan/swapped "$plain_flops flops without scan, spares apart"

# Spare clusters: count, fixed placement, inputs tied, outputs open
# A spare cell is used when an input is off its own cluster's tie cells or an
# output drives a net, and a tie cell when its net reaches beyond its cluster.
# Only the spare cells that a change plan names may be used.
proc spare_cluster {name} {
    regexp "^(${::spare_prefix}_\[a-z\]+_\\d+)_" $name -> cluster
    return $cluster
}

proc spare_input_tied {iterm cluster} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    expr {[[$inst getMaster] getName] eq $::spare_tie && [string match ${cluster}_tie_* [$inst getName]]}
}

proc spare_use {inst} {
    set cluster [spare_cluster [$inst getName]]
    set tie [expr {[[$inst getMaster] getName] eq $::spare_tie}]
    set untied {}
    set driving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {![spare_input_tied $iterm $cluster]} {
                lappend untied $iterm
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads [llength [$net getBTerms]]
            foreach load [$net getITerms] {
                if {[$load getId] != [$iterm getId] && !($tie && [string match ${cluster}_* [[$load getInst] getName]])} {
                    incr loads
                }
            }
            if {$loads > 0} {
                lappend driving $iterm
            }
        }
    }
    list $untied $driving
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Read the change plan, one connection a line
set plan_file [setting CHECK_CHANGE_PLAN ""]
set planned_pins {}
set planned_nets {}
if {$plan_file ne "" && $stage ne "floorplan"} {
    set unparsed {}
    if {[catch {open $plan_file r} channel]} {
        lappend unparsed "no file"
    } else {
        set number 0
        while {[gets $channel line] >= 0} {
            incr number
            set line [string trim [lindex [split $line #] 0]]
            if {$line eq ""} continue
            if {[catch {llength $line} fields] || $fields != 4} {
                lappend unparsed "line $number"
                continue
            }
            lassign $line inst_name pin layout_net
            dict set planned_nets $layout_net 1
            if {[string match ${spare_prefix}_* $inst_name]} {
                dict set planned_pins $inst_name $pin $layout_net
            }
        }
        close $channel
    }
    verdict [expr {[llength $unparsed] == 0 && [dict size $planned_pins] > 0}] spares/plan \
        "[dict size $planned_pins] spare cells in $plan_file, unparsed: [llength $unparsed] [lrange $unparsed 0 2]"
}

if {$stage ne "floorplan"} {
    set spare_expected [expr {$plan_spare_clusters * ([tcl::mathop::+ {*}[dict values $spare_mix]] + $spare_ties)}]
    verdict [expr {[llength $spares] == $spare_expected}] spares/count \
        "[llength $spares] spare cells, plan $spare_expected in $plan_spare_clusters clusters"
    set loose {}
    set untied {}
    set driving {}
    set used 0
    set plan_faults {}
    foreach inst $spares {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend loose "$name [$inst getPlacementStatus]"
        }
        lassign [spare_use $inst] inst_untied inst_driving
        if {[llength $inst_untied] + [llength $inst_driving] > 0} {
            incr used
        }

        # Let a tie cell reach a net that the plan names
        if {[[$inst getMaster] getName] eq $spare_tie} {
            foreach iterm $inst_driving {
                if {![dict exists $planned_nets [[$iterm getNet] getName]]} {
                    lappend driving [pin_name $iterm]
                }
            }
            continue
        }

        # Hold a cell outside the plan to its ties
        if {![dict exists $planned_pins $name]} {
            lappend untied {*}[lmap iterm $inst_untied {pin_name $iterm}]
            lappend driving {*}[lmap iterm $inst_driving {pin_name $iterm}]
            continue
        }

        # Hold a planned cell to the plan, and its other inputs to its ties
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
            if {[dict exists $planned_pins $name $pin]} {
                set wanted [dict get $planned_pins $name $pin]
                if {$net_name ne $wanted} {
                    lappend plan_faults "$name/$pin on $net_name, the plan gives $wanted"
                }
            } elseif {$iterm in $inst_untied} {
                lappend plan_faults "$name/$pin on $net_name, off its ties and not in the plan"
            } elseif {$iterm in $inst_driving} {
                lappend plan_faults "$name/$pin drives $net_name, not in the plan"
            }
        }
        if {[llength $inst_untied] + [llength $inst_driving] == 0} {
            lappend plan_faults "$name unused"
        }
    }
    foreach name [dict keys $planned_pins] {
        if {[$block findInst $name] eq "NULL"} {
            lappend plan_faults "$name not in the layout"
        }
    }
    verdict [expr {[llength $loose] == 0}] spares/fixed "[llength $loose] spare cells not fixed [lrange $loose 0 2]"
    verdict [expr {[llength $untied] == 0}] spares/tied \
        "[llength $untied] spare inputs not on their cluster's tie cells [lrange $untied 0 2]"
    verdict [expr {[llength $driving] == 0}] spares/open "[llength $driving] spare outputs drive a net [lrange $driving 0 2]"
    if {$plan_file ne ""} {
        verdict [expr {[llength $plan_faults] == 0}] spares/used \
            "$used spare cells used, [llength $plan_faults] against the change plan [lrange $plan_faults 0 2]"
    }
}

# Banks by stream and index
set banks {}
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $sram_master} {
        verdict 0 macros/master "$name is [[$inst getMaster] getName]"
    } elseif {![regexp {u_store_(fwd|fb)[./]u_bank_([0-3])[./]} $name -> stream index]} {
        verdict 0 macros/name "$name is no sample store bank"
    } else {
        dict set banks $stream $index $inst
    }
}
set bank_count 0
dict for {stream indexes} $banks {
    incr bank_count [dict size $indexes]
}
verdict [expr {$bank_count == $plan_banks && [llength $macros] == $plan_banks}] macros/count \
    "$bank_count banks of [llength $macros] macros"

proc box {inst} {
    set bbox [$inst getBBox]
    list [expr {[$bbox xMin] / $::dbu}] [expr {[$bbox yMin] / $::dbu}] \
        [expr {[$bbox xMax] / $::dbu}] [expr {[$bbox yMax] / $::dbu}]
}
lassign [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] core_llx core_lly core_urx core_ury

if {$layout_config eq "dpd_est_m4"} {
    # Pairs at the west ends: forward banks on the north edge in R0, feedback
    # banks mirrored on the south edge, each pair within the west half
    set middle [expr {($core_llx + $core_urx) / 2}]
    foreach {stream orient edge} {fwd R0 north fb MX south} {
        set previous_right ""
        for {set index 0} {$index < $plan_stream_banks && $bank_count == $plan_banks} {incr index} {
            set inst [dict get $banks $stream $index]
            lassign [box $inst] llx lly urx ury
            set edge_gap [expr {$edge eq "north" ? $core_ury - $ury : $lly - $core_lly}]
            if {$previous_right eq ""} {
                set west_ok [expr {abs($llx - $core_llx) < $tolerance}]
            } else {
                set west_ok [expr {$llx >= $previous_right + 2 * $plan_halo - $tolerance && $urx <= $middle}]
            }
            verdict [expr {[$inst getOrient] eq $orient && abs($edge_gap) < $tolerance && $west_ok}] \
                macros/${stream}_$index \
                [format "%s at (%.2f, %.2f), %.2f um off the %s core edge" [$inst getOrient] $llx $lly $edge_gap $edge]
            set previous_right $urx
        }
    }

    # Gateway east of the feedback pair, clear of every bank
    if {$bank_count == $plan_banks} {
        lassign [box [dict get $banks fb 1]] - - pair_right pair_top
        set gateway_left [expr {$pair_right + $plan_halo}]
        set gateway_right [expr {$gateway_left + $gateway_width}]
        set blocked {}
        foreach inst $macros {
            lassign [box $inst] llx lly urx ury
            if {$llx - $plan_halo < $gateway_right - $tolerance && $urx + $plan_halo > $gateway_left + $tolerance
                && $lly - $plan_halo < $pair_top + $plan_halo - $tolerance} {
                lappend blocked [$inst getName]
            }
        }
        verdict [expr {$gateway_width >= $plan_gateway && $gateway_right <= $core_urx + $tolerance
            && [llength $blocked] == 0}] macros/gateway \
            [format "%.2f to %.2f um, %.2f um east of the feedback pair, %d bank halos in it%s" \
                $gateway_left $gateway_right $gateway_width [llength $blocked] [join [linsert $blocked 0 ""] " "]]
    } else {
        set gateway_left 0
        set gateway_right 0
    }
} else {
    # North strip: forward banks at the north edge, pins facing south
    set previous_right -1e9
    for {set index 0} {$index < 4 && $bank_count == 8} {incr index} {
        set inst [dict get $banks fwd $index]
        lassign [box $inst] llx lly urx ury
        set ok [expr {[$inst getOrient] eq "R0" && abs($ury - $core_ury) < $tolerance
            && $llx > $previous_right && $llx >= $core_llx - $tolerance && $urx <= $core_urx + $tolerance}]
        verdict $ok macros/fwd_$index "[$inst getOrient] at ($llx, $lly)"
        set previous_right $urx
    }

    # South strip: feedback banks mirrored at the south edge, split by the gateway
    set previous_right -1e9
    for {set index 0} {$index < 4 && $bank_count == 8} {incr index} {
        set inst [dict get $banks fb $index]
        lassign [box $inst] llx lly urx ury
        set ok [expr {[$inst getOrient] eq "MX" && abs($lly - $core_lly) < $tolerance
            && $llx > $previous_right && $llx >= $core_llx - $tolerance && $urx <= $core_urx + $tolerance}]
        verdict $ok macros/fb_$index "[$inst getOrient] at ($llx, $lly)"
        set previous_right $urx
    }
    if {$bank_count == 8} {
        set gateway_left [expr {[lindex [box [dict get $banks fb 1]] 2] + $plan_halo}]
        set gateway_right [expr {[lindex [box [dict get $banks fb 2]] 0] - $plan_halo}]
        set middle [expr {($core_llx + $core_urx) / 2}]
        verdict [expr {$gateway_right - $gateway_left >= $plan_gateway
            && $gateway_left < $middle && $gateway_right > $middle}] macros/gateway \
            [format "%.2f to %.2f um, %.2f um clear" $gateway_left $gateway_right [expr {$gateway_right - $gateway_left}]]
    } else {
        set gateway_left 0
        set gateway_right 0
    }
}

# Keep-outs: halos, and the gaps between banks of a strip
set keepouts {}
foreach inst $macros {
    lassign [box $inst] llx lly urx ury
    lappend keepouts [list [expr {$llx - $plan_halo}] [expr {$lly - $plan_halo}] \
        [expr {$urx + $plan_halo}] [expr {$ury + $plan_halo}] "halo of [$inst getName]"]
}
foreach stream [dict keys $banks] {
    for {set index 0} {$index < $plan_stream_banks - 1 && $bank_count == $plan_banks} {incr index} {
        if {$stream eq "fb" && $index == 1} continue
        lassign [box [dict get $banks $stream $index]] - lly urx ury
        lassign [box [dict get $banks $stream [expr {$index + 1}]]] llx
        lappend keepouts [list $urx $lly $llx $ury "gap of $stream banks $index and [expr {$index + 1}]"]
    }
}
proc overlaps {a b} {
    lassign $a allx ally aurx aury
    lassign $b bllx blly burx bury
    expr {$allx < $burx - $::tolerance && $bllx < $aurx - $::tolerance
        && $ally < $bury - $::tolerance && $blly < $aury - $::tolerance}
}
set row_hits 0
foreach row [$block getRows] {
    set bbox [$row getBBox]
    set row_box [list [expr {[$bbox xMin] / $dbu}] [expr {[$bbox yMin] / $dbu}] \
        [expr {[$bbox xMax] / $dbu}] [expr {[$bbox yMax] / $dbu}]]
    foreach keepout $keepouts {
        if {[overlaps $row_box $keepout]} {
            incr row_hits
        }
    }
}
verdict [expr {$row_hits == 0}] keepout/rows "$row_hits rows reach into [llength $keepouts] keep-outs"
set cell_hits {}
set placed 0
foreach inst $cells {
    if {![$inst isPlaced]} continue
    incr placed
    set cell_box [box $inst]
    foreach keepout $keepouts {
        if {[overlaps $cell_box $keepout]} {
            lappend cell_hits "[$inst getName] in [lindex $keepout 4]"
        }
    }
}
verdict [expr {[llength $cell_hits] == 0}] keepout/cells \
    "[llength $cell_hits] of $placed placed cells in keep-outs [lrange $cell_hits 0 2]"
if {$stage ne "floorplan"} {
    verdict [expr {$placed == [llength $cells]}] placement/placed "$placed of [llength $cells] cells placed"
}

# Bank wrapper registers before their macro's pin edge
if {$stage ne "floorplan" && $bank_count == $plan_banks} {
    dict for {stream indexes} $banks {
        dict for {index macro} $indexes {
            lassign [box $macro] llx lly urx ury
            set edge [expr {[$macro getOrient] eq "R0" ? $lly : $ury}]
            set prefix [string range [$macro getName] 0 [string last u_sram [$macro getName]]-1]
            set count 0
            set far {}
            foreach inst $cells {
                if {[string first $prefix [$inst getName]] != 0} continue
                if {![is_scan_flop [[$inst getMaster] getName]]} continue
                incr count
                lassign [box $inst] cell_llx cell_lly cell_urx cell_ury
                set reach [expr {max(abs($cell_lly - $edge), abs($cell_ury - $edge))}]
                if {$reach > $plan_register_reach || $cell_llx < $llx - $plan_halo || $cell_urx > $urx + $plan_halo} {
                    lappend far [$inst getName]
                }
            }
            verdict [expr {$count > 0 && [llength $far] == 0}] macros/registers_${stream}_$index                 "[llength $far] of $count registers beyond $plan_register_reach um of the pin edge [lrange $far 0 2]"
        }
    }
}

# Pin sides
set die_llx [expr {[$die xMin] / $dbu}]
set die_lly [expr {[$die yMin] / $dbu}]
set die_urx [expr {[$die xMax] / $dbu}]
set die_ury [expr {[$die yMax] / $dbu}]
set core_middle [expr {($core_lly + $core_ury) / 2}]
set pin_faults {}
set supply_faults {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                if {[[$pin_box getTechLayer] getName] ne $plan_supply_layer} {
                    lappend supply_faults "$name on [[$pin_box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    incr pins
    set bbox [$bterm getBBox]
    set llx [expr {[$bbox xMin] / $dbu}]
    set lly [expr {[$bbox yMin] / $dbu}]
    set urx [expr {[$bbox xMax] / $dbu}]
    set ury [expr {[$bbox yMax] / $dbu}]
    set x [expr {($llx + $urx) / 2}]
    set y [expr {($lly + $ury) / 2}]
    if {[string match s_fwd_* $name]} {
        set ok [expr {abs($llx - $die_llx) < $tolerance && $y >= $core_middle}]
        set side "north half of the west edge"
    } elseif {[string match s_fb_* $name]} {
        set ok [expr {abs($llx - $die_llx) < $tolerance && $y < $core_middle}]
        set side "south half of the west edge"
    } elseif {[string match m_tap_* $name]} {
        set ok [expr {abs($urx - $die_urx) < $tolerance}]
        set side "east edge"
    } else {
        set ok [expr {abs($lly - $die_lly) < $tolerance && $x >= $gateway_left && $x <= $gateway_right}]
        set side "south gateway"
    }
    if {[llength [$bterm getBPins]] == 0 || !$ok} {
        lappend pin_faults "$name off the $side"
    }
}
verdict [expr {[llength $pin_faults] == 0}] pins/sides \
    "[llength $pin_faults] of $pins pins misplaced [lrange $pin_faults 0 2]"
# Pin order on each edge against the pin plan
set plan_file [setting CHECK_PIN_PLAN $pin_plan]
if {$plan_file ne ""} {
    set planned [dict create]
    set channel [open $plan_file r]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line]} continue
        dict lappend planned [lindex $line 0] [lindex $line 2]
    }
    close $channel
    set order_faults {}
    dict for {range names} $planned {
        set positions {}
        foreach name $names {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                lappend order_faults "$name missing"
                continue
            }
            set bbox [$bterm getBBox]
            set along [expr {$range eq "south" ? [$bbox xMin] : [$bbox yMin]}]
            lappend positions [list $name $along]
        }
        set placed_order [lmap item [lsort -integer -index 1 $positions] {lindex $item 0}]
        if {$placed_order ne [lmap item $positions {lindex $item 0}]} {
            foreach name $placed_order plan_name [lmap item $positions {lindex $item 0}] {
                if {$name ne $plan_name} {
                    lappend order_faults "$range has $name where the plan has $plan_name"
                    break
                }
            }
        }
    }
    verdict [expr {[llength $order_faults] == 0}] pins/order \
        "[llength $order_faults] edges out of the order of $plan_file [lrange $order_faults 0 2]"
}
# Capture handshake pins together where the west groups meet
# Both tready ports read both tvalid ports, so the four pins stay within a few
# um of each other (design review DR-26).
set handshake_ys {}
foreach name {s_fb_tvalid s_fb_tready s_fwd_tready s_fwd_tvalid} {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [llength [$bterm getBPins]] > 0} {
        set bbox [$bterm getBBox]
        lappend handshake_ys [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
    }
}
if {[llength $handshake_ys] == 4} {
    set span [expr {[tcl::mathfunc::max {*}$handshake_ys] - [tcl::mathfunc::min {*}$handshake_ys]}]
    verdict [expr {$span <= $plan_handshake_span}] pins/handshake \
        [format "tvalid and tready pins of both streams within %.2f um, at most %.1f" $span $plan_handshake_span]
} else {
    verdict 0 pins/handshake "[llength $handshake_ys] of the four tvalid and tready pins placed"
}
verdict [expr {[llength $supply_faults] == 0}] pins/supply \
    "[llength $supply_faults] supply pin shapes off $plan_supply_layer [lrange $supply_faults 0 2]"

# No shapes on the chip's layers
set forbidden 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $plan_forbidden_layers} {
                    incr forbidden
                }
            }
        }
    }
}
verdict [expr {$forbidden == 0}] layers/chip "$forbidden supply shapes on [join $plan_forbidden_layers { or }]"

if {$stage eq "floorplan"} {
    puts "check_floorplan: $passed passed, $failed failed, $pending pending"
    exit [expr {$failed > 0}]
}

# Scan chains: follow each from scan_in through scan data pins to scan_out
proc port_behind {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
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

# Repair may put buffers and inverter pairs on a scan net
proc scan_successors {net {inverted 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq $::scan_data_pin} {
            lappend found [list flop $inst $inverted]
        } elseif {$master eq $::plan_lockup && $pin eq "D"} {
            lappend found [list latch $inst $inverted]
        } elseif {[regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} $master -> kind]} {
            set out [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[scan_successors $out [expr {$inverted ^ ($kind eq "inv")}]]
            }
        }
    }
    return $found
}

set scan_flops {}
set enable_faults 0
foreach inst $cells {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
        if {[port_behind [$inst findITerm $scan_enable_pin]] ne $scan_enable_port} {
            incr enable_faults
        }
    }
}
verdict [expr {$enable_faults == 0}] scan/enable "$enable_faults scan flops not enabled from $scan_enable_port"

set lengths {}
for {set chain 0} {$chain < $plan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict 0 scan/chain_$chain "scan_in\[$chain\] is not connected"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set length 0
    set faults {}
    set last ""
    set latch ""
    set end ""
    while {$end eq ""} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            lappend faults "[llength $next] successors after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        lassign [lindex $next 0] kind object inverted
        if {$inverted} {
            lappend faults "inverted scan data into $object"
        }
        switch $kind {
            port {
                set end $object
            }
            latch {
                set latch $object
                set reset [[$latch findITerm RESET_B] getNet]
                set tied 0
                if {$reset ne "NULL"} {
                    foreach term [$reset getITerms] {
                        if {[[[$term getInst] getMaster] getName] eq $plan_tie_high} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    lappend faults "[$latch getName] reset not tied high"
                }
                set net [[$latch findITerm Q] getNet]
            }
            flop {
                set name [$object getName]
                if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
                    lappend faults "$name reached twice"
                    break
                }
                dict set scan_flops $name 1
                incr length
                if {$last ne ""} {
                    set from [port_behind [$last findITerm CLK]]
                    set to [port_behind [$object findITerm CLK]]
                    if {$from ne $to} {
                        if {$latch eq ""} {
                            lappend faults "[$last getName] ($from) to $name ($to) without a lockup latch"
                        } elseif {[port_behind [$latch findITerm GATE_N]] ne $from} {
                            lappend faults "[$latch getName] is not gated by $from"
                        }
                    } elseif {$latch ne ""} {
                        lappend faults "[$latch getName] inside one clock"
                    }
                }
                set latch ""
                set last $object
                set net [[$object findITerm Q] getNet]
                if {$net eq "NULL"} {
                    lappend faults "$name has no Q net"
                    break
                }
            }
        }
    }
    if {$end ne "" && $end ne "scan_out\[$chain\]"} {
        lappend faults "ends at $end"
    }
    if {$last ne "" && [regexp $sync_first_stage [$last getName]]} {
        lappend faults "ends on the synchronizer stage [$last getName]"
    }
    verdict [expr {[llength $faults] == 0 && $end ne ""}] scan/chain_$chain \
        "$length flops [lrange $faults 0 2]"
    lappend lengths $length
}

set missed 0
dict for {name seen} $scan_flops {
    if {!$seen} {
        incr missed
    }
}
verdict [expr {$missed == 0}] scan/coverage "$missed of [dict size $scan_flops] scan flops on no chain"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$longest > 0 && $longest - $shortest <= $plan_balance * $longest}] scan/balance \
    "chains of $shortest to $longest flops"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
