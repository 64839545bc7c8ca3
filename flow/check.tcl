# ----------------------------------------------------------------------------
# check.tcl   Constraint, macro and supply checks on the placed design
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set failures {}

# ---- Constraint queries -----------------------------------------------------
# Every name in the constraints of both modes must find something. Each query
# is repeated name by name while the files are read.
set unmatched {}
proc count_names {command arguments} {
    set options {}
    set names {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in {-of_objects -filter}} {
            lappend options $word [lindex $arguments [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend names {*}$word
        }
    }
    if {"-of_objects" in $options} return
    foreach name $names {
        if {![llength [counted_$command {*}$options $name]]} { lappend ::unmatched "$command $name" }
    }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command counted_$command
    proc $command {args} [string map [list COMMAND $command] {
        count_names COMMAND $args
        return [counted_COMMAND {*}$args]
    }]
}

# The mode's constraints come from CHECK_SDC, one mode a session.
set sdc $::env(CHECK_SDC)
read_db $build/3_4_place.odb
set_wire_models
read_sdc $sdc
foreach query $unmatched { lappend failures "$sdc: $query matches nothing" }

# ---- Unconstrained endpoints ------------------------------------------------
# Shift mode holds the clock gates open by SE, which the timer reads as
# stopped clocks, so only the functional mode is held to check_setup here.
if {$sdc eq $sdc_func} {
    estimate_parasitics -placement
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $build/3_5_check_setup.txt
    set report [open $build/3_5_check_setup.txt]
    set text [string trim [read $report]]
    close $report
    if {$text ne ""} { lappend failures "check_setup: $text" }
}

# ---- Macros -----------------------------------------------------------------
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend failures "macro [$inst getName] is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
}
if {[catch {check_placement -verbose} message]} { lappend failures "check_placement: $message" }

# ---- Supplies ---------------------------------------------------------------
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "check_power_grid $net: $message" }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# ---- Verdict ----------------------------------------------------------------
foreach failure $failures { puts "check: FAIL $failure" }
if {[llength $failures]} { error "check: [llength $failures] failures" }
puts "check: PASS"
