# Clock tree check

# Flow settings, then the mode, corner and items of this run
source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file $::env(CHECK_DEF)
set mode [setting CHECK_MODE func]
set corner [setting CHECK_CORNER slow]
set stage [setting CHECK_STAGE placed]
set items [setting CHECK_ITEMS "latency slew trunk"]
set spef_file [setting CHECK_SPEF ""]

# Targets of the plan
set plan_insertion 2.7
set plan_skew 0.6
set plan_slew 0.3
set plan_build_slew 0.22
set plan_typical_register_slew 0.15
set plan_gate_registers 6
set plan_trunk_layers {Metal4 Metal5}
set plan_trunk_factor 2.0
set plan_trunk_share 100.0
# Lower-layer and tapered pieces up to this length are pin access, not trunk wire
set plan_pin_access 5.0

# Corners as sign-off names them
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_roles {slow slow typ typical fast fast}
# Capacitance of each corner's routed parasitics against the nominal extraction, as
# the routed timing, the ECO, the hand-off views and sign-off take them: maximum RC at
# slow, nominal at typical, minimum RC at fast
set corner_caps {slow 1.12 typ 1.0 fast 0.88}

set passed 0
set failed 0
proc verdict {ok item detail} {
    if {$ok} {
        incr ::passed
        puts "check_clock_tree: pass $item: $detail"
    } else {
        incr ::failed
        puts "check_clock_tree: FAIL $item: $detail"
    }
}

set unknown_items [lmap item $items {expr {$item in {latency slew trunk} ? [continue] : $item}}]
if {![dict exists $corner_names $corner] || $mode ni {func shift} || $stage ni {placed routed}
    || [llength $items] == 0 || [llength $unknown_items]} {
    puts "check_clock_tree: FAIL setup: mode '$mode', corner '$corner', stage '$stage' or items '$items' unknown"
    exit 1
}
# Read the derivative's own functional constraints, since it has no 118 MHz grade
if {$layout_config eq "dpd_est_m4" && $mode eq "func"} {
    set sdc_file $func_sdc
} else {
    set sdc_file [file join [file dirname $func_sdc] dpd_est_$mode.sdc]
}
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) [dict get $corner_names $corner]
set ::env(SIGNOFF_ROLE) [dict get $corner_roles $corner]
puts "check_clock_tree: $def_file, $mode mode at [dict get $corner_names $corner], $stage, items $items"

