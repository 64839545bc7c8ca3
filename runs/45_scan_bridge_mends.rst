.. ----------------------------------------------------------------------------
.. 45_scan_bridge_mends.rst   Scan capture and bridge reset mends, both products again
.. ----------------------------------------------------------------------------

===================================================================
Run 45: scan capture and bridge reset mends, both products again
===================================================================

Release 2.2 (commit f60d405) had two faults, and both change the netlists
of all four designs. Release 2.2's four layouts were first rebuilt from a
clean clone of commit c317e46 with final DEFs byte-identical to those signed
off in run 44 (SHA-256 54cd2b8c..., eca93a14..., 5f7c0f03... and
044a2e1f...), so that the new checks could be run on them.

1 Idle gate test enable in scan capture
=======================================

The scan swap took the test enable of every clock gate not already on
``scan_en`` to ``scan_en``. That was meant for the gates that synthesis
infers with the test enable tied low, but it also took the idle gate's test
enable off the OR of ``scan_en`` and ``scan_mode``, and left the OR gate
driving nothing. In scan capture (``scan_mode`` high, ``scan_en`` low) with
``idle_enable`` loaded as 0, no clock pulse reached the gated core. The
shift simulation holds both scan inputs high and equivalence holds both
low, so neither saw it. The swap now reconnects only test enables driven by
a tie-low cell or left open (commit 7efeeb7)::

    scan_swap: 149 clock gate test enables taken to scan_en, 37 left on their own nets

The project's scan check of the final netlists now captures after the
shift (commit be8d3b8). It loads ``idle_enable`` and the four hold-count
registers as 0 through the chains, checks that the gate's ENA is 0, then
gives two ``clk`` pulses with ``scan_mode`` high and ``scan_en`` low. Every
clock pin reached from the gate's output through the tree's buffers and
inverters must pulse each time, and every flip-flop there with a known D
must take it. The following table gives release 2.2's layouts and those of
this run.

======================= ======================== ========================
Design                  Release 2.2, pulse 1, 2  This run, pulse 1, 2
======================= ======================== ========================
lic_refine              0, 2,279 of 2,279 pins   2,281, 2,281 of 2,281
lic_refine_eco          0, 2,279 of 2,279        2,281, 2,281 of 2,281
lic_refine_r128         0, 2,268 of 2,268        2,268, 2,268 of 2,268
lic_refine_r128_eco     0, 2,268 of 2,268        2,268, 2,268 of 2,268
======================= ======================== ========================

On release 2.2's netlists the second pulse got through only because
``idle_enable`` took the busy term at the first, and 795 (``lic_refine``)
and 837 (``lic_refine_r128``) flip-flops missed their D at the first pulse::

    scan_capture: pulse 1, 0 of 2279 clock pins below the idle gate pulsed (2186 flip-flops, 0 SRAMs, 93 unit gates)
    scan_capture: FAIL, 0 and 2279 of 2279 clock pins pulsed, 795 and 0 flip-flops missed their D

The pins below the 93 unit gates are not followed, because in capture each
of those gates passes the clock only where its own enable is set.
``make scan-capture-bad`` passes a small netlist whose idle gate has its
test enable on ``scan_en`` or ``scan_mode`` and refuses its twin with
``scan_en`` alone.

2 Early reset stages in the APB bridge
======================================

Each reset synchronizer's early stage rises asynchronously with its pin.
The bridge's APB side refused on the early stage of the core reset, and its
core side dropped new requests on the early stages of both resets. At the
edge where an early stage rose, ``pready``, ``pslverr``, the read data and
the state (or ``reg_access`` and the request fields on the core side) took
it inside their setup window and could resolve apart. Both sides now take
their decisions from the registered stages (commit ac3d8ce), so the refusal
begins one edge later.

The bridge reset testbench (commit 3933188) runs two copies of the bridge
with the register file and the four synchronizers in lock step. The reset
pin falls 2 ps before a clock edge in one copy and 2 ps after it in the
other, and at that edge a chosen subset of one side's registers (six named
subsets and eight seeded random ones) takes the late copy's values. It
sweeps every edge of nine reads and writes in the four directions and
checks at the ports and on the register file that a read returns the held
value or ``pslverr`` and that a write lands as sent or not at all. The
following table gives the outcome.

======================== ======= ============== =========== =============
Direction                Cases   Registers that Failed,     Failed,
                                 differed       mended      release 2.2
======================== ======= ============== =========== =============
Core reset, APB side     945     236            0           52
APB reset, core side     4,320   1,137          0           21
Core reset, core side    4,320   1,156          0           1
APB reset, APB side      945     274            0           0
======================== ======= ============== =========== =============

Release 2.2's bridge, taken from its commit, reproduced both reads of the
fault::

    read RATE[1] returned 0x00000204 without pslverr, register held 0x000003a9
    read STATUS returned 0x00000fbe without pslverr, register held 0x00000001

Under an APB reset alone its writes changed a register that they did not
address (``RATE[5] 0x97c -> 0x984``) or a byte that they did not write
(``RATE[1] 0x3eb -> 0x184``). ``make bridge-reset`` passes on the mended
bridge and ``make bridge-reset-bad`` requires the failure on release 2.2's.
The locked bench, including its reset runs, and the idle testbench passed
on the mended RTL.

The testbench holds the idle gate open (one clock for ``clk`` and
``clk_on``) and the status inputs fixed, and it judges one clock phase per
sweep (36 in all).

3 Layout
========

