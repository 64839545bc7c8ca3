# ----------------------------------------------------------------------------
# netlist.tcl   Verilog netlist of a stage, with and without scan outputs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage  $::env(NETLIST_STAGE)
set folder $::env(NETLIST_DIR)
file mkdir $folder

# The synthesized netlist is read as it is, the stages from their databases
if {$stage eq "synth"} {
    read_synthesized_netlist
} else {
    read_db $build/$stage.odb
}
write_verilog $folder/$stage.v

# ---- Functional copy --------------------------------------------------------
# The RTL ties scan_out low, while the stitched chains drive it, so the copy
# for the equivalence proof drops those ports as the reference does.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} continue
    odb::dbBTerm_destroy $bterm
    incr removed
}
write_verilog $folder/${stage}_functional.v
puts "netlist: $stage written, $removed scan outputs left out of the functional copy"
