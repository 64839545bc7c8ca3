.. ----------------------------------------------------------------------------
.. 22_leakage_trace.rst   Cell leakage of the ECO script against sign-off
.. ----------------------------------------------------------------------------

==================================================================
Run 22: cell leakage of the ECO script against the sign-off table
==================================================================

Run 19 gave the cell leakage at TT of release 1.1 twice. The ECO script's
report read 112.2 uW for the closed design and 49.6 uW after the ECO, and the
sign-off power table 117 and 53 uW. Run 15 saw the same kind of gap on
release 1.0 (114.0 against 119.2 uW) and left it untraced. This run traced it
on the saved layouts and sign-off outputs of release 1.1, whose placed
components are identical to those that the sign-off exported. The lines
behind the four figures are these, from the ECO script's log and then from
the power breakdowns of ``lic_refine`` and ``lic_refine_eco``::

    leakage: before tt   112.17 uW cells    885.57 uW with SRAMs
    leakage: after  tt    49.62 uW cells    823.02 uW with SRAMs
    Leakage of the cells                         0.117      0.2
    Leakage of the cells                         0.053      0.1

The gap comes from the pin states that the power engine is given. The ECO
script reads no activity, and the sign-off reads the bench's workload. Both
count the same cells, and the libraries, the SRAM view, the layout, the
parasitics and the constraints together move the figure by less than
0.05 uW.

1 How each figure is computed
=============================

Both figures are computed in the same way. Each cell's leakage is the sum of
its Liberty leakage states, each weighted by the probability of its
condition. The following table gives what each session reads.

================= ====================================== ======================================
Item              ECO script (``eco/vt_swap.tcl``)       Sign-off power check
================= ====================================== ======================================
Session           The router, corners SS, FF and TT      OpenROAD, one TT corner
                  (``CORNERS="ss ff tt"``), the TT one
                  reported
Cell libraries    TT NLDM files of LVT, RVT and SLVT     The same 15 files, read RVT, LVT,
                  (INVBUF, SIMPLE, AO, OA, SEQ) from     SLVT
                  ``flow/setup.tcl``
SRAM view         The platform's typical-only            The sign-off's copy of that view, in
                  ``fakeram_256x128``, 128.9 uW a        which the clock-to-read arc is
                  macro                                  combinational, 128.9 uW a macro
Layout            ``6_1_fill.odb`` of the closed         The sign-off's export of
                  design, swapped in the session         ``final.def``
Parasitics        The flow's ``6_1_fill.spef``, read     The sign-off's own TT extraction
                  into each corner
Constraints       Functional SDC, ``scan_en`` case       Port loads and drivers only, no
                  removed, clocks propagated             clocks
Pin states        None read. The engine's default        The bench's workload run on the
                  duty of 0.5 at every input port and    routed netlist (42,358 core cycles),
                  clock, scan enable and scan mode       set on all 252,357 pins (100%). The
                  included, propagated through the       closed design and the ECO share one
                  logic                                  activity file
Sum               ``design_power`` leakage less its      Each instance's leakage. The power
                  macro group                            breakdown leaves out the SRAM rows
================= ====================================== ======================================

Both sums take the same 150,521 instances. Taps (5,259), fillers (33,655)
and decaps (51,281) have no Liberty view in either session and add nothing.
The 121 tie cells add 1 to 2 pW each. Clock gates (184 cells, 0.75 uW) and
the clock tree (754 cells) count in both. The script's macro group is
exactly the six SRAMs, 773.4 uW, which the breakdown gives on its own row.
Its report therefore leaves out no cell class.

2 Differences removed one at a time
===================================

Both figures were first reproduced in scratch sessions. The router with the
script's inputs gave 112.170 and 49.618 uW. OpenROAD with the sign-off's
inputs wrote a table whose instance, cell and leakage columns are identical
to the sign-off's for both designs (116.767 and 52.608 uW). Starting from the
script's session, one input at a time was then replaced by the sign-off's.
The OpenROAD and router databases cannot read each other's schema, so the
layout step and the last step read DEF. The router has no command for the
sign-off's per-pin activity call, so the same density and duty values were
set through ``set_power_activity``. The following table gives the cell
leakage at TT after each step.

============================================= ============ ========= ============ =========
Step                                          Closed, uW   Change    ECO, uW      Change
============================================= ============ ========= ============ =========
ECO script's session                          112.170                49.618
TT corner alone                               112.170      +0.000    49.618       +0.000
Sign-off's cell libraries, order, one corner  112.170      0.000     49.618       0.000
Sign-off's SRAM view                          112.179      +0.009    49.623       +0.005
Layout exported by the sign-off               112.179      0.000     49.623       0.000
Sign-off's TT parasitics                      112.179      +0.000    49.623       +0.000
Port constraints instead of functional        112.219      +0.040    49.644       +0.021
Workload pin states                           116.767      +4.548    52.608       +2.964
OpenROAD instead of the router                116.767      0.000     52.608       0.000
Sign-off power table                          116.767                52.608
============================================= ============ ========= ============ =========

