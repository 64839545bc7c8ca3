# ----------------------------------------------------------------------------
# floorplan.tcl   Die, macros, keep-out, rows and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# ---- Netlist ----------------------------------------------------------------
read_synthesized_netlist
set ::clock_tree_built 0
read_constraints
set_wire_models

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Complemented registers -------------------------------------------------
# A register that synthesis stored complemented drives its source name from
# QN, so the net keeps that name. The flip-flop itself is renamed with
# _inverted after the register's name, so that the sign-off rtl check pairs
# the register by its net and not by an instance of the other polarity. The
# synthesis register record lists them with QN of the same polarity.
set renamed 0
set record [open [file join [file dirname $::env(NETLIST)] synth_registers.tsv]]
while {[gets $record line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign [split $line \t] source fate instance pin polarity
    if {$fate ne "kept" || $pin ne "QN" || $polarity ne "same"} continue
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { error "floorplan: no register $instance in the netlist" }
    set cut [string first \$ $instance]
    regexp {^(.*?)((\[[0-9]+\])*)$} [string range $instance 0 [expr {$cut - 1}]] -> stem index
    $inst rename [string map {\[ \\[ \] \\]} ${stem}_inverted$index][string range $instance $cut end]
    incr renamed
}
close $record
puts "floorplan: $renamed registers stored complemented, renamed with _inverted"

# ---- Die size ---------------------------------------------------------------
# The core is square and takes cells and macros at the target utilization,
# plus the part of the keep-out that lies inside it.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set sram_master [[ord::get_db] findMaster $macro_master]
set sram_width  [expr {[$sram_master getWidth]  / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set bank_master [[ord::get_db] findMaster $ref_master]
set bank_width  [expr {[$bank_master getWidth]  / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set ref_column_height [expr {4 * $bank_height + 2 * $ref_pair_gap + $ref_row_gap}]

set keepout_in_core [expr {($keepout_size - $core_margin) ** 2}]
set core_side [expr {sqrt(($cell_area + $macro_area) / $utilization + $keepout_in_core)}]

# The spare pool joins the cells after global placement, a group for every
# grid square of standard-cell area, so the die is sized with it.
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "floorplan: no master $name" }
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}
set group_area [expr {[master_area $spare_tie_low] + [master_area $spare_tie_high]}]
foreach {name count} $spare_group { set group_area [expr {$group_area + $count * [master_area $name]}] }
set edge_area 0.0
foreach {name count} $spare_edge_extra { set edge_area [expr {$edge_area + $count * [master_area $name]}] }
set sram_count [llength $macros]
for {set pass 0} {$pass < 2} {incr pass} {
    set halo_area [expr {$sram_count * 2 * $macro_halo * 2 * sqrt($macro_area / $sram_count)}]
    set free_area [expr {$core_side ** 2 - $macro_area - $halo_area - $keepout_in_core}]
    set grid_pitch [expr {$core_side / ceil($core_side / $spare_pitch)}]
    set spare_groups [expr {round($free_area / $grid_pitch ** 2)}]
    set spare_area [expr {$spare_groups * $group_area + 2 * ($core_side / $grid_pitch) * $edge_area}]
    set core_side [expr {sqrt(($cell_area + $spare_area + $macro_area) / $utilization + $keepout_in_core)}]
}
puts [format "floorplan: about %d spare groups of %.2f um2, %.1f um2 with the edge cells" \
    $spare_groups $group_area $spare_area]

# Two reference macros stand one above the other with a channel between their
# read-data edges. A smaller netlist cannot shrink the die below that, and
# then misses the utilization target.
set least_side [expr {2 * $sram_height + 2 * $macro_halo + $ref_row_gap}]
if {$ref_master ne $macro_master} {
    set least_side [expr {max($sram_height, $ref_column_height) + 2 * $macro_halo}]
}
if {$core_side < $least_side} {
    puts [format "floorplan: core of %.2f um is below the macro stack, widened to %.2f um" $core_side $least_side]
    set core_side $least_side
}
set row_height 0.27
set core_side [expr {ceil($core_side / $row_height) * $row_height}]
set die_side  [expr {$core_side + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f um, die %.2f um" \
    $cell_area $macro_area $core_side $die_side]

# The kept outline may take the cells at a little above the target, but not
# at a full point more.
if {[dict exists $kept_die_side $design]} {
    set die_side  [dict get $kept_die_side $design]
    set core_side [expr {$die_side - 2 * $core_margin}]
    set kept_utilization [expr {($cell_area + $spare_area + $macro_area) / ($core_side ** 2 - $keepout_in_core)}]
    puts [format "floorplan: die kept at %.2f um, core %.2f um, utilization %.2f%% with the pool" \
        $die_side $core_side [expr {100 * $kept_utilization}]]
    if {$kept_utilization > $utilization + 0.01} {
        error [format "floorplan: the kept die takes the cells at %.2f%%, over %.0f%% by a point" \
            [expr {100 * $kept_utilization}] [expr {100 * $utilization}]]
    }
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin [expr {$die_side - $core_margin}] [expr {$die_side - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$die_side - $core_margin}]
set core_uy [expr {$die_side - $core_margin}]

# ---- Keep-out ---------------------------------------------------------------
# The process and thermal monitor takes the northeast corner, with no cells
# and no wires below M7.
set keepout [list [expr {$die_side - $keepout_size}] [expr {$die_side - $keepout_size}] $die_side $die_side]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6} {
    create_obstruction -region $keepout -layer $layer
}

# ---- Macros -----------------------------------------------------------------
# The fakeram pins lie on its west edge, read data at the bottom, so MY faces
# them east and R180 faces them east with read data on top.
proc find_macro {pattern {master ""}} {
    if {$master eq ""} { set master $::macro_master }
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] macros match $pattern" }
    return [lindex $found 0]
}

# place_macro snaps pins onto the M4 tracks, which can lift a macro by up to
# one track, so the upper row starts a track lower.
set high_y  [expr {$core_uy - $sram_height - 0.048}]
source [file join [file dirname [info script]] pin_places.tcl]

if {$ref_master eq $macro_master} {
    # The reference window has a column per bank and a row per window half,
    # with read data toward the array's horizontal centre line.
    set west_x  $core_lx
    set east_x  [expr {$core_lx + $sram_width + $ref_column_gap}]
    set low_y   $core_ly
    place_macro -macro_name [find_macro *ref_sram_w0_b0*] -location [list $west_x $low_y]  -orientation R180
    place_macro -macro_name [find_macro *ref_sram_w0_b1*] -location [list $east_x $low_y]  -orientation R180
    place_macro -macro_name [find_macro *ref_sram_w1_b0*] -location [list $west_x $high_y] -orientation MY
    place_macro -macro_name [find_macro *ref_sram_w1_b1*] -location [list $east_x $high_y] -orientation MY
} else {
    # Each bank is a pair of half-word macros. A column per bank holds the
    # two window halves, each pair with its control pins facing each other
    # so that the shared address and enables stay short, and the whole
    # array is centred on the reference pins. MY faces the pins east with
    # the control pins on top, R180 with them at the bottom.
    set west_pins [lmap {name place} [dict get $pin_places west] { set place }]
    set pin_centre [expr {([tcl::mathfunc::min {*}$west_pins] + [tcl::mathfunc::max {*}$west_pins]) / 2 \
        * $die_side / $pin_places_side}]
    set array_ly [expr {$pin_centre - $ref_column_height / 2}]
    set array_ly [expr {max($core_ly + $macro_halo, min($array_ly, $core_uy - $macro_halo - $ref_column_height))}]
    set array_ly [expr {round($array_ly / 0.27) * 0.27}]
    set west_x  $core_lx
    set east_x  [expr {$core_lx + $bank_width + $ref_column_gap}]
    set slots [list \
        w0 u_ram_low  MY   0.0 \
        w0 u_ram_high R180 [expr {$bank_height + $ref_pair_gap}] \
        w1 u_ram_low  MY   [expr {2 * $bank_height + $ref_pair_gap + $ref_row_gap}] \
        w1 u_ram_high R180 [expr {3 * $bank_height + 2 * $ref_pair_gap + $ref_row_gap}]]
    foreach {half half_word orient offset} $slots {
        set y [expr {$array_ly + $offset}]
        place_macro -macro_name [find_macro *ref_sram_${half}_b0*${half_word}* $ref_master] \
            -location [list $west_x $y] -orientation $orient
        place_macro -macro_name [find_macro *ref_sram_${half}_b1*${half_word}* $ref_master] \
            -location [list $east_x $y] -orientation $orient
    }
    puts [format "floorplan: reference array %.2f x %.2f um from y = %.2f um, pins centred at %.2f um" \
        [expr {2 * $bank_width + $ref_column_gap}] $ref_column_height $array_ly $pin_centre]
}

# The current-block pair faces itself against the north edge, west of the
# keep-out, with the fill logic between the two pin edges.
set cur_east_x [expr {$die_side - $keepout_size - $cur_keepout_gap - $sram_width}]
set cur_west_x [expr {$cur_east_x - $cur_pair_gap - $sram_width}]
place_macro -macro_name [find_macro *cur_sram_0*] -location [list $cur_west_x $high_y] -orientation MY
place_macro -macro_name [find_macro *cur_sram_1*] -location [list $cur_east_x $high_y] -orientation R0

foreach inst $macros { $inst setPlacementStatus FIRM }

# ---- Rows -------------------------------------------------------------------
# Rows stop short of the keep-out, so that no tap or filler lands there.
set keepout_x [expr {([lindex $keepout 0] - $macro_halo) * $dbu}]
set keepout_y [expr {([lindex $keepout 1] - $macro_halo) * $dbu}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
    set site_width [[$row getSite] getWidth]
    set sites [expr {int(($keepout_x - [$box xMin]) / $site_width)}]
    set origin [$row getOrigin]
    set name   [$row getName]
    set orient [$row getOrient]
    set site_master [$row getSite]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---- Pins -------------------------------------------------------------------
# The four instances share one slot in the SoC, so every pin keeps its edge,
# its order and its place along the edge from release 1.2. The places scale
# with the die, which follows the netlist, so that no pin falls off a smaller
# die. The clocks enter at the south centre, where the trunk starts.
set pin_scale [expr {$die_side / $pin_places_side}]

# On a die well below release 2.0's, scaled places on the north and east
# edges would reach into the keep-out, which does not shrink. There the pins
# are spread from their scaled first place up to the keep-out, less the
# clearance that release 2.0 left on that edge.
set spread {}
if {$die_side < $release20_side - 1.0} {
    set keepout_start [expr {$die_side - $keepout_size}]
    foreach edge {north east} {
        set places [lmap {name place} [dict get $pin_places $edge] { expr {$place * $release20_side / $pin_places_side} }]
        set first [tcl::mathfunc::min {*}$places]
        set last  [tcl::mathfunc::max {*}$places]
        set clearance [expr {$release20_side - $keepout_size - $last}]
        set new_first [expr {$first * $die_side / $release20_side}]
        set new_last  [expr {$keepout_start - $clearance}]
        dict set spread $edge [list $first $last $new_first $new_last]
        puts [format "floorplan: %s pins spread over %.3f to %.3f um, %.3f um clear of the keep-out" \
            $edge $new_first $new_last $clearance]
    }
}

set placed {}
dict for {edge pins} $pin_places {
    foreach {name place} $pins {
        set offset [expr {$place * $pin_scale}]
        if {[dict exists $spread $edge]} {
            lassign [dict get $spread $edge] first last new_first new_last
            set release20_place [expr {$place * $release20_side / $pin_places_side}]
            set offset [expr {$new_first + ($release20_place - $first) * ($new_last - $new_first) / ($last - $first)}]
        }
        switch $edge {
            west  { set layer $pin_layer_hor; set location [list 0 $offset] }
            east  { set layer $pin_layer_hor; set location [list $die_side $offset] }
            south { set layer $pin_layer_ver; set location [list $offset 0] }
            north { set layer $pin_layer_ver; set location [list $offset $die_side] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        dict set placed $name 1
    }
}
foreach port [get_ports *] {
    if {![dict exists $placed [get_name $port]]} { error "floorplan: port [get_name $port] has no place of release 1.2" }
}

save_stage 2_1_floorplan
