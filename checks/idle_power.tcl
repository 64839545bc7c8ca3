# ----------------------------------------------------------------------------
# idle_power.tcl   Power of one idle window at TT
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

# ---- Routed layout ----------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lef { read_lef $lef }
read_def $::env(IDLE_DEF)
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $::env(IDLE_SPEF)

# ---- Activity of the window -------------------------------------------------
if {![file isfile $::env(IDLE_SAIF)]} {
    puts "idle_power: FAIL no activity file $::env(IDLE_SAIF)"
    exit 1
}
read_saif -scope $::env(IDLE_SCOPE) $::env(IDLE_SAIF)

# ---- Reports ----------------------------------------------------------------
set report $::env(IDLE_REPORT)
report_activity_annotation -report_unannotated > $report.annotation
report_power -corner tt -digits 6 > $report.groups
report_power -corner tt -instances [get_cells *] -digits 6 -format json > $report.instances.json
puts "idle_power: reports $report.*"
