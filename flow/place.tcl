# ----------------------------------------------------------------------------
# place.tcl   Port buffers, repair and legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_3_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- Repair -----------------------------------------------------------------
buffer_ports
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Setup repair before the tree, on ideal clocks, so that the tree and the
# later repair start from a placement within the margin. The slack before it
# shows what the RTL and synthesis leave to repair.
puts "place: before setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -format end -group_path_count 20 > $build/3_4_place_unrepaired_setup.txt
repair_timing -setup -setup_margin $setup_margin

# ---- Legalization -----------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- Timing -----------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing 3_4_place

save_stage 3_4_place
