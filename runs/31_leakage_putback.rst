.. ----------------------------------------------------------------------------
.. 31_leakage_putback.rst   Leakage swap put back path by path
.. ----------------------------------------------------------------------------

=================================================
Run 31: the leakage swap put back path by path
=================================================

In release 1.2 the leakage swap undid its 40 ps bin toward RVT and its 40
and 32 ps bins toward LVT whole, and two layouts that differ only from global
routing on left 44.5 and 52.8 uW of cell leakage at TT by the script (runs 25
and 26). This run traced the release swap round by round on both layouts,
replaced its put-back by one that repairs the failing paths one by one, and
ran the new swap on both 1.2 layouts and on the routed 2.0 database at
0.800 ns.

The trace ran the swap of commit d0e5c1c, with its own flow settings and its
0.888 ns constraints, on copies of the closed databases and parasitics of
run 25 and run 26, in a scratch copy of the script that logs every round and
changes no decision. With four threads it gave run 26's bin table and a DEF
identical to run 26's ECO, 52.76 uW, and run 25's table and 44.46 uW.

1 Why the bins were undone
==========================

Each bin swaps every candidate whose worst slack is at least the bin, and
then puts back, for up to eight rounds, half of the bin's swapped cells whose
own slack is below the 10 ps floor, those with the least slack before the
swap first. The last round takes all of them. A bin that still fails after
that, or earlier with no such cell left, is undone whole, and every cell of
its batch is barred from that flavour for the rest of the run.

In each of the four bins undone whole, the rounds had come down to exactly
one end below the floor, by 0.02 to 0.21 ps, and that end's worst path held
no swapped cell of the bin. The put-back picks only among the bin's cells
that lie on failing paths, so it had nothing left to pick. Both bins toward
RVT ran all eight rounds, and the two toward LVT stopped after five and
seven, when no cell of the bin was below the floor any more. The trace's
diffs of the path before the bin and at the undo show what moved each end::

    run 26, bin 40 to RVT
    <   17.369   25.319   26.286 1086.442 ^ clkbuf_leaf_8__009219_/Y (BUFx12f_ASAP7_75t_L)
    >   17.326   25.271   26.268 1086.425 ^ clkbuf_leaf_8__009219_/Y (BUFx12f_ASAP7_75t_L)
    <                              10.020   slack (MET)
    >                               9.980   slack (MET)

The following table gives the four ends.

========== ======== ====== ==================================================== ============ ======================================
Layout     Bin      Kept   End                                                  Slack (ps)   What moved it
========== ======== ====== ==================================================== ============ ======================================
Run 26     RVT 40   370    ``u_satd.pair_sum[19]$_DFF_P_/D``                    10.02, 9.98  two swapped flops on the capture leaf
Run 26     LVT 40   650    ``u_template_left.entry_inverted[47]$_DFFE_PP_/D``   10.49, 9.79  a swapped driver of a side input
Run 26     LVT 32   581    ``u_interp_v.sum_vector[0][16]$_DFF_P_/D``           10.98, 9.96  two swapped loads on the path's nets,
                                                                                             three swapped drivers of side inputs
Run 25     RVT 25   79     ``u_derive.offset_high_10[21]$_DFF_P_/D``            10.10, 9.96  eight swapped flops on the capture leaf
========== ======== ====== ==================================================== ============ ======================================

Kept is the number of the bin's cells still swapped when it was undone, and
the slack is the end's before the bin and at the undo. Three second-order
effects reach a path from cells that are not on it. An RVT flip-flop has a
clock pin of 0.448 fF against 0.462 fF in LVT (SDFHx1), so swapped flops
lighten their leaf and its clock arrives earlier, which costs the paths
captured there up to 0.1 ps. A swapped load slows the net it hangs on. A
cell passes on the worst slew of all its inputs, so a slower driver of a
side input slows the cell's output.

