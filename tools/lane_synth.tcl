# Lane synthesis for the equivalence check

lassign $argv out_dir kit_dir lanes
set rtl_files [lrange $argv 3 end]
if {$out_dir eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/lane_synth.tcl OUT_DIR KIT_DIR LANES RTL_FILES.."
}
set kit_ref [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the graded kit
read_lef $kit_dir/sg13g2_tech.lef
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib

# Bar the same cells as the block synthesis
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlygate4sd*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold
    sg13g2_lgcp_1
}

# Read the lane at the block's lane count
read_rtl -parameter LANES=$lanes
read_rtl -top dpd_mac_lane $rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# Keep the instantiated clock gates
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]

# Build for the core clock
synthesize -period 8.474 -stages $out_dir/stages

report_cell_usage > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/dpd_mac_lane.v
