# Finished layout with one spare cell left free to move
/^ *- spare_grid_2_inv_1_1 sg13g2_inv_1 /s/ FIXED / PLACED /
