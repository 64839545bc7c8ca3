# ----------------------------------------------------------------------------
# congestion_map.tcl   Global routes and routing grid for the congestion map
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_db $build/5_1_global_route.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ---- Guides -----------------------------------------------------------------
# Global routing writes a congestion report only on overflow, so the map is
# drawn from the guides that it keeps in the database. A guide box also
# covers the pin-access gcells on the layers around each pin, so demand read
# from the guides over-counts real usage and serves as a proxy only.
write_guides $build/5_1_guides.txt

set guides    0
set congested 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        incr guides
        if {[$guide isCongested]} { incr congested }
    }
}
puts "congestion_map: $congested of $guides guides marked congested by global routing"

# ---- Grid -------------------------------------------------------------------
set out [open $build/5_1_congestion_grid.txt w]
set die [$block getDieArea]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set gcells [$block getGCellGrid]
puts $out "gcell_x [$gcells getGridX]"
puts $out "gcell_y [$gcells getGridY]"

# ---- Layers -----------------------------------------------------------------
# The layer adjustment is a router setting that the database does not keep,
# so it is read from the routing script.
set script [open [file join [file dirname [info script]] global_route.tcl]]
set route_script [read $script]
close $script
if {![regexp {set_global_routing_layer_adjustment\s+\S+\s+([0-9.]+)} $route_script -> adjustment]} {
    error "congestion_map: no layer adjustment in global_route.tcl"
}

# Each pattern is an origin, a track count and a step, across the layer.
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer  [$tech findLayer $name]
    set tracks [$block findTrackGrid $layer]
    set direction [$layer getDirection]
    set patterns {}
    if {$direction eq "HORIZONTAL"} {
        for {set i 0} {$i < [$tracks getNumGridPatternsY]} {incr i} {
            lappend patterns {*}[$tracks getGridPatternY $i]
        }
    } else {
        for {set i 0} {$i < [$tracks getNumGridPatternsX]} {incr i} {
            lappend patterns {*}[$tracks getGridPatternX $i]
        }
    }
    puts $out "layer $name $direction [$layer getPitch] $adjustment $patterns"
}

# ---- Macros and keep-out ----------------------------------------------------
# A macro line ends with the box around its signal pins, which marks its pin
# edge.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {$pins eq ""} {
            set pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        } else {
            lassign $pins x1 y1 x2 y2
            set pins [list [expr {min($x1, [$pin xMin])}] [expr {min($y1, [$pin yMin])}] \
                [expr {max($x2, [$pin xMax])}] [expr {max($y2, [$pin yMax])}]]
        }
    }
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $out "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
puts "congestion_map: wrote $build/5_1_guides.txt and $build/5_1_congestion_grid.txt"
