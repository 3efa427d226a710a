# Unit synthesis for a proof against the released unit

lassign $argv top out_dir
set rtl_files [lrange $argv 2 end]
if {$top eq "" || $out_dir eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth_unit.tcl TOP OUT_DIR RTL_FILES.."
}
set kit_dir $::env(KIT_DIR)
set kit_ref [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the graded kit at the slow corner
read_lef $kit_dir/sg13g2_tech.lef
read_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib

# Bar the cells that the block synthesis bars
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlygate4sd*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold
    sg13g2_lgcp_1
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the unit
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    read_rtl -parameter LANES=$::env(LANES)
}
read_rtl -top $top $rtl_files

# Keep every register under its RTL name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the instantiated clock gates
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]
puts "synth_unit: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

synthesize -period 8.474 -stages $out_dir/stages

report_results > $out_dir/results.txt
write_netlist -flat $out_dir/$top.v
