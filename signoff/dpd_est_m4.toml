include = "signoff/dpd_est_m4.limits.toml"
design = "design_m4.json"
patience = 3

[vars]
layout = "build/m4/layout"

[files]
synth = "build/m4/synth/dpd_est.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_est_m4_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_est_shift.sdc"]

# Corners, with the roles and RC that sign-off gives the kit's three by default.
# Each points at the graded copy of the kit's Liberty that synthesis, the layout and
# the hand-off views read (scripts/grade.tcl, with the grade's transition limits in),
# so that the block is signed off with the delays that it was built and handed off with.
# Without these entries the standard cells are timed with the flow platform's copy, an
# older revision with shorter delays on some cells, and the SRAM with the kit's file as
# installed, without the grade's transition limits.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
lib = "build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
lib = "build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
lib = "build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"

# The SRAM's graded kit Liberty by role (its fast view is characterized at -55 C)
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
lib = { slow = "build/kit/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# The layout is made with the kit's own technology LEF, whose via rules and
# TopMetal2 spacing table the flow platform's copy lacks.
[platform]
lef = ["build/kit/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Test mode and scan enable through the clock gates, which the locked bench leaves alone
[[extra_bench]]
top = "dpd_est_test_mode_tb"
files = ["tb/dpd_est_tb_pkg.sv", "tb/ahb_master.sv", "tb/pair_source.sv", "tb/tap_sink.sv", "tb/dpd_est_test_mode_tb.sv"]
plusargs = ["+test=test_mode", "+test=scan_enable"]

# Adaptation hold: held and released windows against the model, the core reset in a
# HOLD write's data phase, STATUS right behind HOLD and RELEASE, HOLD with START, the
# fabric reset and the flag's commands
[[extra_bench]]
top = "dpd_est_hold_tb"
files = ["tb/dpd_est_tb_pkg.sv", "tb/ahb_master.sv", "tb/pair_source.sv", "tb/tap_sink.sv", "tb/dpd_est_hold_tb.sv"]
plusargs = ["+test=windows", "+test=fabric_reset", "+test=start", "+test=core_reset", "+test=status", "+test=flag"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the six chains are stitched after global placement"

[power]
# Run the workload at the grade's period, since the bench defaults to 8.474 ns
workload = "test=workload +period_ns=8.000"
# begin IR feed points, written by scripts/ir_sources.tcl from the final DEF
# end IR feed points

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from hclk flops to clk flops"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the widest register field is FLOOR with 20 bits, and the slave treats SEQ like NONSEQ, so these AHB-Lite inputs have no function"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_msg.ack_q", "u_cdc_msg.req_q", "u_cdc_read.ack_q", "u_cdc_read.req_q", "u_cdc_status.running_q", "u_cdc_status.up_q", "u_start_core.active_q", "u_start_fabric.active_q"]
reason = "request and acknowledge toggles, the active flags and the coded run state each cross through a synchronizer of two stages, three for toggles"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_msg.hold_word_msg", "u_cdc_read.hold_word_read", "u_cdc_read.hold_word_resp"]
reason = "held words without reset that change only when a request is issued; the receiver takes them on its synchronized toggle, two or more cycles after they settle"
