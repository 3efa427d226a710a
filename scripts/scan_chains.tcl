# Scan chain list

set title_prefix "# dpd_est scan chains, written from "

proc fail {message} {
    puts "scan_chains: FAIL $message"
    incr ::failures
}

proc clean_name {name} {
    string map {\\ {}} $name
}

proc file_sha256 {path} {
    lindex [exec sha256sum $path] 0
}

# Parse a chain list into a dict of chains
# Every line that is not a comment or blank must parse, or the list fails.
proc read_list {path} {
    set stream [open $path]
    set lines [split [read $stream] \n]
    close $stream

    set title [lindex $lines 0]
    if {![string match "$::title_prefix*" $title]} {
        fail "$path: first line '$title' does not name the netlist"
        return {}
    }
    set chains [dict create netlist [string range $title [string length $::title_prefix] end] \
        sha256 "" order {} unscanned {}]
    set current ""
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^# netlist sha256 ([0-9a-f]{64})$} $line -> sum]} {
            dict set chains sha256 $sum
            continue
        }
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [regexp -all -inline {\S+} $line]
        set kind [lindex $fields 0]
        set chain [lindex $fields 1]
        if {$kind eq "unscanned"} {
            if {[llength $fields] != 5 || $current ne ""} {
                fail "$path:$number: unparsed unscanned line '$line'"
                continue
            }
            dict lappend chains unscanned [lindex $fields 4]
            continue
        }
        if {$kind ne "chain" && ($current eq "" || $chain ne $current)} {
            fail "$path:$number: '$kind' line for chain $chain inside chain $current"
            continue
        }
        switch -- $kind {
            chain {
                if {![regexp {^chain (\d+) (\S+) (\S+) length (\d+) lockups (\d+) scan_en (\S+) test_mode (\S+)$} \
                        [join $fields] -> chain in out length lockups scan_en test_mode]} {
                    fail "$path:$number: unparsed chain line '$line'"
                    continue
                }
                set current $chain
                dict lappend chains order $chain
                dict set chains $chain [dict create in $in out $out length $length lockups $lockups \
                    scan_en $scan_en test_mode $test_mode segments {} flops {} latches {} closed 0]
            }
            segment {
                if {[llength $fields] != 5} {
                    fail "$path:$number: unparsed segment line '$line'"
                    continue
                }
                set segments [dict get $chains $chain segments]
                lappend segments [lrange $fields 2 4]
                dict set chains $chain segments $segments
            }
            flop {
                if {[llength $fields] != 7 || ![string is integer -strict [lindex $fields 2]]} {
                    fail "$path:$number: unparsed flop line '$line'"
                    continue
                }
                set flops [dict get $chains $chain flops]
                lappend flops [lrange $fields 2 6]
                dict set chains $chain flops $flops
            }
            lockup {
                if {[llength $fields] != 8} {
                    fail "$path:$number: unparsed lockup line '$line'"
                    continue
                }
                set latches [dict get $chains $chain latches]
                lappend latches [list [llength [dict get $chains $chain flops]] {*}[lrange $fields 2 7]]
                dict set chains $chain latches $latches
            }
            end {
                dict set chains $chain closed 1
                set current ""
            }
            default {
                fail "$path:$number: unparsed line '$line'"
            }
        }
    }
    return $chains
}