Synthesis mapped the changed RTL differently: ``lic_refine`` has 52,210
cells (52,251) and ``lic_refine_r128`` 52,001 (53,167). It now gates the
APB request fields with four clock gates on ``pclk`` enabled by ``psel``.
Both products were laid out from synthesis with the flow of release 2.2.
Timing closed, but the project's clock check failed at SS on both, and the
flow's SRAM clock report gave the same figures::

    clk    insertion delay 277.6 ps (mean of 15600 flip-flops), skew 43.7 ps over the flip-flops
    clk    insertion delay 303.6 ps (mean of 15587 flip-flops), skew 51.1 ps over the flip-flops

In ``lic_refine`` the latest registers were the reference read registers
(``u_ref_read.rd_word``) at up to 305.6 ps, on leaves of a western branch
that also fed the clock buffers of far spare flip-flops, against 265.4 ps
for the earliest. The buffers of release 2.0's method each loaded that
branch. In ``lic_refine_r128`` the registers spanned 290.4 to 318.8 ps, and
one spare flip-flop 91.8 um from the nearest ungated leaf arrived at
341.5 ps. Its buffer, refitted on the global routes to 329.1 ps against a
registers' mean of 317.0 ps, took 12 ps more once routed, while the
estimate put the tree 13 ps later than extraction did. Both layouts had
spares farther from an ungated leaf than release 2.2's (up to 71.7 and
91.8 um, against 59.2 and 54.1 um).

The following table gives the attempts, each from floorplan to the final
layout on the same netlists and judged by the clock check at SS.

=========================================================== ========== =============== ========
Spare clocking                                              lic_refine lic_refine_r128 Outcome
=========================================================== ========== =============== ========
Release 2.2's: buffers on the branch, method of release 2.0 43.7 ps    51.1 ps         failed
for ``lic_refine`` and the derivative's refit for
``lic_refine_r128``
The derivative's method for both                            43.4 ps    51.1 ps         failed
A spare more than 10 um from every functional register on   18.9 ps    16.3 ps         kept
its clock net stays a sink of the tree builder
=========================================================== ========== =============== ========

With the last (commit 293c5d9), 47 and 31 spares are clocked by the tree,
and the others join a leaf within 10 um as before, so no spare needs a
buffer of its own. The spare buffer placement and the refit on the global
routes were removed. ``lic_refine`` has 73 spare groups (71 in release
2.2), because the extra groups of the derivation and the result unit are
placed again. The figures of the layouts are given in the following table,
with release 2.2's in parentheses.

============================================ ====================== ======================
Figure                                       lic_refine             lic_refine_r128
============================================ ====================== ======================
Utilization at floorplan, with the pool      53.00% (52.95%)        53.18% (53.43%)
Synthesized cells                            52,210 (52,251)        52,001 (53,167)
Tree at the tree stage (builder's figure)    274.8 to 286.3 ps,     320.4 to 333.1 ps,
                                             11.5 ps                12.7 ps
Setup at SS at global route (estimate)       +37.4 ps               +43.3 ps
Setup SS, hold FF after routed repair (flow) +40.7, +10.0 ps        +48.2, +9.1 ps
Router and antenna violations                0, 0                   0, 0
Skew at SS, project clock check              18.9 ps (25.1)         16.3 ps (26.2)
SLVT at closure                              15.4% (5.2%)           13.5% (5.6%)
============================================ ====================== ======================

The SLVT share rose because the router's timing repair at global route
sized all cells together for slack and area (10,048 changes, 8,097 of them
threshold swaps) although setup had 17.7 ps in hand, and lifted setup to
36.1 ps. The share stays within the specification's 32%, and the leakage
ECO takes both designs to 86.0% RVT and 2.1% SLVT.

4 Sign-off records
==================

Whole sign-off runs with ``--record`` on the main build, one at a time,
gave SIGNOFF PASS on all four designs::

    SIGNOFF PASS lic_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lic_refine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lic_refine_r128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lic_refine_r128_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The records of release 2.2 could not stand: a run of the timing and size
checks on the first layouts read setup at SS of +54.9 ps against +30.0 ps
recorded for ``lic_refine`` and 52,001 synthesized cells against 53,167 for
the derivative. The main figures are given in the following table, in ps,
with the workload power at TT.

=================== ========= ======== ========= ======== ========= ======== ========= ==========
Design              Setup SS  Hold SS  Setup TT  Hold TT  Setup FF  Hold FF  Shift SS  Power (mW)
=================== ========= ======== ========= ======== ========= ======== ========= ==========
lic_refine          +43.6     +30.0    +151.7    +15.7    +200.1    +9.8     +603.0    53.53
lic_refine_eco      +8.2      +35.0    +117.9    +19.9    +174.8    +11.7    +557.4    52.36
lic_refine_r128     +51.1     +23.6    +146.3    +15.6    +198.0    +7.8     +589.4    68.15
lic_refine_r128_eco +9.5      +31.7    +131.4    +18.1    +188.9    +10.4    +551.0    67.09
=================== ========= ======== ========= ======== ========= ======== ========= ==========

Shift hold equals the functional hold at each corner. Against release
2.1's workload power (52.63, 51.89, 67.03 and 66.31 mW) the four designs
draw 1.7%, 0.9%, 1.7% and 1.2% more, within the 2% of the target. The
workload still takes 324.81 cycles a candidate. The leakage ECO swaps down
to a setup floor of 10 ps at SS by its own timing, which it read as
+10.0 ps on both ECOs, and sign-off reads +8.2 and +9.5 ps there.
