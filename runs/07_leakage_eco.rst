.. ----------------------------------------------------------------------------
.. 07_leakage_eco.rst   Threshold swap toward RVT and its sign-off
.. ----------------------------------------------------------------------------

===============================
Run 07: leakage ECO sign-off
===============================

The leakage ECO (``eco/vt_swap.tcl``, commit f1c9bb6) swapped 14,042 cells
of the closed layout of run 06 toward RVT, by slack, and the result was judged
whole with ``signoff run signoff/lic_refine_eco.toml --record``. It ended in::

    SIGNOFF PASS lic_refine_eco: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

The frozen table held the ECO to the closed layout::

    PASS  frozen  26 of 26 items passed
    figures: cells_added=0 cells_removed=0 cells_moved=0 nets_rerouted=0
             cells_resized=14042

The ECO's figures against the closed design are given in the following
table. Slack and power are the sign-off command's; the Vt shares and the
leakage split between cells and SRAMs come from the ECO script's own report
and the project's Vt check.

============================== ============== ==============
Figure                         Run 06         Run 07
============================== ============== ==============
LVT share of cells             40.8%          33.6%
RVT share of cells             50.4%          63.2%
SLVT share of cells            8.8%           3.2%
Setup slack, func, SS          +32.2 ps       +14.2 ps
Setup slack, func, FF          +257.7 ps      +229.2 ps
Hold slack, func, FF           +5.2 ps        +5.2 ps
Hold slack, func, SS           +22.6 ps       +22.6 ps
Leakage at TT (sign-off)       0.896 mW       0.858 mW
Cell leakage at TT (script)    117.2 uW       80.8 uW
Cell leakage at SS (script)    953.2 uW       723.8 uW
Power, workload at TT          79.9 mW        79.6 mW
Static IR drop                 1.62%          1.62%
DRC markers beyond stock       0              0
============================== ============== ==============

The swap stops where setup at SS reaches the flow's margin of 10 ps. About
11,000 further candidates were put back for that reason. The SRAMs' leakage
(about 773 uW at TT in the script's report) is most of the block's, so the
block's leakage falls by 4% while the cells' falls by 31%.

The DRC deck ran on 80 of the die's 400 windows, as in run 06.
