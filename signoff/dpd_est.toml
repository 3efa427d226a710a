include = "signoff/dpd_est.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dpd_est.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_est_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_est_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the six chains are stitched after global placement"
