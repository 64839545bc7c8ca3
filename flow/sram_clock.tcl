# ----------------------------------------------------------------------------
# sram_clock.tcl   SRAM clock arrival against the flip-flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set corner [lindex $corners 0]
set stage  $::env(CLOCK_STAGE)

# ---- Design -----------------------------------------------------------------
# A routed stage is timed from its SPEF, the tree stage from placement.
read_db $build/$stage.odb
set_wire_models
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
    set wires "extracted wires"
} else {
    set wires "placement estimate"
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {![info exists ::env(CLOCK_SPEF)]} { estimate_parasitics -placement }

# ---- Arrivals ---------------------------------------------------------------
# Rising edge, late arrival. Clock gates are no flip-flops and are left out.
set report [open $::env(CLOCK_REPORT) w]
puts $report "$stage at [string toupper $corner], $wires, late arrival of the rising clock edge in ps"
puts $report ""
puts $report [format "%-6s %-32s %8s %8s %8s %8s %8s" clock "sink" arrival "to mean" "to min" "to max" "range"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set flops {}
    set srams {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set iterm [sta::sta_to_db_pin $pin]
        set inst  [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend srams [list "[$inst getName]/[[$iterm getMTerm] getName]" $arrival]
        } elseif {![get_property [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]] is_clock_gate]} {
            lappend flops $arrival
        }
    }
    if {![llength $srams]} continue

    set earliest [tcl::mathfunc::min {*}$flops]
    set latest   [tcl::mathfunc::max {*}$flops]
    set mean     [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts $report [format "%-6s %-32s %8.1f %8s %8s %8s" $name "flip-flops, min" $earliest "" "" ""]
    puts $report [format "%-6s %-32s %8.1f %8s %8s %8s" $name "flip-flops, mean" $mean "" "" ""]
    puts $report [format "%-6s %-32s %8.1f %8s %8s %8s" $name "flip-flops, max" $latest "" "" ""]

    set all_arrivals $flops
    set outside 0
    foreach sram [lsort -index 0 $srams] {
        lassign $sram label arrival
        lappend all_arrivals $arrival
        set inside [expr {$arrival >= $earliest && $arrival <= $latest}]
        if {!$inside} { incr outside }
        puts $report [format "%-6s %-32s %8.1f %+8.1f %+8.1f %+8.1f %8s" $name $label $arrival \
            [expr {$arrival - $mean}] [expr {$arrival - $earliest}] [expr {$arrival - $latest}] \
            [expr {$inside ? "inside" : "outside"}]]
    }

    set skew       [expr {$latest - $earliest}]
    set total_skew [expr {[tcl::mathfunc::max {*}$all_arrivals] - [tcl::mathfunc::min {*}$all_arrivals]}]
    puts $report ""
    puts $report [format "%-6s insertion delay %.1f ps (mean of %d flip-flops), skew %.1f ps over the flip-flops, %.1f ps with the SRAMs, %d of %d SRAMs outside the flip-flops' range" \
        $name $mean [llength $flops] $skew $total_skew $outside [llength $srams]]
}
puts $report ""
close $report
