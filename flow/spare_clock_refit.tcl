# ----------------------------------------------------------------------------
# spare_clock_refit.tcl   Spare clock buffers refitted on global routes
# ----------------------------------------------------------------------------
# Sourced by the global route stage inside its incremental session.

# ---- Registers' mean arrival ------------------------------------------------
# The tree stage chose each spare's clock buffer on the placement estimate,
# which put long, lightly driven clock wires up to 25 ps late against the
# routed tree. On the global routes each buffer is chosen again, by size and
# by the branch that feeds it (its own, the one above or the leaf below), to
# clock its spare nearest the mean arrival of the functional registers of its
# clock.
proc clock_mean {clock_name} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        if {[get_property [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]] is_clock_gate]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

# Moves an input pin onto a net, unless it is there already
proc feed_input {input net} {
    if {[$input getNet] eq $net} return
    $input disconnect
    $input connect $net
}

set block [ord::get_db_block]
estimate_parasitics -global_routing
set means {}
set refitted 0
foreach buffer [$block getInsts] {
    if {![string match clkbuf_spare_* [$buffer getName]]} continue
    set input  [$buffer findITerm A]
    set spare  [$block findInst [string range [$buffer getName] 7 end]]
    set pin    [$spare findITerm CLK]
    set clock_name [get_name [lindex [get_property [sta::db_to_sta_pin $pin] clocks] 0]]
    if {![dict exists $means $clock_name]} { dict set means $clock_name [clock_mean $clock_name] }
    set target [dict get $means $clock_name]

    # The branch that feeds the buffer now, the one above it, and the output
    # of the nearest buffer on it, one level below
    set feeds [list [$input getNet]]
    set upper [driver_of [$input getNet]]
    if {$upper ne "" && [$upper findITerm A] ne "NULL" && [[$upper findITerm A] getNet] ne "NULL"} {
        lappend feeds [[$upper findITerm A] getNet]
    }
    lassign [$buffer getLocation] x y
    set lower {}
    foreach iterm [[$input getNet] getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $buffer || [$iterm isOutputSignal] || [$inst findITerm Y] eq "NULL"} continue
        if {![get_property [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]] is_buffer]} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$lower eq "" || $distance < [lindex $lower 1]} { set lower [list $inst $distance] }
    }
    if {$lower ne "" && [[[lindex $lower 0] findITerm Y] getNet] ne "NULL"} {
        lappend feeds [[[lindex $lower 0] findITerm Y] getNet]
    }

    set start [list [[$buffer getMaster] getName] [$input getNet] [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]]
    set choice {}
    foreach feed $feeds {
        feed_input $input $feed
        foreach master $clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -global_routing
            set arrival [get_property [sta::db_to_sta_pin $pin] arrival_max_rise]
            if {$choice eq "" || abs($arrival - $target) < abs([lindex $choice 2] - $target)} {
                set choice [list $master $feed $arrival]
            }
        }
    }
    lassign $choice master feed arrival
    feed_input $input $feed
    $buffer swapMaster [[ord::get_db] findMaster $master]
    if {$master ne [lindex $start 0] || $feed ne [lindex $start 1]} { incr refitted }
    puts [format "spare_clock_refit: %s %s on %s, %.1f ps, was %s on %s at %.1f ps, registers' mean %.1f ps" \
        [$spare getName] $master [$feed getName] $arrival [lindex $start 0] [[lindex $start 1] getName] \
        [lindex $start 2] $target]
}
puts "spare_clock_refit: $refitted spare clock buffers changed"
