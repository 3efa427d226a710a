# Derivative placed layout with a bank off its core edge
# Lift feedback bank 1 by 50 um from the south core edge at y = 11.34 um
/^ *- u_store_fb\.u_bank_1\.u_sram RM_IHPSG13_1P_1024x32_c2_bm_bist /s/( \([0-9]*\) 11340 )/( \1 61340 )/
