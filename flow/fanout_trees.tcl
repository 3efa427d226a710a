# Fanout trees

# Split a list of {iterm x y} items into groups of at most the fanout limit
# Each split cuts the longer side of the bounding box near the median item, at
# a whole number of full groups, so that every group but one is full.
proc fanout_groups {items} {
    if {[llength $items] <= $::fanout_limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set count [llength $sorted]
    set half [expr {$::fanout_limit * (($count + $::fanout_limit) / (2 * $::fanout_limit))}]
    concat [fanout_groups [lrange $sorted 0 $half-1]] [fanout_groups [lrange $sorted $half end]]
}

# Pick the smallest buffer whose reach covers a group's span
proc tree_buffer {span} {
    foreach {reach master} $::tree_buffers {
        if {$span <= $reach * $::dbu} {
            return $master
        }
    }
    return $master
}

# Size up the tree buffers whose nets come near the slew limit
# The trees are held from repair, so they are sized here, on the parasitics
# that the caller estimated, against the constraints' limit less a margin in
# percent.
proc size_fanout_trees {insts margin} {
    set limit [expr {[sta::max_slew_check_limit] * (1.0 - $margin / 100.0)}]
    set sizes [lmap {reach master} $::tree_buffers {set master}]
    set resized 0
    foreach inst $insts {
        set net [[$inst findITerm X] getNet]
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        set index [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$worst <= $limit || $index < 0 || $index == [llength $sizes] - 1} continue
        $inst setDoNotTouch 0
        replace_cell [get_cells [$inst getName]] [lindex $sizes $index+1]
        $inst setDoNotTouch 1
        incr resized
    }
    return $resized
}

# Place a pin at its shapes, or at its cell where it has none
proc item_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $iterm [expr {round($x)}] [expr {round($y)}]
}

# Build a tree under one net, level by level from the sinks up
# Each group of sinks gets a buffer at its centre. The buffers' inputs form the
# next level, until the driver's own net is within the limit. On the last level
# the smallest groups stay on the driver's net as long as it keeps to the limit.
proc build_fanout_tree {net} {
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend items [item_of $iterm]
        }
    }
    set port_loads 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr port_loads
        }
    }
    set buffers 0
    set levels 0
    while {[llength $items] + $port_loads > $::fanout_limit} {
        set groups [fanout_groups $items]
        set items {}
        set loads [expr {[llength $groups] + $port_loads}]
        if {$loads <= $::fanout_limit} {
            set sorted [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
            set groups {}
            foreach group $sorted {
                if {$loads - 1 + [llength $group] <= $::fanout_limit} {
                    incr loads [expr {[llength $group] - 1}]
                    lappend items {*}$group
                } else {
                    lappend groups $group
                }
            }
        }
        foreach group $groups {
            set xs [lmap item $group {lindex $item 1}]
            set ys [lmap item $group {lindex $item 2}]
            set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set name fanout_tree_[incr ::tree_count]
            set master [$::db findMaster [tree_buffer $span]]
            set buffer [odb::dbInst_create $::block $master $name]
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $::block ${name}_net]
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm X] connect $output
            lappend ::tree_insts $buffer
            set input [$buffer findITerm A]
            $input connect $net
            lappend items [list $input $x $y]
            incr buffers
        }
        incr levels
    }
    list $buffers $levels
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the buffers and inverters of the library
set repeaters {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set repeaters [get_name $cell] [get_property $cell is_inverter]
    }
}

# Follow a net through buffers and inverters to the pins that it feeds
# Returns the pins with their inversion count and the buffers and inverters
# on the way, or an empty list where the way leaves the block or a cell is held.
proc repeater_cone {net} {
    set sinks {}
    set cells {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net parity
        if {[llength $cells] && ([llength [$net getBTerms]] || [$net isDoNotTouch])} {
            return {}
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $::repeaters $master]} {
                lappend sinks [list $iterm $parity]
                continue
            }
            if {[$inst isDoNotTouch]} {
                return {}
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$parity ^ [dict get $::repeaters $master]}]]
                }
            }
        }
    }
    list $sinks $cells
}

# Collect the static nets by the pins that they feed
# A net qualifies when it feeds more pins than the fanout limit, nearly all of
# them scan enable or asynchronous reset pins, which hold still in function.
# Each is taken back to one net, without the buffers that global placement put
# on it, before its tree is planned, and the new buffers are returned. Planned
# trees on nets that switch came to more cells than repair uses there, once their
# slew was repaired, so those nets are left to repair.
proc plan_static_trees {} {
    set ::tree_count 0
    set ::tree_insts {}
    set static_nets {}
    set candidates {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
        # Start from a cell output or a port, past a buffer that is a port's only load
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_tie* $master]} continue
            if {[dict exists $::repeaters $master]} {
                if {[dict get $::repeaters $master]} continue
                set input [[$inst findITerm A] getNet]
                if {$input eq "NULL" || [llength [$input getBTerms]] == 0 || [llength [$input getITerms]] > 1} continue
            }
        } elseif {[llength [$net getBTerms]] == 0} {
            continue
        } else {
            set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
            if {[llength $loads] == 1 && [dict exists $::repeaters [lindex $loads 0]]
                && ![dict get $::repeaters [lindex $loads 0]]} continue
        }
        set cone [repeater_cone $net]
        if {![llength $cone]} continue
        lassign $cone sinks cells
        if {[llength $sinks] <= $::fanout_limit} continue
        set static 0
        set inverted 0
        foreach sink $sinks {
            lassign $sink iterm parity
            if {[[$iterm getMTerm] getName] in $::static_pins} {
                incr static
            }
            incr inverted $parity
        }
        if {$static < $::static_share * [llength $sinks] || $inverted} continue
        lappend candidates $net
    }

    # Flatten each cone once all are found, since that removes nets
    foreach net $candidates {
        lassign [repeater_cone $net] sinks cells
        foreach sink $sinks {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        foreach inst $cells {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    odb::dbNet_destroy [$output getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        lappend static_nets [list $net [llength $cells]]
    }

    foreach entry $static_nets {
        lassign $entry net removed
        set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : 1}}]]
        lassign [build_fanout_tree $net] buffers levels
        puts [format "place: static net %s, %d sinks, %d buffers and inverters removed, tree of %d buffers in %d levels" \
            [$net getName] $sinks $removed $buffers $levels]
    }
    return $::tree_insts
}

# Find the tree buffers of an earlier stage by their names
proc fanout_tree_insts {} {
    lmap inst [$::block getInsts] {
        expr {[string match fanout_tree_* [$inst getName]] ? $inst : [continue]}
    }
}
