# ----------------------------------------------------------------------------
# spares.tcl   Spare cell pool on a regular grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_1_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Obstacles --------------------------------------------------------------
# Macros with their halos, the keep-out and the fixed cells (taps) take no
# group. Boxes are in microns.
proc um {value} { expr {$value / double($::dbu)} }

set core      [$block getCoreArea]
set core_lx   [um [$core xMin]]
set core_ly   [um [$core yMin]]
set core_ux   [um [$core xMax]]
set core_uy   [um [$core yMax]]
set die_side  [um [[$block getDieArea] xMax]]

set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                          [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
set keepout_lx [expr {$die_side - $keepout_size - $macro_halo}]
lappend blocked [list $keepout_lx $keepout_lx $die_side $die_side]

proc inside {x y box} {
    lassign $box lx ly ux uy
    expr {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy}
}

proc free_point {x y margin} {
    foreach box $::blocked {
        lassign $box lx ly ux uy
        if {[inside $x $y [list [expr {$lx - $margin}] [expr {$ly - $margin}] [expr {$ux + $margin}] [expr {$uy + $margin}]]]} {
            return 0
        }
    }
    expr {$x - $margin >= $::core_lx && $x + $margin <= $::core_ux && $y - $margin >= $::core_ly && $y + $margin <= $::core_uy}
}

# ---- Grid -------------------------------------------------------------------
# Points sit half a pitch in from the core edge. A point that falls in
# a halo or the keep-out moves to the nearest free place within half a pitch,
# which puts groups into the channels between the SRAMs, and is dropped where
# there is none.
set margin 2.5

proc nearest_free {x y} {
    set reach [expr {$::spare_pitch / 2}]
    set step 0.5
    set best {}
    set best_distance 1e9
    for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + $step}]} {
        for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + $step}]} {
            set distance [expr {hypot($dx, $dy)}]
            if {$distance >= $best_distance || $distance > $reach} continue
            if {[free_point [expr {$x + $dx}] [expr {$y + $dy}] $::margin]} {
                set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
                set best_distance $distance
            }
        }
    }
    return $best
}

set points {}
set moved {}
set columns [expr {int(ceil(($core_ux - $core_lx) / $spare_pitch))}]
set rows    [expr {int(ceil(($core_uy - $core_ly) / $spare_pitch))}]
set pitch_x [expr {($core_ux - $core_lx) / $columns}]
set pitch_y [expr {($core_uy - $core_ly) / $rows}]
set offset_x [expr {$core_lx + $pitch_x / 2}]
set offset_y [expr {$core_ly + $pitch_y / 2}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$offset_x + $column * $pitch_x}]
        set y [expr {$offset_y + $row * $pitch_y}]
        if {[free_point $x $y $margin]} {
            lappend points [list "r${row}c${column}" $x $y]
            continue
        }
        set place [nearest_free $x $y]
        if {[llength $place]} { lappend moved [list "r${row}c${column}" {*}$place] }
    }
}

# A moved point is kept where no other group lies within a quarter pitch
proc nearest_point {x y} {
    set best {}
    set best_distance 1e9
    foreach point $::points {
        lassign $point name px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    list $best $best_distance
}

foreach point $moved {
    lassign $point name x y
    if {[lindex [nearest_point $x $y] 1] > $spare_pitch / 4} { lappend points $point }
}
puts [format "spares: grid of %d x %d at %.2f x %.2f um, %d points outside the macros and the keep-out" \
    $columns $rows $pitch_x $pitch_y [llength $points]]
foreach point $points { puts [format "spares: point %s at (%.1f, %.1f)" {*}$point] }

# ---- Extra groups near the control units ------------------------------------
# The units most likely to take a late fix get one more group at the centre of
# their registers, unless a grid point is already within a quarter pitch.
proc unit_centre {unit} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match "${unit}.*" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {!$count} { error "spares: no cell of $unit" }
    list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]
}

foreach unit $spare_units {
    lassign [unit_centre $unit] x y
    lassign [nearest_point $x $y] point distance
    if {$distance < $spare_pitch / 4} {
        puts [format "spares: %s centre (%.1f, %.1f) has %s at %.1f um" $unit $x $y [lindex $point 0] $distance]
        continue
    }
    if {![free_point $x $y $margin]} {
        puts [format "spares: %s centre (%.1f, %.1f) is blocked, served by %s" $unit $x $y [lindex $point 0]]
        continue
    }
    set name [string map {u_ {}} $unit]
    lappend points [list $name $x $y]
    puts [format "spares: extra group %s at (%.1f, %.1f)" $name $x $y]
}

# ---- Edge groups ------------------------------------------------------------
# The northmost point of each column and the westmost point of each row
set north {}
set west {}
foreach point $points {
    lassign $point name x y
    if {![regexp {^r([0-9]+)c([0-9]+)$} $name -> row column]} continue
    if {![dict exists $north $column] || $row > [dict get $north $column]} { dict set north $column $row }
    if {![dict exists $west $row] || $column < [dict get $west $row]} { dict set west $row $column }
}
set edge_groups {}
dict for {column row} $north { lappend edge_groups "r${row}c${column}" }
dict for {row column} $west { lappend edge_groups "r${row}c${column}" }

# ---- Row space --------------------------------------------------------------
# Each row keeps a list of taken intervals, in sites, from the fixed cells.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[[$inst getMaster] isBlock] || $status eq "PLACED" || $status eq "NONE" || $status eq "UNPLACED"} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc overlaps {row_y lx ux} {
    if {![dict exists $::taken $row_y]} { return "" }
    foreach interval [dict get $::taken $row_y] {
        lassign $interval tlx tux
        if {$lx < $tux && $ux > $tlx} { return $tux }
    }
    return ""
}