# Read the stitch stage's chain lines
proc read_stitch_log {path} {
    set stitch [dict create lengths {} ends {} lockups {} total "" chains ""]
    set stream [open $path]
    foreach line [split [read $stream] \n] {
        if {![string match "stitch: *" $line]} continue
        if {[regexp {^stitch: chain (\d+) has (\d+) flops, ends on (\S+)$} $line -> chain length last]} {
            dict set stitch lengths $chain $length
            dict set stitch ends $chain [clean_name $last]
        } elseif {[regexp {^stitch: chain (\d+) lockup latch from (\w+) to (\w+)$} $line -> chain from to]} {
            set logged [expr {[dict exists $stitch lockups $chain] ? [dict get $stitch lockups $chain] : {}}]
            lappend logged [list $from $to]
            dict set stitch lockups $chain $logged
        } elseif {[regexp {^stitch: (\d+) scan flops, by clock: (.*)$} $line -> total clocks]} {
            dict set stitch total $total
            dict set stitch clocks $clocks
        } elseif {[regexp {^stitch: (\d+) (\w+) flops go on chain (\d+)$} $line -> count clock chain]} {
            dict set stitch shared [list $chain $clock $count]
        } elseif {[regexp {^stitch: (\d+) chains of \d+ to \d+ flops, (\d+) lockup latches$} $line -> count latches]} {
            dict set stitch chains $count
            dict set stitch latches $latches
        } else {
            fail "$path: unparsed stitch line '$line'"
        }
    }
    close $stream
    foreach key {total chains} {
        if {[dict get $stitch $key] eq ""} {
            fail "$path: no summary line with the $key"
        }
    }
    return $stitch
}

