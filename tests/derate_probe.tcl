# Slow-corner derate probe

foreach name {NETLIST SDC KIT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "derate: FAIL, $name is not set"
        exit 1
    }
}

# Open a slow-corner functional session
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) slow_1p08V_125C
set ::env(SIGNOFF_ROLE) slow
read_liberty $::env(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(KIT_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design dpd_est
read_sdc $::env(SDC)
puts "derate: read $::env(SDC) at the slow corner"

# Find the worst arrival at a core data pin
proc data_arrival {side launch capture} {
    set role [expr {$side eq "max" ? "setup" : "hold"}]
    foreach path_end [find_timing_paths -path_delay $side -from $launch -to $capture -group_path_count 100] {
        if {[$path_end check_role] eq $role} {
            return [list [sta::time_sta_ui [$path_end data_arrival_time]] [$path_end pin]]
        }
    }
    puts "derate: FAIL, no $role path between core registers"
    exit 1
}

# Measure the worst late and early paths as constrained
set launch [all_registers -clock clk -clock_pins]
set capture [all_registers -clock clk -data_pins]
lassign [data_arrival max $launch $capture] late_graded late_end
lassign [data_arrival min $launch $capture] early_graded early_end
puts "derate: late path ends at [get_full_name $late_end]"
puts "derate: early path ends at [get_full_name $early_end]"

# Measure the same endpoints without cell derates
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -cell_delay 1.0
lassign [data_arrival max $launch $late_end] late_plain
lassign [data_arrival min $launch $early_end] early_plain

# Compare with the grade
set failed 0
foreach {side graded plain expected} [list late $late_graded $late_plain 1.10 early $early_graded $early_plain 0.95] {
    if {$plain <= 0.0} {
        puts "derate: FAIL, $side path has no cell delay to compare"
        exit 1
    }
    set ratio [expr {$graded / $plain}]
    set verdict [expr {abs($ratio - $expected) < 1e-4 ? "ok" : "wrong"}]
    puts [format "derate: %s cell derate %.4f (arrival %.4f ns against %.4f ns underated), expected %.2f, %s" \
        $side $ratio $graded $plain $expected $verdict]
    if {$verdict ne "ok"} {
        set failed 1
    }
}

if {$failed} {
    puts "derate: FAIL"
    exit 1
}
puts "derate: PASS"
