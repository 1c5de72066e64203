include = "signoff/vetchling.limits.toml"
design = "design.json"

[files]
synth = "build/vetchling/synth/vetchling.v"
def = "build/vetchling/final/vetchling.def"
gds = "build/vetchling/final/vetchling.gds"

[[mode]]
name = "func"
sdc = ["constraints/vetchling_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vetchling_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"
