# Derivative hand-off constraints without the two-cycle setup of the SRAM reads
/^set_multicycle_path -setup 2 /d
