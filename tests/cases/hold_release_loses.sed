# HOLD over RELEASE stand-in

# Let HOLD win over RELEASE in one CMD write in dpd_ahb.sv
s/assign hold_set = !hwdata\[4\] && (hwdata\[3\] || hold_q);/assign hold_set = (hold_q \&\& !hwdata[4]) || hwdata[3];/
