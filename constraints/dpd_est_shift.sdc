# dpd_est scan shift mode

# Define the clocks
# The tester drives both clock ports at 25 MHz in phase, and the two are timed together.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.40 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# Hold test mode on, which bypasses the core reset synchronizer
set_case_analysis 1 [get_ports test_mode]
# Hold scan enable on so that only the shift paths are timed
set_case_analysis 1 [get_ports scan_en]

# Apply derates, limits, drive and load
source [file join [file dirname [info script]] dpd_est_common.sdc]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Budget the core clock ports
set core_inputs [get_ports {s_fwd_tdata* s_fwd_tvalid s_fb_tdata* s_fb_tvalid m_tap_tready rst_n test_mode scan_en scan_in*}]
set core_outputs [get_ports {s_fwd_tready s_fb_tready m_tap_tdata* m_tap_tvalid m_tap_tlast scan_out*}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs

# Skip hold on rst_n into the core reset synchronizer, whose two stages absorb the
# release. The paths through the test mode bypass to every other flop stay timed
# against clk for both recovery and removal.
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_rst_sync.stage_q*]

set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Budget the fabric clock ports
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set fabric_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fabric_clock -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0.0 $fabric_outputs

# Cut hold on the functional data pins behind the crossings
# scan_en = 1 selects the scan data pin of every flop while shifting, so the data
# pins of the crossing receivers capture nothing in this mode. The scan data pins,
# and the lockup latches between the two clocks' chains, stay timed.
proc functional_data_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        if {[string match */D [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}
set_false_path -hold -from [all_registers -clock hclk] -to [functional_data_pins clk]
set_false_path -hold -from [all_registers -clock clk] -to [functional_data_pins hclk]
