# ----------------------------------------------------------------------------
# lic_refine_r128.toml   Sign-off configuration of the derivative
# ----------------------------------------------------------------------------
# The bump feed points follow the die and are written by the power grid stage.
include = ["signoff/lic_refine_r128.limits.toml", "signoff/lic_refine_common.toml",
           "signoff/lic_refine_r128_power_sources.toml"]

design = "designs/lic_refine_r128.json"

[files]
synth = "build/lic_refine_r128/synth/lic_refine_r128.v"
def = "build/lic_refine_r128/final.def"
gds = "build/lic_refine_r128/final.gds"

# ---- Memories ---------------------------------------------------------------
# The kit gives the 128x64 macro as a black box, so the project's model
# serves every simulation of the derivative.
[[macro]]
name  = "fakeram7_128x64"
model = "tb/macros/fakeram7_128x64.v"
