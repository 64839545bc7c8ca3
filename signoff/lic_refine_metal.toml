# ----------------------------------------------------------------------------
# lic_refine_metal.toml   Sign-off configuration of the LICOFF metal ECO
# ----------------------------------------------------------------------------
# The change is judged against its own patched RTL, bench and synthesis, which
# make writes under build/lic_refine_metal. The die and feed points are the
# closed design's.
include = ["signoff/lic_refine.limits.toml", "signoff/lic_refine_common.toml", "signoff/power_sources.toml"]
name    = "lic_refine_metal"
design  = "build/lic_refine_metal/design.json"

[files]
synth = "build/lic_refine_metal/synth/lic_refine.v"
def   = "build/lic_refine_metal/final.def"
gds   = "build/lic_refine_metal/final.gds"

# ---- Frozen layout ----------------------------------------------------------
# The change connects spare cells on the leakage ECO's routed database. Every
# cell, filler included, keeps its master and place, so the base layers stay
# as they are. Power stripes and rings on M8 and M9 and their vias stay too.
# Signal wires on M1 to M7 change where the changed nets run.
[frozen]
start  = "build/lic_refine_eco/final.def"
keep   = ["placement", "base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V7", "V8", "V9"]
except = ["spare_*_sdfh_*"]
reason = "metal-only functional ECO from spare cells: only interconnect below M8 changes. The spare flip-flops that the change uses take the names of the RTL registers they now hold, so the placement item reads them as removed; base_layers still holds every cell, those included, to its master and place"

# ---- Targets of the ECO -----------------------------------------------------
[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0
