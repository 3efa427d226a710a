# Wrong placed layout of the derivative for the floorplan check
# Turn the feedback banks to R0, so that their pins face the die edge
/RM_IHPSG13_1P_1024x32_c2_bm_bist/s/ FS ;/ N ;/
# Cut the first scan data pin off its chain
0,/ SCD )/s/( [^()]* SCD )//
# Free one spare cell and take one spare input off its tie cell
/^ *- spare_grid_5_mux2_1_1 sg13g2_mux2_1 /s/ FIXED / PLACED /
/^ *- spare_grid_5_low_2 /s/ ( spare_grid_5_buf_4_1 A )//
# Remove one spare buffer with its connections, which leaves 383 spare cells
/^ *- spare_taps_5_buf_4_1 sg13g2_buf_4 /d
s/ ( spare_taps_5_buf_4_1 [^()]* )//g
