.. ----------------------------------------------------------------------------
.. 37_derivative_array.rst   Floorplan and IR trials of the derivative
.. ----------------------------------------------------------------------------

=====================================================
Run 37: floorplan and IR trials of the derivative
=====================================================

The derivative ``lic_refine_r128`` was synthesized at commit 4f3bc95 (51,518
cells, 14,210 um2 with macros) and floorplanned at 53% of its netlist with
the spare pool's estimate::

    floorplan: cells 8706.1 um2, macros 5698.2 um2, core 167.67 um, die 171.99 um
    floorplan: reference array 51.44 x 94.40 um from y = 42.66 um, pins centred at 89.83 um
    floorplan: north pins spread over 0.670 to 141.749 um, 0.241 um clear of the keep-out
    floorplan: east pins spread over 67.841 to 129.657 um, 12.333 um clear of the keep-out

The die is 29,581 um2, within the specification's 30,400 um2. The eight
reference macros stand in two columns by bank, each pair with its control
pins facing each other, and the array is centred on the reference pins.

1 Static IR on the floorplan's grid
===================================

Before the array was fixed, the grid was judged by a static IR trial
(``flow/ir_trial.tcl``) on the global placement, legalized in memory. Cells
take the timer's power at TT with its default activity and every macro 3 mW;
the sources are the bump feed points of the power stage. The default
activity gives more power than the sign-off workload, so the trial was first
run on release 2.0's global placement (run 34's clean build), whose routed
block signed off at 1.53%. The trial reads higher than sign-off and is used
only to compare grids.

============================================ ========== ======== ======== ========== ==========
Grid                                         Placement  Power    VDD      VSS        Macro pins
============================================ ========== ======== ======== ========== ==========
Release 2.0's grid                           2.0        74.3 mW  3.90%    4.32%      0.7%, 0.9%
Release 2.0's grid                           derivative 72.3 mW  3.46%    3.46%      1.6%, 2.5%
M7 doubled over the array, M8 and M9 at      derivative 72.3 mW  2.92%    2.76%      0.8%, 1.3%
half pitch (1.2 um every 5.4 um)
============================================ ========== ======== ======== ========== ==========

With release 2.0's grid the drop at the reference macros' rails doubled
(10.9 mV on VDD and 17.6 mV on VSS, against 4.6 and 6.5 mV on the 2.0
block), as the review's estimate of four times the current density
foretold. The worst cell of every trial lies in the west column gap, at the
array's south end (x = 34.8 um, y = 49.4 um), where the column's read and
write registers sit between macros that carry no M7 strap.

Extra sets of M8 and M9 straps between the grid's own, at 1.6 um and then
at 1.2 um, were asked of the grid generator with a second stripe command on
each layer. It drew none of them, without a message, while the same command
on M7 drew its sets. The M8 and M9 straps were therefore redefined at half
the pitch over the whole die, which costs no signal track because both
layers carry supply alone, and which doubles the straps under each bump
pad: the feed points rose from 63 to 108 on VDD and from 45 to 81 on VSS.
The M7 sets were added over the array and half a pitch beyond it. The last
row of the table is the grid that was kept. The drop at the macro pins fell
by half, to 5.3 and 8.8 mV, and the worst cell's by 3.8 mV.

2 Pin access
============

A macro of 21.6 um carries 140 pins on its east edge, twice release 2.0's
density. The global route of the kept floorplan (``make congestion-map``,
guide demand against tracks on M2 to M5, a proxy that over-counts) shows
the same hot strip in the west column gap as release 2.0's layout, along the
middle two pairs, with a similar worst ratio and about twice as many gcells
over capacity per um of pin edge:

====================================== ================ ================
Gcells over 100%, M2 / M3 / M4 / M5    Derivative       Release 2.0
====================================== ================ ================
Die                                    991/2228/65/96   1049/2271/77/81
West column band, 3 um from the pins   11/140/1/23      11/145/1/24
East column band                       11/17/0/0        16/24/1/0
Worst ratio, west band                 158% (M3)        167% (M3)
====================================== ================ ================

The global router itself reported no overflow and marked none of its
1,038,480 guides congested, and the detailed router ended with no
violation (run 38). The array was kept as planned, with the 18 um gap of
release 2.0.

3 Not checked
=============

The trial's activity is not the workload's, and its sources are single
points of 1 um where sign-off spreads each bump over its pad, so its
figures are not sign-off figures. The drop of the routed derivative is
given by its sign-off run (run 38). The congestion map reads guides, not
routed wires.
