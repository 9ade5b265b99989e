# The kit's main deck and extra rules on the final revision's routed GDS,
# run alone with --only drc. The sign-off configuration leaves the extra
# rules out, because they take over an hour on this die.
include = ["signoff/cpri_dfr_final.limits.toml"]
name = "cpri_dfr_final"
design = "designs/cpri_dfr_final.json"
patience = 4

[vars]
build = "build/final/flow"

[files]
synth = "$build/synth/cpri_dfr.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpri_dfr_func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[decks]
extra_rules = true
density = false
