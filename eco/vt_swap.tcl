# ----------------------------------------------------------------------------
# vt_swap.tcl   Leakage ECO, threshold swap by slack
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# ---- Routed design ----------------------------------------------------------
# The swap moves no wire, so the closed design's SPEF stays valid. Each corner
# reads it on its own, because one read leaves the fast corner's hold off.
read_db $build/6_1_fill.odb
set ::clock_tree_built 1
read_constraints
set_wire_models
foreach corner $corners {
    read_spef -corner $corner $build/6_1_fill.spef
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ---- Limits -----------------------------------------------------------------
# The swap keeps the flow's own setup margin and never takes hold below the
# routed repair's margin, or below what closure left if that is less.
set setup_floor  $setup_margin
set hold_floor   [expr {min($route_hold_margin, [worst_slack -min])}]
set slack_bins   {300 200 150 120 100 80 65 50 40 32 25 20 15}

# ---- Reports ----------------------------------------------------------------
proc flavour_of {master_name} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> tag]} { return $tag }
    return ""
}

proc standard_cell_leakage {corner} {
    # design_power gives internal, switching, leakage and total for the
    # design, then the sequential, combinational, clock, macro and pad groups.
    set power [sta::design_power [sta::find_scene $corner]]
    return [expr {[lindex $power 2] - [lindex $power 18]}]
}

# Spares leak at their closure flavour, and the shares are judged without them
proc spare_leakage {corner} {
    set scene [sta::find_scene $corner]
    set sum 0.0
    foreach cell [get_cells -quiet spare_*] {
        set sum [expr {$sum + [lindex [sta::instance_power $cell $scene] 2]}]
    }
    return $sum
}

proc report_eco_state {label} {
    puts "==== $label"
    report_vt_shares
    foreach corner $::corners {
        puts [format "slack: %-6s %-2s setup %7.1f ps  hold %7.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    foreach corner {tt ss} {
        if {$corner ni $::corners} continue
        set cells [standard_cell_leakage $corner]
        puts [format "leakage: %-6s %-2s %8.2f uW cells  %8.2f uW without spares  %8.2f uW with SRAMs" $label $corner \
            [expr {1e6 * $cells}] [expr {1e6 * ($cells - [spare_leakage $corner])}] \
            [expr {1e6 * [lindex [sta::design_power [sta::find_scene $corner]] 2]}]]
        report_power -corner $corner
    }
}

report_eco_state before

# ---- Candidates -------------------------------------------------------------
# Clock gates and every cell of the clock network stay as closed, since the
# tree's skew was balanced on them. Flip-flops hold about 40% of the cells'
# leakage, so those with slack are swapped too, but never a synchronizer
# stage, whose settling time a slower flavour would shorten. Taps, fillers,
# decaps and the SRAMs carry no timing.
proc instance_slack {inst} {
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[sta::is_clock $pin]} continue
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
    }
    return $slack
}

proc on_clock_network {inst} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[sta::is_clock $pin]} { return 1 }
    }
    return 0
}

set candidates {}
set kept_clock 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[flavour_of $name] ni {L SL}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|ICG|DHL|DLL)} $name] || [$inst isDoNotTouch]} continue

    # Spares keep their flavour for a later metal-only fix
    if {[string match spare_* [$inst getName]]} continue
    if {[$master isSequential]} {
        if {[regexp {^(SDFH|DFFHQN)} $name] && ![string match *sync_stage* [$inst getName]]} {
            lappend candidates $inst
        }
        continue
    }
    if {[on_clock_network $inst]} { incr kept_clock; continue }
    lappend candidates $inst
}
puts "vt_swap: [llength $candidates] candidates, $kept_clock clock network cells kept"

# ---- Swap and put back ------------------------------------------------------
# swaps holds every cell that the ECO has moved to another flavour, with its
# closure master. A cell that is put back is never tried again toward the
# same flavour.
set swaps    [dict create]
set rejected [dict create]

