.. ----------------------------------------------------------------------------
.. 15_baseline.rst   Release 1.0 baseline for power and area recovery
.. ----------------------------------------------------------------------------

=============================================================
Run 15: release 1.0 baseline for power and area recovery
=============================================================

The setup and hold checks of the SRAM are now derated by 10% in the
constraints of both modes, each made more demanding, so that the checks carry
the same margin for the view's missing corners as its delays. The hold check
takes the early factor, so both factors are 1.10. Release 1.0's routed layout
was timed against these constraints, and the workload power, clock gating and
cells of the same layout were broken down with ``checks/power_breakdown``.
This is the baseline of release 1.1.

1 Timing against the derated SRAM checks
========================================

The layout was timed with ``signoff run signoff/lic_refine.toml --only
timing,power``. The SRAM's hold time of 50 ps became 55 ps, and the worst FF
hold, which was +4.6 ps before the derate, is now negative in both modes::

    FAIL  slack        37 of 39 items passed, 300 s
            fail hold/func/FF: -0.000421 ns (at least 0), u_cur_fill.write_data[9]$_DFF_P_/QN
            to u_cur_sram_1.u_ram/wd_in[9]; 1 of 30730 endpoints miss, by 0.000421 ns in all
    ...
                                  0.0550    0.1941   library hold time

The worst slack of each mode and corner is given in the following table,
before the derate (run 10) and after it.

====== ====== =============== =============== =============== ===============
Mode   Corner Setup, run 10   Setup, derated  Hold, run 10    Hold, derated
====== ====== =============== =============== =============== ===============
func   SS     +30.7 ps        +30.7 ps        +30.2 ps        +30.2 ps
func   TT     +215.7 ps       +215.7 ps       +17.2 ps        +17.2 ps
func   FF     +260.8 ps       +260.8 ps       +4.6 ps         -0.4 ps
shift  SS     +686.6 ps       +686.6 ps       +30.2 ps        +30.2 ps
shift  TT     +752.8 ps       +752.8 ps       +17.2 ps        +17.2 ps
shift  FF     +789.8 ps       +789.8 ps       +4.6 ps         -0.4 ps
====== ====== =============== =============== =============== ===============

At SS and FF, the worst slack at an SRAM pin moved by 5.0 ps in every check
and mode (setup at SS from +231.4 to +226.4 ps, hold at SS from +69.5 to
+64.5 ps), and no worst slack of the block moved apart from the FF hold. Exactly one endpoint misses, the write
data bit 9 of ``u_cur_sram_1``, by 0.4 ps. It was not repaired in this run.
A rebuild of release 1.0's RTL and flow with the derated constraints was
tried, to close the miss on release 1.0 itself, and stopped at the clock
stage, whose check found an SRAM clocked from a branch without flip-flops
(``u_ref_sram_w0_b0`` on ``clknet_5_0__f_clk``). The baseline was therefore
kept as the released layout, and the miss is closed in release 1.1, whose
hold repair sees the derated check.
The SRAM paths rest on the typical-only view and are estimates.

2 Workload power
================

The power comes from the sign-off power check, which runs the bench's
workload (42,358 core cycles, 37.6 us) on the routed netlist and computes
each instance's power at TT with the extracted parasitics. This run's power
table and activity are byte-identical to those of run 10. The breakdown was
taken from run 10's output, because a run limited to timing and power gives
no placed-cell count and the script refuses a report without it.

The sign-off figure of 62.59 mW is the sum of the power table, 44.590 mW,
plus the 3.0 mW that the sign-off limits add for each of the six SRAMs. The
following table gives the power by group. The groups other than leakage hold
internal and switching power only.

============================================= ========= ========
Group                                         Power     Share
============================================= ========= ========
Register internal (clock pin and internal)    11.642 mW 18.6%
Clock tree, gates included                    4.163 mW  6.7%
Register outputs (switching)                  1.278 mW  2.0%
Combinational logic                           8.299 mW  13.3%
   QN inverters                               0.723 mW  1.2%
   Hold buffers                               0.048 mW  0.1%
   Repair buffers                             0.936 mW  1.5%
   Logic remapped by repair                   0.069 mW  0.1%
   Port buffers                               0.039 mW  0.1%
   Other logic                                6.484 mW  10.4%
SRAMs, internal and switching of the view     18.315 mW 29.3%
SRAMs, leakage of the view                    0.773 mW  1.2%
SRAMs, sign-off allowance (6 x 3.0 mW)        18.000 mW 28.8%
Leakage of the cells                          0.119 mW  0.2%
Total                                         62.590 mW 100.0%
============================================= ========= ========

