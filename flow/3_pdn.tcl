# Power grid

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_scan

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block grid with its supply pins on TopMetal1
# Each Metal5 strap lies midway between two rails and touches neither, so every
# rail is fed by its via stacks up to each TopMetal1 strap of its net.
define_pdn_grid -name block -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid block -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer Metal5 -width $m5_strap_width \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid block -layer TopMetal1 -width $tm1_strap_width \
    -pitch $tm1_strap_pitch -offset $tm1_strap_offset -extend_to_boundary
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
add_pdn_connect -grid block -layers {Metal5 TopMetal1}

# SRAM grid across the Metal4 supply stripes
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

run_hook 3_pdn
save_stage 3_pdn
