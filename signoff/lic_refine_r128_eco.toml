# ----------------------------------------------------------------------------
# lic_refine_r128_eco.toml   Sign-off configuration of the derivative's ECO
# ----------------------------------------------------------------------------
# The ECO keeps the derivative's die, so its feed points serve unchanged.
include = ["signoff/lic_refine_r128.limits.toml", "signoff/lic_refine_common.toml",
           "signoff/lic_refine_r128_power_sources.toml"]
name    = "lic_refine_r128_eco"

design = "designs/lic_refine_r128.json"

[files]
synth = "build/lic_refine_r128/synth/lic_refine_r128.v"
def = "build/lic_refine_r128_eco/final.def"
gds = "build/lic_refine_r128_eco/final.gds"

# ---- Memories ---------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = "tb/macros/fakeram7_128x64.v"

# ---- Frozen layout ----------------------------------------------------------
# The ECO only swaps masters between threshold flavours of one footprint, on
# cells and on the fillers beside them. Every cell, pin and wire of the
# derivative stays in place, and the clock tree keeps its cells.
[frozen]
start  = "build/lic_refine_r128/final.def"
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
