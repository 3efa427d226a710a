# Derivative placed layout with forward bank 1 removed, with every connection to it
/^ *- u_store_fwd\.u_bank_1\.u_sram RM_IHPSG13_1P_1024x32_c2_bm_bist /d
s/ ( u_store_fwd\.u_bank_1\.u_sram [^()]* )//g
