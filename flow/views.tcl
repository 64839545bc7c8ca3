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
    read_sdc constraints/${top_module}_$::env(VIEW_MODE).sdc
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
set model $views/${design}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner $model

# ---- Reset arcs -------------------------------------------------------------
# The model writes each setup arc with the clock tree's latency taken off and
# ignores the max delays, so an input bounded with -ignore_clock_latency
# (rst_n, presetn) would read up to that latency too lenient at a top that
# bounds it the same way. The setup arcs of such inputs are rewritten to the
# block's own figure, the bound less its slack here, taken at zero slew on
# both pins and kept for every clock slew.

# Inputs bounded without latency
set bounds {}
set handle [open $::env(VIEW_SDC)]
foreach line [split [read $handle] \n] {
    set line [lindex [split $line ";"] 0]
    if {![regexp {^\s*set_max_delay\s+(\S+)\s+(.*\S)} $line -> bound options]} continue
    set no_latency [regsub -- {-ignore_clock_latency\s*} $options {} options]
    if {![regexp {^-from\s+(\[get_ports [^\]]*\])$} $options -> query]} {
        if {$no_latency && [string match *get_ports* $options]} { error "views: the model cannot carry '$line'" }
        continue
    }
    foreach port [eval [string range $query 1 end-1]] {
        dict set bounds [get_full_name $port] [expr {$no_latency ? $bound : ""}]
    }
}
close $handle

# The bound also ends at gate inputs without a clock, where case analysis
# blocks the scan-mode reset bypass. No arc can carry those ends, so their
# worst figure is taken as a floor for every setup arc of the input.
set figures {}
dict for {port bound} $bounds {
    if {$bound eq ""} continue
    set floor -1e30
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1] {
        if {[get_property $end endpoint_clock] eq ""} {
            set floor [expr {max($floor, $bound - [get_property $end slack])}]
        }
    }
    foreach clock [all_clocks] {
        foreach clock_edge {rise fall} {
            foreach data_edge {rise fall} {
                set ends [find_timing_paths -${data_edge}_from [get_ports $port] -${clock_edge}_to $clock \
                    -path_delay max -group_path_count 1]
                if {![llength $ends]} continue
                set slack [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
                dict set figures [list $port [get_name $clock] $clock_edge $data_edge] [expr {max($bound - $slack, $floor)}]
            }
        }
    }
    if {$floor > -1e30} {
        if {![dict size [dict filter $figures key "$port *"]]} { error "views: $port has no clocked end to carry its bound" }
        puts [format "views: %s ends at pins without a clock, %.2f ps without latency at worst" $port $floor]
    }
}

proc group_end {text at} {
    set at [string first "\{" $text $at]
    set depth 1
    while {$depth} {
        incr at
        set open  [string first "\{" $text $at]
        set close [string first "\}" $text $at]
        if {$close < 0} { error "views: unbalanced group in the model" }
        if {$open >= 0 && $open < $close} {
            set at $open
            incr depth
        } else {
            set at $close
            incr depth -1
        }
    }
    return $at
}

# Model tables
set handle [open $model]
set text [read $handle]
close $handle

set edits {}
set rewritten {}
dict for {port bound} $bounds {
    if {$bound eq ""} continue
    set at [string first "pin(\"$port\")" $text]
    if {$at < 0} { error "views: $model has no pin $port" }
    set pin_end [group_end $text $at]
    while {[set at [string first "timing()" $text $at]] >= 0 && $at < $pin_end} {
        set timing_end [group_end $text $at]
        set group [string range $text $at $timing_end]
        regexp {related_pin : "([^"]+)"} $group -> clock
        regexp {timing_type : (\w+)} $group -> type
        if {[regexp {^setup_(rising|falling)$} $type -> clock_edge]} {
            set clock_edge [string map {rising rise falling fall} $clock_edge]
            foreach data_edge {rise fall} {
                set pattern [string cat $data_edge {_constraint\((\w+)\)\s*\{\s*values\(([^)]*)\)}]
                if {![regexp -indices $pattern $group -> name_range values_range]} continue
                set key [list $port $clock $clock_edge $data_edge]
                if {![dict exists $figures $key]} {
                    error "views: $model has a setup arc for $key, and the block has no such path"
                }

                # Clock slew axis of the table
                set template [string range $group {*}$name_range]
                set pattern [string cat {lu_table_template\(} $template {\)\s*\{([^\}]*)\}}]
                if {![regexp $pattern $text -> layout]} {
                    error "views: $model has no template $template"
                }
                regexp {variable_1 : (\w+);} $layout -> first_variable
                regexp {index_1\("([^",]*)} $layout -> first_index
                regexp {index_2\("([^",]*)} $layout -> second_index
                if {$first_index != 0 || $second_index != 0} {
                    error "views: template $template does not start at zero slew"
                }

                set rows [lmap {whole row} [regexp -all -inline {"([^"]*)"} [string range $group {*}$values_range]] {
                    split $row ,
                }]
                set written [lindex $rows 0 0]
                set shift [expr {[dict get $figures $key] - $written}]
                if {$first_variable eq "related_pin_transition"} {
                    set first_row [lmap value [lindex $rows 0] { format %.2f [expr {$value + $shift}] }]
                    set rows [lrepeat [llength $rows] $first_row]
                } else {
                    set rows [lmap row $rows { lrepeat [llength $row] [format %.2f [expr {[lindex $row 0] + $shift}]] }]
                }
                set values [join [lmap row $rows { string cat \" [join $row ,] \" }] ",\\\n "]
                lappend edits [list [expr {$at + [lindex $values_range 0]}] [expr {$at + [lindex $values_range 1]}] $values]
                lappend rewritten $key
                puts [format "views: %s setup arc to %s %s, data %s, %.2f ps written, %.2f ps without latency" \
                    $port $clock $clock_edge $data_edge $written [dict get $figures $key]]
            }
        }
        set at $timing_end
    }
}
dict for {key figure} $figures {
    if {$key ni $rewritten} { error "views: $model has no setup arc for $key, a path of the block" }
}

foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last values
    set text [string replace $text $first $last $values]
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle

# ---- Netlist, abstract and layout -------------------------------------------
if {$corner eq "ss"} {
    write_verilog $views/$design.v
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    file copy -force $build/final.gds $views/$design.gds
}
