# dpd_est shared constraints

# Derate by corner role
# The slow corner carries the long-life grade on top of OCV. Early derates stay at
# 0.95 in every role because the grade gives no aging credit for hold.
set corner_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]
if {$corner_role ni {slow typical fast}} {
    error "dpd_est: SIGNOFF_ROLE must be slow, typical or fast (got '$corner_role')"
}
set late_cell_derate [expr {$corner_role eq "slow" ? 1.10 : 1.05}]
set early_cell_derate 0.95
set late_net_derate 1.05
set early_net_derate 0.95
set_timing_derate -late -cell_delay $late_cell_derate
set_timing_derate -early -cell_delay $early_cell_derate
set_timing_derate -late -net_delay $late_net_derate
set_timing_derate -early -net_delay $early_net_derate

# Limit transition and fanout
set_max_transition 0.6 [current_design]
set_max_transition 0.3 -clock_path [all_clocks]
set_max_fanout 8 [current_design]

# Set port drive and load
# The view script sets ::timing_view to drop the driving cell. Left in, the timing
# model would count that slow-corner buffer into every arc it writes.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
