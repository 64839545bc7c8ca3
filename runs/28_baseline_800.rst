.. ----------------------------------------------------------------------------
.. 28_baseline_800.rst   Release 1.2 layout and LICOFF RTL at 0.800 ns
.. ----------------------------------------------------------------------------

=========================================================
Run 28: the release 1.2 layout and LICOFF RTL at 0.800 ns
=========================================================

Release 2.0 runs the core clock at 0.800 ns. This run measures where the
time goes before any change for it. The release 1.2 closed layout (commit
d0e5c1c, run 26) was timed at SS under the 0.800 ns constraints of commit
1704341 with no repair, by ``make retime`` on the flow's own extraction of
that layout and by the sign-off command's slack check on its own. The LICOFF
RTL of commit 0698202 was then taken through the unchanged flow at 0.800 ns
with four threads.

1 Release 1.2 layout at 0.800 ns
================================

The flow's extraction gives the following, and the sign-off extraction of
the same layout is about 7 ps kinder::

    worst slack max -63.6
    tns max -23056.7
    retime: 837 failing endpoints at ss

    FAIL  slack        38 of 39 items passed, 189 s
          fail setup/func/SS: -0.056914 ns (at least 0), u_template_left.entry[38]$_DFFE_PP_/QN to
          u_template_left.vertical_pair_inverted[165]$_DFF_P_/D; 719 of 31047 endpoints miss, by 17.57 ns in all

Hold and every other mode and corner pass. The failing endpoints by unit
are given in the following table, with each unit's worst path on the
flow's extraction. Levels count the cells from the launching flip-flop's
output to the endpoint, and adders the full-adder cells among them.

================= ========= ======= ================================== ======================== ====== ======
Unit              Endpoints WNS     Endpoint                           Start                    Levels Adders
================= ========= ======= ================================== ======================== ====== ======
lic_template_left 281       -63.6   vertical_pair[165]                 entry[38]                22     5
lic_interp_v      179       -51.6   sum_vector[3][20]                  u_interp_h.h_group[0]    17     6
lic_satd          174       -59.6   diff_coef_q[10]                    u_apply.comp_half        15     7
lic_interp_h      65        -57.3   pair[130]                          window[41]               25     1
lic_derive        64        -58.3   sx_sy_high[23]                     u_template_acc.sum_y[11] 19     5
lic_template_acc  50        -58.6   product_xy[1][19]                  u_interp_v.vf_sample[10] 19     4
lic_apply         16        -57.5   scaled[0][16]                      u_delay_line.entry_pipe  22     6
lic_cost          6         -33.9   partial_low[21]                    rate_entry[2]            19     5
lic_ref_fill      2         -16.4   row[4]                             ref_data[127]            9      0
================= ========= ======= ================================== ======================== ====== ======

The paths fall into four kinds:

- Sums of products in one cycle: the left template's vertical pair (a
  ripple of full adders after the tap shifts), the template products and
  the derivation's first products straight from the template sums, the
  compensation multiply and the cost's rate product.
- The SATD's differences and first Hadamard level in one cycle after the
  compensation register.
- Select and add in the filters: the horizontal filter's word select and
  pair sums, and the vertical filter's group select into its first sums.
- The reference fill's row counter from the port, which crosses the
  reference SRAM columns (review S2).

Every worst path launches about 240 ps after the clock edge at the pin, from
a flip-flop behind two gate levels, and is captured 30 to 45 ps earlier. The
tree's skew between gated and ungated leaves therefore costs each path the
same amount on top of its logic.

The leakage ECO's layout of release 1.2 fails by more, -72.9 ps over 1,841
endpoints on its sign-off extraction, since its swap to RVT spent the slack
that 0.888 ns left.

2 LICOFF RTL through the flow at 0.800 ns
=========================================

Synthesis estimated the clock missed by 54 ps and gave 56,082 cells, against
54,406 at 0.888 ns. The following table gives setup at SS and hold at FF
at each stage, from the flow's own timer (ideal clocks up to the tree).
Placement before its setup repair is from the same database rebuilt at
commit 1704341, which only adds that report.

============================== ============ ========== ========== ==========
Stage                          Setup SS     TNS        Hold FF    SLVT
============================== ============ ========== ========== ==========
Placement, before repair       -67.9 ps     -4,133 ps  n/a        n/a
Placement, after repair        +22.0 ps     0          -19.3 ps   17.6%
Clock tree, after repair       +22.0 ps     0          +10.0 ps
Global route                   +20.9 ps     0          +10.0 ps
Detailed route                 +24.0 ps     0          +2.3 ps    20.5%
Route repair and fill          +23.8 ps     0          +10.1 ps   20.5%
============================== ============ ========== ========== ==========

Routing left no violation and no antenna fault. The routed design holds
63,701 cells, taps and fillers aside (LVT 46.2%, RVT 33.4%, SLVT 20.5%),
and 57% of the core, against 60,839 cells and SLVT 11.7% in release 1.2.
Repair therefore closes the flow's timing, but with 1.8 times the SLVT cells
of release 1.2 and about 2,900 more cells, which the leakage ECO would have to
keep.

3 What follows
==============

The RTL is changed unit by unit in the order of the table in section 1, so
that placement before repair comes close to the period and repair spends
fewer fast cells. The sign-off run of this flow-only layout was not made, so
its slack on the sign-off extraction is not known.
