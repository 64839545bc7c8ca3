.. ----------------------------------------------------------------------------
.. 33_release20_signoff.rst   Release 2.0 RTL through layout and sign-off
.. ----------------------------------------------------------------------------

===================================================
Run 33: release 2.0 RTL through layout and sign-off
===================================================

The RTL changes of the units (specification, section 3.7, runs 32 and the
unit commits) were joined on one branch and taken through the flow of run
30 with four threads, three times. The third layout, of commit 86b0d9d, is
the release's: both designs passed their whole sign-off runs on it, with
``--record``, and every own check passed.

1 Three layouts
===============

The first layout held all unit changes but the last of the filters, the
derivation and the SATD. Placement met setup after its repair, but the die
came out at 186.84 um, smaller than release 1.2's 187.92 um, and the pin
table of run 30 put ``scan_in[9]`` at 187.116 um on the south edge. The
routed repair stage refused the layout::

    Error: route_repair.tcl, 39 5_3_route_repair: router violations remain (build/lic_refine/5_3_route_repair_drc.rpt)
    violation type: Outside Die
        srcs: net:scan_in[9]

The pin places now scale with the die (commit 9e043f9), which keeps every
edge and order. The second layout routed clean at +26.6 ps (SS) and
+10.2 ps hold (FF), but the project's clock check failed at SS::

    clock_tree: FAIL func   ss   clk     15563     245.5     260.6     286.8     41.3 ...
    clock_tree: clk skew 41.3 ps over 30.0 ps

The tree builder had met its target of 30 ps with 21.4 ps and predicted up
to 22 ps more from routing. The latest leaves were those of the reference
read unit next to the west SRAM columns (``u_ref_read.rd_word``, 286.7 ps),
the earliest those of the template sums (248.5 ps). The builder now aims at
15 ps, half the limit (commit 2c5df09). It left 10.9 ps, with 15 ps more
insertion delay, and the routed skew at SS is 27.9 ps.

The following table gives the third layout by stage, setup at SS and hold
at FF from the flow's own timing.

====================== =========== ========= ==========
Stage                  Setup (ps)  TNS (ps)  Hold (ps)
====================== =========== ========= ==========
Placement, unrepaired  -52.2       -134      n/a
Placement              +16.2       0         -18.8
Scan restitch          +21.4       0         +10.0
Global route           +21.1       0         +10.0
Detailed route         +22.5       0         +0.6
Routed repair and fill +22.4       0         +10.2
====================== =========== ========= ==========

Against the flow-only layout of run 28, placement before repair improved
from -67.9 ps over 411 endpoints (-4.13 ns) to -52.2 ps with -0.13 ns of
TNS, and the SLVT share at closure fell from 20.5% to 4.6%. Single
placements of one RTL move by tens of picoseconds (run 32), so the TNS
and the SLVT share tell more than the worst path.

2 Sign-off
==========

Both runs were made in the build of the third layout. A clean checkout of
the same commit, built with an empty build folder and four threads, gave
byte-identical netlists and DEFs of both designs::

    SIGNOFF PASS lic_refine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lic_refine_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock has nothing to compare outside the project's folder, and the
record check is not judged in a run that writes the record. The following
table gives the worst slack by mode and corner, setup and then hold.

================= ======= ============== ============== ==============
Design            Mode    SS (ps)        TT (ps)        FF (ps)
================= ======= ============== ============== ==============
lic_refine        func    +29.9 / +30.8  +129.8 / +16.8 +184.1 / +9.9
lic_refine        shift   +614.8 / +30.8 +675.4 / +16.8 +708.3 / +9.9
lic_refine_eco    func    +11.3 / +31.4  +124.3 / +18.8 +180.6 / +10.1
lic_refine_eco    shift   +576.3 / +31.4 +653.7 / +18.8 +695.3 / +10.1
================= ======= ============== ============== ==============

The following table gives the main figures, with and without the spare
cells where a figure counts cells.

=============================== ===================== =====================
Figure                          lic_refine            lic_refine_eco
=============================== ===================== =====================
Placed cells, with spares       59,701                59,701
Placed cells, without spares    58,704                58,704
Synthesized cells               52,157                52,157
Registers under dont_touch      16                    16
Die                             187.11 um square      187.11 um square
Workload power at TT, 1.25 GHz  52.634 mW             51.885 mW
Cell leakage at TT, ECO script  75.99 uW (76.95 uW)   26.46 uW (27.42 uW)
Cell leakage at TT, power table 80.2 uW (81.2 uW)     28.4 uW (29.4 uW)
LVT, RVT, SLVT without spares   45.9, 49.5, 4.6%      15.7, 83.0, 1.3%
Static IR drop, VSS and VDD     1.53%, 1.35%          1.52%, 1.34%
Clock skew at SS, own check     27.9 ps               28.1 ps
Clock-pin slew, registers at TT 28.2 ps               27.7 ps
Lines, branches covered         100%, 99.8%           100%, 99.8%
Mutants caught                  28/30, 17/20          28/30, 17/20
=============================== ===================== =====================

The 16 registers under dont_touch are the SATD's transform parity bits and
its slot copy, which run 21 found to be no defects. The five mutants that
survive are those of release 1.2.

3 Own checks
============

Scan shift through the 20 chains, the four-state run, the floorplan and
route checks (utilization 52.7% at floorplan and 58.6% routed, keep-out,
pin sides, layers), the Vt shares, the views against both layouts, the SRAM
clock arrivals, the clock tree at SS, TT and FF in both modes of both
designs, and the LEF comparison with release 1.2 all passed. The LEF
comparison reads::

    lef_compare: outline 187.110 x 187.110 um (35010 um2, aspect 1.000), reference 187.920 x 187.920 um, change -0.810 x -0.810 um
    lef_compare: every pin on its edge in the reference order, outline within the slot
