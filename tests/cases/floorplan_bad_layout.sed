# Wrong placed layout for the floorplan check
# Turn the south banks to R0, so that their pins face the die edge
/RM_IHPSG13_1P_512x32_c2_bm_bist/s/ FS ;/ N ;/
# Cut the first scan data pin off its chain
0,/ SCD )/s/( [^()]* SCD )//