# Capacitance factor of a parasitics file, from the program line that the scaling writes
# A file that the scaling did not write, or a line that does not parse, gives no factor.
proc spef_capacitance {path} {
    if {$path eq "" || ![file readable $path]} {
        return [list "" "file missing"]
    }
    set spef [open $path]
    set program ""
    while {[gets $spef line] >= 0} {
        if {[regexp {^\*PROGRAM\s+"([^"]*)"} $line -> program] || [regexp {^\*D_NET} $line]} break
    }
    close $spef
    if {[regexp {^nominal extraction, capacitance x([0-9]+\.[0-9]+) for m(ax|in) RC$} $program -> factor]} {
        return [list $factor $program]
    }
    if {$program eq "nominal extraction"} {
        return [list 1.0 $program]
    }
    return [list "" [expr {$program eq "" ? "no program line" : "program '$program'"}]]
}

# Load the layout at one corner and time the built tree
load_stage "" $corner
read_def $def_file
set block [ord::get_db_block]

# Find routed wires
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# A routed layout is timed with its corner's parasitics
# They are read before the constraints, which ask for clock arrivals, and again
# after them, which set the port loads, as the routed timing reads them.
set need_wires [expr {"latency" in $items || "slew" in $items}]
if {$need_wires && $routed} {
    lassign [spef_capacitance $spef_file] factor source
    set want [dict get $corner_caps $corner]
    set matched [expr {$factor ne "" && abs($factor - $want) < 1e-6}]
    verdict $matched parasitics [format "%s: %s, capacitance x%s, the %s corner reads x%s" \
        [expr {$spef_file eq "" ? "CHECK_SPEF not given" : $spef_file}] $source \
        [expr {$factor eq "" ? "unknown" : $factor}] $corner $want]
    if {$factor eq ""} {
        puts "check_clock_tree: $passed passed, $failed failed"
        exit 1
    }
    read_spef $spef_file
}
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
if {$need_wires && $routed} {
    read_spef $spef_file
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

if {$stage eq "routed" && !$routed} {
    verdict 0 layout/routed "no signal net has wires"
} elseif {$stage eq "placed" && $routed} {
    verdict 0 layout/routed "the layout has wires, so give CHECK_STAGE=routed"
}
if {!$need_wires} {
    puts "check_clock_tree: note parasitics: none needed for items $items"
} elseif {!$routed} {
    puts "check_clock_tree: note parasitics: estimated from placement"
    estimate_parasitics -placement
}

proc sta_pin {iterm} {
    get_pins -quiet [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Walk each clock from its port through the cells that pass it on
# A load whose cell has no clock output ends the walk there, as a register or
# macro clock pin. Nets with such a load are leaf nets, the others trunk nets.
set network {}
set leaf_nets {}
set trunk_nets {}
set unmatched 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pending {}
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $network [$net getName]]} continue
        dict set network [$net getName] $name
        set is_leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set outputs {}
            foreach output [[$iterm getInst] getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set pin [sta_pin $output]
                if {$pin eq ""} {
                    incr unmatched
                } elseif {[llength [get_property $pin clocks]]} {
                    lappend outputs [$output getNet]
                }
            }
            if {[llength $outputs]} {
                lappend pending {*}$outputs
            } else {
                set is_leaf 1
            }
        }
        if {$is_leaf} {
            lappend leaf_nets $net
        } else {
            lappend trunk_nets $net
        }
    }
}
verdict [expr {[llength $leaf_nets] > 0 && $unmatched == 0}] network \
    "[llength $trunk_nets] trunk and [llength $leaf_nets] leaf nets, $unmatched pins not found by the timer"

# Insertion delay and skew at the slow corner
if {"latency" in $items} {
    if {$corner ne "slow"} {
        verdict 0 latency "insertion delay and skew are judged at the slow corner only"
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set arrivals {}
        set missing 0
        foreach pin [all_registers -clock $name -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival]} {
                lappend arrivals [list $arrival [get_full_name $pin]]
            } else {
                incr missing
            }
        }
        if {[llength $arrivals] == 0 || $missing > 0} {
            verdict 0 $name/arrivals "[llength $arrivals] clock pins timed, $missing without an arrival"
            continue
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest earliest_pin
        lassign [lindex $arrivals end] latest latest_pin
        set skew [expr {$latest - $earliest}]

        # A port net that reaches a register directly has no tree
        set port_net [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
        verdict [expr {$port_net ni $leaf_nets}] $name/tree "port net [$port_net getName] drives\
            [expr {[llength [$port_net getITerms]]}] pins"
        verdict [expr {$latest <= $plan_insertion}] $name/insertion \
            [format "%.3f ns at %s, limit %.1f ns" $latest $latest_pin $plan_insertion]
        verdict [expr {$skew <= $plan_skew}] $name/skew \
            [format "%.3f ns over %d clock pins, earliest %.3f ns at %s, limit %.1f ns" \
                $skew [llength $arrivals] $earliest $earliest_pin $plan_skew]
    }
}