# Rows ordered by distance from y, each with its x extent
proc rows_near {x y} {
    set found {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x || [$box xMax] < $x} continue
        lappend found [list [expr {abs([$box yMin] + [$box dy] / 2 - $y)}] $row]
    }
    set rows {}
    foreach item [lsort -real -index 0 $found] { lappend rows [lindex $item 1] }
    return $rows
}

# ---- Cells ------------------------------------------------------------------
# Inputs are tied, the low tie for gates and flip-flop data, the high tie for
# buffers and delay cells. Gate outputs stay open. Flip-flops take the clock
# below the idle gate and scan_en, and the chain stitch links their scan pins.
# The tree stage moves each onto its nearest leaf with no unit gate above.
set idle_gate    [$block findInst $idle_gate_instance]
if {$idle_gate eq "NULL"} { error "spares: no idle gate $idle_gate_instance" }
set clock_net    [[$idle_gate findITerm GCLK] getNet]
set apb_clock    [[$block findBTerm pclk] getNet]
set scan_enable  [[$block findBTerm scan_en] getNet]

lassign [unit_centre $spare_apb_unit] apb_x apb_y
set apb_group [lindex [lindex [nearest_point $apb_x $apb_y] 0] 0]

proc new_cell {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    odb::dbInst_create $::block $master $name
}

proc tie_inputs {inst low high} {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master]} {
            switch $pin {
                D   { $iterm connect $low }
                SE  { $iterm connect $::scan_enable }
                CLK { $iterm connect [expr {$::group_name eq $::apb_group ? $::apb_clock : $::clock_net}] }
            }
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            $iterm connect $high
        } else {
            $iterm connect $low
        }
    }
}

set cell_count 0
set flop_count 0
set site_count 0
foreach point $points {
    lassign $point group_name x y
    set contents $spare_group
    if {$group_name in $edge_groups} { set contents [concat $contents $spare_edge_extra] }

    set low_tie  [new_cell $spare_tie_low  spare_${group_name}_tie_low]
    set high_tie [new_cell $spare_tie_high spare_${group_name}_tie_high]
    set low  [odb::dbNet_create $block spare_${group_name}_low]
    set high [odb::dbNet_create $block spare_${group_name}_high]
    [$low_tie findITerm L] connect $low
    [$high_tie findITerm H] connect $high
    set cells [list $low_tie $high_tie]

    set kinds [dict create]
    foreach {master_name count} $contents {
        regexp {^([A-Z]+[0-9]*)} $master_name -> kind
        set kind [string tolower $kind]
        for {set copy 0} {$copy < $count} {incr copy} {
            set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            dict set kinds $kind [expr {$index + 1}]
            set inst [new_cell $master_name spare_${group_name}_${kind}_$index]
            tie_inputs $inst $low $high
            lappend cells $inst
            if {[string match SDFH* $master_name]} {
                [$inst findITerm QN] connect [odb::dbNet_create $block [$inst getName]_qn]
                incr flop_count
            }
        }
    }

    # Row by row from the point outward, each row up to spare_row_width wide
    set x_dbu [expr {round($x * $dbu)}]
    set y_dbu [expr {round($y * $dbu)}]
    set row_limit [expr {round($spare_row_width * $dbu)}]
    set pending $cells
    foreach row [rows_near $x_dbu $y_dbu] {
        if {![llength $pending]} break
        set box [$row getBBox]
        set row_y [$box yMin]
        set origin_x [lindex [$row getOrigin] 0]
        set start [expr {$x_dbu - $row_limit / 2}]
        set next [expr {$origin_x + int(ceil(double($start - $origin_x) / $site_width)) * $site_width}]
        set end [expr {min($next + $row_limit, [$box xMax])}]
        while {[llength $pending]} {
            set inst [lindex $pending 0]
            set width [[$inst getMaster] getWidth]
            if {$next + $width > $end} break
            set blocker [overlaps $row_y $next [expr {$next + $width}]]
            if {$blocker ne ""} {
                set next [expr {$origin_x + int(ceil(double($blocker - $origin_x) / $site_width)) * $site_width}]
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $next $row_y
            $inst setPlacementStatus FIRM
            dict lappend taken $row_y [list $next [expr {$next + $width}]]
            set next [expr {$next + $width}]
            set pending [lrange $pending 1 end]
            incr site_count [expr {$width / $site_width}]
            incr cell_count
        }
    }
    if {[llength $pending]} { error "spares: group $group_name has no room for [llength $pending] cells" }

    # Gates and ties are kept from repair. Flip-flops stay free, or the clock
    # tree builder stops on them.
    foreach inst $cells {
        if {![string match SDFH* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
}

# The power grid's connection rules take the new cells onto VDD and VSS
global_connect

# ---- Summary ----------------------------------------------------------------
set logic 0
foreach inst [$block getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
    incr logic
}
puts [format "spares: %d groups, %d cells (%d flip-flops, those of %s on pclk), %.2f%% of %d cells" \
    [llength $points] $cell_count $flop_count $apb_group [expr {100.0 * $cell_count / $logic}] $logic]
puts "spares: edge groups [lsort -unique $edge_groups]"

# Distance from each placed cell to its nearest group
set worst 0.0
set worst_cell ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] cx cy
    lassign [nearest_point [um $cx] [um $cy]] point distance
    if {$distance > $worst} {
        set worst $distance
        set worst_cell [$inst getName]
    }
}
puts [format "spares: farthest cell %.1f um from a group (%s)" $worst $worst_cell]

save_stage 3_2_spares