# Check a chain list against itself and the stitch log
proc check_list {list_path log_path netlist} {
    set ::failures 0
    foreach path [list $list_path $log_path {*}$netlist] {
        if {![file isfile $path] || [file size $path] == 0} {
            fail "$path is missing or empty"
            return 1
        }
    }
    set chains [read_list $list_path]
    set stitch [read_stitch_log $log_path]
    if {$::failures} {
        return 1
    }
    puts "scan_chains: $list_path from [dict get $chains netlist]"

    if {$netlist ne ""} {
        set sum [file_sha256 $netlist]
        if {$sum ne [dict get $chains sha256]} {
            fail "the list was written from a netlist with sha256 '[dict get $chains sha256]', $netlist has $sum"
        } else {
            puts "scan_chains: written from $netlist as it stands (sha256 [string range $sum 0 11])"
        }
    }

    set order [dict get $chains order]
    set expected [dict get $stitch chains]
    set numbers {}
    for {set chain 0} {$chain < $expected} {incr chain} {
        lappend numbers $chain
    }
    if {$order ne $numbers} {
        fail "chains '$order' in the list, the stitch log has $expected"
    }

    set total 0
    set by_clock {}
    set by_chain_clock {}
    set latch_count 0
    foreach chain $order {
        set record [dict get $chains $chain]
        dict with record {}
        set problems $::failures

        # Check the ports, flop count and positions
        if {$in ne "scan_in\[$chain\]" || $out ne "scan_out\[$chain\]"} {
            fail "chain $chain: ports $in and $out"
        }
        if {!$closed} {
            fail "chain $chain: no end line"
        }
        if {$length != [llength $flops]} {
            fail "chain $chain: header gives $length flops, the list has [llength $flops] flop lines"
        }
        set position 0
        foreach flop $flops {
            incr position
            if {[lindex $flop 0] != $position} {
                fail "chain $chain: flop line [lindex $flop 0] where $position belongs"
                break
            }
            dict incr by_clock [lindex $flop 1]
            dict incr by_chain_clock "$chain [lindex $flop 1]"
        }
        incr total [llength $flops]

        # Compare the length and last flop with the stitch log
        if {![dict exists $stitch lengths $chain]} {
            fail "chain $chain: no length in the stitch log"
        } else {
            if {$length != [dict get $stitch lengths $chain]} {
                fail "chain $chain: length $length, the stitch log gives [dict get $stitch lengths $chain]"
            }
            set last [lindex $flops end 4]
            if {$last ne [dict get $stitch ends $chain]} {
                fail "chain $chain: ends on $last, the stitch log gives [dict get $stitch ends $chain]"
            }
        }

        # Find the clock changes along the chain
        set changes {}
        for {set index 1} {$index < [llength $flops]} {incr index} {
            set before [lindex $flops [expr {$index - 1}] 1]
            set after [lindex $flops $index 1]
            if {$before ne $after} {
                lappend changes [list $index $before $after]
            }
        }

        # Check that the segments follow the clock runs
        set runs {}
        set start 1
        for {set index 1} {$index <= [llength $flops]} {incr index} {
            if {$index == [llength $flops] || [list $index [lindex $flops [expr {$index - 1}] 1] \
                    [lindex $flops $index 1]] in $changes} {
                lappend runs [list $start $index [lindex $flops [expr {$index - 1}] 1]]
                set start [expr {$index + 1}]
            }
        }
        if {$segments ne $runs} {
            fail "chain $chain: segments '$segments', the flops give '$runs'"
        }

        # Require one lockup at each clock change, gated by the clock it leaves
        if {[llength $latches] != $lockups} {
            fail "chain $chain: header gives $lockups lockups, the list has [llength $latches]"
        }
        set placed {}
        foreach latch $latches {
            lassign $latch rows after before from to master name
            if {$after != $rows || $before != $rows + 1} {
                fail "chain $chain: $name is listed between $after and $before but stands after flop $rows"
            }
            if {[list $after $from $to] ni $changes} {
                fail "chain $chain: $name between $after and $before is at no change from $from to $to"
            }
            if {$after >= 1 && $after < [llength $flops]
                    && ([lindex $flops [expr {$after - 1}] 1] ne $from || [lindex $flops $after 1] ne $to)} {
                fail "chain $chain: $name is from $from to $to, the flops around it are\
                    [lindex $flops [expr {$after - 1}] 1] and [lindex $flops $after 1]"
            }
            lappend placed [list $after $from $to]
        }
        foreach change $changes {
            if {$change ni $placed} {
                lassign $change after from to
                fail "chain $chain: changes from $from to $to after flop $after without a lockup"
            }
        }
        incr latch_count [llength $latches]

        set logged [expr {[dict exists $stitch lockups $chain] ? [dict get $stitch lockups $chain] : {}}]
        set listed [lmap latch $latches {lrange $latch 3 4}]
        if {$logged ne $listed} {
            fail "chain $chain: lockups '$listed', the stitch log gives '$logged'"
        }

        set result [expr {$::failures == $problems ? "pass" : "failed"}]
        puts [format "scan_chains: chain %d %s, %d flops, %d lockups, segments %s" \
            $chain $result $length [llength $latches] [join [lmap run $runs {format "%d-%d %s" {*}$run}] ", "]]
    }

    # Keep the unscanned flops off the chains
    foreach chain $order {
        foreach flop [dict get $chains $chain flops] {
            if {[lindex $flop 4] in [dict get $chains unscanned]} {
                fail "[lindex $flop 4] is on chain $chain and on an unscanned line"
            }
        }
    }

    # Compare the totals with the stitch log
    if {$total != [dict get $stitch total]} {
        fail "$total flops in the list, the stitch log gives [dict get $stitch total]"
    }
    foreach {clock count} [dict get $stitch clocks] {
        set listed [expr {[dict exists $by_clock $clock] ? [dict get $by_clock $clock] : 0}]
        if {$listed != $count} {
            fail "$listed $clock flops in the list, the stitch log gives $count"
        }
    }
    if {[dict exists $stitch shared]} {
        lassign [dict get $stitch shared] shared clock count
        dict for {key listed} $by_chain_clock {
            lassign $key chain flop_clock
            if {$flop_clock eq $clock && ($chain != $shared || $listed != $count)} {
                fail "chain $chain has $listed $clock flops, the stitch log puts all $count on chain $shared"
            }
        }
    }
    if {$latch_count != [dict get $stitch latches]} {
        fail "$latch_count lockups in the list, the stitch log gives [dict get $stitch latches]"
    }

    if {$::failures} {
        puts "scan_chains: failed, $::failures problems"
        return 1
    }
    puts "scan_chains: list passes, $total flops and $latch_count lockups as the stitch log gives"
    if {[llength [dict get $chains unscanned]]} {
        puts "scan_chains: [llength [dict get $chains unscanned]] functional flops on unscanned lines, on no chain"
    }
    return 0
}

