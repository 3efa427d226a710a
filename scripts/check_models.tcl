# Timing model check

# Model, corner and the block's own arcs of this run
source [file join [file dirname [info script]] .. flow settings.tcl]
set model [setting CHECK_MODEL ""]
set kind [setting CHECK_KIND setup]
set corner [setting CHECK_CORNER slow]
set arcs_file [setting CHECK_ARCS ""]
set netlist [setting CHECK_NETLIST $layout_dir/final.v]
set tolerance 0.010
if {![file readable $model] || ![file readable $arcs_file] || $kind ni {setup hold}
    || ![info exists ${corner}_libs]} {
    puts "check_models: FAIL setup: model '$model', arcs '$arcs_file', kind '$kind' or corner '$corner' unusable"
    exit 1
}
puts "check_models: $model as a $kind model at $corner against $arcs_file"

# Wrap one instance of the model in a top level with the block's ports
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp {module dpd_est\s*\((.*?)\);(.*?)endmodule} $text -> - body]} {
    puts "check_models: FAIL setup: $netlist has no module dpd_est"
    exit 1
}
set declarations {}
set connections {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $body] {
    lappend declarations "    $direction $range$name;"
    lappend connections ".$name\($name\)"
}
if {[llength $connections] == 0} {
    puts "check_models: FAIL setup: no ports found in $netlist"
    exit 1
}
set check_dir [file join [setting VIEWS_DIR build/views] check]
file mkdir $check_dir
set wrapper $check_dir/top_${corner}_$kind.v
set channel [open $wrapper w]
puts $channel "module top ([join [lmap connection $connections {regsub {^\.(\w+)\(.*$} $connection {\1}}] {, }]);"
puts $channel [join $declarations \n]
puts $channel "    dpd_est u_dpd_est ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# Time the model with the block's drive and load and no derate
read_liberty [lindex [set ${corner}_libs] 0]
read_liberty $model
read_verilog $wrapper
link_design top
create_clock -name clk -period 8.474 [get_ports clk]
create_clock -name hclk -period 13.333 [get_ports hclk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay 0.0 -clock clk [get_ports s_fwd_tvalid]
set_output_delay 0.0 -clock clk [get_ports {m_tap_tvalid s_fwd_tready}]
set_output_delay 0.0 -clock hclk [get_ports {hrdata[0]}]

# Compare each arc with the block's own timing
proc arc_delay {delay from to} {
    if {$from in {clk hclk}} {
        set path [lindex [find_timing_paths -path_delay $delay -to [get_ports $to] -group_path_count 1 -sort_by_slack] 0]
    } else {
        set path [lindex [find_timing_paths -path_delay $delay -from [get_ports $from] -to [get_ports $to] \
            -group_path_count 1 -sort_by_slack] 0]
    }
    if {$path eq ""} {
        return ""
    }
    # The port's arrival property is in ns and the path's arrival in seconds
    set start [expr {$from in {clk hclk} ? 0.0 : [get_property [get_ports $from] arrival_${delay}_rise]}]
    return [expr {[$path arrival] * 1e9 - $start}]
}
set delay [dict get {setup max hold min} $kind]
set failed 0
set compared 0
set channel [open $arcs_file r]
while {[gets $channel line] >= 0} {
    lassign $line line_kind from to reference
    if {$line_kind ne $kind} continue
    incr compared
    set value [arc_delay $delay $from $to]
    if {$value eq ""} {
        puts "check_models: FAIL $from to $to: the model has no such arc"
        incr failed
        continue
    }
    set difference [expr {$value - $reference}]
    set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr failed
    }
    puts [format "check_models: %s %s to %s: model %.4f ns, block %.4f ns, difference %+.4f ns (within %.3f)" \
        $verdict $from $to $value $reference $difference $tolerance]
}
close $channel
if {$compared < 3} {
    puts "check_models: FAIL setup: $arcs_file holds $compared $kind arcs, expected 3"
    exit 1
}
puts "check_models: $compared arcs, $failed failed"
exit [expr {$failed > 0}]
