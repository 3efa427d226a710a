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

# Sample store SRAM pins: the locked bench's workload run with a check bound into every
# macro, which fails when address or data move at an edge that starts no access. An
# address register that loads while its macro idles changes no port.
[[extra_bench]]
top = "dpd_est_tb"
files = ["tb/dpd_est_tb_pkg.sv", "tb/ahb_master.sv", "tb/pair_source.sv", "tb/tap_sink.sv", "tb/dpd_est_tb.sv", "tb/dpd_sram_pin_check.sv"]
plusargs = ["+test=workload"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the six chains are stitched after global placement"

[power]
# Run the workload at the grade's period, since the bench defaults to 8.474 ns
workload = "test=workload +period_ns=8.000"
# begin IR feed points, written by scripts/ir_sources.tcl from the final DEF
sources.VDD = [
    ["TopMetal1", 55.080, 25.000],
    ["TopMetal1", 115.080, 25.000],
    ["TopMetal1", 175.080, 25.000],
    ["TopMetal1", 235.080, 25.000],
    ["TopMetal1", 295.080, 25.000],
    ["TopMetal1", 355.080, 25.000],
    ["TopMetal1", 415.080, 25.000],
    ["TopMetal1", 475.080, 25.000],
    ["TopMetal1", 535.080, 25.000],
    ["TopMetal1", 595.080, 25.000],
    ["TopMetal1", 655.080, 25.000],
    ["TopMetal1", 715.080, 25.000],
    ["TopMetal1", 775.080, 25.000],
    ["TopMetal1", 835.080, 25.000],
    ["TopMetal1", 895.080, 25.000],
    ["TopMetal1", 955.080, 25.000],
    ["TopMetal1", 1015.080, 25.000],
    ["TopMetal1", 1075.080, 25.000],
    ["TopMetal1", 1135.080, 25.000],
    ["TopMetal1", 1195.080, 25.000],
    ["TopMetal1", 1255.080, 25.000],
    ["TopMetal1", 1315.080, 25.000],
    ["TopMetal1", 1375.080, 25.000],
    ["TopMetal1", 1435.080, 25.000],
    ["TopMetal1", 1495.080, 25.000],
    ["TopMetal1", 1555.080, 25.000],
    ["TopMetal1", 1615.080, 25.000],
    ["TopMetal1", 1675.080, 25.000],
    ["TopMetal1", 1735.080, 25.000],
    ["TopMetal1", 1795.080, 25.000],
    ["TopMetal1", 1855.080, 25.000],
    ["TopMetal1", 1915.080, 25.000],
    ["TopMetal1", 55.080, 125.000],
    ["TopMetal1", 115.080, 125.000],
    ["TopMetal1", 175.080, 125.000],
    ["TopMetal1", 235.080, 125.000],
    ["TopMetal1", 295.080, 125.000],
    ["TopMetal1", 355.080, 125.000],
    ["TopMetal1", 415.080, 125.000],
    ["TopMetal1", 475.080, 125.000],
    ["TopMetal1", 535.080, 125.000],
    ["TopMetal1", 595.080, 125.000],
    ["TopMetal1", 655.080, 125.000],
    ["TopMetal1", 715.080, 125.000],
    ["TopMetal1", 775.080, 125.000],
    ["TopMetal1", 835.080, 125.000],
    ["TopMetal1", 895.080, 125.000],
    ["TopMetal1", 955.080, 125.000],
    ["TopMetal1", 1015.080, 125.000],
    ["TopMetal1", 1075.080, 125.000],
    ["TopMetal1", 1135.080, 125.000],
    ["TopMetal1", 1195.080, 125.000],
    ["TopMetal1", 1255.080, 125.000],
    ["TopMetal1", 1315.080, 125.000],
    ["TopMetal1", 1375.080, 125.000],
    ["TopMetal1", 1435.080, 125.000],
    ["TopMetal1", 1495.080, 125.000],
    ["TopMetal1", 1555.080, 125.000],
    ["TopMetal1", 1615.080, 125.000],
    ["TopMetal1", 1675.080, 125.000],
    ["TopMetal1", 1735.080, 125.000],
    ["TopMetal1", 1795.080, 125.000],
    ["TopMetal1", 1855.080, 125.000],
    ["TopMetal1", 1915.080, 125.000],
    ["TopMetal1", 55.080, 225.000],
    ["TopMetal1", 115.080, 225.000],
    ["TopMetal1", 175.080, 225.000],
    ["TopMetal1", 235.080, 225.000],
    ["TopMetal1", 295.080, 225.000],
    ["TopMetal1", 355.080, 225.000],
    ["TopMetal1", 415.080, 225.000],
    ["TopMetal1", 475.080, 225.000],
    ["TopMetal1", 535.080, 225.000],
    ["TopMetal1", 595.080, 225.000],
    ["TopMetal1", 655.080, 225.000],
    ["TopMetal1", 715.080, 225.000],
    ["TopMetal1", 775.080, 225.000],
    ["TopMetal1", 835.080, 225.000],
    ["TopMetal1", 895.080, 225.000],
    ["TopMetal1", 955.080, 225.000],
    ["TopMetal1", 1015.080, 225.000],
    ["TopMetal1", 1075.080, 225.000],
    ["TopMetal1", 1135.080, 225.000],
    ["TopMetal1", 1195.080, 225.000],
    ["TopMetal1", 1255.080, 225.000],
    ["TopMetal1", 1315.080, 225.000],
    ["TopMetal1", 1375.080, 225.000],
    ["TopMetal1", 1435.080, 225.000],
    ["TopMetal1", 1495.080, 225.000],
    ["TopMetal1", 1555.080, 225.000],
    ["TopMetal1", 1615.080, 225.000],
    ["TopMetal1", 1675.080, 225.000],
    ["TopMetal1", 1735.080, 225.000],
    ["TopMetal1", 1795.080, 225.000],
    ["TopMetal1", 1855.080, 225.000],
    ["TopMetal1", 1915.080, 225.000],
    ["TopMetal1", 55.080, 325.000],
    ["TopMetal1", 115.080, 325.000],
    ["TopMetal1", 175.080, 325.000],
    ["TopMetal1", 235.080, 325.000],
    ["TopMetal1", 295.080, 325.000],
    ["TopMetal1", 355.080, 325.000],
    ["TopMetal1", 415.080, 325.000],
    ["TopMetal1", 475.080, 325.000],
    ["TopMetal1", 535.080, 325.000],
    ["TopMetal1", 595.080, 325.000],
    ["TopMetal1", 655.080, 325.000],
    ["TopMetal1", 715.080, 325.000],
    ["TopMetal1", 775.080, 325.000],
    ["TopMetal1", 835.080, 325.000],
    ["TopMetal1", 895.080, 325.000],
    ["TopMetal1", 955.080, 325.000],
    ["TopMetal1", 1015.080, 325.000],
    ["TopMetal1", 1075.080, 325.000],
    ["TopMetal1", 1135.080, 325.000],
    ["TopMetal1", 1195.080, 325.000],
    ["TopMetal1", 1255.080, 325.000],
    ["TopMetal1", 1315.080, 325.000],
    ["TopMetal1", 1375.080, 325.000],
    ["TopMetal1", 1435.080, 325.000],
    ["TopMetal1", 1495.080, 325.000],
    ["TopMetal1", 1555.080, 325.000],
    ["TopMetal1", 1615.080, 325.000],
    ["TopMetal1", 1675.080, 325.000],
    ["TopMetal1", 1735.080, 325.000],
    ["TopMetal1", 1795.080, 325.000],
    ["TopMetal1", 1855.080, 325.000],
    ["TopMetal1", 1915.080, 325.000],
    ["TopMetal1", 55.080, 425.000],
    ["TopMetal1", 115.080, 425.000],
    ["TopMetal1", 175.080, 425.000],
    ["TopMetal1", 235.080, 425.000],
    ["TopMetal1", 295.080, 425.000],
    ["TopMetal1", 355.080, 425.000],
    ["TopMetal1", 415.080, 425.000],
    ["TopMetal1", 475.080, 425.000],
    ["TopMetal1", 535.080, 425.000],
    ["TopMetal1", 595.080, 425.000],
    ["TopMetal1", 655.080, 425.000],
    ["TopMetal1", 715.080, 425.000],
    ["TopMetal1", 775.080, 425.000],
    ["TopMetal1", 835.080, 425.000],
    ["TopMetal1", 895.080, 425.000],
    ["TopMetal1", 955.080, 425.000],
    ["TopMetal1", 1015.080, 425.000],
    ["TopMetal1", 1075.080, 425.000],
    ["TopMetal1", 1135.080, 425.000],
    ["TopMetal1", 1195.080, 425.000],
    ["TopMetal1", 1255.080, 425.000],
    ["TopMetal1", 1315.080, 425.000],
    ["TopMetal1", 1375.080, 425.000],
    ["TopMetal1", 1435.080, 425.000],
    ["TopMetal1", 1495.080, 425.000],
    ["TopMetal1", 1555.080, 425.000],
    ["TopMetal1", 1615.080, 425.000],
    ["TopMetal1", 1675.080, 425.000],
    ["TopMetal1", 1735.080, 425.000],
    ["TopMetal1", 1795.080, 425.000],
    ["TopMetal1", 1855.080, 425.000],
    ["TopMetal1", 1915.080, 425.000],
    ["TopMetal1", 55.080, 525.000],
    ["TopMetal1", 115.080, 525.000],
    ["TopMetal1", 175.080, 525.000],
    ["TopMetal1", 235.080, 525.000],
    ["TopMetal1", 295.080, 525.000],
    ["TopMetal1", 355.080, 525.000],
    ["TopMetal1", 415.080, 525.000],
    ["TopMetal1", 475.080, 525.000],
    ["TopMetal1", 535.080, 525.000],
    ["TopMetal1", 595.080, 525.000],
    ["TopMetal1", 655.080, 525.000],
    ["TopMetal1", 715.080, 525.000],
    ["TopMetal1", 775.080, 525.000],
    ["TopMetal1", 835.080, 525.000],
    ["TopMetal1", 895.080, 525.000],
    ["TopMetal1", 955.080, 525.000],
    ["TopMetal1", 1015.080, 525.000],
    ["TopMetal1", 1075.080, 525.000],
    ["TopMetal1", 1135.080, 525.000],
    ["TopMetal1", 1195.080, 525.000],
    ["TopMetal1", 1255.080, 525.000],
    ["TopMetal1", 1315.080, 525.000],
    ["TopMetal1", 1375.080, 525.000],
    ["TopMetal1", 1435.080, 525.000],
    ["TopMetal1", 1495.080, 525.000],
    ["TopMetal1", 1555.080, 525.000],
    ["TopMetal1", 1615.080, 525.000],
    ["TopMetal1", 1675.080, 525.000],
    ["TopMetal1", 1735.080, 525.000],
    ["TopMetal1", 1795.080, 525.000],
    ["TopMetal1", 1855.080, 525.000],
    ["TopMetal1", 1915.080, 525.000],
    ["TopMetal1", 55.080, 625.000],
    ["TopMetal1", 115.080, 625.000],
    ["TopMetal1", 175.080, 625.000],
    ["TopMetal1", 235.080, 625.000],
    ["TopMetal1", 295.080, 625.000],
    ["TopMetal1", 355.080, 625.000],
    ["TopMetal1", 415.080, 625.000],
    ["TopMetal1", 475.080, 625.000],
    ["TopMetal1", 535.080, 625.000],
    ["TopMetal1", 595.080, 625.000],
    ["TopMetal1", 655.080, 625.000],
    ["TopMetal1", 715.080, 625.000],
    ["TopMetal1", 775.080, 625.000],
    ["TopMetal1", 835.080, 625.000],
    ["TopMetal1", 895.080, 625.000],
    ["TopMetal1", 955.080, 625.000],
    ["TopMetal1", 1015.080, 625.000],
    ["TopMetal1", 1075.080, 625.000],
    ["TopMetal1", 1135.080, 625.000],
    ["TopMetal1", 1195.080, 625.000],
    ["TopMetal1", 1255.080, 625.000],
    ["TopMetal1", 1315.080, 625.000],
    ["TopMetal1", 1375.080, 625.000],
    ["TopMetal1", 1435.080, 625.000],
    ["TopMetal1", 1495.080, 625.000],
    ["TopMetal1", 1555.080, 625.000],
    ["TopMetal1", 1615.080, 625.000],
    ["TopMetal1", 1675.080, 625.000],
    ["TopMetal1", 1735.080, 625.000],
    ["TopMetal1", 1795.080, 625.000],
    ["TopMetal1", 1855.080, 625.000],
    ["TopMetal1", 1915.080, 625.000],
    ["TopMetal1", 55.080, 725.000],
    ["TopMetal1", 115.080, 725.000],
    ["TopMetal1", 175.080, 725.000],
    ["TopMetal1", 235.080, 725.000],
    ["TopMetal1", 295.080, 725.000],
    ["TopMetal1", 355.080, 725.000],
    ["TopMetal1", 415.080, 725.000],
    ["TopMetal1", 475.080, 725.000],
    ["TopMetal1", 535.080, 725.000],
    ["TopMetal1", 595.080, 725.000],
    ["TopMetal1", 655.080, 725.000],
    ["TopMetal1", 715.080, 725.000],
    ["TopMetal1", 775.080, 725.000],
    ["TopMetal1", 835.080, 725.000],
    ["TopMetal1", 895.080, 725.000],
    ["TopMetal1", 955.080, 725.000],
    ["TopMetal1", 1015.080, 725.000],
    ["TopMetal1", 1075.080, 725.000],
    ["TopMetal1", 1135.080, 725.000],
    ["TopMetal1", 1195.080, 725.000],
    ["TopMetal1", 1255.080, 725.000],
    ["TopMetal1", 1315.080, 725.000],
    ["TopMetal1", 1375.080, 725.000],
    ["TopMetal1", 1435.080, 725.000],
    ["TopMetal1", 1495.080, 725.000],
    ["TopMetal1", 1555.080, 725.000],
    ["TopMetal1", 1615.080, 725.000],
    ["TopMetal1", 1675.080, 725.000],
    ["TopMetal1", 1735.080, 725.000],
    ["TopMetal1", 1795.080, 725.000],
    ["TopMetal1", 1855.080, 725.000],
    ["TopMetal1", 1915.080, 725.000],
    ["TopMetal1", 55.080, 825.000],
    ["TopMetal1", 115.080, 825.000],
    ["TopMetal1", 175.080, 825.000],
    ["TopMetal1", 235.080, 825.000],
    ["TopMetal1", 295.080, 825.000],
    ["TopMetal1", 355.080, 825.000],
    ["TopMetal1", 415.080, 825.000],
    ["TopMetal1", 475.080, 825.000],
    ["TopMetal1", 535.080, 825.000],
    ["TopMetal1", 595.080, 825.000],
    ["TopMetal1", 655.080, 825.000],
    ["TopMetal1", 715.080, 825.000],
    ["TopMetal1", 775.080, 825.000],
    ["TopMetal1", 835.080, 825.000],
    ["TopMetal1", 895.080, 825.000],
    ["TopMetal1", 955.080, 825.000],
    ["TopMetal1", 1015.080, 825.000],
    ["TopMetal1", 1075.080, 825.000],
    ["TopMetal1", 1135.080, 825.000],
    ["TopMetal1", 1195.080, 825.000],
    ["TopMetal1", 1255.080, 825.000],
    ["TopMetal1", 1315.080, 825.000],
    ["TopMetal1", 1375.080, 825.000],
    ["TopMetal1", 1435.080, 825.000],
    ["TopMetal1", 1495.080, 825.000],
    ["TopMetal1", 1555.080, 825.000],
    ["TopMetal1", 1615.080, 825.000],
    ["TopMetal1", 1675.080, 825.000],
    ["TopMetal1", 1735.080, 825.000],
    ["TopMetal1", 1795.080, 825.000],
    ["TopMetal1", 1855.080, 825.000],
    ["TopMetal1", 1915.080, 825.000],
    ["TopMetal1", 55.080, 925.000],
    ["TopMetal1", 115.080, 925.000],
    ["TopMetal1", 175.080, 925.000],
    ["TopMetal1", 235.080, 925.000],
    ["TopMetal1", 295.080, 925.000],
    ["TopMetal1", 355.080, 925.000],
    ["TopMetal1", 415.080, 925.000],
    ["TopMetal1", 475.080, 925.000],
    ["TopMetal1", 535.080, 925.000],
    ["TopMetal1", 595.080, 925.000],
    ["TopMetal1", 655.080, 925.000],
    ["TopMetal1", 715.080, 925.000],
    ["TopMetal1", 775.080, 925.000],
    ["TopMetal1", 835.080, 925.000],
    ["TopMetal1", 895.080, 925.000],
    ["TopMetal1", 955.080, 925.000],
    ["TopMetal1", 1015.080, 925.000],
    ["TopMetal1", 1075.080, 925.000],
    ["TopMetal1", 1135.080, 925.000],
    ["TopMetal1", 1195.080, 925.000],
    ["TopMetal1", 1255.080, 925.000],
    ["TopMetal1", 1315.080, 925.000],
    ["TopMetal1", 1375.080, 925.000],
    ["TopMetal1", 1435.080, 925.000],
    ["TopMetal1", 1495.080, 925.000],
    ["TopMetal1", 1555.080, 925.000],
    ["TopMetal1", 1615.080, 925.000],
    ["TopMetal1", 1675.080, 925.000],
    ["TopMetal1", 1735.080, 925.000],
    ["TopMetal1", 1795.080, 925.000],
    ["TopMetal1", 1855.080, 925.000],
    ["TopMetal1", 1915.080, 925.000],
    ["TopMetal1", 55.080, 1025.000],
    ["TopMetal1", 115.080, 1025.000],
    ["TopMetal1", 175.080, 1025.000],
    ["TopMetal1", 235.080, 1025.000],
    ["TopMetal1", 295.080, 1025.000],
    ["TopMetal1", 355.080, 1025.000],
    ["TopMetal1", 415.080, 1025.000],
    ["TopMetal1", 475.080, 1025.000],
    ["TopMetal1", 535.080, 1025.000],
    ["TopMetal1", 595.080, 1025.000],
    ["TopMetal1", 655.080, 1025.000],
    ["TopMetal1", 715.080, 1025.000],
    ["TopMetal1", 775.080, 1025.000],
    ["TopMetal1", 835.080, 1025.000],
    ["TopMetal1", 895.080, 1025.000],
    ["TopMetal1", 955.080, 1025.000],
    ["TopMetal1", 1015.080, 1025.000],
    ["TopMetal1", 1075.080, 1025.000],
    ["TopMetal1", 1135.080, 1025.000],
    ["TopMetal1", 1195.080, 1025.000],
    ["TopMetal1", 1255.080, 1025.000],
    ["TopMetal1", 1315.080, 1025.000],
    ["TopMetal1", 1375.080, 1025.000],
    ["TopMetal1", 1435.080, 1025.000],
    ["TopMetal1", 1495.080, 1025.000],
    ["TopMetal1", 1555.080, 1025.000],
    ["TopMetal1", 1615.080, 1025.000],
    ["TopMetal1", 1675.080, 1025.000],
    ["TopMetal1", 1735.080, 1025.000],
    ["TopMetal1", 1795.080, 1025.000],
    ["TopMetal1", 1855.080, 1025.000],
    ["TopMetal1", 1915.080, 1025.000],
    ["TopMetal1", 55.080, 1125.000],
    ["TopMetal1", 115.080, 1125.000],
    ["TopMetal1", 175.080, 1125.000],
    ["TopMetal1", 235.080, 1125.000],
    ["TopMetal1", 295.080, 1125.000],
    ["TopMetal1", 355.080, 1125.000],
    ["TopMetal1", 415.080, 1125.000],
    ["TopMetal1", 475.080, 1125.000],
    ["TopMetal1", 535.080, 1125.000],
    ["TopMetal1", 595.080, 1125.000],
    ["TopMetal1", 655.080, 1125.000],
    ["TopMetal1", 715.080, 1125.000],
    ["TopMetal1", 775.080, 1125.000],
    ["TopMetal1", 835.080, 1125.000],
    ["TopMetal1", 895.080, 1125.000],
    ["TopMetal1", 955.080, 1125.000],
    ["TopMetal1", 1015.080, 1125.000],
    ["TopMetal1", 1075.080, 1125.000],
    ["TopMetal1", 1135.080, 1125.000],
    ["TopMetal1", 1195.080, 1125.000],
    ["TopMetal1", 1255.080, 1125.000],
    ["TopMetal1", 1315.080, 1125.000],
    ["TopMetal1", 1375.080, 1125.000],
    ["TopMetal1", 1435.080, 1125.000],
    ["TopMetal1", 1495.080, 1125.000],
    ["TopMetal1", 1555.080, 1125.000],
    ["TopMetal1", 1615.080, 1125.000],
    ["TopMetal1", 1675.080, 1125.000],
    ["TopMetal1", 1735.080, 1125.000],
    ["TopMetal1", 1795.080, 1125.000],
    ["TopMetal1", 1855.080, 1125.000],
    ["TopMetal1", 1915.080, 1125.000],
    ["TopMetal1", 55.080, 1225.000],
    ["TopMetal1", 115.080, 1225.000],
    ["TopMetal1", 175.080, 1225.000],
    ["TopMetal1", 235.080, 1225.000],
    ["TopMetal1", 295.080, 1225.000],
    ["TopMetal1", 355.080, 1225.000],
    ["TopMetal1", 415.080, 1225.000],
    ["TopMetal1", 475.080, 1225.000],
    ["TopMetal1", 535.080, 1225.000],
    ["TopMetal1", 595.080, 1225.000],
    ["TopMetal1", 655.080, 1225.000],
    ["TopMetal1", 715.080, 1225.000],
    ["TopMetal1", 775.080, 1225.000],
    ["TopMetal1", 835.080, 1225.000],
    ["TopMetal1", 895.080, 1225.000],
    ["TopMetal1", 955.080, 1225.000],
    ["TopMetal1", 1015.080, 1225.000],
    ["TopMetal1", 1075.080, 1225.000],
    ["TopMetal1", 1135.080, 1225.000],
    ["TopMetal1", 1195.080, 1225.000],
    ["TopMetal1", 1255.080, 1225.000],
    ["TopMetal1", 1315.080, 1225.000],
    ["TopMetal1", 1375.080, 1225.000],
    ["TopMetal1", 1435.080, 1225.000],
    ["TopMetal1", 1495.080, 1225.000],
    ["TopMetal1", 1555.080, 1225.000],
    ["TopMetal1", 1615.080, 1225.000],
    ["TopMetal1", 1675.080, 1225.000],
    ["TopMetal1", 1735.080, 1225.000],
    ["TopMetal1", 1795.080, 1225.000],
    ["TopMetal1", 1855.080, 1225.000],
    ["TopMetal1", 1915.080, 1225.000],
]
sources.VSS = [
    ["TopMetal1", 25.080, 75.000],
    ["TopMetal1", 85.080, 75.000],
    ["TopMetal1", 145.080, 75.000],
    ["TopMetal1", 205.080, 75.000],
    ["TopMetal1", 265.080, 75.000],
    ["TopMetal1", 325.080, 75.000],
    ["TopMetal1", 385.080, 75.000],
    ["TopMetal1", 445.080, 75.000],
    ["TopMetal1", 505.080, 75.000],
    ["TopMetal1", 565.080, 75.000],
    ["TopMetal1", 625.080, 75.000],
    ["TopMetal1", 685.080, 75.000],
    ["TopMetal1", 745.080, 75.000],
    ["TopMetal1", 805.080, 75.000],
    ["TopMetal1", 865.080, 75.000],
    ["TopMetal1", 925.080, 75.000],
    ["TopMetal1", 985.080, 75.000],
    ["TopMetal1", 1045.080, 75.000],
    ["TopMetal1", 1105.080, 75.000],
    ["TopMetal1", 1165.080, 75.000],
    ["TopMetal1", 1225.080, 75.000],
    ["TopMetal1", 1285.080, 75.000],
    ["TopMetal1", 1345.080, 75.000],
    ["TopMetal1", 1405.080, 75.000],
    ["TopMetal1", 1465.080, 75.000],
    ["TopMetal1", 1525.080, 75.000],
    ["TopMetal1", 1585.080, 75.000],
    ["TopMetal1", 1645.080, 75.000],
    ["TopMetal1", 1705.080, 75.000],
    ["TopMetal1", 1765.080, 75.000],
    ["TopMetal1", 1825.080, 75.000],
    ["TopMetal1", 1885.080, 75.000],
    ["TopMetal1", 1945.080, 75.000],
    ["TopMetal1", 25.080, 175.000],
    ["TopMetal1", 85.080, 175.000],
    ["TopMetal1", 145.080, 175.000],
    ["TopMetal1", 205.080, 175.000],
    ["TopMetal1", 265.080, 175.000],
    ["TopMetal1", 325.080, 175.000],
    ["TopMetal1", 385.080, 175.000],
    ["TopMetal1", 445.080, 175.000],
    ["TopMetal1", 505.080, 175.000],
    ["TopMetal1", 565.080, 175.000],
    ["TopMetal1", 625.080, 175.000],
    ["TopMetal1", 685.080, 175.000],
    ["TopMetal1", 745.080, 175.000],
    ["TopMetal1", 805.080, 175.000],
    ["TopMetal1", 865.080, 175.000],
    ["TopMetal1", 925.080, 175.000],
    ["TopMetal1", 985.080, 175.000],
    ["TopMetal1", 1045.080, 175.000],
    ["TopMetal1", 1105.080, 175.000],
    ["TopMetal1", 1165.080, 175.000],
    ["TopMetal1", 1225.080, 175.000],
    ["TopMetal1", 1285.080, 175.000],
    ["TopMetal1", 1345.080, 175.000],
    ["TopMetal1", 1405.080, 175.000],
    ["TopMetal1", 1465.080, 175.000],
    ["TopMetal1", 1525.080, 175.000],
    ["TopMetal1", 1585.080, 175.000],
    ["TopMetal1", 1645.080, 175.000],
    ["TopMetal1", 1705.080, 175.000],
    ["TopMetal1", 1765.080, 175.000],
    ["TopMetal1", 1825.080, 175.000],
    ["TopMetal1", 1885.080, 175.000],
    ["TopMetal1", 1945.080, 175.000],
    ["TopMetal1", 25.080, 275.000],
    ["TopMetal1", 85.080, 275.000],
    ["TopMetal1", 145.080, 275.000],
    ["TopMetal1", 205.080, 275.000],
    ["TopMetal1", 265.080, 275.000],
    ["TopMetal1", 325.080, 275.000],
    ["TopMetal1", 385.080, 275.000],
    ["TopMetal1", 445.080, 275.000],
    ["TopMetal1", 505.080, 275.000],
    ["TopMetal1", 565.080, 275.000],
    ["TopMetal1", 625.080, 275.000],
    ["TopMetal1", 685.080, 275.000],
    ["TopMetal1", 745.080, 275.000],
    ["TopMetal1", 805.080, 275.000],
    ["TopMetal1", 865.080, 275.000],
    ["TopMetal1", 925.080, 275.000],
    ["TopMetal1", 985.080, 275.000],
    ["TopMetal1", 1045.080, 275.000],
    ["TopMetal1", 1105.080, 275.000],
    ["TopMetal1", 1165.080, 275.000],
    ["TopMetal1", 1225.080, 275.000],
    ["TopMetal1", 1285.080, 275.000],
    ["TopMetal1", 1345.080, 275.000],
    ["TopMetal1", 1405.080, 275.000],
    ["TopMetal1", 1465.080, 275.000],
    ["TopMetal1", 1525.080, 275.000],
    ["TopMetal1", 1585.080, 275.000],
    ["TopMetal1", 1645.080, 275.000],
    ["TopMetal1", 1705.080, 275.000],
    ["TopMetal1", 1765.080, 275.000],
    ["TopMetal1", 1825.080, 275.000],
    ["TopMetal1", 1885.080, 275.000],
    ["TopMetal1", 1945.080, 275.000],
    ["TopMetal1", 25.080, 375.000],
    ["TopMetal1", 85.080, 375.000],
    ["TopMetal1", 145.080, 375.000],
    ["TopMetal1", 205.080, 375.000],
    ["TopMetal1", 265.080, 375.000],
    ["TopMetal1", 325.080, 375.000],
    ["TopMetal1", 385.080, 375.000],
    ["TopMetal1", 445.080, 375.000],
    ["TopMetal1", 505.080, 375.000],
    ["TopMetal1", 565.080, 375.000],
    ["TopMetal1", 625.080, 375.000],
    ["TopMetal1", 685.080, 375.000],
    ["TopMetal1", 745.080, 375.000],
    ["TopMetal1", 805.080, 375.000],
    ["TopMetal1", 865.080, 375.000],
    ["TopMetal1", 925.080, 375.000],
    ["TopMetal1", 985.080, 375.000],
    ["TopMetal1", 1045.080, 375.000],
    ["TopMetal1", 1105.080, 375.000],
    ["TopMetal1", 1165.080, 375.000],
    ["TopMetal1", 1225.080, 375.000],
    ["TopMetal1", 1285.080, 375.000],
    ["TopMetal1", 1345.080, 375.000],
    ["TopMetal1", 1405.080, 375.000],
    ["TopMetal1", 1465.080, 375.000],
    ["TopMetal1", 1525.080, 375.000],
    ["TopMetal1", 1585.080, 375.000],
    ["TopMetal1", 1645.080, 375.000],
    ["TopMetal1", 1705.080, 375.000],
    ["TopMetal1", 1765.080, 375.000],
    ["TopMetal1", 1825.080, 375.000],
    ["TopMetal1", 1885.080, 375.000],
    ["TopMetal1", 1945.080, 375.000],
    ["TopMetal1", 25.080, 475.000],
    ["TopMetal1", 85.080, 475.000],
    ["TopMetal1", 145.080, 475.000],
    ["TopMetal1", 205.080, 475.000],
    ["TopMetal1", 265.080, 475.000],
    ["TopMetal1", 325.080, 475.000],
    ["TopMetal1", 385.080, 475.000],
    ["TopMetal1", 445.080, 475.000],
    ["TopMetal1", 505.080, 475.000],
    ["TopMetal1", 565.080, 475.000],
    ["TopMetal1", 625.080, 475.000],
    ["TopMetal1", 685.080, 475.000],
    ["TopMetal1", 745.080, 475.000],
    ["TopMetal1", 805.080, 475.000],
    ["TopMetal1", 865.080, 475.000],
    ["TopMetal1", 925.080, 475.000],
    ["TopMetal1", 985.080, 475.000],
    ["TopMetal1", 1045.080, 475.000],
    ["TopMetal1", 1105.080, 475.000],
    ["TopMetal1", 1165.080, 475.000],
    ["TopMetal1", 1225.080, 475.000],
    ["TopMetal1", 1285.080, 475.000],
    ["TopMetal1", 1345.080, 475.000],
    ["TopMetal1", 1405.080, 475.000],
    ["TopMetal1", 1465.080, 475.000],
    ["TopMetal1", 1525.080, 475.000],
    ["TopMetal1", 1585.080, 475.000],
    ["TopMetal1", 1645.080, 475.000],
    ["TopMetal1", 1705.080, 475.000],
    ["TopMetal1", 1765.080, 475.000],
    ["TopMetal1", 1825.080, 475.000],
    ["TopMetal1", 1885.080, 475.000],
    ["TopMetal1", 1945.080, 475.000],
    ["TopMetal1", 25.080, 575.000],
    ["TopMetal1", 85.080, 575.000],
    ["TopMetal1", 145.080, 575.000],
    ["TopMetal1", 205.080, 575.000],
    ["TopMetal1", 265.080, 575.000],
    ["TopMetal1", 325.080, 575.000],
    ["TopMetal1", 385.080, 575.000],
    ["TopMetal1", 445.080, 575.000],
    ["TopMetal1", 505.080, 575.000],
    ["TopMetal1", 565.080, 575.000],
    ["TopMetal1", 625.080, 575.000],
    ["TopMetal1", 685.080, 575.000],
    ["TopMetal1", 745.080, 575.000],
    ["TopMetal1", 805.080, 575.000],
    ["TopMetal1", 865.080, 575.000],
    ["TopMetal1", 925.080, 575.000],
    ["TopMetal1", 985.080, 575.000],
    ["TopMetal1", 1045.080, 575.000],
    ["TopMetal1", 1105.080, 575.000],
    ["TopMetal1", 1165.080, 575.000],
    ["TopMetal1", 1225.080, 575.000],
    ["TopMetal1", 1285.080, 575.000],
    ["TopMetal1", 1345.080, 575.000],
    ["TopMetal1", 1405.080, 575.000],
    ["TopMetal1", 1465.080, 575.000],
    ["TopMetal1", 1525.080, 575.000],
    ["TopMetal1", 1585.080, 575.000],
    ["TopMetal1", 1645.080, 575.000],
    ["TopMetal1", 1705.080, 575.000],
    ["TopMetal1", 1765.080, 575.000],
    ["TopMetal1", 1825.080, 575.000],
    ["TopMetal1", 1885.080, 575.000],
    ["TopMetal1", 1945.080, 575.000],
    ["TopMetal1", 25.080, 675.000],
    ["TopMetal1", 85.080, 675.000],
    ["TopMetal1", 145.080, 675.000],
    ["TopMetal1", 205.080, 675.000],
    ["TopMetal1", 265.080, 675.000],
    ["TopMetal1", 325.080, 675.000],
    ["TopMetal1", 385.080, 675.000],
    ["TopMetal1", 445.080, 675.000],
    ["TopMetal1", 505.080, 675.000],
    ["TopMetal1", 565.080, 675.000],
    ["TopMetal1", 625.080, 675.000],
    ["TopMetal1", 685.080, 675.000],
    ["TopMetal1", 745.080, 675.000],
    ["TopMetal1", 805.080, 675.000],
    ["TopMetal1", 865.080, 675.000],
    ["TopMetal1", 925.080, 675.000],
    ["TopMetal1", 985.080, 675.000],
    ["TopMetal1", 1045.080, 675.000],
    ["TopMetal1", 1105.080, 675.000],
    ["TopMetal1", 1165.080, 675.000],
    ["TopMetal1", 1225.080, 675.000],
    ["TopMetal1", 1285.080, 675.000],
    ["TopMetal1", 1345.080, 675.000],
    ["TopMetal1", 1405.080, 675.000],
    ["TopMetal1", 1465.080, 675.000],
    ["TopMetal1", 1525.080, 675.000],
    ["TopMetal1", 1585.080, 675.000],
    ["TopMetal1", 1645.080, 675.000],
    ["TopMetal1", 1705.080, 675.000],
    ["TopMetal1", 1765.080, 675.000],
    ["TopMetal1", 1825.080, 675.000],
    ["TopMetal1", 1885.080, 675.000],
    ["TopMetal1", 1945.080, 675.000],
    ["TopMetal1", 25.080, 775.000],
    ["TopMetal1", 85.080, 775.000],
    ["TopMetal1", 145.080, 775.000],
    ["TopMetal1", 205.080, 775.000],
    ["TopMetal1", 265.080, 775.000],
    ["TopMetal1", 325.080, 775.000],
    ["TopMetal1", 385.080, 775.000],
    ["TopMetal1", 445.080, 775.000],
    ["TopMetal1", 505.080, 775.000],
    ["TopMetal1", 565.080, 775.000],
    ["TopMetal1", 625.080, 775.000],
    ["TopMetal1", 685.080, 775.000],
    ["TopMetal1", 745.080, 775.000],
    ["TopMetal1", 805.080, 775.000],
    ["TopMetal1", 865.080, 775.000],
    ["TopMetal1", 925.080, 775.000],
    ["TopMetal1", 985.080, 775.000],
    ["TopMetal1", 1045.080, 775.000],
    ["TopMetal1", 1105.080, 775.000],
    ["TopMetal1", 1165.080, 775.000],
    ["TopMetal1", 1225.080, 775.000],
    ["TopMetal1", 1285.080, 775.000],
    ["TopMetal1", 1345.080, 775.000],
    ["TopMetal1", 1405.080, 775.000],
    ["TopMetal1", 1465.080, 775.000],
    ["TopMetal1", 1525.080, 775.000],
    ["TopMetal1", 1585.080, 775.000],
    ["TopMetal1", 1645.080, 775.000],
    ["TopMetal1", 1705.080, 775.000],
    ["TopMetal1", 1765.080, 775.000],
    ["TopMetal1", 1825.080, 775.000],
    ["TopMetal1", 1885.080, 775.000],
    ["TopMetal1", 1945.080, 775.000],
    ["TopMetal1", 25.080, 875.000],
    ["TopMetal1", 85.080, 875.000],
    ["TopMetal1", 145.080, 875.000],
    ["TopMetal1", 205.080, 875.000],
    ["TopMetal1", 265.080, 875.000],
    ["TopMetal1", 325.080, 875.000],
    ["TopMetal1", 385.080, 875.000],
    ["TopMetal1", 445.080, 875.000],
    ["TopMetal1", 505.080, 875.000],
    ["TopMetal1", 565.080, 875.000],
    ["TopMetal1", 625.080, 875.000],
    ["TopMetal1", 685.080, 875.000],
    ["TopMetal1", 745.080, 875.000],
    ["TopMetal1", 805.080, 875.000],
    ["TopMetal1", 865.080, 875.000],
    ["TopMetal1", 925.080, 875.000],
    ["TopMetal1", 985.080, 875.000],
    ["TopMetal1", 1045.080, 875.000],
    ["TopMetal1", 1105.080, 875.000],
    ["TopMetal1", 1165.080, 875.000],
    ["TopMetal1", 1225.080, 875.000],
    ["TopMetal1", 1285.080, 875.000],
    ["TopMetal1", 1345.080, 875.000],
    ["TopMetal1", 1405.080, 875.000],
    ["TopMetal1", 1465.080, 875.000],
    ["TopMetal1", 1525.080, 875.000],
    ["TopMetal1", 1585.080, 875.000],
    ["TopMetal1", 1645.080, 875.000],
    ["TopMetal1", 1705.080, 875.000],
    ["TopMetal1", 1765.080, 875.000],
    ["TopMetal1", 1825.080, 875.000],
    ["TopMetal1", 1885.080, 875.000],
    ["TopMetal1", 1945.080, 875.000],
    ["TopMetal1", 25.080, 975.000],
    ["TopMetal1", 85.080, 975.000],
    ["TopMetal1", 145.080, 975.000],
    ["TopMetal1", 205.080, 975.000],
    ["TopMetal1", 265.080, 975.000],
    ["TopMetal1", 325.080, 975.000],
    ["TopMetal1", 385.080, 975.000],
    ["TopMetal1", 445.080, 975.000],
    ["TopMetal1", 505.080, 975.000],
    ["TopMetal1", 565.080, 975.000],
    ["TopMetal1", 625.080, 975.000],
    ["TopMetal1", 685.080, 975.000],
    ["TopMetal1", 745.080, 975.000],
    ["TopMetal1", 805.080, 975.000],
    ["TopMetal1", 865.080, 975.000],
    ["TopMetal1", 925.080, 975.000],
    ["TopMetal1", 985.080, 975.000],
    ["TopMetal1", 1045.080, 975.000],
    ["TopMetal1", 1105.080, 975.000],
    ["TopMetal1", 1165.080, 975.000],
    ["TopMetal1", 1225.080, 975.000],
    ["TopMetal1", 1285.080, 975.000],
    ["TopMetal1", 1345.080, 975.000],
    ["TopMetal1", 1405.080, 975.000],
    ["TopMetal1", 1465.080, 975.000],
    ["TopMetal1", 1525.080, 975.000],
    ["TopMetal1", 1585.080, 975.000],
    ["TopMetal1", 1645.080, 975.000],
    ["TopMetal1", 1705.080, 975.000],
    ["TopMetal1", 1765.080, 975.000],
    ["TopMetal1", 1825.080, 975.000],
    ["TopMetal1", 1885.080, 975.000],
    ["TopMetal1", 1945.080, 975.000],
    ["TopMetal1", 25.080, 1075.000],
    ["TopMetal1", 85.080, 1075.000],
    ["TopMetal1", 145.080, 1075.000],
    ["TopMetal1", 205.080, 1075.000],
    ["TopMetal1", 265.080, 1075.000],
    ["TopMetal1", 325.080, 1075.000],
    ["TopMetal1", 385.080, 1075.000],
    ["TopMetal1", 445.080, 1075.000],
    ["TopMetal1", 505.080, 1075.000],
    ["TopMetal1", 565.080, 1075.000],
    ["TopMetal1", 625.080, 1075.000],
    ["TopMetal1", 685.080, 1075.000],
    ["TopMetal1", 745.080, 1075.000],
    ["TopMetal1", 805.080, 1075.000],
    ["TopMetal1", 865.080, 1075.000],
    ["TopMetal1", 925.080, 1075.000],
    ["TopMetal1", 985.080, 1075.000],
    ["TopMetal1", 1045.080, 1075.000],
    ["TopMetal1", 1105.080, 1075.000],
    ["TopMetal1", 1165.080, 1075.000],
    ["TopMetal1", 1225.080, 1075.000],
    ["TopMetal1", 1285.080, 1075.000],
    ["TopMetal1", 1345.080, 1075.000],
    ["TopMetal1", 1405.080, 1075.000],
    ["TopMetal1", 1465.080, 1075.000],
    ["TopMetal1", 1525.080, 1075.000],
    ["TopMetal1", 1585.080, 1075.000],
    ["TopMetal1", 1645.080, 1075.000],
    ["TopMetal1", 1705.080, 1075.000],
    ["TopMetal1", 1765.080, 1075.000],
    ["TopMetal1", 1825.080, 1075.000],
    ["TopMetal1", 1885.080, 1075.000],
    ["TopMetal1", 1945.080, 1075.000],
    ["TopMetal1", 25.080, 1175.000],
    ["TopMetal1", 85.080, 1175.000],
    ["TopMetal1", 145.080, 1175.000],
    ["TopMetal1", 205.080, 1175.000],
    ["TopMetal1", 265.080, 1175.000],
    ["TopMetal1", 325.080, 1175.000],
    ["TopMetal1", 385.080, 1175.000],
    ["TopMetal1", 445.080, 1175.000],
    ["TopMetal1", 505.080, 1175.000],
    ["TopMetal1", 565.080, 1175.000],
    ["TopMetal1", 625.080, 1175.000],
    ["TopMetal1", 685.080, 1175.000],
    ["TopMetal1", 745.080, 1175.000],
    ["TopMetal1", 805.080, 1175.000],
    ["TopMetal1", 865.080, 1175.000],
    ["TopMetal1", 925.080, 1175.000],
    ["TopMetal1", 985.080, 1175.000],
    ["TopMetal1", 1045.080, 1175.000],
    ["TopMetal1", 1105.080, 1175.000],
    ["TopMetal1", 1165.080, 1175.000],
    ["TopMetal1", 1225.080, 1175.000],
    ["TopMetal1", 1285.080, 1175.000],
    ["TopMetal1", 1345.080, 1175.000],
    ["TopMetal1", 1405.080, 1175.000],
    ["TopMetal1", 1465.080, 1175.000],
    ["TopMetal1", 1525.080, 1175.000],
    ["TopMetal1", 1585.080, 1175.000],
    ["TopMetal1", 1645.080, 1175.000],
    ["TopMetal1", 1705.080, 1175.000],
    ["TopMetal1", 1765.080, 1175.000],
    ["TopMetal1", 1825.080, 1175.000],
    ["TopMetal1", 1885.080, 1175.000],
    ["TopMetal1", 1945.080, 1175.000],
]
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
