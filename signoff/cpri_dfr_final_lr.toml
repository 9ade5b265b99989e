# The feed points are written by scripts/feed_points.py from the derivative's base layout
include = ["signoff/cpri_dfr_final_lr.limits.toml", "signoff/feed_points_lr.toml"]
design = "designs/cpri_dfr_final_lr.json"

# Tool time-outs tripled for a 5.6 mm2 die
patience = 3

# The derivative's netlist and layout
[files]
synth = "build/lr_final/flow/synth/cpri_dfr.v"
def = "build/lr_final/flow/6_final.def"
gds = "build/lr_final/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpri_dfr_lr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpri_dfr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

# Macro placement and the Metal5 and TopMetal1 supply shapes are compared by
# scripts/compare_revisions.tcl on the same two layouts.
[frozen]
start = "build/lr/flow/6_final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "the final revision is placed and routed in the base's floorplan, so its outline and pins stay as they are"

# The kit's extra DRC rules run on one core and take over an hour on this
# die, so they are left out as at a release; the main deck runs in full.
[decks]
extra_rules = false

# Gray write pointers, write-valid flags and the bridge's request and
# acknowledge levels, each through two flops of the receiving clock
[[crossing]]
scheme = "synchroniser"
from = ["g_buf[*].u_buf.ptr_gray", "g_buf[*].u_buf.valid_link", "u_cfg.cfg_ack", "u_cfg.cfg_req", "u_cfg.status_ack", "u_cfg.status_req"]
reason = "the pointer is Gray-coded and each flag or handshake level holds for longer than two receiving cycles"

# Outside reset pins, released by their own synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lnk_rst_n"]
to = ["u_lnk_rst.stages"]
reason = "an outside pin, asserted at once and released on lnk_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["loc_rst_n"]
to = ["u_loc_rst.stages"]
reason = "an outside pin, asserted at once and released on loc_clk"

# Data held by the bridge while its request is pending
[[crossing]]
scheme = "qualified"
from = ["u_cfg.cfg_addr", "u_cfg.cfg_data", "u_cfg.cfg_gain", "u_cfg.cfg_kind", "u_cfg.status_data"]
reason = "held stable from before the request is raised until it is acknowledged, and taken only on the synchronized request"

# Local registers taken back into the master copies after a link reset
[[crossing]]
scheme = "qualified"
from = ["u_cfg.carrier_enable", "u_cfg.ref_carrier", "u_cfg.read_offset", "u_cfg.frame_cycles", "u_cfg.loop_kp", "u_cfg.loop_ki", "u_cfg.gain"]
reason = "no transfer to the local side starts while the load is due, so these hold still, and the master copies take them only on a status that the synchronized request brings"
