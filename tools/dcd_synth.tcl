# Solver synthesis for the equivalence check

lassign $argv netlist stages_dir
set rtl_files [lrange $argv 2 end]
if {$netlist eq "" || $stages_dir eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/dcd_synth.tcl NETLIST STAGES_DIR RTL_FILES.."
}
set kit_dir $::env(KIT_DIR)
set kit_ref [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set_thread_count $::env(THREADS)

# Read the graded kit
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

# Read the solver and its clock gate wrapper
read_rtl -top dpd_dcd $rtl_files

# Keep every register under its RTL name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the instantiated clock gates
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]
puts "dcd synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Build for area, since only the proof reads this netlist
file mkdir [file dirname $netlist]
synthesize -stages $stages_dir
report_results
write_netlist -flat $netlist
