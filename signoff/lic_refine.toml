# ----------------------------------------------------------------------------
# lic_refine.toml   Sign-off configuration of the closed design
# ----------------------------------------------------------------------------
include = "signoff/lic_refine.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/lic_refine/synth/lic_refine.v"
def   = "build/lic_refine/final.def"
gds   = "build/lic_refine/final.gds"

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lic_refine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lic_refine_shift.sdc"]

# ---- Memories ---------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

# ---- Scan -------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
