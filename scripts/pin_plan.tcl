# Pin plan from a placed floorplan

# Floorplan to read and plan to write
source [file join [file dirname [info script]] .. flow settings.tcl]
set def_file [setting PLAN_DEF ""]
set plan_file [setting PLAN_FILE flow/pin_plan.txt]
set source_note [setting PLAN_SOURCE $def_file]
if {![file readable $def_file]} {
    puts "pin_plan: FAIL no floorplan DEF '$def_file'"
    exit 1
}
load_stage ""
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the edge ranges as the floorplan stage draws them
set banks {}
foreach inst [$block getInsts] {
    if {[regexp {u_store_(fwd|fb)[./]u_bank_([0-3])[./]} [$inst getName] -> stream index]
        && [[$inst getMaster] isBlock]} {
        dict set banks $stream $index [$inst getBBox]
    }
}
if {[dict size $banks] != 2} {
    puts "pin_plan: FAIL $def_file holds no placed banks"
    exit 1
}
set band_low [expr {[[dict get $banks fb 0] yMax] / $dbu + $macro_halo}]
set band_high [expr {[[dict get $banks fwd 0] yMin] / $dbu - $macro_halo}]
set band_middle [expr {($band_low + $band_high) / 2.0}]
set gateway_left [expr {[[dict get $banks fb 1] xMax] / $dbu + $macro_halo}]
set gateway_right [expr {[[dict get $banks fb 2] xMin] / $dbu - $macro_halo}]
set ranges [dict create \
    west_fwd [list $band_middle $band_high] \
    west_fb [list $band_low $band_middle] \
    east [list $band_low $band_high] \
    south [list $gateway_left $gateway_right]]

# Write each pin's place along its range, in edge order
set rows {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set bpin [lindex [$bterm getBPins] 0]
    set shape [lindex [$bpin getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
    set size [format "%.3f %.3f" [expr {[$shape getDX] / $dbu}] [expr {[$shape getDY] / $dbu}]]
    if {[string match s_fwd_* $name]} {
        set range west_fwd
        set position $y
    } elseif {[string match s_fb_* $name]} {
        set range west_fb
        set position $y
    } elseif {[string match m_tap_* $name]} {
        set range east
        set position $y
    } else {
        set range south
        set position $x
    }
    lassign [dict get $ranges $range] low high
    set fraction [expr {($position - $low) / ($high - $low)}]
    if {$fraction < 0.0 || $fraction > 1.0} {
        puts "pin_plan: FAIL $name lies outside its range $range"
        exit 1
    }
    lappend rows [list $range $fraction $name $layer $size]
}
set channel [open $plan_file w]
puts $channel "# Pin order and spacing by edge, written by scripts/pin_plan.tcl from $source_note"
puts $channel "# range fraction pin layer width height"
foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    lassign $row range fraction name layer size
    puts $channel [format "%-8s %.6f %-18s %s %s" $range $fraction $name $layer $size]
}
close $channel
puts "pin_plan: [llength $rows] pins written to $plan_file"
