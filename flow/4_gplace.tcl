# Global placement

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_pdn
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every signal port
buffer_ports -inputs -outputs

run_hook 4_gplace_pre
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

run_hook 4_gplace
save_stage 4_gplace
