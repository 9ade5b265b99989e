# The kit's main deck and extra rules on the derivative's routed GDS, run
# alone with --only drc. The sign-off configuration leaves the extra rules
# out, because they take about an hour on this die.
include = ["signoff/cpri_dfr_final_lr.limits.toml"]
name = "cpri_dfr_final_lr"
design = "designs/cpri_dfr_final_lr.json"
patience = 4

[files]
synth = "build/lr_final/flow/synth/cpri_dfr.v"
def = "build/lr_final/flow/6_final.def"
gds = "build/lr_final/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpri_dfr_lr_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[decks]
extra_rules = true
density = false
