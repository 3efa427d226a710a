# dpd_est functional mode at the 125 MHz grade

# Run the core clock at 8.000 ns; every other constraint is that of the 118 MHz grade
set ::dpd_core_period 8.000
source [file join [file dirname [info script]] dpd_est_func.sdc]
