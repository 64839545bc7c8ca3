# ----------------------------------------------------------------------------
# power.tcl   Power grid from followpins to the M9 bumps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
open_stage 2_1_floorplan

# ---- Supply nets ------------------------------------------------------------
add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---- Core grid --------------------------------------------------------------
# Signals stay on M1 to M7, so M8 and M9 carry supply only and take the
# bumps. The M6-M7 and M8-M9 cut pitches keep the via arrays inside the
# spacing rules of the deck.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing $bump_strap_width -pitch $bump_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $bump_strap_width -pitch $bump_strap_pitch -offset 2.0

# The derivative's reference array draws 24 mW on about 51 x 94 um, four
# times release 2.0's current density there. M7 sets are added between those
# of the grid over the array and half a pitch beyond, which halves their
# pitch there, and M8 and M9, which carry supply alone, run at half release
# 2.0's pitch over the whole die (settings), so that the current spreads from
# more bump straps before it reaches the M6 crossings.
if {$ref_master ne $macro_master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set array_lx 1e9
    set array_ux 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $ref_master} continue
        set array_lx [expr {min($array_lx, [[$inst getBBox] xMin] / double($dbu))}]
        set array_ux [expr {max($array_ux, [[$inst getBBox] xMax] / double($dbu))}]
    }
    set core_lx [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
    set pitch 21.6
    set start 12.8
    set first [expr {$start + max(0, ceil(($array_lx - $core_lx - $pitch / 2 - $start) / $pitch)) * $pitch}]
    set sets  [expr {int(floor(($array_ux - $core_lx + $pitch / 2 - $first) / $pitch)) + 1}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $pitch -offset $first -number_of_straps $sets
    puts [format "power: %d added M7 sets from %.2f um over the reference array" $sets $first]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- SRAM grid --------------------------------------------------------------
# M5 straps over each SRAM join its M4 rails to the core M6 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique [list $macro_master $ref_master]] -halo $macro_halo
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ---- Bumps ------------------------------------------------------------------
# The SoC bump array feeds each rail once every bump pitch, the two rails half
# a pitch apart in x. A bump's pad spans several M9 straps, so each strap of
# the rail under the pad takes feed points at the pad's centre and edges.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pitch [expr {round($bump_pitch * $dbu)}]
set half  [expr {round($bump_pad * $dbu / 2)}]
set feeds [dict create]
foreach net_name [list $power_net $ground_net] {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
        }
    }
    set x_offset [expr {$net_name eq $power_net ? $pitch / 4 : 3 * $pitch / 4}]
    set points {}
    for {set y [expr {[$die yMin] + $pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
        for {set x [expr {[$die xMin] + $x_offset}]} {$x < [$die xMax]} {incr x $pitch} {
            foreach strap $straps {
                lassign $strap strap_x low high
                if {abs($strap_x - $x) > $half} continue
                foreach point_y [list [expr {$y - $half}] $y [expr {$y + $half}]] {
                    if {$point_y < $low || $point_y > $high} continue
                    lappend points [list $strap_x $point_y]
                }
            }
        }
    }
    dict set feeds $net_name [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $points]]]
    puts "power: [llength [dict get $feeds $net_name]] feed points on $net_name"
}

# ---- Feed points for sign-off -----------------------------------------------
# Written as the sign-off configuration's [power] table, four points a line.
# Make compares it with the committed copy, which must follow the die.
set sources [open $build/power_sources.toml w]
puts $sources "# Generated by flow/power.tcl from the power grid of $design. Do not edit: make rewrites it."
puts $sources "\[power\]"
dict for {net_name points} $feeds {
    puts $sources "sources.$net_name = \["
    set cells [lmap point $points {
        format {["M9", %7.3f, %7.3f]} {*}[lmap value $point { expr {$value / double($dbu)} }]
    }]
    for {set first 0} {$first < [llength $cells]} {incr first 4} {
        puts $sources "    [join [lrange $cells $first [expr {$first + 3}]] {, }],"
    }
    puts $sources "\]"
}
close $sources

save_stage 2_2_power
