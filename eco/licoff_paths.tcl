# ----------------------------------------------------------------------------
# licoff_paths.tcl   Slack of the LICOFF change's new paths
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]

# ---- Routed change, one corner and mode -------------------------------------
# The mode's own constraints behind the tree, with its case analysis, and the
# sign-off run's extraction, one corner a session
read_db $::env(METAL_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# ---- Endpoints ----------------------------------------------------------------
# The flip-flops that the change feeds, by their RTL names
set endpoints {
    u_job_queue.slot_licoff\[0\]$_DFFE_PP_
    u_job_queue.slot_licoff\[1\]$_DFFE_PP_
    u_template_acc.sum_ctx_inverted\[14\]$_DFFE_PP_
    u_derive.param_ctx\[14\]$_DFFE_PP_
    u_derive.den_zero_3$_DFF_P_
    u_apb_bridge.response_rdata\[8\]$_DFFE_PP_
    u_apb_bridge.response_rdata\[9\]$_DFFE_PP_
}
foreach pin [get_pins -quiet u_derive.recip_9*/D] { lappend endpoints [file dirname [get_full_name $pin]] }
set corner [lindex $corners 0]
foreach name $endpoints {
    set pin [get_pins [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]/D]
    puts [format "licoff_paths: %s %-3s %-48s setup %7.1f ps, hold %6.1f ps" $::env(PATHS_MODE) $corner \
        [string map {\\ {}} $name] [get_property $pin slack_max] [get_property $pin slack_min]]
}
