.. ----------------------------------------------------------------------------
.. 30_flow_closure.rst   Layout flow of release 2.0 at 0.800 ns
.. ----------------------------------------------------------------------------

==============================================
Run 30: layout flow of release 2.0 at 0.800 ns
==============================================

The release 2.0 RTL with LICOFF (commit 1704341) was taken from synthesis to
GDS and views with four threads on commit 7170a9e, which changes the flow in
four places: the spare flip-flops are clocked after the tree is built, the
global route stage stops on a setup miss at SS, the routed repair is held
to its result, and the pins keep their release 1.2 places. The project's
checks and the timing part of sign-off (``--only slack, clocks, electrical,
sdc, constrained, exceptions``) followed on the same layout. Every stage
met setup at SS with no TNS, and sign-off passed all six checks::

    SIGNOFF PARTIAL lic_refine (not signed off): 6 passed; not run: lock, design, ...
    figures: period_ns=0.8 setup_slack_ns=0.031315 hold_slack_ns=0.009633 timed_endpoints=62283

1 Spare clocks
==============

In release 1.2 the 74 spare flip-flops were sinks of the tree builder,
which drew leaves out to the pool and raised the skew at SS from 23.0 to
30.5 ps. The clock-tree stage now takes their clock pins off before the
tree is built. Once the tree stands, each spare joins the nearest leaf of
its clock that no clock gate lies above. Ungated registers sit mostly in
the middle of the die, so 43 spares lie 12 to 68 um from their leaf. Joined
to the leaf itself, such spares delayed their leaf's registers, and in a
first layout five of them on one leaf set the latest arrival. A spare
beyond 10 um therefore gets a leaf buffer of its own beside the leaf's, on
the same branch, with the drive (BUFx4, x8 or x12f) that brings the spare
and the leaf's registers nearest to the leaf's arrival on placement wires.
The other 32 spares join their leaf directly.

The following table compares the two ways on the same placement, routed
and extracted, with the project's clock-tree check.

================================== ==================== ====================
Figure                             Spares as tree sinks Spares on the leaves
================================== ==================== ====================
Tree builder's skew, latency       19.7 ps, 250 to 270  14.0 ps, 263 to 277
Tree wire                          28,990 um            28,062 um
Clock buffers                      803                  824
Skew at SS, both modes             28.2 ps              27.4 ps
Skew at TT, both modes             21.0 ps              22.9 ps
Skew at FF, both modes             18.0 ps              21.1 ps
Latency at SS, first to last pin   243.9 to 272.1 ps    255.2 to 282.6 ps
Clock-pin slew, worst (SS)         61.3 ps              70.0 ps
Setup at SS, hold at FF, routed    +28.5, +6.5 ps       +26.1, +9.7 ps
================================== ==================== ====================

On the final layout the spares arrive from 255.2 to 282.6 ps at SS, and the
functional registers from 256.1 to 282.1 ps, so the spares widen the
range by 1.4 ps. Most of the 27.4 ps is the functional tree's own spread
after routing, between the gated branches of ``u_template_left`` (earliest)
and a leaf of ``u_ref_read`` (latest). The worst clock-pin slew, 70.0 ps,
is at the input of a gated leaf buffer, against the library limit of
320 ps. Sign-off's register slew at TT is 31.6 ps against its 60 ps.

2 Stage gates
=============

The global route stage times setup at SS on the tree stage's database
before it routes, and again after its own repair. Negative slack or TNS
stops it with no database saved, so detailed routing cannot start. The
routed repair stage checks the routing for violations after the repair,
extracts afresh, times setup and hold at SS and FF, and removes its
database on a miss. Both were seen to refuse the release
layout under a constraint file with 60 ps more setup uncertainty::

    4_2_scan_restitch: setup at SS, WNS -42.2 ps, TNS -20789.8 ps
    4_2_scan_restitch: setup at SS misses after the tree and its repair, so detailed routing does not start
    5_3_route_repair: setup at SS, WNS -23.4 ps, TNS -3610.4 ps
    5_3_route_repair: setup misses at SS

