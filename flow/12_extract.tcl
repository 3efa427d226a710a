# Parasitics of the finished layout

source [file join [file dirname [info script]] settings.tcl]
set views_dir [setting VIEWS_DIR build/views]
file mkdir $views_dir

# Read the finished layout as DEF
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $layout_dir/final.def

# Extract with the platform's rules
# The rules hold one nominal model. The corners' parasitics are scaled from it
# afterwards, capacitance by 1.12 at slow and 0.88 at fast, as sign-off does.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/dpd_est_nominal.spef
puts "views: wrote $views_dir/dpd_est_nominal.spef"
