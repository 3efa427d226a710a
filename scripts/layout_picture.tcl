# Layout picture

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(PICTURE_DEF)
set png_file $::env(PICTURE_PNG)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]

read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $def_file

# Hide the rails and lower metals so that cells and macros stay readable
set options {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4} {
    lappend options -display_option [list "Layers/$layer" false]
}

puts "picture: $def_file -> $png_file"
save_image -width $width {*}$options $png_file
