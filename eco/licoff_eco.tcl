# ----------------------------------------------------------------------------
# licoff_eco.tcl   LICOFF change built from spare cells, metal only
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
set eco_dir   $::env(METAL_DIR)
set start_dir $::env(START_DIR)
file mkdir $eco_dir

# ---- Shipping database ------------------------------------------------------
read_db $start_dir/6_1_fill.odb
set ::clock_tree_built 1
read_constraints
set_wire_models

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Nets found by function (eco/licoff_nets.py)
source $::env(METAL_NETS)

# ---- Registers by RTL name --------------------------------------------------
# Synthesis's record gives each register's flip-flop and whether its QN
# carries the register's value. The floorplan renamed those flip-flops with
# _inverted after the register's name.
set record [dict create]
set handle [open $::env(SYNTH_RECORD)]
while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#"} continue
    lassign [split $line \t] source fate instance pin polarity
    if {$fate eq "kept" && $pin eq "QN"} { dict set record $source [list $instance $polarity] }
}
close $handle

proc inverted_name {instance} {
    set cut [string first \$ $instance]
    regexp {^(.*?)((\[[0-9]+\])*)$} [string range $instance 0 [expr {$cut - 1}]] -> stem index
    return ${stem}_inverted$index[string range $instance $cut end]
}

# The flip-flop of an RTL register and whether its QN carries the value
proc register {source} {
    if {![dict exists $::record $source]} { error "licoff_eco: no register $source in the record" }
    lassign [dict get $::record $source] instance polarity
    set name [expr {$polarity eq "same" ? [inverted_name $instance] : $instance}]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "licoff_eco: no flip-flop $name for $source" }
    return [list $inst [expr {$polarity eq "same"}]]
}

# The net that carries an RTL register's value, or its complement
proc register_net {source polarity} {
    lassign [register $source] inst same
    set qn [[$inst findITerm QN] getNet]
    if {($polarity eq "true") == $same} { return $qn }
    foreach iterm [$qn getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match INV* [$master getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set inverter [take INV [centre $inst]]
    wire $inverter A $qn
    return [output $inverter licoff_[regsub -all {[^A-Za-z0-9]+} $source _]_$polarity]
}

# A found signal in the asked polarity. Where only the other polarity runs
# in the layout, a spare inverter near the point makes it.
proc found_net {signal polarity {point {}}} {
    set other [expr {$polarity eq "true" ? "complement" : "true"}]
    if {[info exists ::licoff_net($signal,$polarity)]} {
        set net [$::block findNet $::licoff_net($signal,$polarity)]
        if {$net eq "NULL"} { error "licoff_eco: net $::licoff_net($signal,$polarity) is missing" }
        return $net
    }
    if {![info exists ::licoff_net($signal,$other)] || ![llength $point]} {
        error "licoff_eco: no $polarity net of $signal"
    }
    set inverter [take INV $point]
    wire $inverter A [found_net $signal $other]
    set net [output $inverter licoff_${signal}_$polarity]
    set ::licoff_net($signal,$polarity) [$net getName]
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ---- Spare pool -------------------------------------------------------------
# A spare is free while every input sits on its group's tie nets.
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tie_* [$inst getName]]} { lappend spares $inst }
}
set used {}

# The free spare of a kind nearest to a point
proc take {kind point} {
    lassign $point x y
    set best ""
    set best_distance 1e9
    foreach inst $::spares {
        if {$inst in $::used || ![string match ${kind}* [[$inst getMaster] getName]]} continue
        lassign [centre $inst] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "licoff_eco: no free $kind spare" }
    lappend ::used $best
    $best setDoNotTouch 0
    puts [format "licoff_eco: %-8s %-28s at (%.1f, %.1f), %.1f um from its anchor" \
        $kind [$best getName] {*}[centre $best] $best_distance]
    return $best
}

# Connects an input pin, taking it off its tie first
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        lappend ::changed [$old getName]
    }
    $iterm connect $net
    lappend ::changed [$net getName]
}

# A new net on a spare's output
proc output {inst name} {
    set net [odb::dbNet_create $::block $name]
    [$inst findITerm [expr {[string match SDFH* [[$inst getMaster] getName]] ? "QN" : "Y"}]] connect $net
    lappend ::changed $name
    return $net
}

