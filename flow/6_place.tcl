# Detailed placement and repair

source [file join [file dirname [info script]] settings.tcl]

load_stage 5_stitch
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# Plan the fanout of the static nets
# The trees are kept from repair, which would otherwise buffer the reset trees
# against crosstalk and trade buffers for inverter pairs, one cell more each, on
# nets that hold still in function. They are sized on their own instead.
source [file join [file dirname [info script]] fanout_trees.tcl]
set tree_insts [plan_static_trees]
foreach inst $tree_insts {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}

# Repair slew, load and fanout, scan nets included
estimate_parasitics -placement
run_hook 6_place_pre
repair_design
puts "place: [size_fanout_trees $tree_insts $tree_slew_margin] tree buffers sized up"

# Split a list of tied pins until each group fits the fanout and span limits
# Each split cuts the longer side of the bounding box near the median pin, at
# a whole number of full groups.
proc tie_groups {pins} {
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $::tie_fanout && $width + $height <= $::tie_span * $::dbu} {
        return [list $pins]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $pins]
    set count [llength $sorted]
    set half [expr {$count > $::tie_fanout ? $::tie_fanout * (($count + $::tie_fanout) / (2 * $::tie_fanout)) : $count / 2}]
    concat [tie_groups [lrange $sorted 0 $half-1]] [tie_groups [lrange $sorted $half end]]
}

# Share tie cells among nearby pins
# One tie cell drives each group from the group's centre. A group keeps the
# tie cell nearest that centre, and the others are removed with their nets.
# Later repairs would give each macro pin a tie cell again, so the groups are
# kept from them. The spare clusters keep their own tie cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {tie_master tie_output} $tie_cells {
    set pins {}
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master || [string match ${spare_prefix}_* [$inst getName]]} continue
        set net [[$inst findITerm $tie_output] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend pins [list $iterm $x $y $inst]
        }
        lappend ties $inst
    }
    set groups [tie_groups $pins]
    set kept {}
    foreach group $groups {
        set count [llength $group]
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double($count))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double($count))}]
        set nearest [lindex [lsort -integer -index 0 [lmap pin $group {
            expr {[list [expr {abs([lindex $pin 1] - $x) + abs([lindex $pin 2] - $y)}] [lindex $pin 3]]}
        }]] 0 1]
        $nearest setLocation $x $y
        set net [[$nearest findITerm $tie_output] getNet]
        foreach pin $group {
            set iterm [lindex $pin 0]
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set_dont_touch [get_cells [$nearest getName]]
        set_dont_touch [get_nets [$net getName]]
        dict set kept $nearest 1
    }
    foreach inst $ties {
        if {[dict exists $kept $inst]} continue
        set net [[$inst findITerm $tie_output] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    puts [format "place: %s drives %d pins from %d cells, was %d" \
        $tie_master [llength $pins] [llength $groups] [llength $ties]]
}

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
