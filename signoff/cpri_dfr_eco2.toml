# The feed points are written by scripts/feed_points.py
include = ["signoff/cpri_dfr_eco2.limits.toml", "signoff/feed_points.toml"]
design = "designs/cpri_dfr_eco2.json"

# Tool time-outs doubled for a 3.8 mm2 die
patience = 2

# The patched RTL's netlist, and the layout that ECO 2 made of ECO 1's
[files]
synth = "build/eco2/synth/cpri_dfr.v"
def = "build/eco2/flow/6_final.def"
gds = "build/eco2/flow/6_final.gds"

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

# The ECO starts from ECO 1's routed layout of the base revision
[frozen]
start = "build/eco1/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1"]
except = [
  "_27377_", "_27818_", "_28217_", "_28218_", "_28219_", "_28220_", "_28221_", "_28222_", "_28223_",
  "_28225_", "_28226_", "_28227_", "_28228_", "_28229_", "_28230_", "_28231_", "_28232_", "_28233_",
  "_28234_", "_28235_", "_28237_", "_28238_", "_28239_", "_28240_", "_28241_", "_28242_", "_28243_",
  "_28244_", "_28245_", "_28247_", "_28248_", "_28249_", "_28250_", "_28251_", "_28252_", "_28253_",
  "_28254_", "_28255_", "_28256_", "_28257_", "_28258_", "_28259_", "_28260_", "_28261_", "_28262_",
  "_28263_", "_28264_", "_28265_", "_28267_", "_28268_", "_28269_", "_28270_", "_28271_", "_28272_",
  "_28273_", "_28274_", "_28275_", "_28277_", "_28278_", "_28279_", "_28280_", "_28281_", "_28282_",
  "_28283_", "_28284_", "_28285_", "_28287_", "_28288_", "_28289_", "_28290_", "_28291_", "_28292_",
  "_28293_", "_28295_", "_28296_", "_28297_", "_28298_", "_28299_", "_28300_", "_29081_", "_29082_",
  "_29083_", "_29084_", "_29085_", "_29086_", "_29087_", "_29088_", "_29089_", "_29090_", "_29091_",
  "_29092_", "_29093_", "_29094_", "_29095_", "_29096_", "_29097_", "_29098_", "_29099_", "_29100_",
  "_29101_", "_29102_", "_29103_", "_29104_", "_29733_", "_29734_", "_29735_", "_29736_", "_29737_",
  "_29738_", "_29739_", "_29740_", "_29741_", "_29742_", "_29743_", "_29744_", "_29745_", "_29746_",
  "_29747_", "_29748_", "_29749_", "_29750_", "_29751_", "_29752_", "_29753_", "_29754_", "_29755_",
  "_29756_", "_29918_", "_29919_", "_29920_", "_29921_", "_29922_", "_29923_", "_29924_", "_29925_",
  "_29926_", "_29927_", "_29928_", "_29929_", "_29930_", "_29931_", "_29932_", "_29933_",
  "rebuffer6219", "rebuffer9716", "rebuffer11250", "rebuffer11288", "rebuffer11292", "rebuffer11293",
  "rebuffer11294", "rebuffer11363", "rebuffer11958"
]
reason = "ECO 2 adds spare cells and revision cells on ECO 1's routed layout, so every start cell stays where it is; the cells under except are the old read logic of the return FIFO that the copied cones left without a load, which the ECO's netlist stage removes and lists in eco_removed.txt"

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
from = ["u_cfg.cfg_addr", "u_cfg.cfg_data", "u_cfg.cfg_kind", "u_cfg.status_data"]
reason = "held stable from before the request is raised until it is acknowledged, and taken only on the synchronized request"

# Local registers taken back into the master copies after a link reset
[[crossing]]
scheme = "qualified"
from = ["u_cfg.carrier_enable", "u_cfg.ref_carrier", "u_cfg.read_offset", "u_cfg.frame_cycles", "u_cfg.loop_kp", "u_cfg.loop_ki"]
reason = "no transfer to the local side starts while the load is due, so these hold still, and the master copies take them only on a status that the synchronized request brings"

# The ECO's own targets
# ECO 2 adds S = 558 spare cells and T = 330 tie cells in its islands, and
# P = 352 cells of the copied cones and revision cells, so at most
# S + T + 2P = 1,592 cells; the P term is doubled for the buffers and
# delay cells that the fanout limit and hold may need. Each added cell drives
# one net and changes the pins of at most one more, so at most twice that
# many nets, 3,184.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1592

[[goal]]
figure = "nets_rerouted"
max = 3184
