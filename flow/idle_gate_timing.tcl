# ----------------------------------------------------------------------------
# idle_gate_timing.tcl   Clock-gating check of the idle gate's enable
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set corner [lindex $corners 0]

# ---- Design -----------------------------------------------------------------
read_db $::env(GATE_DB)
set_wire_models
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# ---- Enable path ------------------------------------------------------------
# Setup is read at the slow corner and hold at the fast one, each from a
# session with that corner alone.
set enable [get_pins $idle_gate_instance/ENA]
set delay  [expr {$corner eq "ff" ? "min" : "max"}]
report_checks -path_delay $delay -to $enable -format full_clock_expanded -fields {slew cap} -digits 1 \
    > $::env(GATE_REPORT)
set path [lindex [find_timing_paths -path_delay $delay -to $enable] 0]
if {$path eq ""} { error "idle_gate_timing: no timed path to $idle_gate_instance/ENA" }
puts [format "idle_gate_timing: %s %s slack %.1f ps at %s, from %s" $idle_gate_instance/ENA \
    [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] [string toupper $corner] \
    [get_full_name [get_property $path startpoint]]]
