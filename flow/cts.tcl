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
# skew, so their clock pins are taken off before the tree is built.
set block [ord::get_db_block]
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    lappend spare_flops $inst [[$pin getNet] getName]
    $pin disconnect
}

# ---- Clock trees ------------------------------------------------------------
# The clock pins sit at the south centre, so each trunk starts there.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers \
    -max_skew $clock_build_skew -apply_ndr half
repair_clock_nets

# ---- Spare flip-flops on the leaves -----------------------------------------
# Each spare flip-flop takes its clock from the nearest leaf of its own clock
# that no clock gate lies above, where it is balanced like the functional
# registers of that leaf. Leaves that clock only SRAMs are left out.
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

# Moves a spare's clock buffer beside another buffer, onto that one's input
# net, unless it is there already
proc move_clock_buffer {buffer feed beside} {
    set input [$buffer findITerm A]
    if {[$input getNet] eq $feed} return
    $input disconnect
    $buffer setOrient [$beside getOrient]
    $buffer setLocation {*}[$beside getLocation]
    $input connect $feed
}

# Mean clock arrival of the functional registers on a leaf net
proc leaf_arrival {net} {
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![dict exists $::flop_clock_pins $iterm] || [string match spare_* [[$iterm getInst] getName]]} continue
        set sum [expr {$sum + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

# The spare groups lie up to 70 um from the nearest ungated leaf. A spare
# farther than spare_clock_reach from every pin of its leaf would delay that
# leaf's registers with its wire, so it gets a leaf buffer of its own beside
# the leaf's, on the same branch. Of the clock buffers, the one that brings
# the spare and the leaf's registers nearest to their arrival before is kept.
set dbu [$block getDbUnitsPerMicron]
set leaves {}
set leaf_targets {}
set joined 0
set buffered 0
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
    if {$best eq ""} { error "cts: no ungated leaf of $clock_name for [$inst getName]" }
    set distance [expr {double($best_distance) / $dbu}]

    if {$distance <= $spare_clock_reach} {
        $pin connect $best
        incr joined
        puts [format "cts: %s on %s, %.1f um from its nearest pin" [$inst getName] [$best getName] $distance]
        continue
    }

    # Each leaf is held to its registers' arrival before any spare joined it
    # where spare_clock_target is "first". Release 2.0's layout measured it
    # again for each spare ("each").
    estimate_parasitics -placement
    if {$spare_clock_target eq "first" && [dict exists $leaf_targets $best]} {
        set target [dict get $leaf_targets $best]
    } else {
        set target [leaf_arrival $best]
        dict set leaf_targets $best $target
    }
    set leaf_buffer [driver_of $best]
    set feeds [list [[$leaf_buffer findITerm A] getNet] $leaf_buffer]
    # A spare far from every ungated leaf arrives late even on the largest
    # buffer, so with spare_clock_levels 2 its buffer may also stand beside
    # the branch's own buffer and take the clock one level higher.
    set branch_buffer [driver_of [lindex $feeds 0]]
    if {$spare_clock_levels > 1 && $branch_buffer ne "" && [$branch_buffer findITerm A] ne "NULL"
            && [[$branch_buffer findITerm A] getNet] ne "NULL"} {
        lappend feeds [[$branch_buffer findITerm A] getNet] $branch_buffer
    }
    lassign $feeds feed beside
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_[$inst getName]]
    $buffer setOrient [$beside getOrient]
    $buffer setLocation {*}[$beside getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_[$inst getName]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net

    set choice {}
    foreach {feed beside} $feeds {
        move_clock_buffer $buffer $feed $beside
        foreach master $clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set arrival [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]
            set miss [expr {abs($arrival - $target) + abs([leaf_arrival $best] - $target)}]
            if {$choice eq "" || $miss < [lindex $choice 1]} { set choice [list $master $miss $arrival $feed $beside] }
        }
    }
    lassign $choice master miss arrival feed beside
    move_clock_buffer $buffer $feed $beside
    $buffer swapMaster [[ord::get_db] findMaster $master]
    incr buffered
    puts [format "cts: %s on a %s beside %s, %.1f um from its nearest pin, clocked at %.1f ps against %.1f ps" \
        [$inst getName] $master [$beside getName] $distance $arrival $target]
}
global_connect
puts "cts: spare flip-flops, $joined on ungated leaves and $buffered on leaf buffers of their own"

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
