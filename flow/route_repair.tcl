# ----------------------------------------------------------------------------
# route_repair.tcl   Timing repair on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_2_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extraction, repair and rerouting in a loop belong to the router, so the
# tools name the script that does them.
unset_dont_use $hold_cells
source $::env(ROUTE_REPAIR_HOOK)
set_dont_use $hold_cells
check_antennas -report_file $build/5_3_route_repair_antennas.rpt

save_stage 5_3_route_repair
