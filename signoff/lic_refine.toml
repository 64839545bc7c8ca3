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

# ---- Descriptor bit 52 ------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["job_data[52]"]
reason = "reserved descriptor bit, ignored by this design; the LICOFF change reads it"
