# HOLD over RELEASE stand-in

# Let HOLD win over RELEASE in one CMD write in dpd_ahb.sv of the patched RTL
s/assign hold_set = !(!(hold_q | hwdata\[3\]) | hwdata\[4\]);/assign hold_set = (hold_q \& !hwdata[4]) | hwdata[3];/
