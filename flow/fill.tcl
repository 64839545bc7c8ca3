# ----------------------------------------------------------------------------
# fill.tcl   Filler cells and the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_3_route_repair 1

# Each threshold flavour has its own implant, so every flavour brings its own
# decaps and fillers to the gaps beside its cells.
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 6_1_fill
write_def     $build/final.def
write_verilog $build/final.v

# ---- Timing on extracted wires ----------------------------------------------
report_routed_timing 6_1_fill
report_clock_skew
