# dpd_est functional mode

# Define the clocks
# The core clock runs at 118 MHz (8.474 ns) unless the file of a faster grade has set
# ::dpd_core_period before it reads this one (dpd_est_func_125.sdc, 8.000 ns).
if {![info exists ::dpd_core_period]} {
    set ::dpd_core_period 8.474
}
create_clock -name clk -period $::dpd_core_period [get_ports clk]
create_clock -name hclk -period 13.333 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.40 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# Hold test mode off
set_case_analysis 0 [get_ports test_mode]
# Hold scan enable off so that capture paths and clock gates are timed
set_case_analysis 0 [get_ports scan_en]

# Apply derates, limits, drive and load
source [file join [file dirname [info script]] dpd_est_common.sdc]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Budget the capture streams
# Each tready is the registered room flag ANDed with both tvalid inputs. Those four
# port-to-port paths get 8.474 - 3.4 - 3.4 - 0.25 = 1.42 ns from the budgets alone at
# 118 MHz, and 8.000 - 3.4 - 3.4 - 0.25 = 0.95 ns at 125 MHz.
set capture_inputs [get_ports {s_fwd_tdata* s_fwd_tvalid s_fb_tdata* s_fb_tvalid}]
set capture_outputs [get_ports {s_fwd_tready s_fb_tready}]
set_input_delay {*}$core_clock -max 3.4 $capture_inputs
set_input_delay {*}$core_clock -min 0.0 $capture_inputs
set_output_delay {*}$core_clock -max 3.4 $capture_outputs
set_output_delay {*}$core_clock -min 0.0 $capture_outputs

# Budget the tap stream
set tap_inputs [get_ports m_tap_tready]
set tap_outputs [get_ports {m_tap_tdata* m_tap_tvalid m_tap_tlast}]
set_input_delay {*}$core_clock -max 4.2 $tap_inputs
set_input_delay {*}$core_clock -min 0.0 $tap_inputs
set_output_delay {*}$core_clock -max 4.2 $tap_outputs
set_output_delay {*}$core_clock -min 0.0 $tap_outputs

# Budget the AHB-Lite slave
# hresetn is released synchronously to hclk, so it is budgeted like the other AHB
# inputs and gets recovery and removal checks at the slave's registers.
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fabric_clock -max 6.0 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 6.7 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# Budget the reset, test and scan ports
set other_inputs [get_ports {rst_n test_mode scan_en scan_in*}]
set other_outputs [get_ports scan_out*]
set_input_delay {*}$core_clock -max 3.4 $other_inputs
set_input_delay {*}$core_clock -min 0.0 $other_inputs
# Bound scan_in into hclk flops like a crossing. Their scan data pins are deselected
# by scan_en = 0 here, and the chain heads are timed in shift mode, where both clocks
# are one 40 ns clock.
set scan_heads [all_registers -clock hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*] -to $scan_heads
# Skip hold on the same paths because scan_en = 0 holds their data pins unused.
set_false_path -hold -from [get_ports scan_in*] -to $scan_heads
set_output_delay {*}$core_clock -max 3.4 $other_outputs
set_output_delay {*}$core_clock -min 0.0 $other_outputs

# Bound the core reset
# rst_n is asserted asynchronously and released only through the core reset
# synchronizer. Its paths are bounded instead of timed against clk.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# Skip hold on rst_n because the synchronizer absorbs its release.
set_false_path -hold -from [get_ports rst_n]

# Bound the clock domain crossings
# clk and hclk are asynchronous. Paths between their registers carry toggles into
# synchronizers and held words, and each direction is bounded instead of timed.
set core_registers [all_registers -clock clk]
set fabric_registers [all_registers -clock hclk]
# Bound fabric to core: message and read request toggles, held configuration words.
set_max_delay 8.0 -ignore_clock_latency -from $fabric_registers -to $core_registers
# Skip hold because a held word is stable two receiver cycles before its toggle arrives.
set_false_path -hold -from $fabric_registers -to $core_registers
# Bound core to fabric: acknowledge toggles, the active flag and the held response word.
set_max_delay 8.0 -ignore_clock_latency -from $core_registers -to $fabric_registers
# Skip hold because the response word is held stable in the same way.
set_false_path -hold -from $core_registers -to $fabric_registers
