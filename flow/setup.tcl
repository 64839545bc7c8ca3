# ----------------------------------------------------------------------------
# setup.tcl   Libraries, corners and wire models for every stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ---- Corners ----------------------------------------------------------------
# The SRAM has a typical view only, which stands in at both corners. A view of
# one corner is written from a session that loads that corner alone.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach vt $vt_tags {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach lib $macro_lib { read_liberty -corner $corner $lib }
}

# ---- Wire models ------------------------------------------------------------
proc set_wire_models {} {
    source $::platform/setRC.tcl
    # The platform leaves M8 and M9 without resistance, which stops the drop
    # analysis. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# ---- Constraints ------------------------------------------------------------
# Behind the clock tree the port budgets count from the mean clock arrival,
# so the constraints are read again once the tree is built. The functional
# constraints hold scan_en at 0, and the timer then gives its tree no slew,
# so repair would leave it over the Liberty limit. The flow frees the pin,
# which also puts the shift paths under hold repair.
proc read_constraints {} {
    read_sdc $::sdc_func
    unset_case_analysis [get_ports scan_en]
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
}

# ---- Synthesized netlist ----------------------------------------------------
proc read_synthesized_netlist {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach lef $::macro_lef { read_lef $lef }
    read_verilog $::env(NETLIST)
    link_design $::top_module
}

# ---- Stage database ---------------------------------------------------------
proc open_stage {name {tree_built 0}} {
    read_db $::build/$name.odb
    set ::clock_tree_built $tree_built
    read_constraints
    set_wire_models
    set_dont_use $::dont_use
}

proc save_stage {name} {
    write_db  $::build/$name.odb
    write_def $::build/$name.def
}

# ---- Hold repair -------------------------------------------------------------
# The delay cells are freed for hold repair only, and barred again after it.
proc repair_hold {margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::hold_cells
}

# ---- Threshold shares -------------------------------------------------------
# SLVT is capped at 32% of the cells. Taps, fillers and macros do not count.
proc report_vt_shares {} {
    set counts [dict create LVT 0 RVT 0 SLVT 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
            dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    dict for {flavour count} $counts {
        puts [format "vt: %-4s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
}

# ---- Timing reports ---------------------------------------------------------
# Extraction alone leaves the timer without wires, so the routed design is
# timed from the SPEF that it writes.
proc report_routed_timing {stage} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$stage.spef
    read_spef $::build/$stage.spef
    report_stage_timing $stage
}

proc report_stage_timing {stage} {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    foreach corner $::corners {
        report_checks -corner $corner -path_delay max -format end -group_path_count 5 > $::build/${stage}_setup_$corner.txt
        report_checks -corner $corner -path_delay min -format end -group_path_count 5 > $::build/${stage}_hold_$corner.txt
    }
    report_design_area
    report_vt_shares
}

# ---- Slack gates ------------------------------------------------------------
# Reports the worst and total negative slack of one corner, setup (max) or
# hold (min), and returns whether both are at least 0.
proc slack_met {stage corner side} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts [format "%s: %s at %s, WNS %.1f ps, TNS %.1f ps" $stage $check [string toupper $corner] $worst $total]
    expr {$worst >= 0 && $total >= 0}
}

# ---- Netlist queries --------------------------------------------------------
# The instance that drives a net, or an empty string
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
