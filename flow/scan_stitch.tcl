# ----------------------------------------------------------------------------
# scan_stitch.tcl   Scan chains stitched by placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]
open_stage 3_2_spares

set block [ord::get_db_block]

# ---- Scan flip-flops by domain ----------------------------------------------
set core_flops [scan_flops clk]
set apb_flops  [scan_flops pclk]
puts "scan_stitch: [llength $core_flops] flip-flops on clk, [llength $apb_flops] on pclk"

set follower [synchronizer_pairs [concat $core_flops $apb_flops]]
puts "scan_stitch: [dict size $follower] synchronizer first stages paired with their second stage"

# ---- Chain order ------------------------------------------------------------
# Each domain is cut into vertical strips of equal count, one a chain. A chain
# climbs the west half of its strip and comes back down the east half, so
# that it starts and ends near the scan pins on the south edge.
proc location {inst} { $inst getLocation }

proc order_chains {flops count} {
    set seconds [dict values $::follower]
    set heads {}
    foreach inst $flops {
        if {$inst ni $seconds} { lappend heads $inst }
    }
    set heads [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $heads]
    set chains {}
    set total [llength $heads]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last  [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $heads $first $last]
        set half  [expr {[llength $strip] / 2}]
        set up    [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} [lrange $strip 0 [expr {$half - 1}]]]
        set down  [lsort -command {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}} [lrange $strip $half end]]
        lappend chains [with_followers [concat $up $down]]
    }
    return $chains
}

set chains [concat \
    [order_chains $core_flops $scan_chains_core] \
    [order_chains $apb_flops  $scan_chains_apb]]

# ---- Stitch -----------------------------------------------------------------
# The RTL ties scan_out low, so each port leaves its tie for the last QN.
set index 0
set tie_nets {}
foreach chain $chains {
    if {[llength $chain] > $scan_chain_max} { error "scan_stitch: chain $index has [llength $chain] flip-flops" }
    set last [link_chain $chain [port_net "scan_in\[$index\]"]]
    set out [$block findBTerm "scan_out\[$index\]"]
    if {[$out getNet] ne "NULL"} { lappend tie_nets [[$out getNet] getName] }
    $out disconnect
    $out connect $last
    puts "scan_stitch: chain $index, [llength $chain] flip-flops"
    incr index
}

# ---- Dead ties --------------------------------------------------------------
# Tie cells and buffers that drove only the old scan outputs are removed.
while {[llength $tie_nets]} {
    set net [$block findNet [lindex $tie_nets 0]]
    set tie_nets [lrange $tie_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getName] ni $tie_nets} { lappend tie_nets [$input getName] }
    }
    puts "scan_stitch: removing [$driver getName] ([[$driver getMaster] getName]), which drives nothing"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

save_stage 3_3_scan_stitch
