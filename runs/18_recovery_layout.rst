.. ----------------------------------------------------------------------------
.. 18_recovery_layout.rst   Power and area levers of release 1.1
.. ----------------------------------------------------------------------------

==================================================
Run 18: power and area levers of release 1.1
==================================================

The levers of run 15 were built one after another and each layout was taken
to GDS, since the flow takes about five minutes from synthesis to GDS at
eight threads. Each was judged by sign-off's slack and power checks
(``--only slack,power``) on its routed layout, so the power figures are the
workload's at TT with extracted wires, the same as run 15's.

1 Layouts
=========

The following table gives the closed design of each step. Slack is the
worst of both modes, setup at SS and hold at FF, from the sign-off run.

=================================== ======== ======== ========= ========= =========
Layout                              Commit   Placed   Power     Setup     Hold
=================================== ======== ======== ========= ========= =========
Release 1.0, SRAM checks derated    cb933dc  66,066   62.59 mW  +30.7 ps  -0.4 ps
SRAM gates and synthesis gates      06403ee  65,244   47.36 mW  +31.2 ps  +9.6 ps
SRAM gates alone                    06403ee  65,352   47.39 mW  not run   not run
Delay cells for hold repair         7301a1f  64,793   47.35 mW  +32.2 ps  +8.7 ps
Registers stored complemented       dc1e627  60,320   47.53 mW  +37.1 ps  +7.1 ps
=================================== ======== ======== ========= ========= =========

The row without synthesis gates used the same commit with the clock-gating
line taken out of the synthesis script. The last row is the layout of run 19.

2 SRAM clock gates
==================

The SRAMs' view charges 1.345 pJ on every clock edge, and in release 1.0 the
six SRAMs took 18.18 mW on their clock pins while their chip enables were
high on 16 to 21% of cycles. Each SRAM is now clocked through a gate opened
by its chip enable. Their view power fell from 18.32 to 3.27 mW, 15.05 mW
against the target of 12 mW. The tree builder balanced the gated SRAM clocks
against the flip-flops: at the clock stage the six SRAMs arrived between
-8.4 and +3.3 ps of the flip-flops' mean, inside the 30 ps skew limit that
the stage now enforces.

3 Synthesis clock gates
=======================

Synthesis turned 914 register bits with enables into 152 gates of four to
seven registers and removed their hold multiplexers. Against the layout with
SRAM gates alone it saved 559 placed cells and 0.04 mW. The target of 0.5 mW
was missed. The gated registers are idle on most cycles, but the tree builder
balances each gate against the other sinks, and the clock tree grew from 640
to 753 cells, which took back almost all that the gates saved. A minimum of 16
bits a gate gave 64 gates and 1,107 more synthesized cells, because small
sets then share a gate and keep their multiplexers, so it was not taken. The
gates were kept for the cells.

The delay line's 1,105 registers have no enable, so synthesis gave them no
gate and the power breakdown lists all of them as ungated. Its latency stays
14 + A cycles, and the bench's workload and sizes runs pass bit-exact.

4 Hold buffers
==============

Most hold buffers pad inputs that need 25 to 40 ps at FF: fill-port data,
whose minimum input delay is 0 from the mean clock arrival while its
registers sit at the late end of the tree, and SRAM inputs, whose hold check
is now 55 ps. Plain buffers took two or three cells each. A hold margin of
5 ps in place of 10 ps gave 1,704 hold buffers against 1,699, so the margin
is not the cause, and it was kept at 10 ps. Letting hold repair alone use the
RVT delay cells cut them from 1,699 to 1,248 (436 delay cells), with no
router violation. Storing registers complemented then added 339: a pipeline
register that feeds the next one straight from QN has lost the inverter
that gave its path delay (the delay line went from 108 to 199 buffers). The
following table gives the final count by cause against release 1.0.

======================= ============ ============
Hold buffers            Release 1.0  Release 1.1
======================= ============ ============
SRAM inputs             660          590
Scan links              70           87
Functional              564          910
Total                   1,294        1,587
======================= ============ ============

The target of at most 634 outside the SRAM inputs was missed, at 997.

5 Registers stored complemented
===============================

Run 17 gives the trials. On the layout, 6,575 registers are stored
complemented, the inverters fed by a QN fell from 10,379 to 3,544, and the
placed cells from 64,793 to 60,320, against the target of 8,000 fewer cells.
Power rose by 0.18 mW: the QN inverters took 0.36 mW less, while the clock
tree took 0.17 mW more and the other logic, register outputs and repair and
hold buffers the rest.

6 Leakage ECO
=============

The ECO left flip-flops alone, and on the layout with clock gates it stopped
at 83.4 uW of cell leakage at TT, above release 1.0's 71.0 uW, because the
LVT flip-flops alone leaked 42.5 uW. Flip-flops with slack are now swapped
too, apart from the synchronizer stages, and on the same layout the ECO
reached 40.6 uW (RVT 80.0%, SLVT 3.5%). Run 19 gives the final figures.

7 Die
=====

The floorplan stage sized the die from the final netlist at 53% starting
utilization: 187.38 x 187.38 um (35,111 um2, against the limit of
35,721 um2), with 8,912 um2 of cells and 8,427 um2 of SRAMs over the core
less the keep-out. The bump feed points did not move, since they lie on a
50 um grid that the smaller die still holds.

8 Power by group
================

The following table gives the workload power at TT by group, from the power
breakdown of run 15 and of run 19.

============================================= ============ ============
Group                                         Release 1.0  Release 1.1
============================================= ============ ============
Register internal (clock pin and internal)    11.642 mW    10.917 mW
Clock tree, gates included                    4.163 mW     5.066 mW
Register outputs (switching)                  1.278 mW     1.333 mW
Combinational logic                           8.299 mW     8.059 mW
   QN inverters                               0.723 mW     0.357 mW
   Hold buffers                               0.048 mW     0.089 mW
   Repair buffers                             0.936 mW     1.028 mW
SRAMs, internal and switching of the view     18.315 mW    3.267 mW
SRAMs, leakage of the view                    0.773 mW     0.773 mW
SRAMs, sign-off allowance (6 x 3.0 mW)        18.000 mW    18.000 mW
Leakage of the cells                          0.119 mW     0.117 mW
Total                                         62.590 mW    47.533 mW
============================================= ============ ============

The 18 mW allowance rests on the SRAMs' typical-only view and no design
change moves it. Glitch power is left out, as the activity comes from a
simulation without cell delays.
