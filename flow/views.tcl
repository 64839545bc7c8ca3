# ----------------------------------------------------------------------------
# views.tcl   Hand-off views of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set corner [lindex $corners 0]
set views  [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
file mkdir $views

read_db $build/6_1_fill.odb
set_wire_models

# ---- Mode constraints -------------------------------------------------------
# Each mode's constraints are written from a session of their own, on the slow
# corner's parasitics, with the reference pins of the port budgets resolved.
if {[info exists ::env(VIEW_MODE)]} {
    read_spef $views/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc constraints/${design}_$::env(VIEW_MODE).sdc
    set_propagated_clock [all_clocks]
    write_sdc $views/${design}_$::env(VIEW_MODE).sdc
    exit
}

# ---- Parasitics -------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef  $views/${design}_$corner.spef

# ---- Timing model -----------------------------------------------------------
# The view constraints are the functional ones without the input driving
# cells, so that the model carries no port driver of its own and a top adds
# its own drivers once.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# ---- Netlist, abstract and layout -------------------------------------------
if {$corner eq "ss"} {
    write_verilog $views/$design.v
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    file copy -force $build/final.gds $views/$design.gds
}