In the second case the repair on extracted wires took setup at SS from
-33.8 to -23.4 ps in one round before the stage refused it, so it does
repair setup there. On the release layout it had only hold to mend, from
+1.7 to +9.7 ps at FF, and left no router violation.

3 Pins and die
==============

The pin placer ordered the 2.0 netlist's pins differently from release 1.2
on all four edges. The floorplan now places every pin at its release 1.2
distance from the die's south-west corner, from a table taken from the 1.2
layout, so the edges and the order are those of 1.2 on every edge. The die
follows the netlist at 53% utilization with the pool and stays within the
slot. The bump feed points did not move, so the sign-off power sources are
unchanged.

=================================== =================================
Figure                              Value
=================================== =================================
Die                                 188.73 um square, 35,619 um2
                                    (at most 35,721 um2), aspect 1.0
Utilization at floorplan            52.7%, 53.0% with the pool
                                    (110.5 um2)
Utilization routed                  58.3%
Spare pool                          75 groups, 1,023 cells, 1.62%
Placed cells                        62,097, 63,120 with the pool
=================================== =================================

4 Stages
========

The following table gives each stage of the run. Setup is at SS and hold
at FF, from the stage's own timing: placement wires up to the restitch,
global routes at the global route stage, and extraction after it. The
tree stage leaves hold to the restitch. Cells are every placed cell but
taps and fillers, the pool included.

====================== =========== ========= ========== ======== ====== =======
Stage                  Setup (ps)  TNS (ps)  Hold (ps)  Overflow Cells  SLVT
====================== =========== ========= ========== ======== ====== =======
Placement, unrepaired  -75.8       -2,180.4  n/a        n/a      n/a    n/a
Placement              +23.4       0         -20.0      n/a      60,710 17.2%
Clock tree             +20.7       0         -28.1      n/a      61,789 21.1%
Scan restitch          +17.8       0         +10.0      n/a      62,563 20.3%
Global route           +21.2       0         +10.0      0        62,979 20.2%
Detailed route         +26.2       0         +1.7       n/a      62,979 20.2%
Routed repair          +26.2       0         +9.7       n/a      63,120 20.2%
Fill                   +26.1       0         +9.7       n/a      63,120 20.2%
====================== =========== ========= ========== ======== ====== =======

The router left 0 violations after detailed routing and after the repair.
The SLVT share at closure is 20.5% without the pool (20.2% with it),
against the cap of 32%. Setup closed with 26 ps to spare, and no path
report showed a flip-flop or clock gate that a faster threshold would
mend, so they stay LVT.

5 Sign-off against the flow
===========================

The following table gives the worst slack by mode and corner, setup and
then hold, from the flow's timer on its own extraction (one corner and
mode a session) and from sign-off.

====== ====== ==================== ====================
Mode   Corner Flow (ps)            Sign-off (ps)
====== ====== ==================== ====================
func   SS     +26.1 / +30.0        +31.3 / +29.8
func   TT     +126.2 / +17.0       +132.2 / +16.8
func   FF     +175.4 / +9.7        +179.6 / +9.6
shift  SS     +596.4 / +30.0       +597.3 / +29.8
shift  TT     +664.0 / +17.0       +664.5 / +16.8
shift  FF     +700.7 / +9.7        +701.0 / +9.6
====== ====== ==================== ====================

The flow reads setup 4 to 6 ps worse than sign-off in the functional mode
and hold within 0.2 ps. Both report the same worst setup endpoint,
``u_template_acc.product_xy_inverted[0][19]``. Sign-off's port skew is at
most 10.1 ps against 40 ps, its worst slew 284.5 ps at a hold buffer
against 320 ps.

6 Not run
=========

Of the continuous-integration list, the flow through placement with its
checks, the floorplan check's refusal and both equivalence proofs were run
on this commit and passed. The function, four-state and early sign-off
runs were not, nor were the rest of sign-off (function, equivalence,
layout, power, IR drop, DRC and LVS), the leakage ECO and the views
comparison. The clock-tree check measures skew but fails only on slew, so
the 30 ps bound was read off its table.
