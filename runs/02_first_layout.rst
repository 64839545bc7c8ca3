.. ----------------------------------------------------------------------------
.. 02_first_layout.rst   First layout of the full design
.. ----------------------------------------------------------------------------

==============================
Run 02: first layout to GDS
==============================

The netlist of commit f495c38 was taken through the whole flow: floorplan at
53% utilization over the core less the keep-out, power grid, scan swap,
global placement, scan stitching, placement, clock tree, routing, fill and
GDS. The die came out at 198.18 um square.

Placement missed the clock on one path::

    u_template_acc.top_sy[13]$_DFFE_PP_/D   837.51   907.59   -70.08 (VIOLATED)

The lane sum of the current top template (eight 10-bit samples) and its
accumulate were one stage. The lane sum was given its own register in commit
c1370d0. Timing repair after the clock tree had already closed the path.

============================= ============ ============
Figure                        Placed       Routed
============================= ============ ============
Setup WNS at SS               -70.08 ps    +31.65 ps
Hold WNS at FF                not judged   +7.37 ps
Router DRC violations                      0
============================= ============ ============

The placement target is a worst slack of -44 ps (5% of the period), so this run
missed it. From run 05 on, setup repair at placement brings it to +24.5 ps.