# Check a list when given arguments, or write one in the layout tool
if {[llength $argv] > 0 || [info commands link_design] eq ""} {
    if {[lindex $argv 0] ne "check" || [llength $argv] < 3 || [llength $argv] > 4} {
        puts "usage: tclsh scan_chains.tcl check LIST STITCH_LOG \[NETLIST\]"
        exit 2
    }
    exit [check_list [lindex $argv 1] [lindex $argv 2] [lrange $argv 3 3]]
}

# Take the scan settings of the layout
source [file join [file dirname [info script]] .. flow settings.tcl]

set netlist [setting SCAN_NETLIST $layout_dir/final.v]
set list_path [setting SCAN_LIST build/views/dpd_est_scan.txt]
set ::failures 0

# Read the netlist with the slow libraries
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
puts "scan_chains: read $netlist, [llength [$block getInsts]] instances"

# Find the arcs into each output pin of a master, from its first instance
# A register is an output with a non-unate arc from a pin that also clocks a timing
# check, which tells a flop's clock from a multiplexer's select.
proc master_arcs {inst} {
    set master [[$inst getMaster] getName]
    if {[info exists ::arcs($master)]} {
        return $::arcs($master)
    }
    set check_pins {}
    foreach edge [get_timing_edges -of_objects [sta::db_inst_to_sta $inst]] {
        if {[get_property $edge sense] eq "unknown"} {
            dict set check_pins [get_name [get_property $edge from_pin]] 1
        }
    }
    set arcs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set output [[$iterm getMTerm] getName]
        set inputs {}
        set register 0
        foreach edge [get_timing_edges -to [sta::db_to_sta_pin $iterm]] {
            set from [get_name [get_property $edge from_pin]]
            set sense [get_property $edge sense]
            if {$from eq $output} continue
            switch -- $sense {
                positive_unate {dict set inputs $from 0}
                negative_unate {dict set inputs $from 1}
                non_unate {
                    if {[dict exists $check_pins $from]} {
                        set register 1
                    } else {
                        dict set inputs $from 2
                    }
                }
            }
        }
        dict set arcs $output [dict create inputs $inputs register $register]
    }
    set ::arcs($master) $arcs
    return $arcs
}

# Find the driver of a net, which is a port, a pin or nothing
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        return [list open [llength $drivers]]
    }
    return [list pin [lindex $drivers 0]]
}

# Follow a pin back through cells with one input arc to where its signal starts
# The result gives the port, a tie, a register or a gate with several inputs,
# the number of inversions and the cells passed.
proc trace_back {iterm} {
    set net [$iterm getNet]
    set inversions 0
    set cells {}
    while {1} {
        if {$net eq "NULL"} {
            return [dict create kind open name "" inversions $inversions cells $cells]
        }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            return [dict create kind port name $driver inversions $inversions cells $cells]
        }
        if {$kind eq "open"} {
            return [dict create kind open name [$net getName] inversions $inversions cells $cells]
        }
        set inst [$driver getInst]
        set arc [dict get [master_arcs $inst] [[$driver getMTerm] getName]]
        set inputs [dict get $arc inputs]
        set name [clean_name [$inst getName]]
        if {[dict get $arc register]} {
            return [dict create kind register name $name inversions $inversions cells $cells]
        }
        if {[dict size $inputs] == 0} {
            return [dict create kind tie name $name inversions $inversions cells $cells]
        }
        if {[dict size $inputs] > 1 || 2 in [dict values $inputs]} {
            return [dict create kind gate name $name inst $inst inversions $inversions cells $cells]
        }
        lappend cells $inst
        if {[llength $cells] > 10000} {
            return [dict create kind loop name $name inversions $inversions cells $cells]
        }
        set input [lindex [dict keys $inputs] 0]
        incr inversions [dict get $inputs $input]
        set net [[$inst findITerm $input] getNet]
    }
}

