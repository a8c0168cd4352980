include = "signoff/rana_dms_4k.limits.toml"
design = "designs/rana_dms_4k.json"

[files]
synth = "build/rana_dms_4k/synth/rana_dms_4k.v"
def = "build/rana_dms_4k/final/rana_dms_4k.def"
gds = "build/rana_dms_4k/final/rana_dms_4k.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func_full"
sdc = ["constraints/rana_dms_4k_func_full.sdc"]

[[mode]]
name = "func_binned"
sdc = ["constraints/rana_dms_4k_func_binned.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/rana_dms_4k_scan_shift.sdc"]

# The grade's margins at 8.474 ns, worst over the modes and corners
[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg_bridge.ack", "u_core.u_cfg_bridge.request", "u_core.u_frame_timer.bist_drop", "u_core.u_frame_timer.configured", "u_core.u_frame_timer.pix_idle", "u_core.u_frame_timer.stream_error", "u_core.u_frame_timer.swap_pending", "u_core.u_mbist.done", "u_core.u_mbist.running", "u_core.u_mbist.fail", "u_core.u_mbist.fail_mask"]
reason = "bridge request and acknowledge levels of the four-phase handshake, and status levels read by the register port through two-flop synchronizers; the fail mask changes only while BIST runs and is read once done is seen"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_bridge.held_op", "u_core.u_cfg_bridge.held_addr", "u_core.u_cfg_bridge.held_data"]
reason = "request word held stable in the clk_cfg half from the request's rise until the acknowledge falls; the clk_pix half takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_bridge.response_data", "u_core.u_cfg_bridge.response_error"]
reason = "response held stable in the clk_pix half until the request falls; the register port takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func_full", "func_binned"]
reason = "configuration reset, asserted asynchronously and released through its synchronizer, and synchronized into clk_pix for the bridge's pixel half"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
modes = ["func_full", "func_binned"]
reason = "pixel reset, sampled by the staged synchronizer in clk_pix and synchronized into clk_cfg for the bridge's configuration half"

# Power from the full-load workload over frame time, fed at the five TopMetal1 taps of each rail
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
sources.VDD = [["TopMetal1", 15.66, 18.18], ["TopMetal1", 2624.34, 18.18], ["TopMetal1", 15.66, 2151.54], ["TopMetal1", 2624.34, 2151.54], ["TopMetal1", 1351.29, 1084.86]]
sources.VSS = [["TopMetal1", 8.66, 11.18], ["TopMetal1", 2631.34, 11.18], ["TopMetal1", 8.66, 2158.54], ["TopMetal1", 2631.34, 2158.54], ["TopMetal1", 1311.645, 1084.86]]

# Scan added by the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop, stitches eight chains after the first placement and orders each chain by the clock tree (leaf, group, gate) once the tree is built; chains 0 to 6 hold the pixel clock's flops and chain 7 the configuration clock's; the RTL ties scan_out low and leaves scan_in unread"
