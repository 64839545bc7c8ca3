# ----------------------------------------------------------------------------
# lic_refine.toml   Sign-off configuration of the closed design
# ----------------------------------------------------------------------------
# The bump feed points follow the die and are written by the power grid stage.
include = ["signoff/lic_refine.limits.toml", "signoff/lic_refine_common.toml", "signoff/power_sources.toml"]

design = "design.json"

[files]
synth = "build/lic_refine/synth/lic_refine.v"
def = "build/lic_refine/final.def"
gds = "build/lic_refine/final.gds"
