# Global placement

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_pdn
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every signal port
buffer_ports -inputs -outputs

# Give every tied pin a tie cell for placement
# Flops without a reset in the RTL have their reset pin tied high. The cells
# are placed beside their pins and shared by location in detailed placement.
foreach {tie_master tie_output} $tie_cells {
    repair_tie_fanout -separation 5 [get_lib_pins */$tie_master/$tie_output]
}

run_hook 4_gplace_pre
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

run_hook 4_gplace
save_stage 4_gplace
