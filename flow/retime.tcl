# ----------------------------------------------------------------------------
# retime.tcl   Setup of a routed database under other constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# ---- Routed database --------------------------------------------------------
# The database is timed as built, on the extraction given, with no repair.
read_db $::env(RETIME_DB)
set ::clock_tree_built 1
read_sdc $::env(RETIME_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RETIME_SPEF)
set corner [lindex $corners 0]

report_worst_slack -max -digits 1
report_tns -max -digits 1

# ---- Failing endpoints by unit ----------------------------------------------
# An endpoint counts once, under the top-level instance that holds it.
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0.0 -corner $corner]
set counts [dict create]
set worst  [dict create]
foreach path $paths {
    set pin  [get_full_name [get_property $path endpoint]]
    set unit [lindex [split $pin ./] 0]
    if {[string first . $pin] < 0} { set unit ports }
    dict incr counts $unit
    if {![dict exists $worst $unit]} { dict set worst $unit $path }
}
puts [format "retime: %d failing endpoints at %s" [llength $paths] $corner]
foreach unit [lsort -command {apply {{a b} {expr {[dict get $::counts $b] - [dict get $::counts $a]}}}} [dict keys $counts]] {
    set path [dict get $worst $unit]
    puts [format "retime: %-20s %5d endpoints, worst %7.1f ps at %s from %s" $unit [dict get $counts $unit] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
}

# ---- Worst path of each unit --------------------------------------------------
set report $::env(RETIME_REPORT)
file delete $report
foreach unit [dict keys $worst] {
    set end [get_full_name [get_property [dict get $worst $unit] endpoint]]
    report_checks -path_delay max -corner $corner -to [get_pins $end] -fields {fanout cap slew} -digits 1 >> $report
}
