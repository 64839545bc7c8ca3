# ----------------------------------------------------------------------------
# scan_swap.tcl   Plain flip-flops to scan flip-flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_2_power

set db    [ord::get_db]
set block [ord::get_db_block]

# ---- Swap -------------------------------------------------------------------
# SDFHxN has the pins D, CLK and QN of DFFHQNxN and the same next state of QN
# while SE is low. odb swaps only masters of equal pins, so each flip-flop is
# made again under its own name. The reset-synchronizer flip-flops (DFFASRHQN)
# have no scan twin and stay.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan_swap: no SDFHx$drive for [$inst getName]" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# ---- Clock gate test enables ------------------------------------------------
# Gates inferred by synthesis have their test enable tied low. Scan shift must
# clock every register, so each tied-low test enable is taken to scan_en. A
# test enable that the RTL drives, such as the idle gate's scan_en or
# scan_mode, stays on its own net.
set test_enabled 0
set rtl_driven   0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    set tied_low [expr {$net eq "NULL"}]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                set tied_low 1
            }
        }
    }
    if {!$tied_low} {
        incr rtl_driven
        continue
    }
    $pin disconnect
    $pin connect $scan_enable
    incr test_enabled
}

global_connect
puts "scan_swap: $swapped flip-flops swapped to scan flip-flops"
puts "scan_swap: $test_enabled clock gate test enables taken to scan_en, $rtl_driven left on their own nets"

save_stage 2_3_scan_swap
