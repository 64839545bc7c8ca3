.. ----------------------------------------------------------------------------
.. 38_derivative_closure.rst   Layout and sign-off of the derivative
.. ----------------------------------------------------------------------------

=================================================
Run 38: layout and sign-off of the derivative
=================================================

The derivative ``lic_refine_r128`` was built on the floorplan of run 37
with eight threads, from synthesis to GDS and views. Every layout of this
run routed with no router violation, and each met setup at SS with no TNS
after placement repair, so detailed routing started on each.

1 Derates of the 128x64 view
============================

The first whole sign-off run (commit 857a418) failed one check::

    FAIL  sdc          21 of 23 items passed
      fail derate/func: u_ref_sram_w0_b0.u_ram_high, u_ref_sram_w0_b0.u_ram_low, ... and 5 more:
           derated 5%, with a typical view only (at least 10% each way)

The constraints gave the 10% derates of a typical-only view to
``fakeram_256x128`` by name, so the eight 128x64 macros took the 5% of
every cell. Both constraint files now derate every fakeram view by pattern
(commit 8df2e88). The default design loads the 256x128 view alone, so its
netlist and layouts stayed byte-identical (run 35). The derivative was
synthesized again, and its next whole run passed all 28 checks that apply.

2 Skew of the spare flip-flops
==============================

On that layout the project's clock check failed at SS in both modes::

    clock_tree: FAIL func   ss   clk   15527   235.2   242.7   268.4   33.2 ...

Its registers spanned 235.2 to 265.3 ps and the spare flip-flops reached
268.4 ps, against the tree's 30 ps. The latest registers were the read
registers of ``u_ref_read`` on one ungated leaf in the west. Three spare
groups north of the array lie 40 to 71 um from any ungated leaf, and each
got a clock buffer of its own on that leaf's branch. Each buffer slowed
the leaf, and each later spare took the slowed leaf as its target, so the
leaf's arrival rose from 252.6 to 262.3 ps during the stage.

The following table gives the attempts. Each was built from the tree stage
on the same netlist and judged by the clock check on the final layout.

========================================================= ========= ========= ======== =========
Spare clocking                                            Registers Spares    Skew, SS Outcome
========================================================= ========= ========= ======== =========
Release 2.0's method: buffer on the leaf's branch,        235.2 to  up to     33.2 ps  failed
target measured again for each spare                      265.3     268.4
Target kept at the leaf's first arrival, buffer also      234.3 to  from      30.1 ps  failed
allowed one level up, any size                            256.9     226.9
The same with BUFx8 and BUFx12f only                      233.9 to  from      37.0 ps  failed
                                                          259.6     222.7
The same with BUFx12f only                                not read  219.8 to  47.0 ps  failed
                                                                    266.9
Second row, then each buffer refitted on the global       233.9 to  233.3 to  23.2 ps  kept
routes to the registers' mean (size; own branch, one      256.5     256.5
above, or the leaf below)
========================================================= ========= ========= ======== =========

Keeping the first arrival took the load off the western leaf, whose
registers moved 8.4 ps earlier. The placement estimate, with clock wires on
M5, then put the spares on long wires 12 to 25 ps later than the routed
tree for BUFx4 and BUFx8, against 5 to 13 ps for BUFx12f beside its leaf and
9 ps for the tree as a whole, so every choice made on it left spares early.
On the global routes the estimate follows the routed tree, and the refit
(``flow/spare_clock_refit.tcl``) changed 5 of the 28 buffers. Release 2.0's
layout keeps its own method through the settings, and its DEFs stayed
byte-identical.

3 Leakage ECO
=============

The swap on the kept layout ended with setup at 9.9998 ps against its 10 ps
floor, on a path that the put-back had read as 10.00 ps from the path
report, and stopped on its final check. That check now takes the floors at
the reports' 0.01 ps (commit 8498bc5), and the swap passed with RVT at
79.4% of all cells and SLVT at 1.6%.

4 Kept layout
=============

The following table gives the stages of the kept layout (flow timer, ps).

=============================== ======== ======== ===== ========
Stage                           WNS, SS  TNS      Hold  SLVT
=============================== ======== ======== ===== ========
Placement, before repair        -96.5    -171.4   n/a   n/a
Placement, after repair         +15.5    0        n/a   4.8%
Tree and restitched chains      +24.3    0        n/a   n/a
Global route                    +19.7    0        n/a   n/a
Routed repair                   +20.3    0        +8.9  5.4%
=============================== ======== ======== ===== ========