These effects are small, but the bins leave ends just above the floor,
because each bin's put-back stops as soon as an end meets 10 ps. After the
release swap 19 ends lay within 0.5 ps of the floor, where closure had none
below 24.4 ps. Which bins fall therefore depends on which ends rest within a
fraction of a picosecond of the floor, and that differs between two layouts
that differ only in their routing. Run 25 lost one bin of 79 kept cells, run
26 three bins of 1,601 kept cells, with 3,609 cells barred. Run 26 ended with
3,855 SLVT cells against 2,689, and an SLVT cell leaks about 100 times an
RVT cell and 10 times an LVT cell at TT, which is the 8.3 uW between them.

The other questions of the trace had plain answers:

- Every failing end in every round was a setup end at SS. No end failed at
  TT or FF, and hold at FF stayed at 10.1 ps or more against its floor of
  5 ps, in all 111 rounds on run 25 and 116 on run 26. The script times the
  functional constraints only, with scan enable free, so the shift mode took
  no part.
- The put-back chose by slack before the swap, which says nothing about how
  much delay a cell added. On run 26 it put back 13,729 cells in rounds, of
  which 9,461 lay on the worst path of a failing end. In the first round of
  bin 40 it put back 817 cells to repair 918 ends, 440 of them on those
  paths.
- No cell was swapped back and forth. A cell put back is never tried again
  toward the same flavour, and the passes toward LVT took only SLVT cells
  that the pass toward RVT had put back.

2 The change
============

``eco/vt_swap.tcl`` keeps its candidates, bins, floors and passes, and
repairs each bin's failing ends in rounds, with no limit on their number.
Each round takes the ends below the setup floor, worst first. For each end
the swapped cells on its worst path go back one at a time until the path
meets the floor, and any swapped cell of the run may go back, not only the
bin's. The cell chosen is the one that returns most delay for the leakage
that it costs. The delay is its arc's delay on the path times the share that
a put-back returns (0.21 from RVT to LVT, 0.35 from RVT to SLVT, 0.17 from
LVT to SLVT, from the SS tables of INVx1 to FAx1), and for a swapped capture
flop the growth of its setup time. The cost weighs the flavours 1, 10 and
100 for RVT, LVT and SLVT, from the TT tables of the same cells. An end whose
path holds no swapped cell has the swapped cells beside the path put back,
on its clock leaves, its nets and its side inputs, and last those of its
fan-in cone. A hold end would have its capture flop or the flops on its
launch leaf put back. The swap stops with an error if an end has no swapped
cell left to put back.

3 Release 1.2 layouts
=====================

The new swap ran on both layouts with the same inputs as the trace. No bin
needed more than two rounds, and it took 2.6 and 2.8 minutes, against one
minute for the release swap. Each ECO was then given to the sign-off's power
check, and to its slack and frozen checks, from the 1.2 checkout with the
new ECO in its build. Both passed slack (39 of 39 items) and frozen (26 of
26). The release swap's power figures are those of the sign-off runs of runs
25 and 26, on the same DEFs.

The following table gives the figures before and after the change. Shares
and leakage without spares come first, with spares in parentheses. The
spares leak 0.97 uW on both bases.

=========== ======= ================= ================= ============== ============== =============== ===============
Layout      Swap    Script, TT (uW)   Power table (uW)  RVT            SLVT           Setup SS (ps)   Hold FF (ps)
=========== ======= ================= ================= ============== ============== =============== ===============
Run 25      1.2     43.49 (44.46)     46.22 (47.19)     76.5 (75.4)%   4.5 (4.4)%     +14.1           +10.3
Run 25      new     40.95 (41.92)     43.39 (44.36)     75.3 (74.3)%   3.7 (3.6)%     +13.8           +10.3
Run 26      1.2     51.79 (52.76)     54.54 (55.51)     75.9 (74.8)%   6.4 (6.3)%     +15.7           +10.3
Run 26      new     41.53 (42.50)     44.07 (45.04)     75.3 (74.2)%   3.7 (3.7)%     +13.2           +10.2
=========== ======= ================= ================= ============== ============== =============== ===============

