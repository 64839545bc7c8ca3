# ----------------------------------------------------------------------------
# route_repair.tcl   laypnr repair on extracted wires
# ----------------------------------------------------------------------------
# Sourced by flow/route_repair.tcl. laypnr's repair_timing times on estimates
# only, so the routed design is repaired by its own extract-repair-route loop.

repair_routed_timing \
    -setup_margin 0 \
    -hold_margin  $route_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