The SRAM view and the constraints move the figure only through the default
states. With the sign-off's SRAM view, 6,751 pins move by at most 0.012 in
duty. The port constraints define no clocks, so 2,842 clock pins take a
propagated duty instead of the clock's, and 46,959 pins move by at most
0.067. In the reverse order, with only the workload activity added to the
script's own session (three corners, functional constraints, the flow's
database and parasitics), the router gave 116.767 and 52.608 uW, equal to
the sign-off's tables within 0.0001 uW. With the workload's states in place,
nothing else moves the figure.

The following table splits the step of the workload states by cell class.

============== ============== ============== ======== ============== ============== ========
Class          Script, closed Sign-off,      Change   Script, ECO    Sign-off, ECO  Change
                              closed
============== ============== ============== ======== ============== ============== ========
Logic          66.839         69.715         +2.876   38.054         40.127         +2.073
Registers      41.508         42.428         +0.920   7.718          7.857          +0.139
Clock tree     3.118          3.871          +0.753   3.118          3.871          +0.753
Clock gates    0.754          0.753          -0.001   0.754          0.753          -0.001
Total          112.219        116.767        +4.548   49.644         52.608         +2.964
============== ============== ============== ======== ============== ============== ========

The script column is the session with port constraints, just before the step.

3 Cause
=======

Every leakage state in the ASAP7 libraries names the cell's output as well as
its inputs (``(A * !Y)`` and ``(!A * Y)`` for an inverter), and the engine
takes a state's probability as the product of the duties of the pins it
names, as if they were independent. A cell whose pins sit near a duty of 0.5
is therefore charged about half its leakage, and a cell whose pins sit near
0 or 1 nearly all of it. An inverter of the sign-off table with input duty
0.523 and output duty 0.477 is charged 251.3 pW, where the library's two
states are 485.7 and 520.4 pW. A recalculation of every cell from the
Liberty states with this product rule gave both tables exactly (116.767,
112.170, 52.608 and 49.618 uW), so the rule is the whole mechanism.

The default states put 138,880 of 252,367 pins between duties 0.4 and 0.6
and 11,239 within 0.05 of 0 or 1. The workload puts 108,263 and 56,024 there,
because many registers hold their value and many gated clocks are mostly
off. Scan enable and scan mode sit at 0.5 in the script's session and at 0
in the workload. The clock tree's 0.75 uW lies wholly on the 510 buffers of
gated branches, where a ``BUFx12f`` is charged 4.0 nW at the default duty
and 7.6 nW in the workload. The 244 buffers of the ungated ``clk`` and
``pclk`` trees do not change.

The same scratch recalculation, with each output computed from its function
and the inputs taken as independent, gives a figure that does not depend on
this rule. Registers and clock gates keep the engine's figure there, because
their stored state is not a function of their inputs. The following table
gives it beside the state average, which sums each cell's unconditional
leakage value of the library. Release 1.0's saved layouts, whose script
figures come out at run 11's 114.0 and 71.0 uW, are given for comparison,
with run 15's sign-off figure.

================================ ================ ================ ================ ================
Figure, uW                       1.1 closed       1.1 ECO          1.0 closed       1.0 ECO
================================ ================ ================ ================ ================
ECO script (default states)      112.2            49.6             114.0            71.0
Sign-off table (workload)        116.8            52.6             119.2            not recorded
Outputs from function, default   161.4            82.1             166.1            95.1
Outputs from function, workload  162.6            82.4             not traced       not traced
Library state average            157.3            80.3             161.9            92.3
================================ ================ ================ ================ ================

With outputs taken from their inputs, the two states differ by 1.2 uW closed
and 0.4 uW after the ECO, so most of the 4.6 uW gap is the product rule
applied to different duties. Both reported figures lie 46 to 49 uW below
that estimate for the closed design and 30 to 33 uW below it after the
ECO. On each basis that covers both
releases, the ECO of 1.1 leaks less than that of 1.0.

4 The figure to give
====================

The README should give the sign-off power table's figure as the block's
cell leakage, 117 uW closed and 53 uW after the ECO, and say that it is the
power engine's figure. It is computed by the sign-off's own power check with
the workload's pin states, in the same run and from the same activity as the
workload power, and ``report.json`` records it (0.890 and 0.826 mW with the
SRAMs). The ECO script's figure rests on default states that the block
never holds, with scan enable and scan mode at half duty, and stays the
ECO's own measure of its progress.

The limit of 71.0 uW is release 1.0's ECO-script figure, and no sign-off
table figure of release 1.0's ECO is recorded. The target row therefore
holds 49.6 uW against it, with its basis named. No change to
``eco/vt_swap.tcl`` was made or is needed for the gap, because its report
covers the same cells as the table.

5 Not checked
=============

The SRAM leakage of 773.4 uW comes from the typical-only view in both
figures, at every corner, and is an estimate. The recalculations of
section 3 were scratch calculations over the Liberty states. The one with
outputs from their functions assumes independent inputs, which
reconvergent logic breaks, and it was not compared with a count of states
in a gate-level simulation. The SS figures of the ECO script (897.3 and
401.9 uW) were not traced, since the sign-off computes power at TT only.
OpenROAD's ``design_power`` gave 116.702 and 52.536 uW, 0.07 uW below its
own instance sums. The sign-off takes the instance sum, and the router's
``design_power`` equals its own, so this was not traced further.
