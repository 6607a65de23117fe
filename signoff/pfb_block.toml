# Design, layout, modes and exceptions, shared by every configuration of the block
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
# The kit's density rules are rules of the whole chip: TopMetal2 belongs to
# the top level, and the 800 um windows reach over the notch, which the
# correlator bank fills. The chip level runs them with both in place.
density = false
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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.released"]
modes = ["func"]
reason = "compute reset, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.meta", "u_cfg_reset_sync.released"]
modes = ["func"]
reason = "register reset, asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_cfg_reset_sync.released", "u_reset_sync.released"]
modes = ["func"]
reason = "each domain's synchronized reset, brought into the other domain through a synchronizer of its own"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cfg_cdc.u_compute_reset_sync.meta", "u_cfg_cdc.u_compute_reset_sync.q"]
modes = ["shift"]
reason = "in shift test_mode takes the compute reset past its own synchronizer, so the port rst_n resets the register side's two-flop synchronizer that tells it whether the compute side is out of reset, as the synchronized reset does in func"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_cdc.u_cfg_reset_sync.meta"]
modes = ["shift"]
reason = "in shift test_mode takes the register reset past its own synchronizer, so the port cfg_rst_n enters the compute side's two-flop synchronizer of the register reset, as the synchronized reset does in func"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_landed", "u_cfg_cdc.compute_live", "u_cfg_cdc.send_ack", "u_cfg_cdc.send_req", "u_cfg_cdc.status_ack", "u_cfg_cdc.status_req"]
reason = "request and acknowledge levels of the four-phase handshakes of the configuration and status crossing, and the register side's level that shows it has seen the compute side in and out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.sent"]
to = ["u_cfg_cdc.cfg"]
reason = "the held configuration set, which has no reset and is loaded only in the cycle that raises the request, so it is stable while the request is up, through either reset; the compute side loads it behind the synchronized request, and after its own reset only once it has seen the request low"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.status_hold"]
to = ["u_cfg_cdc.cfg_status"]
reason = "the held status counters, which have no reset and are loaded only in the cycle that raises the request, so they are stable while the request is up; after a compute reset they are not loaded until the compute side has seen the register side take note of that reset, so neither reset changes them while the register side may load them; the register side loads them behind the synchronized request"
