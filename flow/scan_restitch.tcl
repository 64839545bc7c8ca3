# ----------------------------------------------------------------------------
# scan_restitch.tcl   Scan chains restitched in clock tree order
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
open_stage 4_cts 1

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires on M5, as the tree stage estimates them
set_wire_rc -clock -layer M5

# ---- Scan flip-flops by domain ----------------------------------------------
set core_flops [scan_flops clk]
set apb_flops  [scan_flops pclk]
set follower   [synchronizer_pairs [concat $core_flops $apb_flops]]

# ---- Old links --------------------------------------------------------------
# The chains of the placement stage are cut at every SI pin and at the input
# of each scan_out port buffer. Buffers left driving nothing, the hold buffers
# of those links, are removed. Port buffers stay.
set loose {}
foreach inst [concat $core_flops $apb_flops] {
    set pin [$inst findITerm SI]
    if {[$pin getNet] eq "NULL"} continue
    lappend loose [[$pin getNet] getName]
    $pin disconnect
}

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

# The pin that the last QN of chain index drives: the port buffer's input, or
# the port itself
proc tail_pin {index} {
    set bterm [$::block findBTerm "scan_out\[$index\]"]
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver ne "" && [is_buffer $driver]} { return [$driver findITerm A] }
    }
    return $bterm
}

set chain_count [expr {$scan_chains_core + $scan_chains_apb}]
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
    set pin [tail_pin $index]
    if {[$pin getNet] ne "NULL"} {
        lappend loose [[$pin getNet] getName]
        $pin disconnect
    }
    lappend tails $pin
}

set removed 0
set removed_hold 0
while {[llength $loose]} {
    set net [$block findNet [lindex $loose 0]]
    set loose [lrange $loose 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    set driver [driver_of $net]
    if {$loads || $driver eq "" || ![is_buffer $driver]} continue
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]]} continue
    lappend loose [$input getName]
    if {[string match hold* [$driver getName]]} { incr removed_hold }
    incr removed
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "scan_restitch: $removed buffers of the old links removed, $removed_hold of them hold buffers"

# ---- Chain order ------------------------------------------------------------
# The chains follow the clock tree. Its leaves are taken depth first, so that
# most links between two leaves join leaves of one parent buffer, whose
# common clock path leaves little on-chip variation for hold to cover. The
# sequence is cut into chains of equal count, so a chain starts and ends
# wherever the cut falls, and its port links are left to repair.
proc leaf {inst} { [[$inst findITerm CLK] getNet] getName }

# The clock net before a clock net, through a buffer or a clock gate
proc parent_net {net} {
    if {[llength [$net getBTerms]]} { return {} }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return [$iterm getNet] }
    }
    return {}
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Orders one leaf from the flip-flop nearest to the point where the chain
# stands, towards the next leaf: nearest neighbour first, then segment
# reversals while they shorten the path and its step to the target.
proc leaf_path {insts from target} {
    set points {}
    foreach inst $insts { lappend points [$inst getLocation] }
    set count [llength $insts]
    set left {}
    for {set i 0} {$i < $count} {incr i} { lappend left $i }
    set order {}
    set here $from
    while {[llength $left]} {
        set best {}
        foreach i $left {
            set d [distance [lindex $points $i] $here]
            if {$best eq "" || $d < $best_distance} {
                set best $i
                set best_distance $d
            }
        }
        lappend order $best
        set here [lindex $points $best]
        set left [lsearch -all -inline -not -exact $left $best]
    }

    # Point k of the path, with the target behind the last
    set path [lmap i $order { lindex $points $i }]
    lappend path $target
    for {set pass 0} {$pass < 8} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count - 1} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $path $i-1] ax ay
                lassign [lindex $path $i]   bx by
                lassign [lindex $path $j]   cx cy
                lassign [lindex $path $j+1] dx dy
                set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy) \
                              - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                if {$gain > 0} {
                    set path  [lreplace $path  $i $j {*}[lreverse [lrange $path  $i $j]]]
                    set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return [lmap i $order { lindex $insts $i }]
}

