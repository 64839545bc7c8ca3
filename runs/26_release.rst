.. ----------------------------------------------------------------------------
.. 26_release.rst   Release 1.2 from a clean checkout
.. ----------------------------------------------------------------------------

=========================================
Run 26: release 1.2 from a clean checkout
=========================================

Commit 5d9f339 was cloned into an empty folder with an empty build folder,
and ``make signoff`` built the three designs from synthesis to GDS and views
with eight threads, ran the whole sign-off of each and then the project's
own checks. It ended with exit 0 in 71 minutes (4,289 s). Its layouts hold the spare
supply fix of run 25 (section 4), so their figures differ slightly from run
25's and are the release's. Each sign-off run ended as follows::

    SIGNOFF PASS lic_refine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check has nothing to judge outside the project's own folder. The
record check compared each run with ``runs/signoff.csv`` and passed.

The release runs (``signoff run --release``) of the three designs followed
on commit d0e5c1c in the same build, which differs from 5d9f339 only in the
netlist copy of the project's equivalence proof, a file that no stage of
``make signoff`` reads. They passed::

    SIGNOFF PASS lic_refine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

in 1,222 s, 1,514 s and 1,355 s. The continuous-integration list
(``.ci/run`` on a clean clone with an empty HOME) passed on d0e5c1c with
8 passed and 0 failed, in 11.4 minutes beside the sign-off runs.

1 Slack
=======

The following table gives the worst slack of each design by mode and
corner, setup and then hold.

================= ======= ============== ============== ==============
Design            Mode    SS (ps)        TT (ps)        FF (ps)
================= ======= ============== ============== ==============
lic_refine        func    +31.1 / +27.8  +173.0 / +16.7 +225.9 / +9.6
lic_refine        shift   +680.9 / +27.8 +748.7 / +16.7 +785.1 / +9.6
lic_refine_eco    func    +15.7 / +30.8  +164.4 / +18.3 +221.4 / +10.3
lic_refine_eco    shift   +649.1 / +30.8 +728.8 / +18.3 +774.6 / +10.3
lic_refine_metal  func    +15.6 / +30.8  +164.3 / +18.3 +222.3 / +10.3
lic_refine_metal  shift   +649.1 / +30.8 +728.8 / +18.3 +774.6 / +10.3
================= ======= ============== ============== ==============

2 Figures
=========

The following table gives the main figures, with and without the spare
cells where a figure counts cells or their power.

=============================== =============== =============== ================
Figure                          lic_refine      lic_refine_eco  lic_refine_metal
=============================== =============== =============== ================
Placed cells, with spares       60,991          60,991          60,991
Placed cells, without spares    59,981          59,981          59,985
Synthesized cells               54,406          54,406          54,808
Die                             187.92 um sq.   187.92 um sq.   187.92 um sq.
Workload power at TT            47.447 mW       46.698 mW       46.698 mW
  of which spare cells          0.104 mW        0.104 mW        0.099 mW
Cell leakage at TT, power table 118.4 uW        55.5 uW         55.5 uW
  without spares                117.4 uW        54.5 uW         54.5 uW
LVT, RVT, SLVT without spares   47.8, 40.4,     17.6, 75.9,     17.6, 75.9,
                                11.8%           6.4%            6.4%
LVT, RVT, SLVT with spares      48.4, 39.9,     18.8, 74.8,     18.8, 74.8,
                                11.6%           6.3%            6.3%
Static IR drop, VSS and VDD     1.41%, 1.14%    1.40%, 1.14%    1.40%, 1.14%
Clock skew, clock-pin slew      30.5, 76.9 ps   30.4, 76.9 ps   30.4, 76.9 ps
Register clock slew at TT       24.5 ps         24.0 ps         24.0 ps
Lines, branches covered         99.1%, 99.1%    99.1%, 99.1%    99.1%, 99.1%
Mutants caught                  28/30, 17/20    28/30, 17/20    28/30, 17/20
DRC markers beyond stock        0               0               0
=============================== =============== =============== ================

The metal ECO took the same 26 spares as in run 24 and changed the same 62
nets. Its routing differs from the leakage ECO's in 64 nets, on M1 to M7
(M1 354, M2 1,091, M3 879, M4 607, M5 454, M6 238 and M7 56 segments), and
in no special net. The frozen check passed with every placement change
under the listed spare flip-flops. The project's own checks passed on the
three layouts: 60 chains shifted with no wrong bit, the clock trees at every
corner and mode, the threshold shares, the power breakdowns, which reconcile
power and cells with the sign-off reports, the floorplan, spare and route
checks, the views against the routed blocks within 5 ps, the SRAM clock
arrivals (within 1.5 ps before and 3.3 ps after the flip-flops' mean) and
the four-state runs of both RTLs.

The following table gives each new path of the LICOFF change on the
release layout, in the functional mode, setup at SS and hold at FF:
estimated on placement wires after the spares were connected and before
routing, and on the sign-off run's extraction (``make metal-new-paths``).
The reciprocal row is the worst of the 14 bits of ``recip_9`` (of the four
that the ECO script reports, for the estimate).

================================ ===================== =====================
Endpoint                         Estimated, setup /    Signed off, setup /
                                 hold (ps)             hold (ps)
================================ ===================== =====================
slot_licoff[0]                   -48.0 / +68.1         +86.1 / +57.9
slot_licoff[1]                   -45.5 / +69.5         +83.8 / +57.8
sum_ctx[14]                      +372.3 / +42.9        +417.0 / +41.4
param_ctx[14]                    +475.3 / +40.3        +487.9 / +38.9
den_zero_3                       +111.6 / +71.5        +131.6 / +64.9
response_rdata[8]                +222.0 / +70.2        +245.4 / +66.5
response_rdata[9]                +230.5 / +68.0        +245.9 / +64.7
recip_9, worst bit               +113.3 / +90.4        +218.3 / +62.2
================================ ===================== =====================

3 Changes against run 25
========================

The layouts agree with run 25's through the scan restitch and differ from
global routing on. The closed design has four placed cells fewer and 0.3 ps
less setup slack. The leakage swap ends differently: its 40 ps bin toward
RVT and its 40 and 32 ps bins toward LVT were undone whole, as the swap does when timing still fails after eight
rounds of putting back swapped cells on failing paths, and the ECO holds
74.8% RVT (with spares) against 75.4% in run 25. Why those paths kept failing
was not traced. Its cell leakage is 55.5 uW by the sign-off power
table against 47.2 uW, and 52.8 uW by the ECO script against 44.5 uW, and
release 1.1 read 52.6 and 49.6 uW. The target of 71.0 uW holds on both
bases.

4 Record
========

The release runs compared their figures with rows of ``runs/signoff.csv``
from release 1.1 (the closed design and the leakage ECO) and from run 25
(``lic_refine_metal``), within the record check's 2%. Each design was then
run once more with ``--record`` in the same build, which passed and wrote
its rows from the release layout (1,287 s, 1,286 s and 1,154 s).
