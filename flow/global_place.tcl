# ----------------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_3_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_global_place