# Moves a register's data pin behind a new gate: the old D net becomes one
# of the gate's inputs.
proc behind {flop_inst} {
    set d [$flop_inst findITerm D]
    set old [$d getNet]
    $d disconnect
    lappend ::changed [$old getName]
    return $old
}

proc midpoint {args} {
    set sx 0.0
    set sy 0.0
    foreach point $args {
        lassign $point x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $args]}] [expr {$sy / [llength $args]}]
}

set changed {}

# ---- Anchors ----------------------------------------------------------------
lassign [register u_job_queue.write_slot] queue_anchor
lassign [register u_template_acc.sum_ctx[13]] sum_anchor
lassign [register u_derive.den_zero_3] den_zero_flop den_zero_same
lassign [register u_apb_bridge.response_rdata[8]] rdata8_flop rdata8_same
lassign [register u_apb_bridge.response_rdata[9]] rdata9_flop rdata9_same
if {$den_zero_same || $rdata8_same || $rdata9_same} {
    error "licoff_eco: den_zero_3 and response_rdata[9:8] are expected to store their own value"
}
set queue_point  [centre $queue_anchor]
set sum_point    [centre $sum_anchor]
set derive_point [centre $den_zero_flop]
set regs_point   [midpoint [centre $rdata8_flop] [centre $rdata9_flop]]

# A spare flip-flop becomes an RTL register: it takes the register's name,
# with _inverted where it stores the complement, and its QN net, which the
# chain already reads, takes the register's name where it carries the value.
# Bus bits in the names are escaped, as the netlist's own names are.
proc escaped {name} { string map {[ \\[ ] \\]} $name }

proc adopt {flop instance stores_complement} {
    $flop rename [escaped [expr {$stores_complement ? [inverted_name $instance] : $instance}]]
    set qn [[$flop findITerm QN] getNet]
    if {$stores_complement} {
        $qn rename [escaped [string range $instance 0 [expr {[string first \$ $instance] - 1}]]]
    }
    return $qn
}

# ==========================================================================
# Queue flags
# ==========================================================================
# Each slot's flag loads job_data[52] with the slot's other fields and clears
# on the core reset: flag <= select ? (d52 & !rst) : flag, where select is
# the slot's existing load-or-reset net. Each flip-flop stores the flag.

set flag_flops {}
set flag_qn {}
foreach slot {0 1} {
    set flop [take SDFH $queue_point]
    lappend flag_flops $flop
    lappend flag_qn [adopt $flop "u_job_queue.slot_licoff\[$slot\]\$_DFFE_PP_" 0]
}

# job_data[52] comes from a pin on the north edge. Spare buffers carry it to
# the queue, about every 40 um. Delay cells at the pin pad its hold, as many
# as the hold check below asks for: the port's 355 ps input delay leaves the
# path little setup slack for more.
set d52_port [$block findBTerm "job_data\[52\]"]
set d52_net  [$d52_port getNet]
set pin_box  [$d52_port getBBox]
set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
set hold_cells 0
set span [expr {hypot([lindex $queue_point 0] - [lindex $pin_point 0], [lindex $queue_point 1] - [lindex $pin_point 1])}]
set repeaters [expr {max(int(ceil($span / 40.0)) - 1, 0)}]
puts [format "licoff_eco: job_data\[52\] pin at (%.1f, %.1f), %.1f um from the queue, %d delay cells, %d buffers" \
    {*}$pin_point $span $hold_cells $repeaters]

set chain_net $d52_net
for {set index 0} {$index < $hold_cells} {incr index} {
    set cell [take HB $pin_point]
    wire $cell A $chain_net
    set chain_net [output $cell licoff_d52_hold$index]
    set pin_point [centre $cell]
}
for {set index 1} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set point [list [expr {[lindex $pin_point 0] + $fraction * ([lindex $queue_point 0] - [lindex $pin_point 0])}] \
                    [expr {[lindex $pin_point 1] + $fraction * ([lindex $queue_point 1] - [lindex $pin_point 1])}]]
    set cell [take BUF $point]
    wire $cell A $chain_net
    set chain_net [output $cell licoff_d52_buffer$index]
}

set load_data [take NAND2 $queue_point]
wire $load_data A $chain_net
wire $load_data B [found_net rst complement $queue_point]
set load_data_n [output $load_data licoff_load_data_n]