# Trace a clock pin through the tree and the clock gates to its port
proc clock_of {iterm what} {
    set trace [trace_back $iterm]
    set name [dict get $trace name]
    if {[dict get $trace kind] ne "port" || $name ni $::scan_domain_order} {
        fail "$what: clock pin leads to [dict get $trace kind] '$name', not to [join $::scan_domain_order { or }]"
        return "?"
    }
    if {[dict get $trace inversions] % 2} {
        fail "$what: clock from $name is inverted"
    }
    return $name
}

# Name the reset of a flop, which is a port, tied, or through the test mode bypass
proc reset_of {inst} {
    set trace [trace_back [$inst findITerm RESET_B]]
    set kind [dict get $trace kind]
    if {$kind eq "port"} {
        return [dict get $trace name]
    }
    if {$kind eq "tie"} {
        return tied
    }
    if {$kind eq "gate"} {
        set gate [dict get $trace inst]
        if {[info exists ::gate_reset($gate)]} {
            return $::gate_reset($gate)
        }
        set ports {}
        foreach input [$gate getITerms] {
            if {![$input isInputSignal]} continue
            set source [trace_back $input]
            if {[dict get $source kind] eq "port"} {
                lappend ports [dict get $source name]
            }
        }
        set ports [lsort -unique $ports]
        if {"test_mode" in $ports && [llength $ports] == 2} {
            set reset [lindex [lsearch -inline -all -not $ports test_mode] 0]/test_mode
        } else {
            set reset logic
        }
        set ::gate_reset($gate) $reset
        return $reset
    }
    return $kind
}

# Find the pins that a net reaches through buffers and inverters
# A scan data pin, a lockup latch input or a scan output ends the search.
proc trace_forward {net} {
    set ends {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName]]} {
                lappend ends [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $master]} {
                if {$pin eq $::scan_data_pin} {
                    lappend ends [list flop $inst $inversions]
                }
                continue
            }
            if {$master eq $::lockup_master} {
                if {$pin eq "D"} {
                    lappend ends [list lockup $inst $inversions]
                }
                continue
            }
            set arcs [master_arcs $inst]
            if {[dict size $arcs] != 1} continue
            dict for {output arc} $arcs {
                set inputs [dict get $arc inputs]
                if {[dict get $arc register] || [dict keys $inputs] ne [list $pin]
                        || [dict get $inputs $pin] == 2} continue
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {$inversions + [dict get $inputs $pin]}]]
                }
            }
        }
    }
    return $ends
}

# Collect the scan flops and check their scan enable
set scan_flops {}
set enable_faults 0
foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} continue
    dict set scan_flops $inst ""
    set trace [trace_back [$inst findITerm $scan_enable_pin]]
    if {[dict get $trace kind] ne "port" || [dict get $trace name] ne $scan_enable_port
            || [dict get $trace inversions] % 2} {
        if {[incr enable_faults] <= 5} {
            fail "[clean_name [$inst getName]]: $scan_enable_pin leads to [dict get $trace kind]\
                '[dict get $trace name]' with [dict get $trace inversions] inversions, not to $scan_enable_port"
        }
    }
}
puts "scan_chains: [dict size $scan_flops] scan flops, $enable_faults without $scan_enable_port at $scan_enable_pin"

