include = ["signoff/kilrush_prc.limits.toml"]
design = "design.json"

# The kit's rule decks with its density rules, on the same filled GDS as the
# block's sign-off: signoff run signoff/kilrush_prc_density.toml --only drc.
# TopMetal2 is the chip's layer, so its density is judged only on the chip.
patience = 2

[vars]
final = "build/flow/final"

[files]
synth = "build/synth/kilrush_prc.v"
def = "$final.def"
gds = "$final.gds"

[[mode]]
name = "high_rate"
sdc = ["constraints/high_rate.sdc"]

[decks]
density = true
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
