#!/usr/bin/env tclsh
# Spare cell list

if {$argc != 3} {
    puts stderr "usage: tclsh scripts/spare_list.tcl FINAL_DEF CELL_LEF LIST"
    exit 1
}
lassign $argv def_file lef_file list_file

proc fail {message} {
    puts "spare_list: FAIL $message"
    exit 1
}

proc read_file {path} {
    if {[catch {open $path r} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}
set text [read_file $def_file]

# Read the units and the spare components
if {![regexp -line {^UNITS DISTANCE MICRONS (\d+) ;} $text -> dbu]} {
    fail "$def_file has no distance units"
}
set pattern {^\s*- (spare_[a-z]+_\d+)_(\S+) (\S+) \+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;}
set rows {}
set masters {}
foreach {- cluster rest master status x y orient} [regexp -all -line -inline $pattern $text] {
    if {$status ne "FIXED"} {
        fail "${cluster}_$rest is $status, not fixed"
    }
    lappend rows [list ${cluster}_$rest $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient $cluster]
    dict set masters $master {}
}
set named [regexp -all -line {^\s*- spare_\S+ sg13g2_} $text]
if {[llength $rows] == 0 || [llength $rows] != $named} {
    fail "[llength $rows] spare components read of $named named in $def_file"
}

# Read the signal pins of each spare master from the cell LEF
set lef_text [read_file $lef_file]
foreach master [dict keys $masters] {
    if {![regexp "\nMACRO $master\n(.*?)\nEND $master\n" $lef_text -> body]} {
        fail "$lef_file has no macro $master"
    }
    foreach {- pin direction use} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\S+) ;\s+USE (\S+) ;} $body] {
        if {$use eq "SIGNAL"} {
            dict set masters $master $pin $direction
        }
    }
    if {[dict size [dict get $masters $master]] == 0} {
        fail "$lef_file gives no signal pins for $master"
    }
}

# Read the pins of every net that reaches a spare cell
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if {$nets_start < 0 || $nets_end < $nets_start} {
    fail "$def_file has no NETS section"
}
set pins {}
set net_pins {}
foreach {- net connections} [regexp -all -inline {\n\s+- (\S+)((?:\s+\( \S+ \S+ \))*)} \
        [string range $text $nets_start $nets_end]] {
    set members [regexp -all -inline {\( (\S+) (\S+) \)} $connections]
    if {[string first "( spare_" $connections] < 0} continue
    foreach {- inst pin} $members {
        dict lappend net_pins $net "$inst $pin"
        dict set pins $inst $pin $net
    }
}

# Sort the spares into free and used
# A cell is used when an input is off its own cluster's tie cells or an output
# drives a net. A tie cell is used when its net reaches beyond its cluster.
set free {}
set used {}
foreach row $rows {
    lassign $row name master - - - cluster
    set connected [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
    set is_used 0
    dict for {pin direction} [dict get $masters $master] {
        set net [expr {[dict exists $connected $pin] ? [dict get $connected $pin] : ""}]
        if {$direction eq "INPUT"} {
            set tied 0
            if {$net ne ""} {
                foreach member [dict get $net_pins $net] {
                    lassign $member driver driver_pin
                    if {[string match ${cluster}_tie_* $driver] && $driver_pin eq "L_LO"} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                set is_used 1
            }
        } elseif {$net ne ""} {
            foreach member [dict get $net_pins $net] {
                lassign $member load load_pin
                if {$load eq $name} continue
                if {$pin ne "L_LO" || ![string match ${cluster}_* $load]} {
                    set is_used 1
                }
            }
        }
    }
    if {$is_used} {
        set connections [lmap pin [lsort [dict keys $connected]] {
            format "%s=%s" $pin [string map {\\ {}} [dict get $connected $pin]]
        }]
        lappend used [list {*}$row $connections]
    } else {
        lappend free $row
    }
}

# Write one line a free cell, by cluster, then the used cells with their nets
set clusters {}
set channel [open $list_file w]
puts $channel "# dpd_est spare cells, written by scripts/spare_list.tcl from [file tail $def_file]"
puts $channel "# Placement fixed, inputs tied low by the cluster's tie cells, outputs open, on no scan chain"
puts $channel "# name master x_um y_um orientation cluster"
foreach row [lsort -index 5 -dictionary [lsort -real -index 2 $free]] {
    puts $channel [format "%-28s %-16s %9.3f %9.3f %-3s %s" {*}$row]
    dict incr clusters [lindex $row 5]
}
if {[llength $used]} {
    puts $channel "#"
    puts $channel "# Spare cells that a change has used, left out of the list above, with the net"
    puts $channel "# on each connected pin (netlist names, without the backslash of an escaped name)"
    puts $channel "# used name master x_um y_um orientation cluster pin=net ..."
    foreach row [lsort -index 0 -dictionary $used] {
        puts $channel [format "# used %-28s %-16s %9.3f %9.3f %-3s %s %s" {*}[lrange $row 0 5] [join [lindex $row 6]]]
    }
}
close $channel
puts "spare_list: [llength $free] spare cells in [dict size $clusters] clusters written to $list_file"
if {[llength $used]} {
    puts "spare_list: [llength $used] used spare cells left out: [join [lmap row $used {lindex $row 0}] {, }]"
}
