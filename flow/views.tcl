# ----------------------------------------------------------------------------
# views.tcl   Hand-off views of one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set corner [lindex $corners 0]
set views  $build/views
file mkdir $views

read_db $build/6_1_fill.odb
set_wire_models

# ---- Parasitics -------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef  $views/${design}_$corner.spef

# ---- Timing model -----------------------------------------------------------
# The model is written without the input driving cells, which would count
# the port driver into every arc.
set model_sdc $views/${design}_model.sdc
set source [open $sdc_func]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $target $line }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# ---- Netlist, abstract and constraints --------------------------------------
if {$corner eq "ss"} {
    read_sdc $sdc_func
    set_propagated_clock [all_clocks]
    write_verilog $views/$design.v
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_sdc -no_timestamp $views/$design.sdc
    file copy -force $build/final.gds $views/$design.gds
}