Slack is the sign-off's, the worst over both modes. The two layouts now end
0.6 uW apart by the script where they were 8.3 uW apart. The new swap keeps
fewer cells at RVT and more at LVT, because it puts back cheap LVT-to-RVT
swaps to keep the costly SLVT ones. In the lower bins it returns more cells
than it swaps::

    vt_swap: to R  bin   15 ps     2115 swapped   3000 put back    472 kept  setup   10.0 ps  hold  10.4 ps
    vt_swap: put back 9897 on their paths, 1037 beside them, 222 from the cone, 0 for hold

4 Release 2.0 database at 0.800 ns
==================================

The routed database of run 28's flow-alone layout (the LICOFF RTL at
0.800 ns, SLVT 20.5% at closure) was copied into this branch's build with
its stamps written for this checkout, and ``make THREADS=4 eco`` ran the swap
alone, in 2.6 minutes and at most three rounds a bin::

    leakage: before tt   166.97 uW cells    165.99 uW without spares    940.37 uW with SRAMs
    vt_swap: to R  bin   50 ps     3696 swapped   1085 put back   2760 kept  setup   10.0 ps  hold   9.9 ps
    vt_swap: put back 13367 on their paths, 1208 beside them, 159 from the cone, 0 for hold
    leakage: after  tt    71.25 uW cells     70.28 uW without spares    844.65 uW with SRAMs

``make eco-vt-share`` passed::

    vt_share: LVT    14402 cells  23.0% without spares,   15306  24.0% with 904 spares
    vt_share: RVT    43204 cells  68.9% without spares,   43310  68.0% with 106 spares
    vt_share: SLVT    5085 cells   8.1% without spares,    5085   8.0% with 0 spares
    vt_share: PASS, SLVT at most 32% and RVT at least 30%

The sign-off's slack and frozen checks passed (39 of 39 and 26 of 26 items),
and its power check passed. The following table gives the ECO's slack by
mode and corner, setup and then hold.

======= ============== ============== ==============
Mode    SS (ps)        TT (ps)        FF (ps)
======= ============== ============== ==============
func    +9.4 / +30.6   +105.5 / +19.0 +155.1 / +9.8
shift   +557.1 / +30.6 +642.1 / +19.0 +688.8 / +9.8
======= ============== ============== ==============

The following table gives the leakage, without spares and with them in
parentheses. The closed design's power table is that of the sign-off run of
the same DEF in the main build.

============== ================= ================= ================
Design         Script, TT (uW)   Power table (uW)  Workload (mW)
============== ================= ================= ================
Closed         165.99 (166.97)   174.60 (175.57)   51.79
ECO            70.28 (71.25)     74.78 (75.75)     50.82
============== ================= ================= ================

5 Open and not checked
======================

The 2.0 ECO leaks 71.25 uW by the script with spares (70.28 without), just
above the 71.0 uW that the release 1.2 targets table carries from release
1.0. Closure at 0.800 ns leaves 13,033 SLVT cells, against 7,099 at
0.888 ns, and 5,085 of them stay SLVT after the swap. Whether that target
still holds at 0.800 ns is for the specification to say.

Only the slack, frozen and power checks of sign-off ran on the three new
ECOs, and no whole run. The ECOs' GDS, views, DRC, LVS, IR drop and the
project's own ECO checks (scan shift, clock tree, views compare, power
breakdown) were not run. The 2.0 swap ran on the layout of run 28's
flow-alone flow, so it has to run again on the database of the release 2.0
flow (run 30).

The hold repair never ran, since no hold end fell, and the fan-in cone was
needed for 159 to 234 put-backs a run but was not traced further. The put-back
order rests on estimates from a few cells' tables, which set the order only.
The trace's logging copy of the release script was a scratch file and is not
kept.
