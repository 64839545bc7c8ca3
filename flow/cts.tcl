# ----------------------------------------------------------------------------
# cts.tcl   Clock trees and timing repair at SS and FF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 3_3_place

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um, but the trunk runs on M5 at
# about 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ---- Clock trees ------------------------------------------------------------
# The clock pins sit at the south centre, so each trunk starts there.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr half
repair_clock_nets

# ---- SRAMs on the register tree ---------------------------------------------
# The tree builder takes each SRAM clock pin as a sink of the register tree,
# with a leaf buffer of its own beside the pin. A builder that puts macros on a
# tree of their own balances them apart from the registers, so the stage stops
# unless the net above each SRAM's leaf also reaches flip-flops. Taking the pins off before the tree and hanging each on
# the nearest register leaf's parent afterwards put them up to 39 ps after the
# mean at SS and slowed that leaf's flip-flops by 20 ps, so it is not done.
set register_clock_pins {}
set sram_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    } else {
        dict set register_clock_pins $iterm 1
    }
}

proc pin_of {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq $direction && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}

# A net reaches flip-flops when it drives a clock pin, or a clock buffer whose
# net does.
proc reaches_flip_flops {net} {
    foreach iterm [$net getITerms] {
        if {[dict exists $::register_clock_pins $iterm]} { return 1 }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$inst getMaster] getName] ni $::clock_buffers} continue
        foreach load [[[pin_of $inst OUTPUT] getNet] getITerms] {
            if {[dict exists $::register_clock_pins $load]} { return 1 }
        }
    }
    return 0
}

foreach iterm $sram_clock_pins {
    set sram  [[$iterm getInst] getName]
    set net   [$iterm getNet]
    set leaf  [driver_of $net]
    set above $net
    if {$leaf ne "" && [[$leaf getMaster] getName] in $clock_buffers} {
        set above [[pin_of $leaf INPUT] getNet]
    }
    if {![reaches_flip_flops $net] && ![reaches_flip_flops $above]} {
        error "cts: $sram is clocked from [$above getName], a branch without flip-flops"
    }
    puts "cts: $sram on [$net getName], under [$above getName] with flip-flop leaves"
}

# ---- Constraints behind the tree --------------------------------------------
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew

# ---- Timing repair ----------------------------------------------------------
# Hold waits for the scan restitch stage, which first takes the chains onto
# shared clock leaves and removes the scan links' hold buffers.
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# ---- Timing -----------------------------------------------------------------
estimate_parasitics -placement
report_stage_timing 4_cts

save_stage 4_cts
