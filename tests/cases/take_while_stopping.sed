# Window taken while stopping stand-in

# Let the estimator in dpd_seq.sv take a full window while it is stopping
s/running && !stopping && !cmd_stop && win_ready/running \&\& !cmd_stop \&\& win_ready/
