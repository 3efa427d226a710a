# Global placement

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_pdn
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every signal port
buffer_ports -inputs -outputs

# Give every tied pin a tie cell of its own
# Flops without a reset in the RTL have their reset pin tied high, and a shared
# tie cell then drives a long net whose slew no repair fixes.
foreach tie_pin {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
    repair_tie_fanout -separation 5 [get_lib_pins */$tie_pin]
}

run_hook 4_gplace_pre
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

run_hook 4_gplace
save_stage 4_gplace