The SRAMs take 37.09 mW, and both of their large terms are estimates. The
allowance is fixed by the limits and no design change moves it. The view
charges 1.345 pJ on every clock edge, which gives 18.18 mW of the 18.32 mW.
The clock gates themselves draw 0.057 mW of the clock tree's power.

3 Clock gating
==============

The 28 gates serve 12,317 of the 14,998 registers (82.1%) and none of the
SRAM clocks. A register's activity is the share of clock cycles in which its
output changes, taken from its QN toggle rate and the cycle rate of its clock
port (1.126 GHz for clk, 250 MHz for pclk). The following table gives the
registers of each unit, and how many of the ungated ones change on under 5%
and under 20% of cycles, with the internal power of the latter.

===================== ========= ======== ======== ========= ========= ===========
Unit                  Registers Gated    Ungated  Under 5%  Under 20% Power, <20%
===================== ========= ======== ======== ========= ========= ===========
u_apb_bridge          134       0        134      134       134       0.115 mW
u_apply               194       0        194      104       120       0.160 mW
u_cost                256       0        256      256       256       0.343 mW
u_cur_fill            103       80       23       23        23        0.033 mW
u_delay_line          1,105     0        1,105    340       442       0.603 mW
u_derive              539       528      11       11        11        0.016 mW
u_interp_h            1,031     1,027    4        4         4         0.006 mW
u_interp_v            280       278      2        2         2         0.003 mW
u_job_queue           74        0        74       74        74        0.101 mW
u_line_buffer         3,584     3,584    0        0         0         0
u_ref_fill            151       128      23       23        23        0.033 mW
u_ref_read            240       0        240      80        115       0.160 mW
u_regs                193       0        193      193       193       0.274 mW
u_result              66        0        66       66        66        0.089 mW
u_satd                4,933     4,871    62       58        60        0.081 mW
u_sequencer           37        0        37       37        37        0.050 mW
u_template_acc        724       554      170      170       170       0.227 mW
u_template_left       1,342     1,267    75       69        75        0.107 mW
Reset synchronizers   12        0        12       12        12        0.011 mW
Total                 14,998    12,317   2,681    1,656     1,817     2.411 mW
===================== ========= ======== ======== ========= ========= ===========

The ungated registers draw 4.148 mW of register internal power, and 2.411 mW
of it is in registers that change on under 20% of cycles. The delay line is
the largest ungated unit, with 1,105 registers and 1.954 mW.

The following table gives each gate's share of cycles open and, for its
registers, the median share of open cycles in which the output changes and
the number that change on under 20% of them.

============================================== ========= ====== ============= =========
Gate                                           Registers Open   Median        Under 20%
============================================== ========= ====== ============= =========
u_cur_fill.u_data_gate                         80        2.6%   47.9%         8
u_derive.u_gate                                528       3.4%   3.5%          528
u_interp_h.g_word[0].u_clock_gate              110       12.1%  46.1%         33
u_interp_h.g_word[1].u_clock_gate              120       12.1%  46.5%         35
u_interp_h.g_word[2].u_clock_gate              120       12.1%  46.2%         37
u_interp_h.g_word[3].u_clock_gate              50        12.1%  45.8%         15
u_interp_h.u_clock_gate                        557       96.8%  39.7%         206
u_interp_h.u_copy_gate                         70        12.1%  45.6%         21
u_interp_v.u_clock_gate                        278       96.8%  40.8%         100
u_line_buffer.g_group[0 to 7].u_clock_gate     448 each  12.1%  41.7 to 42.6% 140 each
u_ref_fill.u_data_gate                         128       3.1%   48.5%         6
u_satd.u_gate                                  439       79.8%  27.1%         132
u_satd.u_ring_gate                             4,352     38.7%  50.1%         0
u_satd.u_word_gate                             80        38.7%  48.8%         8
u_template_acc.u_product_gate                  234       2.8%   48.3%         34
u_template_acc.u_template_gate                 320       0.1%   26.9%         79
u_template_left.g_y_word[0 to 3].u_clock_gate  80 each   0.1%   14.3%         58 to 66
u_template_left.u_clock_gate                   947       11.4%  19.3%         507
============================================== ========= ====== ============= =========

