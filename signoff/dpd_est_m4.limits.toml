# dpd_est_m4: derivative of dpd_est with four 1024x32 SRAMs, 125 MHz grade
kind = "block"
kit = "ihp-sg13g2"
# about 32,000 placed cells planned; ceiling at twice that
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.6
max_delay_ns = 8.0

# core clock, 125 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.000
uncertainty_ns = [0.05, 0.25]

# fabric clock, 75 MHz, asynchronous to clk
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

# capture streams s_fwd_*, s_fb_*
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# tap stream to the actuator across the die
[[timing.port]]
name = "m_tap_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite slave
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_4"
load_ff = 10

# remaining ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# cycles per 1,024-sample window: 1024 x (24/lanes + 16), about 29,000 at two lanes
[[goal]]
figure = "window_cycle_excess"
value = "bench_window_cycles - 1024 * (16 + 24 / bench_lanes)"
max = 328

# outline that 52% gives at 1.6:1 with four 1024x32 SRAMs, about 5% under release 2.0
[[goal]]
figure = "die_area_um2"
max = 2490000
