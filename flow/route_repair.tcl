# ----------------------------------------------------------------------------
# route_repair.tcl   Timing repair on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_2_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extraction, repair and rerouting in a loop belong to the router, so the
# tools name the script that does them.
unset_dont_use $hold_cells
source $::env(ROUTE_REPAIR_HOOK)
set_dont_use $hold_cells
check_antennas -report_file $build/5_3_route_repair_antennas.rpt

save_stage 5_3_route_repair

# ---- Result -----------------------------------------------------------------
# The routed design leaves this stage with no router violation and with setup
# and hold met at every corner on a fresh extraction. Otherwise its database
# is removed, so that no later stage starts from it.
set failures {}
drt::check_drc -output_file $build/5_3_route_repair_drc.rpt
if {[file size $build/5_3_route_repair_drc.rpt]} {
    lappend failures "router violations remain ($build/5_3_route_repair_drc.rpt)"
}

report_routed_timing 5_3_route_repair
foreach corner $corners {
    foreach side {max min} {
        if {![slack_met 5_3_route_repair $corner $side]} {
            lappend failures "[expr {$side eq "max" ? "setup" : "hold"}] misses at [string toupper $corner]"
        }
    }
}
if {[llength $failures]} {
    file delete $build/5_3_route_repair.odb $build/5_3_route_repair.def
    error "5_3_route_repair: [join $failures {, }]"
}
