include = "signoff/pfb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pfb.v"
def = "build/final/pfb.def"
gds = "build/final/pfb.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/pfb.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/pfb.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
