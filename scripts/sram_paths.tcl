# SRAM path report

source [file join [file dirname [info script]] .. flow settings.tcl]
set corner [setting REPORT_CORNER slow]
set stage [setting REPORT_STAGE 9_route]
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner] || ![file exists $layout_dir/${stage}_$corner.spef]} {
    puts "sram_paths: FAIL corner '$corner' unknown or $layout_dir/${stage}_$corner.spef missing"
    exit 1
}
set ::env(SIGNOFF_CORNER) [dict get $corner_names $corner]
set ::env(SIGNOFF_ROLE) $corner

# Load one corner with the extracted wires
load_stage $stage $corner
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
read_spef $layout_dir/${stage}_$corner.spef
set block [ord::get_db_block]
puts "sram_paths: $layout_dir/$stage at $corner"

# Count the hold cells in front of a pin
proc hold_cells {iterm} {
    set count 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
        incr count
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $count
}

# Report each macro by pin group
set groups {A_ADDR A_DIN A_MEN A_WEN A_REN A_DOUT}
set totals {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set clock_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set launch {}
    foreach pin [get_fanin -to [get_pins $name/A_*] -startpoints_only -flat] {
        set clock_pin [get_pins -quiet [get_property [get_property $pin instance] full_name]/CLK]
        if {[llength $clock_pin]} {
            lappend launch [get_property $clock_pin arrival_max_rise]
        }
    }
    set lead [expr {[tcl::mathfunc::min {*}$launch] - $clock_arrival}]
    dict lappend totals lead $lead
    set line [format "sram_paths: %-26s clock %.3f ns, %.3f ns ahead of its launch registers" \
        $name $clock_arrival $lead]
    foreach group $groups {
        set pins [get_pins $name/${group}*]
        if {$group eq "A_DOUT"} {
            set path [find_timing_paths -from $pins -path_delay max -group_path_count 1]
            set setup [expr {[llength $path] ? [[lindex $path 0] slack] * 1e9 : "none"}]
            append line [format " | %s setup out %.3f" $group $setup]
            dict lappend totals dout_setup $setup
            continue
        }
        set hold_path [find_timing_paths -to $pins -path_delay min -group_path_count 1]
        set setup_path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
        set hold [expr {[[lindex $hold_path 0] slack] * 1e9}]
        set setup [expr {[[lindex $setup_path 0] slack] * 1e9}]
        set cells 0
        foreach pin $pins {
            incr cells [hold_cells [$inst findITerm [get_property $pin lib_pin_name]]]
        }
        append line [format " | %s hold %.3f setup %.3f cells %d" $group $hold $setup $cells]
        dict lappend totals ${group}_hold $hold
        dict lappend totals ${group}_setup $setup
        dict incr totals ${group}_cells $cells
    }
    puts $line
}

# Summarize over all macros
foreach group [lrange $groups 0 end-1] {
    puts [format "sram_paths: %-6s worst hold %.3f ns, worst setup %.3f ns, %d hold cells" $group \
        [tcl::mathfunc::min {*}[dict get $totals ${group}_hold]] \
        [tcl::mathfunc::min {*}[dict get $totals ${group}_setup]] [dict get $totals ${group}_cells]]
}
puts [format "sram_paths: A_DOUT worst setup out %.3f ns" [tcl::mathfunc::min {*}[dict get $totals dout_setup]]]
puts [format "sram_paths: clocks %.3f to %.3f ns ahead of the launch registers" \
    [tcl::mathfunc::min {*}[dict get $totals lead]] [tcl::mathfunc::max {*}[dict get $totals lead]]]

# Count every hold cell by the pin at the end of its chain
set ends {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set end "several pins"
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
        set load [lindex $loads 0]
        if {[llength $loads] == 1 && [string match hold* [[$load getInst] getName]]} {
            set net [[[$load getInst] findITerm X] getNet]
            continue
        }
        if {[llength $loads] == 1 && [[[$load getInst] getMaster] isBlock]} {
            set end "SRAM [regsub {\[.*} [[$load getMTerm] getName] {}]"
        } elseif {[llength $loads] == 1 && [is_scan_flop [[[$load getInst] getMaster] getName]]} {
            set end "flop [[$load getMTerm] getName]"
        } elseif {[llength $loads] == 1} {
            set end "other pin"
        }
        break
    }
    dict incr ends $end
}
set total 0
dict for {end count} $ends {
    incr total $count
}
puts "sram_paths: $total hold cells, by end: [join [lmap {end count} [lsort -stride 2 -index 0 $ends] {string cat $end { } $count}] {, }]"
