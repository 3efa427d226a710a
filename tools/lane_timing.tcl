# Lane setup paths of the synthesized netlist

lassign $argv netlist kit_dir sdc
read_liberty $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit_dir/sg13g2_tech.lef
read_verilog $netlist
link_design -as_written dpd_est
read_sdc -read_dir /opt/signoff $sdc

# Collect the data pins of the lane registers
set async_pins [all_registers -async_pins]
set lane_pins {}
foreach pin [all_registers -data_pins] {
    if {[string match "u_estimator.g_lane*" [get_full_name $pin]] && [lsearch -exact $async_pins $pin] < 0} {
        lappend lane_pins $pin
    }
}
if {![llength $lane_pins]} {
    error "lane timing: no lane register in $netlist"
}
puts "lane timing: [llength $lane_pins] register data pins"

report_checks -path_count 1000 -to $lane_pins -format end
report_checks -path_count 1 -to $lane_pins
