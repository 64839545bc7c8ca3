# ----------------------------------------------------------------------------
# views_compare.tcl   Timing model against the routed block's ports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
set corner  [lindex $corners 0]
set side    $::env(VIEW_SIDE)
set folder  $::env(COMPARE_DIR)
set model   $::env(VIEW_LIB)
set wrapper $folder/${design}_view_top.v
file mkdir $folder

# ---- Design -----------------------------------------------------------------
# The block side times the routed block from its SPEF and writes a top that
# holds the block as one cell. The model side times that top with the
# Liberty model in place of the block.
if {$side eq "block"} {
    read_db $build/6_1_fill.odb
    set_wire_models
    read_spef $::env(VIEW_SPEF)

    set scalars {}
    set buses {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set direction [string tolower [$bterm getIoType]]
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
            set width [expr {[dict exists $buses $base] ? max($index + 1, [lindex [dict get $buses $base] 1]) : $index + 1}]
            dict set buses $base [list $direction $width]
        } else {
            dict set scalars $name $direction
        }
    }
    set handle [open $wrapper w]
    set names [lsort [concat [dict keys $scalars] [dict keys $buses]]]
    puts $handle "module ${design}_view_top ([join $names {, }]);"
    dict for {name direction} $scalars { puts $handle "  $direction $name;" }
    dict for {name bus} $buses { puts $handle "  [lindex $bus 0] \[[expr {[lindex $bus 1] - 1}]:0\] $name;" }
    puts $handle "  $top_module u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $handle "endmodule"
    close $handle
} else {
    read_liberty -corner $corner $model
    read_verilog $wrapper
    link_design ${design}_view_top
}

# ---- Constraints ------------------------------------------------------------
# Port delays count from the clock edge at the port, as a top would give
# them, and not from the mean arrival at the registers.
set ::clock_tree_built 0
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ---- Port timing ------------------------------------------------------------
proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] [get_name $clock] }
}

# Inputs that the constraints bound with -ignore_clock_latency are told
# apart. The view script writes their setup arcs without the tree's latency,
# and may take in ends that no clock captures, so their model may be more
# demanding than the block but never more lenient.
set unclocked {}
set handle [open $::env(VIEW_SDC)]
foreach line [split [read $handle] \n] {
    if {![string match *-ignore_clock_latency* $line]} continue
    foreach query [regexp -all -inline {\[get_ports [^\]]*\]} $line] {
        foreach port [eval [string range $query 1 end-1]] { dict set unclocked [get_full_name $port] 1 }
    }
}
close $handle

set measured {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} continue
    foreach {kind property} {setup slack_max hold slack_min} {
        set value [get_property $port $property]
        if {[dict exists $unclocked $name]} { set kind ${kind}_unclocked }
        if {[finite $value]} { dict set measured $kind $name $value }
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach {kind property} {late arrival_max early arrival_min} {
        set value [get_property $port $property]
        if {[finite $value]} { dict set measured $kind $name $value }
    }
}

# ---- Insertion delay --------------------------------------------------------
# The block's earliest and latest clock arrival at its registers, against the
# model's clock tree paths at a clock slew of zero, as an undriven port has.
# The model's paths carry no derate, as its delay arcs carry none and a top
# adds its own, so the block's arrivals are taken without the derates.
if {$side eq "block"} {
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    dict for {name clock} $clock_ports {
        set early {}
        set late  {}
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            lappend early [get_property $pin arrival_min_rise]
            lappend late  [get_property $pin arrival_max_rise]
        }
        dict set measured tree_min $name [tcl::mathfunc::min {*}$early]
        dict set measured tree_max $name [tcl::mathfunc::max {*}$late]
    }
} else {
    set text [read [set handle [open $model]]]
    close $handle
    dict for {name clock} $clock_ports {
        set start [string first "pin(\"$name\")" $text]
        foreach kind {tree_min tree_max} type {min_clock_tree_path max_clock_tree_path} {
            set at [string first "timing_type : $type;" $text $start]
            if {$start < 0 || $at < 0} { error "views_compare: $model has no $type on $name" }
            regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\(\"([-0-9.eE+]+)} $text -> value
            dict set measured $kind $name $value
        }
    }
}

set handle [open $folder/${side}_$corner.txt w]
dict for {kind values} $measured {
    dict for {name value} $values { puts $handle [list $kind $name $value] }
}
close $handle
if {$side eq "block"} exit

# ---- Differences ------------------------------------------------------------
# Each difference is the model's figure less the block's, with the input
# slacks taken the other way round, so a positive one is pessimistic at the
# inputs and for the late clock-to-output, and optimistic for the early
# clock-to-output.
set block {}
set handle [open $folder/block_$corner.txt]
foreach line [split [string trim [read $handle]] \n] {
    lassign $line kind name value
    dict set block $kind $name $value
}
close $handle

set labels {
    setup           "input setup"
    hold            "input hold"
    late            "clock to output, late"
    early           "clock to output, early"
    tree_min        "insertion delay, min"
    tree_max        "insertion delay, max"
    setup_unclocked "setup, no latency"
    hold_unclocked  "hold, no latency"
}
set limit   $::env(COMPARE_LIMIT)
set details [open $folder/differences_$corner.txt w]
set over 0
set reset_lines {}
puts [format "views_compare: %s, %s against the routed block, ps" [string toupper $corner] [file tail $model]]
puts [format "%-24s %6s %9s %9s %9s  %s" quantity ports "min diff" "mean diff" "max diff" "largest at"]
dict for {kind label} $labels {
    set differences {}
    set worst_name ""
    set worst 0.0
    set missing 0
    dict for {name value} [expr {[dict exists $block $kind] ? [dict get $block $kind] : {}}] {
        if {![dict exists $measured $kind $name]} {
            incr missing
            puts $details [list $kind $name $value none]
            continue
        }
        set other [dict get $measured $kind $name]
        set difference [expr {[regexp {^(setup|hold)} $kind] ? $value - $other : $other - $value}]
        lappend differences $difference
        puts $details [format "%-8s %-24s %10.2f %10.2f %+8.2f" $kind $name $value $other $difference]
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_name $name
        }
        if {[string match *_unclocked $kind]} {
            set amount [format %.1f $difference]
            lappend reset_lines [format "views_compare: %s at %s, model %s demanding than the block by %.1f ps" \
                $label $name [expr {$amount < 0 ? "less" : "more"}] [expr {abs($amount)}]]
            if {$difference < -$limit} { incr over }
        } elseif {abs($difference) > $limit} {
            incr over
        }
    }
    if {![llength $differences]} {
        if {![string match *_unclocked $kind]} { puts [format "%-24s %6d %9s %9s %9s  %s" $label 0 - - - "no port"] }
        continue
    }
    puts [format "%-24s %6d %+9.1f %+9.1f %+9.1f  %s" $label [llength $differences] \
        [tcl::mathfunc::min {*}$differences] [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] \
        [tcl::mathfunc::max {*}$differences] $worst_name]
    if {$missing} {
        puts "views_compare: $missing ports with a $label in the block have none in the model"
        incr over $missing
    }
}
close $details
foreach line $reset_lines { puts $line }

if {$over} {
    puts "views_compare: FAIL, $over figures are off by more than $limit ps or missing at [string toupper $corner]"
    exit 1
}
puts "views_compare: PASS, every figure within $limit ps at [string toupper $corner],\
    or more demanding where the bound ignores latency"
