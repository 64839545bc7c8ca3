.. ----------------------------------------------------------------------------
.. 23_spare_pool.rst   Base layout with the spare-cell pool
.. ----------------------------------------------------------------------------

=============================================
Run 23: base layout with the spare-cell pool
=============================================

Release 1.2 adds a pool of spare cells to the base layout, so that a late
functional fix can be made in metal only (run 24). The RTL, constraints,
floorplan arrangement and Vt rules are those of release 1.1, and the
synthesized netlist is byte-identical to 1.1's. The pool is placed by a
stage of its own, ``flow/spares.tcl`` (``3_2_spares``), between global
placement and the scan stitch. The layout of commit 0d1b57b was taken to
GDS with eight threads and signed off whole in both configurations
(run 25).

The figures of this run are those of the layout before the spare cells'
supply pins were connected at placement (run 25, section 4). That fix
changed the layout from global routing on, and the release's figures are
given in run 26.

1 Pool
======

The groups stand on a square grid over the core, with a pitch of at most
21 um, so that every logic cell lies within about 15 um (0.71 of the pitch) of
a group. On the 183.60 um core that is a 9 x 9 grid at 20.40 um. A grid
point that falls in a macro halo or the keep-out moves to the nearest free
place within half a pitch, which puts groups into the channels between the
SRAMs, unless another group lies within a quarter pitch. 71 of the 81 points
hold a group. The derivation, the register file and the result unit each get
one more group at the centre of their registers where no grid point lies
within a quarter pitch (derivation, registers and result; the job queue has
a grid point 1.8 um from its centre).

The following table gives a group. Each group has its own ties, every input
is tied, and the outputs are open. The gates and ties are fixed and
dont_touch; the flip-flops are fixed but left free of dont_touch, which
would stop the tree builder.

======================== ======= ===========================================
Cell                     Count   Role
======================== ======= ===========================================
NAND2x1, NOR2x1, INVx1   1 each  Logic
AND2x2, OR2x2            1 each  Logic
AOI22x1                  1       Multiplexer or AND-OR term
XOR2x1                   1       Logic
BUFx2                    2       Repeaters
HB4xp67 (RVT)            1       Hold delay, the cell that hold repair uses
SDFHx1                   1       Scan flip-flop of the design's kind
TIELOx1, TIEHIx1         1 each  Ties
Extra on north and west  1 BUF,  Hold padding and repeaters for the job and
edge groups              2 HB    reference ports
======================== ======= ===========================================

The spare flip-flops are clocked from the ungated ``clk`` (the register
file's group from ``pclk``), never from a gated branch, and the scan stitch
takes them into the chains like any flip-flop. Their data inputs are tied
low.

The following table gives the pool as placed. The share and the reach are
held by the floorplan check (items ``spare_pool`` and ``spare_reach``).

================================= ===============================================
Figure                            Value
================================= ===============================================
Groups                            74 (71 on the grid, 3 at units), 16 with edge cells
Cells                             1,010: 74 of each kind, 164 BUFx2, 106 HB4xp67
Share of the placed cells         1.66% of 60,995
Farthest logic cell from a group  14.8 um
Scan flip-flops                   74, on 20 chains: 15 of 789 and 4 of 790 on
                                  clk (785 or 786 in 1.1), one of 71 on pclk (70)
Power on the workload             0.103 mW switching and internal, 0.001 mW leakage
================================= ===============================================

Four pools were placed, each taken to GDS. The following table gives them,
with the farthest logic cell measured on the routed layout (on the placed
one for the second pool).

=============================================== ======= ====== ======== ========
Pool                                            Groups  Cells  Share    Farthest
=============================================== ======= ====== ======== ========
8 x 8 points 21 um apart, blocked points moved, 62      1,052  1.73%    20.8 um
two INV, OAI22 and XNOR2 in every group
9 x 9 points fitted to the core (20.40 um),     74      1,084  1.85%    14.7 um
one INV, OAI22, no XNOR2
As above, moved points dropped within half a    70      1,028  1.68%    17.1 um
pitch of another group
Moved points dropped within a quarter pitch,    74      1,010  1.66%    14.8 um
no OAI22 (kept)
=============================================== ======= ====== ======== ========

The eight columns of the first pool stood 18 um in from the core's east and
west edges, which left the satd ring 20.8 um from a group. Dropping moved
points that lie within half a pitch of another group saved four groups but
left 211 cells beyond 15 um, so only those within a quarter pitch are dropped
(none is, on this core).

2 Die
=====

The floorplan sizes the die for 53% starting utilization with the pool
counted, estimating its groups from the free area at the grid pitch (55
estimated, 74 placed, which is 27 um2 more than estimated, 0.08% of the core).
The die grew from 187.38 to 187.92 um square, 35,314 um2 against the
specification's 35,721 um2. The floorplan check reads 52.6% without the pool;
with the pool's 109 um2 it is 53.0%.

3 Results without and with the pool
===================================

The following table compares the base with release 1.1. Cell counts,
shares and power are given with and without the pool; 1.1's targets are
judged without it. Slack is from the whole sign-off runs of run 25.

=================================== ================== ================== ==============
Figure                              1.2 without spares 1.2 with spares    1.1
=================================== ================== ================== ==============
Placed cells, closed design         59,985             60,995             60,320
Workload power at TT, closed        47.347 mW          47.451 mW          47.533 mW
Setup SS / hold FF, closed          n/a                +31.4 / +9.6 ps    +37.1 / +7.1 ps
Setup SS / hold FF, leakage ECO     n/a                +14.1 / +10.3 ps   +14.6 / +6.5 ps
SLVT share, closed                  11.8%              11.6%              11.5%
RVT share after the ECO             76.5%              75.4%              77.0%
SLVT share after the ECO            4.5%               4.4%               5.9%
Cell leakage at TT after the ECO,   46.2 uW            47.2 uW            52.6 uW
  sign-off power table
Cell leakage at TT after the ECO,   n/a                44.5 uW            49.6 uW
  ECO script
Clock tree cells                    n/a                821                754
Worst clock skew, clock-pin slew    n/a                29.3 ps, 76.9 ps   23.0, 60.6 ps
Static IR drop                      n/a                1.41%              1.46%
=================================== ================== ================== ==============

The pool's flip-flops are spread over the die on the ungated clock, so the
tree gained 67 cells and its skew at SS rose from 23.0 to 29.3 ps, within the
flow's 30 ps bound. The spare cells keep their closure flavour through the
leakage ECO (LVT, and RVT for the delay cells), so the RVT share with them is
1.1 points lower than without. The ECO script's leakage is the figure with
the default pin states (run 22).
