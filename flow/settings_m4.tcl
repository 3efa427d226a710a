# Derivative layout settings

# SRAM
set sram_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set cell_lefs [list \
    $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit_dir/sg13g2_sram/lef/$sram_master.lef]
set slow_libs [list \
    $graded_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
    $graded_dir/${sram_master}_slow_1p08V_125C.lib]
set typ_libs [list \
    $graded_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
    $graded_dir/${sram_master}_typ_1p20V_25C.lib]
set fast_libs [list \
    $graded_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $graded_dir/${sram_master}_fast_1p32V_m55C.lib]

# Floorplan
# Keep the outline that the first derivative netlist gave at 52% and 1.6:1 (run
# R27). Each stream's two banks sit side by side in the west half, forward on
# the north edge and feedback on the south edge, and the gateway lies east of
# the feedback pair.
set frozen_core {1941.60 1213.38}
set bank_pairs west
set gateway_width 227.52

# Spare cells
# Two clusters fewer on the grid than the released part, for a die about 5% smaller
set spare_grid {8 2}
set spare_clusters [expr {[lindex $spare_grid 0] * [lindex $spare_grid 1]
    + [tcl::mathop::+ {*}[dict values $spare_units]]}]
