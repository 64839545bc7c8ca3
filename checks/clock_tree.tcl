# ----------------------------------------------------------------------------
# clock_tree.tcl   Clock skew, insertion delay and slew
# ----------------------------------------------------------------------------
# Run by the router once for each mode and corner, with one corner loaded.

source [file join [file dirname [info script]] .. flow setup.tcl]

set mode    $::env(CHECK_MODE)
set sdc     $::env(CHECK_SDC)
set spef    $::env(CHECK_SPEF)
set report  $::env(CHECK_REPORT)
set corner  [lindex $corners 0]

# Skew is held to the tree builder's own target at every corner and mode.
set max_skew [expr {[info exists ::env(CHECK_MAX_SKEW)] ? $::env(CHECK_MAX_SKEW) : $clock_max_skew}]

read_db $build/6_1_fill.odb
set_wire_models
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set sdc_files [list $sdc]
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
    read_sdc $::env(CHECK_EXTRA_SDC)
    lappend sdc_files $::env(CHECK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# ---- Slew limits ------------------------------------------------------------
# A clock-path limit of the constraints binds every pin of that clock's tree
# at every corner. Without one, each pin is held to its library's limit, as
# the timer's slew check gives it.
set limits {}
foreach file $sdc_files {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {![string match {set_max_transition *-clock_path*} $line]} continue
        if {![regexp {\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> names]} continue
        if {![regexp {\s([0-9.]+)(\s|$)} $line -> value]} continue
        foreach name $names { dict set limits $name $value }
    }
    close $handle
}

set library_limits {}
with_output_to_variable checks { report_check_types -max_slew -max_count 100000000 }
foreach line [split $checks \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin limit]} {
        dict set library_limits $pin $limit
    }
}

# ---- Clock networks ---------------------------------------------------------
# Each tree is followed from its port through buffers, inverters and clock
# gates. Register and macro clock pins end it, and any other load of a clock
# net is data.
set block [ord::get_db_block]
set register_clock_pins {}
foreach pin [all_registers -clock_pins] { dict set register_clock_pins [sta::sta_to_db_pin $pin] 1 }

proc is_tree_cell {inst} {
    set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]}
}

# Clock pins are of signal type CLOCK, so inputs are told by direction.
proc tree_pins {port} {
    set tree {}
    set sinks {}
    set todo [list [[$::block findBTerm $port] getNet]]
    set seen {}
    while {[llength $todo]} {
        set net  [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            if {[dict exists $::register_clock_pins $iterm]} {
                lappend sinks $iterm
                continue
            }
            if {![is_tree_cell [$iterm getInst]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
                lappend tree $iterm $output
                lappend todo [$output getNet]
            }
        }
    }
    return [list [lsort -unique $tree] $sinks]
}

proc pin_name {iterm} { return [get_full_name [sta::db_to_sta_pin $iterm]] }

# ---- Measure ----------------------------------------------------------------
set out [open $report w]
puts $out [format "%-6s %-4s %-5s %7s %9s %9s %9s %8s %8s %8s %-8s %6s  %s" \
    mode corner clock sinks "min(ps)" "mean(ps)" "max(ps)" skew slew limit source over worst]
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_name [lindex [get_property $clock sources] 0]]
    lassign [tree_pins $port] tree sinks

    set arrivals {}
    foreach sink $sinks {
        set arrival [get_property [sta::db_to_sta_pin $sink] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} { error "clock_tree: [pin_name $sink] has no $name arrival" }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} { error "clock_tree: $name reaches no register" }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # The worst pin is the one with the highest slew. Every pin is held to
    # its own limit, and those over it are counted.
    set source [expr {[dict exists $limits $name] ? "sdc" : "library"}]
    set worst_slew  0.0
    set worst_pin   ""
    set worst_limit "-"
    set over 0
    set unlimited 0
    foreach pin [concat $tree $sinks] {
        set label [pin_name $pin]
        set slew  [get_property [sta::db_to_sta_pin $pin] slew_max]
        if {[dict exists $limits $name]} {
            set limit [dict get $limits $name]
        } elseif {[dict exists $library_limits $label]} {
            set limit [dict get $library_limits $label]
        } else {
            set limit "-"
        }
        if {$limit eq "-"} { incr unlimited }
        if {$limit ne "-" && $slew > $limit} { incr over }
        if {$slew > $worst_slew} {
            set worst_slew  $slew
            set worst_pin   $label
            set worst_limit $limit
        }
    }

    set skew    [expr {$latest - $earliest}]
    set verdict [expr {$over || $skew > $max_skew ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} { incr failures }
    set row [format "%-6s %-4s %-5s %7d %9.1f %9.1f %9.1f %8.1f %8.1f %8s %-8s %6d  %s" \
        $mode $corner $name [llength $sinks] $earliest $mean $latest $skew \
        $worst_slew $worst_limit $source $over $worst_pin]
    puts $out $row
    puts "clock_tree: $verdict $row"
    if {$unlimited} { puts "clock_tree: $unlimited pins of the $name tree have no slew limit in their libraries" }
    if {$skew > $max_skew} { puts [format "clock_tree: %s skew %.1f ps over %.1f ps" $name $skew $max_skew] }
}
close $out

if {$failures} {
    puts "clock_tree: $failures clocks over their skew or slew limit in $mode at $corner"
    exit 1
}
