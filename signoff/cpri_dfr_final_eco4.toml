# The feed points are written by scripts/feed_points.py
include = ["signoff/cpri_dfr_final_eco4.limits.toml", "signoff/feed_points.toml"]
design = "designs/cpri_dfr_final_eco4.json"

# Tool time-outs doubled for a 3.8 mm2 die
patience = 2

# The patched RTL's netlist, and the layout that ECO 4 made of ECO 3's
[files]
synth = "build/eco4_final/synth/cpri_dfr.v"
def = "build/eco4_final/flow/6_final.def"
gds = "build/eco4_final/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpri_dfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpri_dfr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"

# The ECO starts from ECO 3's routed layout of the final revision and
# changes wires and vias alone
[frozen]
start = "build/eco3_final/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopMetal1"]
reason = "ECO 4 wires spare cells that ECO 2 placed and moves two revision bits between the cells of their pairs, on the metal and via layers alone, so the cells, fill included, stay as ECO 2 placed them"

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

# The ECO's own targets
# ECO 4 takes 23 spare cells and adds, removes, moves and resizes none.
# Its change list connects pins of those cells and moves the loads of one
# read net and the D pin of the offset count's busy flag, and with the two
# revision bits it touches N nets: the 23 nets that it makes, the nets
# that the spares now read, the ties whose pins it takes and the four nets
# of the revision bits (N = 61, the ECO log's "nets to route"). The router
# may move one neighbouring net aside for each net that it lays, so at most
# 2N nets are rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 122
