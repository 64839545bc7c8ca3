.. ----------------------------------------------------------------------------
.. 19_signoff.rst   Whole sign-off of release 1.1 and its leakage ECO
.. ----------------------------------------------------------------------------

==================================================
Run 19: sign-off of release 1.1 and its ECO
==================================================

The layout of commit dc1e627 (run 18's last row) and its leakage ECO were
each taken through the whole sign-off run, with ``--record`` so that their
figures replace release 1.0's in ``runs/signoff.csv``, and then through the
project's own checks. Both runs passed::

    SIGNOFF PASS lic_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lic_refine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An earlier whole run of the layout with clock gates but without complemented
registers (commit 7301a1f) passed every check but the record, whose figures
were still release 1.0's (power 47.353 against 62.59 mW recorded, 59,706
synthesized cells against 61,382). Its ECO run passed the same way.

1 Timing
========

The following table gives the worst slack of each mode and corner, in ps,
for the closed design and the ECO, from the sign-off reports. The SRAM
checks carry the derate of run 15.

====== ====== =============== =============== =============== ===============
Mode   Corner Setup, closed   Hold, closed    Setup, ECO      Hold, ECO
====== ====== =============== =============== =============== ===============
func   SS     +37.1           +21.9           +14.6           +26.9
func   TT     +178.1          +14.3           +144.4          +15.9
func   FF     +232.0          +7.1            +215.2          +6.5
shift  SS     +679.3          +21.9           +639.7          +26.9
shift  TT     +748.4          +14.3           +724.6          +15.9
shift  FF     +784.7          +7.1            +772.4          +6.5
====== ====== =============== =============== =============== ===============

The ECO's setup at SS stops above the flow's margin of 10 ps. Its hold at FF
is 0.6 ps below the closed design's, from the flip-flops now swapped to RVT,
and no endpoint misses.

2 Figures
=========

The following table gives the main figures of both runs.

================================== ================== ==================
Figure                             Closed             After the ECO
================================== ================== ==================
Placed cells                       60,320             60,320
Synthesized cells                  54,406             54,406
Die                                187.38 um square   187.38 um square
Workload power at TT               47.533 mW          46.766 mW
Cell leakage at TT, power table    117 uW             53 uW
Cell leakage at TT, ECO script     112.2 uW           49.6 uW
Cell leakage at SS, ECO script     897.3 uW           401.9 uW
LVT, RVT, SLVT                     48.8, 39.6, 11.5%  17.0, 77.0, 5.9%
Static IR drop                     1.46%              1.44%
Clock skew, register clock slew    23.5 ps, 27.4 ps   23.5 ps, 26.8 ps
Lines, branches covered            99.1%, 99.1%       99.1%, 99.1%
Mutants caught                     28 of 30, 17 of 20 28 of 30, 17 of 20
DRC markers beyond stock           0                  0
================================== ================== ==================

The ECO swapped 24,106 cells, flip-flops among them, and moved no cell or
wire (the frozen check passed 26 of 26 items). The sign-off power table and
the ECO script read leakage in different sessions and differ by about 5 uW,
the same gap as in run 15 (119.2 against 114.0 uW).

3 Own checks
============

The scan shift simulation passed through all 20 chains of both netlists. The
clock check read a worst skew of 23.0 ps (clk, func, SS) and a worst
clock-pin slew of 60.6 ps at a leaf buffer input at SS, against the
libraries' 320 ps. The Vt check passed (SLVT 11.5% closed, RVT 77.0% after
the ECO), as did the floorplan, keep-out, pin, macro, scan-chain and
routing-layer checks, the four-state run and the comparison of the timing
models with both layouts. Two SRAM clock pins arrive up to 3.1 ps before the
earliest flip-flop at TT and FF, inside the clock stage's bound.
