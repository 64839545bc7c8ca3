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
set revert_tries 8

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

proc report_eco_state {label} {
    puts "==== $label"
    report_vt_shares
    foreach corner $::corners {
        puts [format "slack: %-6s %-2s setup %7.1f ps  hold %7.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    foreach corner {tt ss} {
        if {$corner ni $::corners} continue
        puts [format "leakage: %-6s %-2s %8.2f uW cells  %8.2f uW with SRAMs" $label $corner \
            [expr {1e6 * [standard_cell_leakage $corner]}] \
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

# ---- Swap and undo ----------------------------------------------------------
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

proc timing_met {} {
    expr {[worst_slack -max] >= $::setup_floor && [worst_slack -min] >= $::hold_floor}
}

# ---- Swap by slack bins -----------------------------------------------------
# Each bin takes the cells whose worst path still has at least the bin's
# slack, retimes, and then puts back swapped cells on failing paths until
# timing is met again. A bin that still fails after that is undone whole.
set swapped   [dict create]
set rejected  [dict create]

proc run_pass {flavour sources} {
    foreach bin $::slack_bins {
        set batch {}
        foreach inst $::candidates {
            set name [$inst getName]
            if {[dict exists $::swapped $name] || [dict exists $::rejected $name/$flavour]} continue
            if {[flavour_of [[$inst getMaster] getName]] ni $sources} continue
            if {[set slack [instance_slack $inst]] >= $bin} { lappend batch [list $slack $inst] }
        }
        if {![llength $batch]} continue

        set changes {}
        foreach item [lsort -real -decreasing -index 0 $batch] {
            set inst   [lindex $item 1]
            set master [target_master $inst $flavour]
            if {$master eq "NULL" || $master eq ""} continue
            lappend changes [list $inst [swap_to $inst $master] [lindex $item 0]]
        }

        # Each round puts back the half of the failing cells that had the
        # least slack before the swap, so that a failing path keeps as many
        # of its swapped cells as it can carry.
        set reverted 0
        for {set try 0} {$try < $::revert_tries && ![timing_met]} {incr try} {
            set failing {}
            set remaining {}
            foreach change $changes {
                if {[instance_slack [lindex $change 0]] < $::setup_floor} {
                    lappend failing $change
                } else {
                    lappend remaining $change
                }
            }
            if {![llength $failing]} break
            set failing [lsort -real -index 2 $failing]
            set count [expr {$try == $::revert_tries - 1 ? [llength $failing] : ([llength $failing] + 1) / 2}]
            foreach change [lrange $failing 0 $count-1] {
                lassign $change inst old
                swap_to $inst $old
                dict set ::rejected [$inst getName]/$flavour 1
            }
            incr reverted $count
            set changes [concat $remaining [lrange $failing $count end]]
        }
        if {![timing_met]} {
            foreach change $changes {
                lassign $change inst old
                swap_to $inst $old
                dict set ::rejected [$inst getName]/$flavour 1
            }
            incr reverted [llength $changes]
            set changes {}
        }

        foreach change $changes {
            dict set ::swapped [[lindex $change 0] getName] $flavour
        }
        puts [format "vt_swap: to %-2s bin %4d ps  %6d swapped  %5d put back  setup %6.1f ps  hold %5.1f ps" \
            $flavour $bin [llength $changes] $reverted [worst_slack -max] [worst_slack -min]]
    }
}

# LVT and SLVT cells go to RVT first. SLVT cells that RVT would make too slow
# then go to LVT, which still saves most of their leakage.
run_pass R {L SL}
run_pass L {SL}

if {![timing_met]} { error "vt_swap: timing not met after the swap" }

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
puts "vt_swap: [dict size $swapped] cells swapped, $refilled fillers and decaps follow their cells"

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