foreach slot {0 1} flop $flag_flops qn $flag_qn {
    set mux [take AOI22 [centre $flop]]
    wire $mux A1 [found_net slot$slot true [centre $flop]]
    wire $mux A2 $load_data_n
    wire $mux B1 [found_net slot$slot complement [centre $flop]]
    wire $mux B2 $qn
    wire $flop D [output $mux licoff_flag_next$slot]
}

# ==========================================================================
# Candidate slot in the template sums and the derivation
# ==========================================================================
# Synthesis removed the slot bit of sum_ctx and param_ctx in the closed
# design, since nothing read it. Two spare flip-flops take it back:
# sum_ctx[14] loads mp_ctx[14] on mp_start and stores the complement, as the
# patched synthesis does, and param_ctx[14] loads it on sum_valid.
set sum_flop [take SDFH $sum_point]
set sum_qn   [adopt $sum_flop "u_template_acc.sum_ctx\[14\]\$_DFFE_PP_" 1]
set sum_mux  [take AOI22 [centre $sum_flop]]
wire $sum_mux A1 [found_net sum_load true $sum_point]
wire $sum_mux A2 [register_net u_sequencer.mp_ctx[14] true]
wire $sum_mux B1 [found_net sum_load complement $sum_point]
wire $sum_mux B2 $sum_qn
wire $sum_flop D [output $sum_mux licoff_sum_slot_next_n]

set param_flop [take SDFH $derive_point]
set param_qn   [adopt $param_flop "u_derive.param_ctx\[14\]\$_DFFE_PP_" 0]
set sum_inv    [take INV [midpoint [centre $sum_flop] [centre $param_flop]]]
wire $sum_inv A $sum_qn
set sum_slot_n [output $sum_inv licoff_sum_slot_n]
set param_mux  [take AOI22 [centre $param_flop]]
wire $param_mux A1 [found_net sum_valid true $derive_point]
wire $param_mux A2 $sum_slot_n
wire $param_mux B1 [found_net sum_valid complement $derive_point]
wire $param_mux B2 $param_qn
wire $param_flop D [output $param_mux licoff_param_slot_next]

# ==========================================================================
# Flag of the candidate's slot, and its two effects
# ==========================================================================
set slot_inv [take INV $derive_point]
wire $slot_inv A $param_qn
set param_slot [output $slot_inv licoff_param_slot]
set select [take AOI22 $derive_point]
wire $select A1 $param_slot
wire $select A2 [lindex $flag_qn 1]
wire $select B1 $param_qn
wire $select B2 [lindex $flag_qn 0]
set licoff [output $select licoff_candidate]

# DEN = 0 decision, which gives scale 64
set den_zero_old [behind $den_zero_flop]
set den_zero_or  [take OR2 [centre $den_zero_flop]]
wire $den_zero_or A $den_zero_old
wire $den_zero_or B $licoff
wire $den_zero_flop D [output $den_zero_or licoff_den_zero_next]

# Reciprocal index 0 for the offset. Every reader of nt_eighth but the scan
# chain takes the bit forced to 0. The QN nets carry the complement, so each
# gets an OR with the flag, and the inverters behind QN follow.
foreach bit {0 1 2 3} {
    lassign [register u_derive.nt_eighth\[$bit\]] flop same
    if {$same} { error "licoff_eco: nt_eighth\[$bit\] is expected to store its own value" }
    set qn [[$flop findITerm QN] getNet]
    set gate [take OR2 [centre $flop]]
    wire $gate A $qn
    wire $gate B $licoff
    set forced [output $gate licoff_nt_eighth_n$bit]
    set moved 0
    foreach iterm [$qn getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $gate} continue
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        $iterm disconnect
        $iterm connect $forced
        incr moved
    }
    lappend changed [$qn getName]
    puts "licoff_eco: nt_eighth\[$bit\] readers moved behind the flag: $moved"
}

# ==========================================================================
# CONFIG version 2
# ==========================================================================
# A CONFIG read loads 0 into response bit 8 and 1 into bit 9, which read
# the version's low bits, 1 in the closed design. The response registers load
# on response_load, so the change is qualified by it.
set config_n [take NAND2 $regs_point]
wire $config_n A [found_net select_config true $regs_point]
wire $config_n B [register_net u_apb_bridge.reg_write complement]
set config_n_net [output $config_n licoff_config_read_n]

