# ----------------------------------------------------------------------------
# ir_trial.tcl   Static IR drop of a stage's grid at the bumps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "3_1_global_place"}]
open_stage $stage

# Global placement leaves cells off their rows and rails, so the trial
# legalizes them in memory and saves nothing.
detailed_placement
estimate_parasitics -placement

# ---- Powers -----------------------------------------------------------------
# Cells take the timer's power at TT with the default activity. Each macro
# takes the specification's 3 mW, which its typical view does not give.
set macro_power 0.003
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
    }
}
report_power -corner [lindex $corners 0]

# ---- Feed points ------------------------------------------------------------
# The bump feed points of the power grid stage, as points of 1 um.
set supply 0.7
set sources [open $build/power_sources.toml]
set text [read $sources]
close $sources
foreach net [list $power_net $ground_net] {
    regexp "sources.$net = \\\[(.*?)\\n\\\]" $text -> body
    set file $build/ir_trial_$net.vsrc
    set out [open $file w]
    foreach {-> x y} [regexp -all -inline {\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $body] {
        puts $out "$x, $y, 1, [expr {$net eq $power_net ? $supply : 0.0}]"
    }
    close $out
    analyze_power_grid -net $net -corner [lindex $corners 0] -vsrc $file \
        -voltage_file $build/ir_trial_$net.csv
}
