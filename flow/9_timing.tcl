# Routed timing at one corner

source [file join [file dirname [info script]] settings.tcl]
set corner [setting TIMING_CORNER slow]
set stage [setting TIMING_STAGE 9_route]
set prefix [dict get {9_route route 11_eco eco} $stage]
set spef $layout_dir/${stage}_$corner.spef
set slack_file $layout_dir/${stage}_$corner.slacks

if {[catch {
    # Read the routed design and this corner's libraries
    # The design is timed as sign-off times it: in a session of its own, with the
    # SDC read for this corner's role, and with the parasitics read before the
    # SDC so that the port budgets count from the routed clock arrival.
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    read_def $layout_dir/$stage.def
    read_spef $spef

    set_corner_role $corner
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    # Read the parasitics again, because the SDC sets the port loads after them.
    read_spef $spef

    # Report slack by clock
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach {delay label} {max setup min hold} {
            set paths [find_timing_paths -path_delay $delay -to $clock \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
            set tns 0.0
            foreach path $paths {
                set tns [expr {$tns + [$path slack]}]
            }
            set worst [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -sort_by_slack]
            if {![llength $worst]} {
                error "no $label path to $name"
            }
            puts [format "%s: %s %s %s WNS %.3f ns TNS %.3f ns, %d failing endpoints" \
                $prefix $name $label $corner [expr {[[lindex $worst 0] slack] * 1e9}] [expr {$tns * 1e9}] [llength $paths]]
        }
        report_checks -path_delay max -to $clock -format end -group_path_count 5
        report_checks -path_delay min -to $clock -format end -group_path_count 5
    }

    # Write the slack of every endpoint
    set out [open $slack_file.new w]
    set ends 0
    foreach {delay label} {max setup min hold} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
            puts $out [format "%s\t%.6f\t%s\t%s" $label [expr {[$path slack] * 1e9}] \
                [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]]]
            incr ends
        }
    }
    close $out
    if {$ends == 0} {
        error "no timed endpoint"
    }
    file rename -force $slack_file.new $slack_file
    puts "$prefix: $corner slack of $ends endpoints in $slack_file"
} message]} {
    puts "$prefix: ERROR $corner timing: $message"
    exit 1
}