set config_load [take NOR2 $regs_point]
wire $config_load A [found_net response_load complement $regs_point]
wire $config_load B $config_n_net
set config_load_net [output $config_load licoff_config_load]

set config_keep [take OR2 $regs_point]
wire $config_keep A [found_net response_load complement $regs_point]
wire $config_keep B $config_n_net
set config_keep_net [output $config_keep licoff_config_keep]

set bit9_old [behind $rdata9_flop]
set bit9 [take OR2 [centre $rdata9_flop]]
wire $bit9 A $bit9_old
wire $bit9 B $config_load_net
wire $rdata9_flop D [output $bit9 licoff_response9_next]

set bit8_old [behind $rdata8_flop]
set bit8 [take AND2 [centre $rdata8_flop]]
wire $bit8 A $bit8_old
wire $bit8 B $config_keep_net
wire $rdata8_flop D [output $bit8 licoff_response8_next]

puts "licoff_eco: [llength $used] spares connected, [llength [lsort -unique $changed]] nets changed"

# ==========================================================================
# Hold padding of job_data[52]
# ==========================================================================
# The port has a minimum input delay of 0 ps. Delay cells are added at the
# pin until the flags' hold slack at FF, on estimated wires, clears the
# routed repair's margin.
proc flag_hold {} {
    estimate_parasitics -placement
    set worst 1e9
    foreach flop $::flag_flops {
        set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "name == D"]
        set worst [expr {min($worst, [get_property $pin slack_min_fall], [get_property $pin slack_min_rise])}]
    }
    return $worst
}

while {[set hold [flag_hold]] < $hold_margin} {
    set head [lindex [$d52_net getITerms] 0]
    set cell [take HB [centre [$head getInst]]]
    set net [output $cell licoff_d52_hold$hold_cells]
    $head disconnect
    $head connect $net
    wire $cell A $d52_net
    incr hold_cells
    puts [format "licoff_eco: flag hold %.1f ps, delay cell %d added" $hold $hold_cells]
}
puts [format "licoff_eco: flag hold %.1f ps at FF on estimated wires with %d delay cells" $hold $hold_cells]

# ---- New paths on estimated wires -------------------------------------------
proc report_new_paths {label} {
    foreach flop [concat $::flag_flops [list $::sum_flop $::param_flop $::den_zero_flop $::rdata8_flop $::rdata9_flop]] {
        set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "name == D"]
        puts [format "licoff_eco: %s %-44s setup %7.1f ps, hold %6.1f ps" $label [$flop getName] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    foreach bit {0 1 2 3} {
        lassign [register u_derive.recip_9\[[expr {$bit * 3}]\]] flop
        set pin [get_pins -of_objects [get_cells [$flop getName]] -filter "name == D"]
        puts [format "licoff_eco: %s %-44s setup %7.1f ps, hold %6.1f ps" $label [$flop getName] \
            [get_property $pin slack_max] [get_property $pin slack_min]]
    }
}
report_new_paths estimated

# ==========================================================================
# Routing of the changed nets
# ==========================================================================
# Spare cells, fill and every other cell stay where they are. Only the nets
# whose pins changed lose their wires and are routed again, on M2 to M7.
set changed [lsort -unique $changed]
set rerouted 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "licoff_eco: [llength $changed] nets changed, $rerouted of them had wires"
puts "licoff_eco: changed nets [join $changed]"
global_route -end_incremental
detailed_route -output_drc $eco_dir/6_1_fill_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1]
check_antennas -report_file $eco_dir/6_1_fill_antennas.rpt

# ---- Database, DEF and netlist ----------------------------------------------
write_db      $eco_dir/6_1_fill.odb
write_def     $eco_dir/6_1_fill.def
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

# ---- Timing on extracted wires ----------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/6_1_fill.spef
foreach corner $corners {
    read_spef -corner $corner $eco_dir/6_1_fill.spef
}
report_new_paths extracted
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $corners {
    report_checks -corner $corner -path_delay max -format end -group_path_count 5 > $eco_dir/6_1_fill_setup_$corner.txt
    report_checks -corner $corner -path_delay min -format end -group_path_count 5 > $eco_dir/6_1_fill_hold_$corner.txt
}
