# ----------------------------------------------------------------------------
# settings.tcl   Layout settings of lic_refine, by stage
# ----------------------------------------------------------------------------

# ---- Design -----------------------------------------------------------------
set design     $::env(DESIGN)
set top_module [expr {[info exists ::env(TOP)] ? $::env(TOP) : "lic_refine"}]
set build      $::env(BUILD_DIR)
set platform   $::env(PLATFORM_DIR)
set sdc_func   $::env(SDC_FUNC)
set threads    $::env(THREADS)

# ---- Libraries --------------------------------------------------------------
set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs    [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram_256x128
set ref_master   [expr {$design eq "lic_refine_r128" ? "fakeram7_128x64" : $macro_master}]
set macro_lef    [lsort -unique [list $platform/lef/$macro_master.lef $platform/lef/$ref_master.lef]]
set macro_lib    [lsort -unique [list $platform/lib/NLDM/$macro_master.lib $platform/lib/NLDM/$ref_master.lib]]
set site         asap7sc7p5t
set vt_tags      {LVT RVT SLVT}

# Fractional-drive cells crowd the M1 pins and DFFHQx4 has no scan twin.
# Flip-flops, clock gates and the clock tree stay LVT.
set dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* \
    DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL \
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL]

# ---- Floorplan --------------------------------------------------------------
# Utilization counts cells and macros over the core less the keep-out.
set utilization     0.53
set core_margin     2.16
set keepout_size    30.0
set macro_halo      2.0
set ref_column_gap  18.0
set ref_row_gap     4.0
set ref_pair_gap    2.0
set cur_pair_gap    20.0
set cur_keepout_gap 4.0
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    20

# ---- Pins -------------------------------------------------------------------
# The die of release 2.0, whose pin clearances to the keep-out a smaller die
# keeps on the north and east edges.
set pin_layer_hor   M4
set pin_layer_ver   M5
set release20_side  187.110

# Each product keeps release 2.1's outline, so its pins stay on their places.
set kept_die_side   [dict create lic_refine 187.110 lic_refine_r128 171.990]

# ---- Power grid -------------------------------------------------------------
set power_net       VDD
set ground_net      VSS
set bump_pitch      50.0
set bump_pad        16.0

# M8 and M9 carry supply alone. The derivative halves their pitch for the
# current density of its reference array (section 14.3 of the specification).
set bump_strap_width 1.6
set bump_strap_pitch 10.8
if {$design eq "lic_refine_r128"} {
    set bump_strap_width 1.2
    set bump_strap_pitch 5.4
}

# ---- Placement --------------------------------------------------------------
set place_density   0.60

# ---- Spare cells ------------------------------------------------------------
# Groups stand on a square grid of at most spare_pitch, so that every logic
# cell has a group within about 15 um (0.71 of the pitch). Each group has its
# own ties. Groups on the north and west rows, next to the job and reference
# ports, carry extra buffers and delay cells for hold padding. The delay cell
# is the RVT one that hold repair uses.
set spare_pitch     21.0
set spare_group     {
    INVx1_ASAP7_75t_L    1
    NAND2x1_ASAP7_75t_L  1
    NOR2x1_ASAP7_75t_L   1
    AND2x2_ASAP7_75t_L   1
    OR2x2_ASAP7_75t_L    1
    AOI22x1_ASAP7_75t_L  1
    XOR2x1_ASAP7_75t_L   1
    BUFx2_ASAP7_75t_L    2
    HB4xp67_ASAP7_75t_R  1
    SDFHx1_ASAP7_75t_L   1
}
set spare_edge_extra {
    BUFx2_ASAP7_75t_L    1
    HB4xp67_ASAP7_75t_R  2
}
set spare_tie_low   TIELOx1_ASAP7_75t_L
set spare_tie_high  TIEHIx1_ASAP7_75t_L
set spare_row_width 4.0
set spare_units     {u_derive u_job_queue u_regs u_result}
set spare_apb_unit  u_regs

# ---- Scan -------------------------------------------------------------------
set scan_chains_core 19
set scan_chains_apb  1
set scan_chain_max   1000

# ---- Clock tree -------------------------------------------------------------
set clock_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew  30

# The idle gate at the root of the core tree, sized for the tree's root
set idle_gate_instance u_idle_gate.u_icg
set idle_gate_master   ICGx4_ASAP7_75t_L
# Routing adds up to about 20 ps to the skew that the tree builder leaves, so
# the builder aims at half the limit.
set clock_build_skew 15

# A spare flip-flop within this distance of a functional register on its
# clock net joins that register's leaf after the tree is built, a little over
# the median leaf radius of 6.4 um. A spare farther away is a sink of the tree.
set spare_clock_reach 10.0

# ---- Timing repair ----------------------------------------------------------
# On the first full netlist a hold margin of 20 ps put a buffer on almost
# every scan link (17,500 buffers), where 10 ps took 5,500.
set setup_margin    10
set hold_margin     10
set route_hold_margin 5

# Most hold buffers pad fill-port inputs and SRAM inputs by 25 to 40 ps at FF,
# which takes two or three plain buffers. Hold repair alone may also use the
# RVT delay cells, which give that delay in one cell.
set hold_cells      {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ---- Routing ----------------------------------------------------------------
set signal_layers   M2-M7
set clock_layers    M4-M7
