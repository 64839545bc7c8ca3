# ----------------------------------------------------------------------------
# global_route.tcl   Global routing and timing repair on its wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 4_2_scan_restitch 1

# ---- Gate for detailed routing ----------------------------------------------
# Routing gains only a few ps over placement, so a layout that misses setup at
# SS here would not close. The stage stops and saves nothing where setup at SS
# has negative slack, on the tree stage's result or on the global routes.
proc require_setup {stage when} {
    if {![slack_met $stage ss max]} {
        error "$stage: setup at SS misses $when, so detailed routing does not start\
            (paths in $::build/${stage}_setup_ss.txt)"
    }
}

# Signals and clocks stay on M2 to M7, because M8 and M9 carry the supply.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
require_setup 4_2_scan_restitch "after the tree and its repair"

# ---- Routing ----------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers 0.25
# The report is written only where routing overflows, so an old one goes first
file delete -force $build/5_1_congestion.rpt
global_route -congestion_report_file $build/5_1_congestion.rpt

# ---- Timing repair ----------------------------------------------------------
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ---- Timing -----------------------------------------------------------------
estimate_parasitics -global_routing
report_stage_timing 5_1_global_route
require_setup 5_1_global_route "on the global routes"

save_stage 5_1_global_route
