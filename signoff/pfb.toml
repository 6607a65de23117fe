include = ["signoff/pfb.limits.toml", "signoff/pfb_power.toml"]
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/pfb.v"
def = "$build/final/pfb.def"
gds = "$build/final/pfb.gds"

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

[decks]
# Over 10,000 cells the extra rules are left out at a release as well
extra_rules = false

[[allow]]
what = "latch"
names = ["scan_lockup_7"]
reason = "lockup latch where the register file's scan chain passes from clk to cfg_clk"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reg_addr[1:0] is the byte offset inside a 32-bit register word, and no register is wider than 24 bits (register map of the interface specification)"
