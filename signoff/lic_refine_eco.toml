# ----------------------------------------------------------------------------
# lic_refine_eco.toml   Sign-off configuration of the leakage ECO
# ----------------------------------------------------------------------------
# The ECO keeps the closed design's die, so its feed points serve unchanged.
include = ["signoff/lic_refine.limits.toml", "signoff/lic_refine_common.toml", "signoff/power_sources.toml"]
name    = "lic_refine_eco"

design = "design.json"

[files]
synth = "build/lic_refine/synth/lic_refine.v"
def = "build/lic_refine_eco/final.def"
gds = "build/lic_refine_eco/final.gds"

# ---- Frozen layout ----------------------------------------------------------
# The ECO only swaps masters between threshold flavours of one footprint, on
# cells and on the fillers beside them. Every cell, pin and wire of the closed
# design stays in place, and the clock tree keeps its cells.
[frozen]
start  = "build/lic_refine/final.def"
keep   = ["placement", "pins", "pin_order", "outline", "ports", "logic", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "threshold swap on the routed database, no new cell and no new wire"

# ---- Targets of the ECO -----------------------------------------------------
# The swap must leave no new timing violation in any mode or corner. The RVT
# and SLVT shares have no figure here and are held by checks/vt_share.
[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0