proc target_master {inst flavour} {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|R|SL)$} $name _ASAP7_75t_$flavour target
    return [$::db findMaster $target]
}

proc swap_to {inst master} {
    set old [$inst getMaster]
    if {![$inst swapMaster $master]} { error "vt_swap: swapMaster failed on [$inst getName]" }
    return $old
}

proc put_back {name} {
    lassign [dict get $::swaps $name] inst old flavour
    swap_to $inst $old
    dict unset ::swaps $name
    dict set ::rejected $name/$flavour 1
}

# The path reports give slack to 0.01 ps, so the put-back can leave a path a
# few thousandths of a ps under a floor that it saw as met. The final check
# takes the floors at that precision.
proc timing_met {} {
    expr {[worst_slack -max] >= $::setup_floor - 0.01 && [worst_slack -min] >= $::hold_floor - 0.01}
}

# ---- Paths below the floor --------------------------------------------------
proc failing_ends {delay floor} {
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 1000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
        if {[get_property $path slack] < $floor} { lappend ends [get_property $path endpoint] }
    }
    return $ends
}

# An end can have a path in more than one group, so the least slack is taken.
proc worst_path {end delay} {
    set worst ""
    foreach path [find_timing_paths -to $end -path_delay $delay] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

# Cells are named as the database names them, since the timer drops the
# escapes on bus brackets.
proc db_name {cell} {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq ""} { return "" }
    return [$inst getName]
}

proc cell_name {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells]} { return [db_name [lindex $cells 0]] }
    return ""
}

proc clock_leaf_flops {cell} {
    set flops {}
    if {$cell eq ""} { return $flops }
    foreach pin [get_pins -quiet -of_objects [get_cells $cell]] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            lappend flops [cell_name $load]
        }
    }
    return $flops
}

# Each swapped cell on the path with its own arc delay, in path order
proc swapped_on_path {path} {
    set found {}
    set last_cell ""
    set last_arrival 0
    foreach point [get_property $path points] {
        set pin     [get_property $point pin]
        set cell    [cell_name $pin]
        set arrival [get_property $point arrival]
        if {$cell ne "" && $cell eq $last_cell && [dict exists $::swaps $cell]} {
            lappend found [list $cell [expr {$arrival - $last_arrival}]]
        }
        set last_cell    $cell
        set last_arrival $arrival
    }
    return $found
}

# Swapped cells that time the path without lying on it: flip-flops on the
# launch and capture clock leaves, whose clock pins load the leaf, loads on
# the path's nets, and drivers of the other inputs of its cells, whose slew
# the cell passes on.
proc swapped_beside_path {path} {
    set on_path {}
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        lappend on_path [cell_name $pin]
        if {[get_property $pin direction] eq "output"} { lappend nets {*}[get_nets -quiet -of_objects $pin] }
    }
    set near [concat [clock_leaf_flops [cell_name [get_property $path startpoint]]] \
                     [clock_leaf_flops [cell_name [get_property $path endpoint]]]]
    foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend near [cell_name $load]
        }
    }
    foreach cell [lsort -unique $on_path] {
        if {$cell eq ""} continue
        foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "direction == input"] {
            if {[sta::is_clock $pin]} continue
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
                lappend near [cell_name $driver]
            }
        }
    }
    set found {}
    foreach cell [lsort -unique $near] {
        if {[dict exists $::swaps $cell] && $cell ni $on_path} { lappend found $cell }
    }
    return $found
}

proc swapped_in_cone {end} {
    set found {}
    foreach cell [get_fanin -to $end -flat -only_cells] {
        set name [db_name $cell]
        if {[dict exists $::swaps $name]} { lappend found [list $name [instance_slack [lindex [dict get $::swaps $name] 0]]] }
    }
    return [lmap item [lsort -real -index 1 $found] { lindex $item 0 }]
}