# Leaves below a clock net, depth first. Of the nets that a net drives, the
# one whose flip-flops lie nearest to the last leaf comes next. Returns the
# leaves and the point where the last one ends.
proc tree_order {net point} {
    set order {}
    if {[dict exists $::members $net]} {
        lappend order $net
        set point [dict get $::centres $net]
    }
    set left [expr {[dict exists $::children $net] ? [dict get $::children $net] : {}}]
    while {[llength $left]} {
        set next [lindex $left 0]
        foreach child $left {
            if {[distance [dict get $::centres $child] $point] < [distance [dict get $::centres $next] $point]} { set next $child }
        }
        set left [lsearch -all -inline -not -exact $left $next]
        lassign [tree_order $next $point] below point
        lappend order {*}$below
    }
    list $order $point
}

proc order_chains {flops count} {
    set seconds [dict values $::follower]

    # Clock nets from the leaves up to the clock port
    set ::members  {}
    set ::children {}
    set below {}
    set roots {}
    foreach inst $flops {
        if {$inst in $seconds} continue
        set net [[$inst findITerm CLK] getNet]
        set name [$net getName]
        dict lappend ::members $name $inst
        dict lappend below $name [$inst getLocation]
        while {[set up [parent_net $net]] ne ""} {
            set parent [$up getName]
            dict lappend below $parent [$inst getLocation]
            if {![dict exists $::children $parent] || $name ni [dict get $::children $parent]} { dict lappend ::children $parent $name }
            set net $up
            set name $parent
        }
        if {$name ni $roots} { lappend roots $name }
    }
    set ::centres {}
    dict for {name points} $below {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        dict set ::centres $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }

    set leaves {}
    set point {0 0}
    foreach root $roots {
        lassign [tree_order $root $point] order point
        lappend leaves {*}$order
    }

    # Flip-flops in tree order, cut into chains
    set sequence {}
    set point {0 0}
    for {set k 0} {$k < [llength $leaves]} {incr k} {
        set leaf [lindex $leaves $k]
        set target [expr {$k + 1 < [llength $leaves] ? [dict get $::centres [lindex $leaves $k+1]] : $point}]
        foreach inst [leaf_path [dict get $::members $leaf] $point $target] {
            lappend sequence $inst
            set point [$inst getLocation]
        }
    }
    set chains {}
    set total [llength $sequence]
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend chains [with_followers [lrange $sequence [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]]
    }
    return $chains
}

set chains [concat \
    [order_chains $core_flops $scan_chains_core] \
    [order_chains $apb_flops  $scan_chains_apb]]

# ---- Stitch -----------------------------------------------------------------
# A chain starts behind its scan_in port buffer, where there is one.
proc head_net {index} {
    set net [port_net "scan_in\[$index\]"]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
        return [[[lindex $loads 0] findITerm Y] getNet]
    }
    return $net
}

set index 0
set links 0
set crossing 0
foreach chain $chains {
    if {[llength $chain] > $scan_chain_max} { error "scan_restitch: chain $index has [llength $chain] flip-flops" }
    set last [link_chain $chain [head_net $index]]
    [lindex $tails $index] connect $last
    for {set i 1} {$i < [llength $chain]} {incr i} {
        incr links
        if {[leaf [lindex $chain $i]] ne [leaf [lindex $chain $i-1]]} { incr crossing }
    }
    puts "scan_restitch: chain $index, [llength $chain] flip-flops"
    incr index
}
puts "scan_restitch: $links links, $crossing of them between two clock leaves"

# ---- Timing repair ----------------------------------------------------------
# A QN pin also drives its register's readers, so a long new link is repaired
# for setup as well as hold.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# ---- Timing -----------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing 4_2_scan_restitch

save_stage 4_2_scan_restitch