# Walk each chain from scan_in to scan_out
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $chain: no net on scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set flops {}
    set latches {}
    set from "scan_in\[$chain\]"
    set done 0
    while {!$done} {
        set ends [trace_forward $net]
        if {[llength $ends] != 1} {
            set names [lmap end $ends {expr {[lindex $end 0] eq "port" ? [lindex $end 1] : [clean_name [[lindex $end 1] getName]]}}]
            if {[llength $ends] == 0} {
                fail "chain $chain: $from reaches no scan data pin, lockup latch or scan output"
            } else {
                fail "chain $chain: $from forks to [llength $ends] ends: [join [lrange $names 0 4] {, }]"
            }
            break
        }
        lassign [lindex $ends 0] kind target inversions
        if {$inversions % 2} {
            set name [expr {$kind eq "port" ? $target : [clean_name [$target getName]]}]
            fail "chain $chain: the data from $from to $name is inverted"
        }
        switch -- $kind {
            port {
                if {$target ne "scan_out\[$chain\]"} {
                    fail "chain $chain: ends on $target"
                }
                if {[llength $latches] && [lindex $latches end 0] == [llength $flops]} {
                    fail "chain $chain: ends on lockup [lindex $latches end 3] after the last flop"
                }
                set done 1
            }
            flop {
                set name [clean_name [$target getName]]
                if {![dict exists $scan_flops $target]} {
                    fail "chain $chain: $name is not a scan flop of this block"
                    break
                }
                if {[dict get $scan_flops $target] ne ""} {
                    fail "chain $chain: loops back to $name, already at [dict get $scan_flops $target]"
                    break
                }
                dict set scan_flops $target "chain $chain position [expr {[llength $flops] + 1}]"
                set clock [clock_of [$target findITerm CLK] $name]
                lappend flops [list $clock [reset_of $target] [[$target getMaster] getName] $name]
                set net [[$target findITerm Q] getNet]
                set from $name
                if {$net eq "NULL"} {
                    fail "chain $chain: $name has no net on Q"
                    break
                }
            }
            lockup {
                set name [clean_name [$target getName]]
                if {[info exists used_latch($target)]} {
                    fail "chain $chain: loops back to lockup $name"
                    break
                }
                set used_latch($target) 1
                if {[llength $flops] == 0} {
                    fail "chain $chain: starts on lockup $name before the first flop"
                }
                set gate [clock_of [$target findITerm GATE_N] $name]
                lappend latches [list [llength $flops] $gate [[$target getMaster] getName] $name]
                set net [[$target findITerm Q] getNet]
                set from $name
                if {$net eq "NULL"} {
                    fail "chain $chain: $name has no net on Q"
                    break
                }
            }
        }
    }
    lappend chains [dict create flops $flops latches $latches]
    puts "scan_chains: chain $chain has [llength $flops] flops and [llength $latches] lockups"
}

# Require every scan flop on a chain
set loose {}
dict for {inst place} $scan_flops {
    if {$place eq ""} {
        lappend loose [clean_name [$inst getName]]
    }
}
if {[llength $loose]} {
    fail "[llength $loose] scan flops on no chain, first [join [lrange $loose 0 4] {, }]"
}

# Require every lockup latch of the netlist on a chain
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lockup_master && ![info exists used_latch($inst)]} {
        fail "lockup latch [clean_name [$inst getName]] is on no chain"
    }
}

if {$::failures} {
    puts "scan_chains: failed, $::failures problems, no list written"
    exit 1
}

# Count the spare flops, which stay off the chains
# A spare flop that a change has used carries function, but it has no scan data
# input and stays on no chain. It is used when an input is off its cluster's tie
# cells or its output drives a net.
proc spare_flop_used {inst} {
    regexp "^(${::spare_prefix}_\[a-z\]+_\\d+)_" [$inst getName] -> cluster
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"
                    || ![string match ${cluster}_tie_* [[$driver getInst] getName]]} {
                return 1
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 1
        }
    }
    return 0
}

