# Parasitics of a routed layout

source [file join [file dirname [info script]] settings.tcl]
set views_dir [setting VIEWS_DIR build/views]
set extract_def [setting EXTRACT_DEF $layout_dir/final.def]
set extract_spef [setting EXTRACT_SPEF $views_dir/dpd_est_nominal.spef]
file mkdir [file dirname $extract_spef]

# Read the layout as DEF
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $extract_def

# Extract with the platform's rules
# The rules hold one nominal model. The corners' parasitics are scaled from it
# afterwards, capacitance by 1.12 at slow and 0.88 at fast, as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $extract_spef
puts "extract: wrote $extract_spef"
