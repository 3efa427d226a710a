# dpd_est synthesis

set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR RTL_FILES.."
}
set kit_dir $::env(KIT_DIR)
set kit_ref [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the graded kit, SRAM last
set sram_master $::env(SRAM_MASTER)
read_lef $kit_dir/sg13g2_tech.lef
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_ref/sg13g2_sram/lef/$sram_master.lef
read_liberty $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/${sram_master}_slow_1p08V_125C.lib

# Bar cells that synthesis must leave alone
# Scan flops are swapped in after the floorplan, and one used here as a mux could
# not be stitched. Delay cells are for hold repair only.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdf*
    sg13g2_dlygate4sd*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold
    sg13g2_lgcp_1
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the RTL
foreach folder [expr {[info exists ::env(RTL_INCLUDE)] ? $::env(RTL_INCLUDE) : ""}] {
    read_rtl -include $folder
}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    read_rtl -parameter LANES=$::env(LANES)
}
read_rtl -top dpd_est $rtl_files

# Keep every register under its RTL name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep module borders for the report by unit, optimizing across them
set_keep_hierarchy -all -across

# Constrain at the slow corner
read_sdc -read_dir /opt/signoff $::env(SDC)

# Keep the instantiated clock gates, also any that is always enabled
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Build at high effort
# It keeps the better of a medium and a high build, which came to 509 fewer cells and
# 671 fewer placed cells than medium effort, at positive setup slack after routing.
synthesize -effort high -stages $out_dir/stages

# Write the reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_checks -path_count 20 > $out_dir/timing.txt
write_register_record -flat $out_dir/registers.tsv

# Write the flat netlist, named by module path
write_netlist -flat -paths $out_dir/dpd_est.v
