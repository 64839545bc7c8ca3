# ----------------------------------------------------------------------------
# cts.tcl   Clock trees and timing repair at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_3_place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, but the trunk runs on M5 at
# about 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ---- Clock trees ------------------------------------------------------------
# The clock pins sit at the south centre, so each trunk starts there. The
# SRAM clock pins stay on the register tree and are balanced with it.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr half
repair_clock_nets

# ---- Constraints behind the tree --------------------------------------------
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
set report [open $build/4_cts_latency.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set pin [get_pins [$inst getName]/clk]
    puts $report [format "%-28s clock arrival %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
}
close $report

# ---- Timing repair ----------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose

# ---- Timing -----------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing 4_cts

save_stage 4_cts
