# The feed points are written by scripts/feed_points.py
include = ["signoff/cpri_dfr_final_eco2.limits.toml", "signoff/feed_points.toml"]
design = "designs/cpri_dfr_final_eco2.json"

# Tool time-outs doubled for a 3.8 mm2 die
patience = 2

# The patched RTL's netlist, and the layout that ECO 2 made of ECO 1's
[files]
synth = "build/eco2_final/synth/cpri_dfr.v"
def = "build/eco2_final/flow/6_final.def"
gds = "build/eco2_final/flow/6_final.gds"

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

# The ECO starts from ECO 1's routed layout of the final revision
[frozen]
start = "build/eco1_final/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1"]
except = [
  "_29744_", "_29746_", "_29751_", "_29753_", "_29756_", "_29757_", "_29758_", "_29763_", "_29764_",
  "_29768_", "_31022_", "_31023_", "_31024_", "_31025_", "_31026_", "_31027_", "_31028_", "_31029_",
  "_31030_", "_31031_", "_31032_", "_31033_", "_31034_", "_31035_", "_31036_", "_31037_", "_31038_",
  "_31039_", "_31040_", "_31042_", "_31043_", "_31044_", "_31045_", "_31046_", "_31047_", "_31048_",
  "_31049_", "_31050_", "_31051_", "_31052_", "_31054_", "_31055_", "_31078_", "_31079_", "_31080_",
  "_31081_", "_31083_", "_31084_", "_31086_", "_31087_", "_31088_", "_31089_", "_31149_", "_31150_",
  "_31151_", "_31152_", "_31153_", "_31154_", "_31155_", "_31156_", "_31157_", "_31158_", "_31161_",
  "_31162_", "_31163_", "_31164_", "_31165_", "_31166_", "_31167_", "_31168_", "_31171_", "_31172_",
  "_31173_", "_31174_", "_31175_", "_31176_", "_31177_", "_31178_", "_31179_", "_31180_", "_31181_",
  "_31182_", "_31183_", "_31184_", "_31185_", "_31186_", "_31187_", "_31932_", "_31933_", "_31934_",
  "_31936_", "_31938_", "_31939_", "_31940_", "_31941_", "_31942_", "_31943_", "_31944_", "_31945_",
  "_31946_", "_31947_", "_31948_", "_31949_", "_31950_", "_31951_", "_31952_", "_31953_", "_31954_",
  "_31955_", "_32540_", "_32541_", "_32542_", "_32543_", "_32544_", "_32545_", "_32546_", "_32547_",
  "_32548_", "_32549_", "_32550_", "_32551_", "_32552_", "_32553_", "_32554_", "_32555_", "_32556_",
  "_32557_", "_32558_", "_32559_", "_32560_", "_32561_", "_32562_", "_32563_", "_32881_", "_32882_",
  "_32883_", "_32884_", "_32885_", "_32886_", "_32887_", "_32888_", "_32889_", "_32890_", "_32891_",
  "_32892_", "_32893_", "_32894_", "_32895_", "rebuffer10746", "rebuffer10747", "rebuffer10748",
  "remap13744", "remap13745"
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
from = ["u_cfg.cfg_addr", "u_cfg.cfg_data", "u_cfg.cfg_gain", "u_cfg.cfg_kind", "u_cfg.status_data"]
reason = "held stable from before the request is raised until it is acknowledged, and taken only on the synchronized request"

# Local registers taken back into the master copies after a link reset
[[crossing]]
scheme = "qualified"
from = ["u_cfg.carrier_enable", "u_cfg.ref_carrier", "u_cfg.read_offset", "u_cfg.frame_cycles", "u_cfg.loop_kp", "u_cfg.loop_ki", "u_cfg.gain"]
reason = "no transfer to the local side starts while the load is due, so these hold still, and the master copies take them only on a status that the synchronized request brings"

# The ECO's own targets
# ECO 2 adds S = 564 spare cells and T = 336 tie cells in its islands, and
# P = 343 cells of the copied cones and revision cells, so at most
# S + T + 2P = 1,586 cells; the P term is doubled for the buffers and
# delay cells that the fanout limit and hold may need. Each added cell drives
# one net and changes the pins of at most one more, so at most twice that
# many nets, 3,172.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1586

[[goal]]
figure = "nets_rerouted"
max = 3172