# ---- Put-back order ---------------------------------------------------------
# A put-back gives back about this share of the swapped arc's delay, from the
# SS tables (INVx1 to FAx1: RVT 1.24 to 1.30 times LVT and 1.48 to 1.61 times
# SLVT, LVT 1.19 to 1.23 times SLVT).
set give_back    {L,R 0.21 SL,R 0.35 SL,L 0.17}

# A swapped capture flop costs its path the longer setup time instead, in ps
# at low slew (SDFHx1: LVT 26, RVT 38, SLVT 22).
set setup_growth {L,R 10 SL,R 15 SL,L 5}

# Leakage at TT relative to RVT, from the same cells' tables
set leak_weight  {R 1 L 10 SL 100}

proc put_back_value {cell gain} {
    lassign [dict get $::swaps $cell] inst old flavour
    set from [flavour_of [$old getName]]
    set cost [expr {[dict get $::leak_weight $from] - [dict get $::leak_weight $flavour]}]
    return [expr {$gain / $cost}]
}

proc swap_pair {cell} {
    lassign [dict get $::swaps $cell] inst old flavour
    return [flavour_of [$old getName]],$flavour
}

# ---- Path-by-path repair ----------------------------------------------------
# A setup end below the floor has its swapped cells put back one at a time,
# the one that returns most delay for the leakage it costs first, until its
# worst path meets the floor. A path that holds no swapped cell was slowed
# from beside it, and then the cells beside it go back, and last the swapped
# cells of its fan-in cone, least slack first.
array set put_back_by {path 0 beside 0 cone 0 hold 0}

proc repair_setup_end {end} {
    while {1} {
        set path [worst_path $end max]
        if {$path eq "" || [get_property $path slack] >= $::setup_floor} { return 1 }
        set choices {}
        foreach item [swapped_on_path $path] {
            lassign $item cell delay
            lappend choices $cell [expr {$delay * [dict get $::give_back [swap_pair $cell]]}]
        }
        set capture [cell_name [get_property $path endpoint]]
        if {[dict exists $::swaps $capture]} { lappend choices $capture [dict get $::setup_growth [swap_pair $capture]] }
        set best ""
        set best_value -1
        foreach {cell gain} $choices {
            set value [put_back_value $cell $gain]
            if {$value > $best_value} { set best $cell; set best_value $value }
        }
        if {$best ne ""} { put_back $best; incr ::put_back_by(path); continue }
        set beside [swapped_beside_path $path]
        if {[llength $beside]} { put_back [lindex $beside 0]; incr ::put_back_by(beside); continue }
        set cone [swapped_in_cone $end]
        if {[llength $cone]} { put_back [lindex $cone 0]; incr ::put_back_by(cone); continue }
        return 0
    }
}

# The swap slows data, which only helps hold. A hold end can still fall when
# a swapped flip-flop lightens the launch leaf, so the clock comes earlier,
# or when the capture flop's own hold time grows.
proc repair_hold_end {end} {
    while {1} {
        set path [worst_path $end min]
        if {$path eq "" || [get_property $path slack] >= $::hold_floor} { return 1 }
        set capture [cell_name [get_property $path endpoint]]
        set suspects [concat [list $capture] [clock_leaf_flops [cell_name [get_property $path startpoint]]]]
        set best ""
        foreach cell $suspects {
            if {[dict exists $::swaps $cell]} { set best $cell; break }
        }
        if {$best eq ""} { return 0 }
        put_back $best
        incr ::put_back_by(hold)
    }
}

proc repair_round {label} {
    set setup_ends [failing_ends max $::setup_floor]
    set hold_ends  [failing_ends min $::hold_floor]
    if {![llength $setup_ends] && ![llength $hold_ends]} { return 0 }
    set before [dict size $::swaps]
    set stuck {}
    foreach end $setup_ends {
        if {![repair_setup_end $end]} { lappend stuck [get_full_name $end] }
    }
    foreach end $hold_ends {
        if {![repair_hold_end $end]} { lappend stuck [get_full_name $end] }
    }
    set returned [expr {$before - [dict size $::swaps]}]
    puts [format "vt_swap: %s  %5d setup and %d hold ends below the floor  %5d put back  setup %6.1f ps  hold %5.1f ps" \
        $label [llength $setup_ends] [llength $hold_ends] $returned [worst_slack -max] [worst_slack -min]]
    if {[llength $stuck] && !$returned} {
        error "vt_swap: no swapped cell left to put back for [join [lrange $stuck 0 9] {, }]"
    }
    return 1
}

