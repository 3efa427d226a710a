# Functional hand-off constraints with the core clock at another grade's period
# Set the core clock of the 125 MHz file (the derivative's functional file, or
# dpd_est_func_125.sdc of release 2.0) to 8.474 ns.
s/^\(create_clock -name clk -period \)8\.000 /\18.474 /
