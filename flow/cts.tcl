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

# ---- Spare flip-flops off the tree ------------------------------------------
# The spare flip-flops stand on a grid over the whole core. As sinks they
# would pull leaves of the ungated tree out toward the pool and raise its
# skew, so a spare within spare_clock_reach of a functional register on its
# clock net is taken off before the tree is built and joins that register's
# leaf afterwards. A spare farther from every such register stays a sink, so
# the tree builder gives it a leaf of its own and balances it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spare_flops {}
set spare_sinks 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    lassign [lrange [$pin getAvgXY] 1 2] x y
    set nearest {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[string match spare_* [$load getName]] || ![string match *DF* [[$load getMaster] getName]]} continue
        lassign [lrange [$iterm getAvgXY] 1 2] load_x load_y
        set distance [expr {double(abs($load_x - $x) + abs($load_y - $y)) / $dbu}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq "" || $nearest > $spare_clock_reach} {
        incr spare_sinks
        continue
    }
    lappend spare_flops $inst [$net getName]
    $pin disconnect
}
puts "cts: [expr {[llength $spare_flops] / 2}] spare flip-flops off the tree, $spare_sinks left as sinks"

# ---- Clock trees ------------------------------------------------------------
# The clock pins sit at the south centre, so each trunk starts there.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers \
    -max_skew $clock_build_skew -apply_ndr half
repair_clock_nets

# ---- Spare flip-flops on the leaves -----------------------------------------
# Each spare taken off joins the nearest leaf of its own clock that no clock
# gate lies above. Leaves that clock only SRAMs are left out.
proc lib_cell {inst} { get_lib_cells -of_objects [sta::db_inst_to_sta $inst] }

set flop_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [get_property [lib_cell $inst] is_clock_gate]} continue
    dict set flop_clock_pins $iterm 1
}

# Leaf nets below a clock net, each with the places of its pins
proc ungated_leaves {clock_net} {
    set leaves {}
    set todo [list $clock_net]
    while {[llength $todo]} {
        set net  [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set points {}
        set flops 0
        foreach iterm [$net getITerms] {
            lappend points [lrange [$iterm getAvgXY] 1 2]
            if {[dict exists $::flop_clock_pins $iterm]} {
                incr flops
                continue
            }
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
            set cell [lib_cell $inst]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                lappend todo [[$inst findITerm Y] getNet]
            }
        }
        if {$flops} { lappend leaves $net $points }
    }
    return $leaves
}

set leaves {}
foreach {inst clock_name} $spare_flops {
    if {![dict exists $leaves $clock_name]} { dict set leaves $clock_name [ungated_leaves [$block findNet $clock_name]] }
    set pin [$inst findITerm CLK]
    lassign [lrange [$pin getAvgXY] 1 2] x y
    set best {}
    foreach {net points} [dict get $leaves $clock_name] {
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    set distance [expr {$best eq "" ? "" : double($best_distance) / $dbu}]
    if {$best eq "" || $distance > $spare_clock_reach} {
        error "cts: no ungated leaf of $clock_name within $spare_clock_reach um of [$inst getName]"
    }
    $pin connect $best
    puts [format "cts: %s on %s, %.1f um from its nearest pin" [$inst getName] [$best getName] $distance]
}
global_connect
puts "cts: spare flip-flops, [expr {[llength $spare_flops] / 2}] joined to ungated leaves and $spare_sinks clocked by the tree"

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
