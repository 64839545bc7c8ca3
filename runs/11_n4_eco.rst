.. ----------------------------------------------------------------------------
.. 11_n4_eco.rst   Leakage ECO of the N = 4 design and its sign-off
.. ----------------------------------------------------------------------------

=============================================
Run 11: leakage ECO at N = 4
=============================================

The threshold swap of the leakage ECO ran on the routed N = 4 database of run
10 (commit cb933dc), unchanged from the N = 8 script, and its whole sign-off
run (``signoff run signoff/lic_refine_eco.toml --record``) passed::

    SIGNOFF PASS lic_refine_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

No cell moved and no wire changed: the frozen check found 0 changes in
placement, pins, outline, logic, clock tree and every metal and via layer.

The following table gives the Vt shares and leakage before and after the swap,
from the ECO script's report. Leakage is the cells' alone and with the six
SRAMs, whose typical-only view gives 773.4 uW at every corner.

============================ ================= =================
Figure                       Closed (run 10)   After the ECO
============================ ================= =================
LVT cells                    26,839 (40.6%)    23,118 (35.0%)
RVT cells                    31,536 (47.7%)    40,630 (61.5%)
SLVT cells                   7,691 (11.6%)     2,318 (3.5%)
Cell leakage at TT           114.0 uW          71.0 uW
Leakage with SRAMs at TT     887.4 uW          844.4 uW
Cell leakage at SS           894.1 uW          628.5 uW
Leakage with SRAMs at SS     1,667.5 uW        1,401.9 uW
Workload power at TT         62.59 mW          62.29 mW
============================ ================= =================

The worst slack of each mode and corner after the ECO is given in the
following table. Hold is unchanged, because the swap keeps hold paths out and
leaves the flip-flops and the clock tree alone.

====== ====== ============ ============
Mode   Corner Setup (ps)   Hold (ps)
====== ====== ============ ============
func   SS     +15.1        +30.2
func   TT     +168.1       +17.2
func   FF     +235.8       +4.6
shift  SS     +686.6       +30.2
shift  TT     +752.8       +17.2
shift  FF     +789.8       +4.6
====== ====== ============ ============

The ECO stops at the flow's setup margin of 10 ps at SS (its own timing read
+10.0 ps, the sign-off run +15.1 ps). The SRAMs hold 92% of the leakage at
TT after the swap, so further swaps of logic cells can save at most 71 uW.