# Slew at every pin of the tree
if {"slew" in $items} {
    set worst 0.0
    set worst_pin ""
    set over_limit 0
    set over_build 0
    set register_over_typical 0
    set register_worst 0.0
    set pins 0
    set missing 0
    foreach name [dict keys $network] {
        foreach iterm [[$block findNet $name] getITerms] {
            set pin [sta_pin $iterm]
            if {$pin eq ""} {
                incr missing
                continue
            }
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            incr pins
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
            if {$slew > $plan_slew} {
                incr over_limit
            }
            if {[get_property $pin is_register_clock]} {
                set register_worst [expr {max($register_worst, $slew)}]
                if {$slew > $plan_build_slew} {
                    incr over_build
                }
                if {$slew > $plan_typical_register_slew} {
                    incr register_over_typical
                }
            }
        }
    }
    verdict [expr {$pins > 0 && $missing == 0 && $over_limit == 0}] slew/$mode/$corner \
        [format "worst %.3f ns at %s, %d of %d tree pins over %.2f ns, %d not found" \
            $worst $worst_pin $over_limit $pins $plan_slew $missing]
    if {$corner eq "slow"} {
        puts [format "check_clock_tree: note slew/build: worst %.3f ns at a register or macro clock pin,\
            %d over %.2f ns" $register_worst $over_build $plan_build_slew]
    }
    if {$corner eq "typ"} {
        puts [format "check_clock_tree: note slew/registers: worst %.3f ns at a register or macro clock pin,\
            %d over %.2f ns" $register_worst $register_over_typical $plan_typical_register_slew]
    }

    # A clock gate drives leaf buffers or a few registers of its own
    set gates 0
    set worst_gate ""
    set worst_registers 0
    foreach name [dict keys $network] {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm GCLK] eq "NULL"} continue
        incr gates
        set registers 0
        foreach iterm [$net getITerms] {
            set pin [sta_pin $iterm]
            if {![$iterm isOutputSignal] && $pin ne "" && [get_property $pin is_register_clock]} {
                incr registers
            }
        }
        if {$registers > $worst_registers} {
            set worst_registers $registers
            set worst_gate [[$driver getInst] getName]
        }
    }
    if {$worst_registers == 0} {
        set detail "$gates clock gates, each driving buffers only"
    } else {
        set detail "$gates clock gates, at most $worst_registers registers on $worst_gate"
    }
    verdict [expr {$gates > 0 && $worst_registers <= $plan_gate_registers}] slew/gates $detail
}

