# Hand-off views of one corner

source [file join [file dirname [info script]] settings.tcl]

set corner [setting VIEW_CORNER slow]
set views_dir [setting VIEWS_DIR build/views]
file mkdir $views_dir

# Name the corner for the constraints
set corner_names {
    slow {slow slow_1p08V_125C}
    typ {typical typ_1p20V_25C}
    fast {fast fast_1p32V_m40C}
}
if {![dict exists $corner_names $corner]} {
    error "views: VIEW_CORNER must be slow, typ or fast (got '$corner')"
}
lassign [dict get $corner_names $corner] role corner_name
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_CORNER) $corner_name
set ::SIGNOFF_ROLE $role
set ::SIGNOFF_CORNER $corner_name
puts "views: corner $corner_name, role $role"

# Load the finished layout at this corner alone
# Each corner gets a session of its own. With several corners loaded, the timing
# model takes the slow clock-to-output for every corner and hides hold at the top.
load_stage final $corner

# Write the abstract in the slow session only, since it has no corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/dpd_est.lef
    puts "views: wrote $views_dir/dpd_est.lef"
}

# Read the constraints without the port driving cell
set ::timing_view 1
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

# Extract the routed wires
# The platform's rules hold a single model, so the three corners get the same
# nominal RC and differ only in their cells.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/dpd_est_$corner_name.spef
read_spef $views_dir/dpd_est_$corner_name.spef
puts "views: wrote $views_dir/dpd_est_$corner_name.spef"

# Report the block's own slack at this corner
foreach clock {clk hclk} {
    foreach {delay label} {max setup min hold} {
        set worst [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
            -group_path_count 1 -sort_by_slack]
        if {[llength $worst] == 0} {
            error "views: no $label path to $clock"
        }
        puts [format "views: %s %s %s WNS %.3f ns" $clock $label $corner \
            [expr {[[lindex $worst 0] slack] * 1e9}]]
    }
}

# Write the timing model
write_timing_model -library_name dpd_est_$corner_name $views_dir/dpd_est_$corner_name.lib
puts "views: wrote $views_dir/dpd_est_$corner_name.lib"
