# ----------------------------------------------------------------------------
# synth.tcl   Flat synthesis of lic_refine for gatesyn
# ----------------------------------------------------------------------------
# tools/synth.sh runs it once a pass, with the settings in the environment.

set top        $::env(TOP)
set out_dir    $::env(SYNTH_DIR)
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir    $::env(PLATFORM_DIR)/lef

# ---- Libraries --------------------------------------------------------------
# The first file sets the time unit (ps), so the SRAM views, in ns, come last.
set cell_libs {}
foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty {*}$cell_libs
foreach macro $::env(MACRO_MASTERS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACRO_MASTERS) {
    read_lef $lef_dir/$macro.lef
}

# ---- Cell choice ------------------------------------------------------------
# Flip-flops stay LVT and plain DFFHQN, which has a scan twin (SDFH) for the
# swap after the floorplan. DFFHQx4 has none. Latches and scan cells are
# never inferred, and the fractional-drive cells crowd the M1 pins.
set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* \
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL \
    DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL]

# SLVT is capped at 32% of the cells and the leakage ECO needs slack to swap
# toward RVT, so the leakiest twin is priced well above the default.
set_layout_estimate -figures {leak_price 0.3}

# ---- Registers --------------------------------------------------------------
# Every scan flip-flop has only QN, so a register kept in its own polarity and
# read uninverted needs an inverter. tools/synth.sh runs three passes. The
# keep pass holds every register by its source name and polarity. The free
# pass may store registers complemented, and also joins or drops some that the
# keep pass held. The last pass is the free one with those registers marked
# dont_touch (SYNTH_KEEP_SDC), so that every register of the keep pass is
# still there, by name, for the sign-off rtl check. Arrays are read bit by bit
# so that both passes name their registers alike.
if {$::env(SYNTH_POLICY) eq "keep"} {
    set_register_policy keep
    set_keep_registers
    set_design_rules -same_polarity
} else {
    set_register_policy free
}
set_memory_limit 8192

# ---- Clock gates ------------------------------------------------------------
# Registers that load under an enable outside the RTL's own gates get a clock
# gate per enable group in place of their hold multiplexers. The gates come
# with the test enable tied low, and the scan swap joins it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L

# ---- Design -----------------------------------------------------------------
set_thread_count $::env(THREADS)
set defines [concat {*}[lmap name $::env(RTL_DEFINES) { list -define $name }]]
read_rtl -top $top -arrays bits {*}$defines {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)
if {[info exists ::env(SYNTH_KEEP_SDC)]} {
    read_sdc $::env(SYNTH_KEEP_SDC)
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# ---- Results ----------------------------------------------------------------
report_results                > $out_dir/synth_results.txt
report_cell_usage             > $out_dir/synth_cells.txt
report_design_area            > $out_dir/synth_area.txt
report_estimate               > $out_dir/synth_estimate.txt
report_checks -path_count 20  > $out_dir/synth_paths.txt
write_register_record         $out_dir/synth_registers.tsv
report_choices                > $out_dir/synth_choices.txt
write_netlist $::env(SYNTH_NETLIST)