# Trunk rule, layers and wire
if {"trunk" in $items} {
    set rule_faults {}
    set rules {}
    foreach net $trunk_nets {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            lappend rule_faults "[$net getName] has no rule"
            continue
        }
        dict incr rules [$rule getName]
        foreach layer_name $plan_trunk_layers {
            set layer [[[ord::get_db] getTech] findLayer $layer_name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                lappend rule_faults "[$rule getName] has no $layer_name entry"
                continue
            }
            set width [expr {[$layer_rule getWidth] / double([$layer getWidth])}]
            set spacing [expr {[$layer_rule getSpacing] / double([$layer getSpacing])}]
            if {$width < $plan_trunk_factor || $spacing < $plan_trunk_factor} {
                lappend rule_faults [format "%s on %s is %.1fx wide, %.1fx spaced" \
                    [$rule getName] $layer_name $width $spacing]
            }
        }
    }
    set rule_faults [lsort -unique $rule_faults]
    verdict [expr {[llength $trunk_nets] > 0 && [llength $rule_faults] == 0}] trunk/rule \
        "[llength $trunk_nets] trunk nets, rules $rules [lrange $rule_faults 0 4]"
    lassign [split $clock_layers -] low high
    verdict [expr {$low in $plan_trunk_layers && $high in $plan_trunk_layers}] trunk/layers \
        "the router keeps trunk nets to $clock_layers"

    # Sum the routed trunk wire by layer and width from the DEF
    if {$stage eq "routed"} {
        set tech [[ord::get_db] getTech]
        set trunk_names {}
        foreach net $trunk_nets {
            dict set trunk_names [$net getName] 1
        }
        set total 0.0
        set good 0.0
        set access 0.0
        set access_longest 0.0
        set access_pieces 0
        set by_layer {}
        set def [open $def_file]
        set in_nets 0
        set statement ""
        while {[gets $def line] >= 0} {
            if {[regexp {^\s*NETS\s+\d+} $line]} {
                set in_nets 1
                continue
            }
            if {!$in_nets} continue
            if {[regexp {^\s*END NETS} $line]} break
            append statement " " $line
            if {![regexp {;\s*$} $line]} continue

            # One net statement: its name, rule and routed points
            set text $statement
            set statement ""
            if {![regexp {^\s*-\s+(\S+)} $text -> name]} continue
            set name [string map {\\ ""} $name]
            if {![dict exists $trunk_names $name]} continue
            set ndr ""
            regexp {\+\s+NONDEFAULTRULE\s+(\S+)} $text -> ndr
            set rule [expr {$ndr eq "" ? "NULL" : [$block findNonDefaultRule $ndr]}]
            set layer ""
            set taper 0
            set last ""
            foreach token [regexp -all -inline {\([^()]*\)|[^\s()]+} $text] {
                if {$token in {ROUTED FIXED COVER NOSHIELD NEW}} {
                    set layer ""
                    set taper 0
                    set last ""
                } elseif {$token eq "TAPER"} {
                    set taper 1
                } elseif {[string index $token 0] eq "("} {
                    set point [string trim $token "() "]
                    if {$layer eq "" || [llength $point] ni {2 3}
                        || ![regexp {^(-?\d+|\*)$} [lindex $point 0]]
                        || ![regexp {^(-?\d+|\*)$} [lindex $point 1]]} continue
                    lassign $point x y
                    if {$last ne ""} {
                        lassign $last last_x last_y
                        if {$x eq "*"} {
                            set x $last_x
                        }
                        if {$y eq "*"} {
                            set y $last_y
                        }
                        set length [expr {(abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
                        if {($taper || $layer ni $plan_trunk_layers) && $length <= $plan_pin_access} {
                            set access [expr {$access + $length}]
                            set access_longest [expr {max($access_longest, $length)}]
                            incr access_pieces
                            set last [list $x $y]
                            continue
                        }
                        set layer_object [$tech findLayer $layer]
                        set width [$layer_object getWidth]
                        if {!$taper && $rule ne "NULL" && [$rule getLayerRule $layer_object] ne "NULL"} {
                            set width [[$rule getLayerRule $layer_object] getWidth]
                        }
                        set total [expr {$total + $length}]
                        dict set by_layer $layer [expr {[dict exists $by_layer $layer]
                            ? [dict get $by_layer $layer] + $length : $length}]
                        if {$width >= $plan_trunk_factor * [$layer_object getWidth] && $layer in $plan_trunk_layers} {
                            set good [expr {$good + $length}]
                        }
                    }
                    set last [list $x $y]
                } elseif {$layer eq "" && $last eq "" && [$tech findLayer $token] ne "NULL"} {
                    set layer $token
                } elseif {$layer ne ""} {

                    # A via at the last point moves the wire to its other layer
                    set via [$block findVia $token]
                    if {$via eq "NULL"} {
                        set via [$tech findVia $token]
                    }
                    if {$via ne "NULL"} {
                        set bottom [[$via getBottomLayer] getName]
                        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                    }
                }
            }
        }
        close $def
        set share [expr {$total > 0 ? 100.0 * $good / $total : 0.0}]
        set layers [lmap {layer length} $by_layer {format "%s %.0f um" $layer $length}]
        verdict [expr {$total > 0 && $share >= $plan_trunk_share - 1e-9}] trunk/wire \
            [format "%.2f%% of %.0f um on %s at %.0fx width (%s)" $share $total \
                [join $plan_trunk_layers " and "] $plan_trunk_factor [join $layers ", "]]
        puts [format "check_clock_tree: note trunk/pin_access: %d pieces below %s or tapered, %.0f um in all,\
            longest %.2f um" $access_pieces [lindex $plan_trunk_layers 0] $access $access_longest]
    }
}

puts "check_clock_tree: $passed passed, $failed failed"
exit [expr {$failed > 0}]
