.. ----------------------------------------------------------------------------
.. runs.rst   Table of layout and sign-off runs
.. ----------------------------------------------------------------------------

========
Runs
========

Each run that decided something has a record in this folder. The table gives
the stage it reached and its main figures. Slack is the worst of the
functional mode, setup at SS and hold at FF, and overflow is the number of
global-routing cells over capacity.

===== ======== ================= =========== ========== ========= ========== ====== ============= =====================
Run   Commit   Stage reached     WNS (ps)    TNS (ps)   Hold (ps) Overflow   DRC    Cells (um2)   Outcome
===== ======== ================= =========== ========== ========= ========== ====== ============= =====================
01    f495c38  Synthesis         -242 est.   not kept   n/a       n/a        n/a    11,063        N = 8 kept
02    f495c38  GDS               +31.65      0          +7.37     not kept   0      not kept      placed -70.08 ps
03    c1370d0  Whole sign-off    +43.4       0          +3.4      not kept   102    13,344        FAIL, 19 passed
04    c1370d0  Bench             n/a         n/a        n/a       n/a        n/a    n/a           5 of 11 runs pass
05    4c89afb  Whole sign-off    +32.2       0          +5.2      1          86     13,274        FAIL, 26 passed
06    dbda9e2  Whole sign-off    +32.2       0          +5.2      1          0      13,274        SIGNOFF PASS
07    f1c9bb6  ECO sign-off      +14.2       0          +5.2      1          0      13,274        SIGNOFF PASS
08    b3ef6e4  Synthesis, N = 4  n/a         n/a        n/a       n/a        n/a    not kept      61,388 cells
09    cb933dc  GDS               +25.3       0          +6.7      not kept   n/a    10,776        66,066 placed
10    cb933dc  Whole sign-off    +30.7       0          +4.6      not kept   0      10,776        SIGNOFF PASS
11    cb933dc  ECO sign-off      +15.1       0          +4.6      not kept   0      10,776        SIGNOFF PASS
12    0e8dc29  Views             n/a         n/a        n/a       n/a        n/a    n/a           models within 0.6 ps
13    d8c7448  Bench, mutants    n/a         n/a        n/a       n/a        n/a    n/a           2 of 5 proved 
14    0897820  Release runs      +30.7       0          +4.6      not kept   0      10,776        SIGNOFF PASS x 4
15    ea3fded  Timing, power     +30.7       0          -0.4      not run    n/a    10,776        baseline, 62.59 mW
16    4a113f7  Views             n/a         n/a        n/a       n/a        n/a    n/a           reset arcs exact
17    dc1e627  rtl, equiv        n/a         n/a        n/a       n/a        n/a    n/a           complemented, PASS
18    dc1e627  GDS, x5 layouts   +37.1       0          +7.1      0          n/a    10,609        60,320 placed
19    dc1e627  Whole sign-off    +37.1       0          +7.1      0          0      10,609        SIGNOFF PASS x 2
20    1772574  Release runs      +37.1       0          +7.1      0          0      10,609        SIGNOFF PASS x 4
21    f856d9e  Synthesis, proofs n/a         n/a        n/a       n/a        n/a    n/a           87 equal, 74 constant
22    1772574  Power analysis    n/a         n/a        n/a       n/a        n/a    n/a           pin states, 4.5 uW
23    0d1b57b  GDS, x4 pools     +31.4       0          +9.6      0          0      10,689        1,010 spares, 1.66%
24    3841f3c  Metal ECO, x2     +80.5 new   0          +55.8 new 0          0      10,689        26 spares, M1 to M7
25    3841f3c  Whole sign-off    +31.4       0          +9.6      0          0      10,689        SIGNOFF PASS x 3
26    5d9f339  Release runs      +31.1       0          +9.6      0          0      10,688        SIGNOFF PASS x 6
27    2ab0f8f  Proof, coverage   n/a         n/a        n/a       n/a        n/a    n/a           unreachable, excluded
28    d0e5c1c  Re-timed 0.800 ns -63.6       -23,057    n/a       n/a        n/a    10,688        1.2 layout, no repair
28    0698202  GDS at 0.800 ns   +23.8 flow  0          +10.1     0          n/a    not kept      SLVT 20.5%
29    33b0c53  Whole sign-off    +29.0       0          +9.6      0          0      10,958        FAIL, record only
30    7170a9e  GDS, timing       +31.3       0          +9.6      0          n/a    10,944        timing checks PASS
31    e9fd85b  ECO, x3 layouts   +9.4        0          +9.8      n/a        n/a    10,958        no bin undone, 71.25 uW
32    370d645  Placement, x5     +18.1       0          n/a       n/a        n/a    not kept      SATD 2 failing placed
33    86b0d9d  Whole sign-off x2 +29.9       0          +9.9      0          0      10,684        SIGNOFF PASS x 2
34    caba3bf  Release runs      +29.9       0          +9.9      0          0      10,684        SIGNOFF PASS x 4
35    4493fa2  Proofs, x2 builds n/a         n/a        n/a       n/a        n/a    n/a           2.0 byte-identical
36    4c74462  Proofs            n/a         n/a        n/a       n/a        n/a    n/a           2 new PASS, 3 open
37    e6250d6  IR trial, GR      +22.6 GR    0          +10.1     0          n/a    not kept      2.92% trial, kept
38    8df2e88  GDS, x5 trees     +20.3 flow  0          +8.9      0          0      10,594        skew 33.2 to 23.2
38    857a418  Whole sign-off    +31.7       0          +5.9      0          0      10,557        FAIL, sdc derates
39    8498bc5  Whole sign-off x2 +24.5       0          +7.6      0          0      10,594        SIGNOFF PASS x 2
40    e1ba886  Release runs x4   +24.5       0          +7.6      0          0      10,594        SIGNOFF PASS x 4
41    14c1b37  Idle power, 2.1   n/a         n/a        n/a       n/a        n/a    n/a           baseline, 4 layouts
42    60af8e7  GDS, x2 products  +22.1 flow  0          +5.4      0          0      10,700        idle gate closed
42    99a9bf6  Whole sign-off x2 +30.0       0          +3.8      0          0      10,700        FAIL, allow, record
42    3b596fb  Sign-off, records +13.2 ECO   0          +5.2 ECO  0          0      10,700        SIGNOFF PASS, ECO
43    3b596fb  Idle power, bench n/a         n/a        n/a       n/a        n/a    n/a           439.8 uW, 6.4%
44    f60d405  Release runs x4   +30.0       0          +3.8      0          0      10,700        SIGNOFF PASS x 4
45    c317e46  Rebuild of 2.2    n/a         n/a        n/a       n/a        n/a    n/a           capture fails x 4
45    7efeeb7  GDS, x2 products  +47.2 flow  0          +10.4     0          0      not kept      skew 43.7, 51.1 ps
45    293c5d9  GDS, x2 products  +40.7 flow  0          +10.0     0          0      10,810        skew 18.9, 16.3 ps
45    293c5d9  Whole sign-off x4 +43.6       0          +9.8      0          0      10,810        SIGNOFF PASS x 4
46    d758acf  Release runs x4   +43.6       0          +9.8      0          0      10,810        SIGNOFF PASS x 4
47    363f144  GDS, x2 products  +26.9 flow  0          +10.2     0          0      10,818        SLVT 5.2%, 13.4%
47    ef70f09  Whole sign-off x4 +30.3       0          +10.0     0          0      10,818        SIGNOFF PASS x 4
48    d2ff78b  Release runs x4   +30.3       0          +10.0     0          0      10,818        SIGNOFF PASS x 4
49    0eaf0dd  Reset sweep       n/a         n/a        n/a       n/a        n/a    n/a           12 cases, fault refused
===== ======== ================= =========== ========== ========= ========== ====== ============= =====================

Runs 37 to 39 are of the derivative ``lic_refine_r128``, whose figures
stand beside release 2.0's in its records. From run 42 the rows give
``lic_refine``, and the records give both products. The cell area of run 38's
failed run belongs to the layout before the derate change.

The DRC column counts markers of rules beyond those that stock blocks break,
as the sign-off command counts them. Router violations were 0 in every
routed run. Placement before timing repair read -121.5 ps and -8,562 ps of
TNS over 280 endpoints in runs 05 and 06, and +24.5 ps with TNS 0 after the
placement-stage repair. Run 32 stops at placement, and its slacks are those
after the placement-stage repair and legalization.
