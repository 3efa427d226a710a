# Change plan that names one spare cell that the layout leaves tied
$a\
spare_grid_5_nand2_1_1  Y  check_unused_spare  check_unused_spare
