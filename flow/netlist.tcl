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

# Spare cells whose inputs still sit on their group's ties take no part in
# the function, and the copy leaves them out with their ties. A spare
# flip-flop's place on its chain is bridged, so the chain stays whole.
proc tied_spare {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ![regexp {^spare_.*_(low|high)$} [$net getName]]} { return 0 }
    }
    return 1
}

set spares 0
foreach net [$block getNets] {
    if {[regexp {^spare_.*_(low|high)$} [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
    if {![tied_spare $inst]} continue
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL"} {
        set from [$scan_in getNet]
        set to [[$inst findITerm QN] getNet]
        foreach iterm [$to getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $from
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr spares
}
foreach inst [$block getInsts] {
    if {![string match spare_*_tie_* [$inst getName]]} continue
    set output [$inst findITerm [expr {[string match *_low [$inst getName]] ? "L" : "H"}]]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr spares
}

# Registers stored complemented carry _inverted in their instance names from
# the floorplan on, for the sign-off rtl check. The copy takes the names of
# synthesis back, so that the proof pairs every register by name. With the
# renamed ones left to be paired by function, the proof of one build found
# no pairing within its budget, although the netlists differed in names alone.
set restored 0
foreach inst [$block getInsts] {
    if {[regexp {^(.*)_inverted((\\\[[0-9]+\\\])*\$.*)$} [$inst getName] -> stem tail]} {
        $inst rename $stem$tail
        incr restored
    }
}

write_verilog $folder/${stage}_functional.v
puts "netlist: $stage written, $removed scan outputs and $spares tied spare cells left out of the functional copy, $restored register names restored"
