# ----------------------------------------------------------------------------
# cts.tcl   Clock trees and timing repair at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_4_place

set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, but the trunk runs on M5 at
# about 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ---- Clock trees ------------------------------------------------------------
# The clock pins sit at the south centre, so each trunk starts there.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr half
repair_clock_nets

# ---- Constraints behind the tree --------------------------------------------
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# ---- SRAM clock arrivals ----------------------------------------------------
# Each SRAM is clocked through a gate of its own, which the tree builder
# places higher in the tree to balance the gate's delay. A builder that
# balanced macros apart from the registers would put them about 150 ps away,
# so the stage stops on an SRAM clocked further than the skew limit from the
# flip-flops' mean. A few ps outside their range is timed like any skew.
set flop_arrivals {}
set sram_arrivals {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set arrival [get_property $pin arrival_max_rise]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_arrivals [$inst getName] $arrival
    } elseif {![get_property [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]] is_clock_gate]} {
        lappend flop_arrivals $arrival
    }
}
set earliest [tcl::mathfunc::min {*}$flop_arrivals]
set latest   [tcl::mathfunc::max {*}$flop_arrivals]
set mean     [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
foreach {sram arrival} $sram_arrivals {
    puts [format "cts: %s clock at %.1f ps, flip-flops %.1f to %.1f ps, mean %.1f ps" \
        $sram $arrival $earliest $latest $mean]
    if {abs($arrival - $mean) > $clock_max_skew} {
        error "cts: $sram is clocked more than $clock_max_skew ps from the flip-flops' mean"
    }
}

# ---- Timing repair ----------------------------------------------------------
# Hold waits for the scan restitch stage, which first takes the chains onto
# shared clock leaves and removes the scan links' hold buffers.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# ---- Timing -----------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing 4_cts

save_stage 4_cts
