# ----------------------------------------------------------------------------
# global_route.tcl   Global routing and timing repair on its wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 4_2_scan_restitch 1

# ---- Routing ----------------------------------------------------------------
# Signals and clocks stay on M2 to M7, because M8 and M9 carry the supply.
set_routing_layers -signal $signal_layers -clock $clock_layers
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

save_stage 5_1_global_route
