# ----------------------------------------------------------------------------
# scan_chains.tcl   Scan flip-flops, synchronizer pairs and chain wiring
# ----------------------------------------------------------------------------

# ---- Scan flip-flops by domain ----------------------------------------------
proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# ---- Synchronizers ----------------------------------------------------------
# A synchronizer's first stage is followed on its chain by its own second
# stage, so that no chain ends on a first stage and the first stage feeds no
# other flip-flop. The second stage is the synchronizer flip-flop whose D is
# reached from the first stage's QN through at most two gates.
proc is_sync {inst} { string match -nocase *sync* [$inst getName] }

proc next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set outputs {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set sink [$iterm getInst]
                if {[string match SDFH* [[$sink getMaster] getName]]} {
                    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [is_sync $sink] && $sink ne $inst} {
                        return $sink
                    }
                    continue
                }
                foreach out [$sink getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend outputs [$out getNet] }
                }
            }
        }
        set nets $outputs
    }
    return {}
}

# Returns a dictionary from each first stage's name to its second stage
proc synchronizer_pairs {flops} {
    set follower {}
    foreach inst $flops {
        if {![is_sync $inst]} continue
        set second [next_stage $inst]
        if {$second ne ""} { dict set follower [$inst getName] $second }
    }
    return $follower
}

# Inserts each first stage's second stage right behind it
proc with_followers {insts} {
    set order {}
    foreach inst $insts {
        lappend order $inst
        if {[dict exists $::follower [$inst getName]]} { lappend order [dict get $::follower [$inst getName]] }
    }
    return $order
}

# ---- Wiring -----------------------------------------------------------------
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Links the flip-flops of one chain from the given net and returns the QN net
# of the last one
proc link_chain {chain head} {
    set previous $head
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    return $previous
}