set spare_flops 0
set used_flops {}
foreach inst [$block getInsts] {
    set name [clean_name [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![string match ${spare_prefix}_* $name] || ![dict exists $scan_map $master]} continue
    if {[spare_flop_used $inst]} {
        lappend used_flops [list [clock_of [$inst findITerm CLK] $name] [reset_of $inst] $master $name]
    } else {
        incr spare_flops
    }
}
puts "scan_chains: $spare_flops spare flops on no chain"
if {[llength $used_flops]} {
    puts "scan_chains: [llength $used_flops] used spare flops on no chain: [join [lmap flop $used_flops {lindex $flop 3}] {, }]"
}
if {$::failures} {
    puts "scan_chains: failed, $::failures problems, no list written"
    exit 1
}

# Write the list
file mkdir [file dirname $list_path]
set stream [open $list_path.new w]
puts $stream "$title_prefix$netlist"
puts $stream "# netlist sha256 [file_sha256 $netlist]"
puts $stream "# Generated by scripts/scan_chains.tcl during make views. Do not edit."
puts $stream "#"
puts $stream "# To shift, hold test_mode, scan_en, rst_n and hresetn at 1 and drive clk and hclk"
puts $stream "# in phase. The first flop of a chain takes scan_in, and the last one drives scan_out"
puts $stream "# through a buffer, so a bit reaches scan_out after as many clock cycles as the"
puts $stream "# chain has flops. Every flop captures on the rising edge of its clock."
puts $stream "#"
puts $stream "# chain   N  scan_in  scan_out  length  lockups  scan_en  test_mode"
puts $stream "# segment N  first  last  clock"
puts $stream "# flop    N  position  clock  reset  cell  instance"
puts $stream "# lockup  N  after  before  from  to  cell  instance"
puts $stream "# end     N"
puts $stream "#"
puts $stream "# Positions count from scan_in. The reset column gives the port that resets the flop,"
puts $stream "# or tied where its reset pin is tied high and the flop has no reset."
puts $stream "# rst_n/test_mode marks flops reset from rst_n through the test mode bypass of the"
puts $stream "# core reset synchronizer. Its stages are on the chains themselves, so test_mode"
puts $stream "# must be 1 while such a chain shifts. A lockup latch is gated by the clock of the"
puts $stream "# flop before it (from) and holds that flop's bit for half a cycle. Instance names"
puts $stream "# are the netlist's, without the backslash of an escaped name."
puts $stream "#"
puts $stream "# The $spare_flops spare flops (${spare_prefix}_*, listed with the spare cells) are plain"
puts $stream "# flops on no chain, with every input tied low."
if {[llength $used_flops]} {
    puts $stream "#"
    puts $stream "# The [llength $used_flops] functional flops on unscanned lines are on no chain. They are spare"
    puts $stream "# flops that a metal-only change connected where they were placed, and a spare flop"
    puts $stream "# has no scan data input to join a chain by, so a scan test neither loads nor"
    puts $stream "# observes them."
    puts $stream "#"
    puts $stream "# unscanned  clock  reset  cell  instance"
    puts $stream ""
    foreach flop [lsort -index 3 $used_flops] {
        puts $stream [format "unscanned %-4s %-15s %-16s %s" {*}$flop]
    }
}

set chain 0
foreach record $chains {
    set flops [dict get $record flops]
    set latches [dict get $record latches]
    set resets [lmap flop $flops {lindex $flop 1}]
    set test_mode [expr {[lsearch -glob $resets */test_mode] >= 0 ? 1 : "any"}]
    puts $stream ""
    puts $stream [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d lockups %d scan_en 1 test_mode %s" \
        $chain $chain $chain [llength $flops] [llength $latches] $test_mode]

    # Write the segments of one clock
    set start 1
    for {set index 1} {$index <= [llength $flops]} {incr index} {
        set clock [lindex $flops [expr {$index - 1}] 0]
        if {$index == [llength $flops] || [lindex $flops $index 0] ne $clock} {
            puts $stream "segment $chain $start $index $clock"
            set start [expr {$index + 1}]
        }
    }

    # Write the flops in order, each lockup after the flop it follows
    set position 0
    foreach flop $flops {
        incr position
        lassign $flop clock reset master name
        puts $stream [format "flop %d %4d %-4s %-15s %-16s %s" $chain $position $clock $reset $master $name]
        foreach latch $latches {
            lassign $latch after gate latch_master latch_name
            if {$after == $position} {
                puts $stream [format "lockup %d %d %d %s %s %s %s" $chain $after [expr {$after + 1}] \
                    $gate [lindex $flops $position 0] $latch_master $latch_name]
            }
        }
    }
    puts $stream "end $chain"
    incr chain
}
close $stream
file rename -force $list_path.new $list_path
puts "scan_chains: wrote $list_path"
