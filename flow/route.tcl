# ----------------------------------------------------------------------------
# route.tcl   Detailed routing on M2 to M7
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_1_global_route 1

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $build/5_2_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1]
check_antennas -report_file $build/5_2_route_antennas.rpt

# The database is saved ahead of extraction, which drops the router's patches.
save_stage 5_2_route

# ---- Timing on extracted wires ----------------------------------------------
report_routed_timing 5_2_route
report_clock_skew
