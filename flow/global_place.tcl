# ----------------------------------------------------------------------------
# global_place.tcl   Timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_3_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- Idle gate --------------------------------------------------------------
# The idle gate stands in the core's first row, centred on the clock pin, so
# that the whole tree hangs below it. It is held there like the macros.
set block [ord::get_db_block]
set gate  [$block findInst $idle_gate_instance]
if {$gate eq "NULL"} { error "global_place: no idle gate $idle_gate_instance" }
$gate swapMaster [[ord::get_db] findMaster $idle_gate_master]

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set first   {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} continue
    if {$first eq "" || [$box yMin] < [[$first getBBox] yMin]} { set first $row }
}
if {$first eq ""} { error "global_place: no row above the clock pin" }

# Taps are the only cells placed so far. The gate steps a site at a time,
# alternately east and west, off any that it would overlap.
set site_width [[$first getSite] getWidth]
set gate_width [[$gate getMaster] getWidth]
set row_x      [lindex [$first getOrigin] 0]
set row_y      [lindex [$first getOrigin] 1]
set row_height [[$first getSite] getHeight]
set centre_x   [expr {$row_x + round(($pin_x - $gate_width / 2.0 - $row_x) / $site_width) * $site_width}]
proc overlaps_placed {x y width height} {
    foreach inst [$::block getInsts] {
        if {$inst eq $::gate || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
            return 1
        }
    }
    return 0
}
for {set step 0} {$step < 200} {incr step} {
    set x [expr {$centre_x + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site_width}]
    if {![overlaps_placed $x $row_y $gate_width $row_height]} break
}
if {$step == 200} { error "global_place: no free site for the idle gate" }
$gate setOrient [$first getOrient]
$gate setLocation $x $row_y
$gate setPlacementStatus FIRM
puts [format "global_place: idle gate %s (%s) at %.3f %.3f um, clock pin at %.3f um" \
    $idle_gate_instance $idle_gate_master [expr {double($x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($row_y) / [$block getDbUnitsPerMicron]}] [expr {double($pin_x) / [$block getDbUnitsPerMicron]}]]
set_global_routing_layer_adjustment $signal_layers 0.25

global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_global_place