# ---- Swap by slack bins -----------------------------------------------------
# Each bin takes the cells whose worst path still has at least the bin's
# slack, retimes, and then repairs the failing paths round by round until
# none is left.
proc run_pass {flavour sources} {
    foreach bin $::slack_bins {
        set batch {}
        foreach inst $::candidates {
            set name [$inst getName]
            if {[dict exists $::swaps $name] || [dict exists $::rejected $name/$flavour]} continue
            if {[flavour_of [[$inst getMaster] getName]] ni $sources} continue
            if {[instance_slack $inst] >= $bin} { lappend batch $inst }
        }
        if {![llength $batch]} continue

        set swapped 0
        foreach inst $batch {
            set master [target_master $inst $flavour]
            if {$master eq "NULL" || $master eq ""} continue
            dict set ::swaps [$inst getName] [list $inst [swap_to $inst $master] $flavour]
            incr swapped
        }
        set before [dict size $::swaps]

        set round 0
        while {[repair_round [format "to %-2s bin %4d ps round %2d" $flavour $bin [incr round]]]} {}

        set kept 0
        foreach inst $batch {
            if {[dict exists $::swaps [$inst getName]]} { incr kept }
        }
        puts [format "vt_swap: to %-2s bin %4d ps    %5d swapped  %5d put back  %5d kept  setup %6.1f ps  hold %5.1f ps" \
            $flavour $bin $swapped [expr {$before - [dict size $::swaps]}] $kept [worst_slack -max] [worst_slack -min]]
    }
}

# LVT and SLVT cells go to RVT first. SLVT cells that RVT would make too slow
# then go to LVT, which still saves most of their leakage.
run_pass R {L SL}
run_pass L {SL}

if {![timing_met]} { error "vt_swap: timing not met after the swap" }
puts [format "vt_swap: put back %d on their paths, %d beside them, %d from the cone, %d for hold" \
    $put_back_by(path) $put_back_by(beside) $put_back_by(cone) $put_back_by(hold)]

# ---- Fillers ----------------------------------------------------------------
# Filler placement gave each filler and decap the flavour of the nearest cell
# on its left, so that the implant runs on without a notch. The swap keeps
# that rule, which still moves no shape on a metal layer.
set rows [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getOrigin] x y
    dict lappend rows $y [list $x $inst]
}
set refilled 0
dict for {y row} $rows {
    set flavour ""
    foreach item [lsort -integer -index 0 $row] {
        set inst [lindex $item 1]
        set name [[$inst getMaster] getName]
        if {![regexp {^(FILLER|DECAP)} $name]} {
            set flavour [flavour_of $name]
            continue
        }
        if {$flavour eq "" || [flavour_of $name] eq $flavour} continue
        swap_to $inst [target_master $inst $flavour]
        incr refilled
    }
}
puts "vt_swap: [dict size $swaps] cells swapped, $refilled fillers and decaps follow their cells"

report_eco_state after

# ---- Timing reports ---------------------------------------------------------
foreach corner $corners {
    report_checks -corner $corner -path_delay max -format end -group_path_count 5 > $eco_dir/6_1_fill_setup_$corner.txt
    report_checks -corner $corner -path_delay min -format end -group_path_count 5 > $eco_dir/6_1_fill_hold_$corner.txt
}
report_checks -corner ss -path_delay max > $eco_dir/6_1_fill_setup_path_ss.txt

# ---- Database, DEF and netlist ----------------------------------------------
write_db      $eco_dir/6_1_fill.odb
write_def     $eco_dir/6_1_fill.def
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v