Of the gated registers, 3,113 (25.3%) change on under 20% of their open
cycles and 1,798 under 5%, with 0.999 mW of internal power together. The SATD
ring holds 3.833 mW of the gated registers' 7.493 mW, and its registers change
on half of their open cycles. The interpolator's main gates are open on 96.8%
of cycles.

4 SRAM activity
===============

No SRAM clock passes a gate, so every SRAM sees every clock edge. The
following table gives the share of cycles with ``ce_in`` high and the
clock-pin power of each SRAM, and the part of it spent on edges with
``ce_in`` low.

======================= ============ ============ ============== ================
SRAM                    ce_in high   we_in high   Clock pin      With ce_in low
======================= ============ ============ ============== ================
u_cur_sram_0            20.7%        1.3%         3.029 mW       2.402 mW
u_cur_sram_1            20.7%        1.3%         3.029 mW       2.402 mW
u_ref_sram_w0_b0        15.8%        0.8%         3.029 mW       2.550 mW
u_ref_sram_w0_b1        15.8%        0.8%         3.029 mW       2.551 mW
u_ref_sram_w1_b0        15.8%        0.8%         3.029 mW       2.550 mW
u_ref_sram_w1_b1        15.8%        0.8%         3.029 mW       2.551 mW
Total                                             18.176 mW      15.006 mW
======================= ============ ============ ============== ================

Of the SRAMs' clock-pin power, 15.0 mW (82.6%) is drawn on edges with
``ce_in`` low. The figure rests on the typical-only view and is an estimate.

5 Placed cells
==============

The cells were counted from the routed netlist, without taps, fillers, decaps
and the SRAMs, and their total equals the sign-off count of 66,066. A hold
buffer's cause is the end of its chain, followed through later buffers and
inverters: an SRAM input, a register's scan input, or any other pin. The
following table gives the cells by kind and cause.

======================================= ========= =======
Kind                                    Cells     Share
======================================= ========= =======
Registers                               14,998    22.7%
Clock gates                             28        0.0%
Clock tree buffers and inverters        528       0.8%
QN inverters                            10,558    16.0%
Hold buffers at SRAM inputs             660       1.0%
Hold buffers on scan links              70        0.1%
Hold buffers, functional                564       0.9%
Repair buffers and inverters            2,771     4.2%
Logic remapped by repair                544       0.8%
Port buffers                            415       0.6%
Other logic                             34,930    52.9%
Total                                   66,066    100.0%
======================================= ========= =======

The activity comes from a simulation without cell delays, so glitch power is
left out. The cell leakage at TT in the sign-off power table is 119.2 uW,
while the ECO script of run 11 read 114.0 uW for the same layout. The
difference was not traced.

6 Targets
=========

The targets of each lever follow, with the estimate that each rests on. They
were set from the figures above before any lever was built into a layout.

====================================== ================================== ==================================
Lever                                  Estimate                           Target
====================================== ================================== ==================================
SRAM clock gated by its chip enable    15.0 mW of clock-pin power falls   SRAM power of the view down by at
                                       on edges with ce_in low            least 12 mW, SRAM clocks inside
                                                                          the flip-flops' range
Synthesis gates on enabled registers   2.4 mW in ungated registers under  At least 0.5 mW of register power
outside the RTL's gates                20% activity, of which the delay   and 500 placed cells (hold
                                       line's free-running 0.6 mW stays   multiplexers) removed
Finer gates inside gated units         At most 1.0 mW (3,113 registers    None beyond what synthesis infers,
                                       under 20% of open cycles). The     since no single gate holds more
                                       SATD ring changes on half of its   than 0.3 mW
                                       open cycles
Registers stored complemented          Up to 10,558 QN inverters, 16% of  At least 8,000 fewer cells, if a
                                       the placed cells                   form passes the sign-off logic
                                                                          checks; else kept and recorded
Hold buffers at their cause            634 on scan links and functional   No more than 634 outside the SRAM
                                       paths. The SRAM check derate adds  inputs. Those at SRAM inputs stay
                                       about 5 ps at 834 SRAM inputs
Leakage ECO on the new database        Run 11: RVT 61.5%, 71.0 uW at TT   RVT at least 30%, SLVT at most
                                                                          32%, cell leakage at TT at most
                                                                          71.0 uW, no new violation
Die from the new netlist               About 160 um2 less cell area per   53% starting utilization, within
                                       1,000 cells removed                1.2:1 and 35,721 um2
====================================== ================================== ==================================

Together these aim at a workload power of about 47 mW against 62.59 mW, and
fewer placed cells than release 1.0's 66,066.
