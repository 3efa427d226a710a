# Timing model check

# Model, corner and the block's own arcs of this run
source [file join [file dirname [info script]] .. flow settings.tcl]
set model [setting CHECK_MODEL ""]
set kind [setting CHECK_KIND setup]
set corner [setting CHECK_CORNER slow]
set arcs_file [setting CHECK_ARCS ""]
set netlist [setting CHECK_NETLIST $layout_dir/final.v]
set tolerance 0.010
# Time the model at 125 MHz, whose port budgets are the tighter of the two grades.
# The arc delays do not depend on the period.
set period [setting CHECK_PERIOD 8.000]
set handshake_budget [expr {$period - 3.4 - 3.4 - 0.25}]
set hold_uncertainty 0.05
set expected_arcs {
    clk m_tap_tvalid
    s_fwd_tvalid s_fwd_tready
    s_fwd_tvalid s_fb_tready
    s_fb_tvalid s_fwd_tready
    s_fb_tvalid s_fb_tready
    hclk hrdata[0]
}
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
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period 13.333 [get_ports hclk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_input_delay 0.0 -clock clk [get_ports {s_fwd_tvalid s_fb_tvalid}]
set_output_delay 0.0 -clock clk [get_ports {m_tap_tvalid s_fwd_tready s_fb_tready}]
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
set seen {}
set channel [open $arcs_file r]
while {[gets $channel line] >= 0} {
    lassign $line line_kind from to reference
    if {$line_kind ne $kind} continue
    incr compared
    dict set seen "$from $to" 1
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

    # Hold the block's tvalid to tready arcs to the window that the port delays leave
    if {[string match s_*_tvalid $from]} {
        if {$kind eq "setup"} {
            set ok [expr {$reference <= $handshake_budget}]
            set bound [format "at most %.3f ns at %.3f ns" $handshake_budget $period]
        } else {
            set ok [expr {$reference >= $hold_uncertainty}]
            set bound [format "at least the %.3f ns hold uncertainty" $hold_uncertainty]
        }
        if {!$ok} {
            incr failed
        }
        puts [format "check_models: %s %s to %s: block %.4f ns, %s" \
            [expr {$ok ? "pass" : "FAIL"}] $from $to $reference $bound]
    }
}
close $channel
set missing {}
foreach {from to} $expected_arcs {
    if {![dict exists $seen "$from $to"]} {
        lappend missing "$from to $to"
    }
}
if {[llength $missing] > 0} {
    puts "check_models: FAIL setup: $arcs_file holds $compared $kind arcs and lacks [join $missing {, }]"
    exit 1
}
puts "check_models: $compared arcs, $failed failed"
exit [expr {$failed > 0}]
