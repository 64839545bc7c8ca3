.. ----------------------------------------------------------------------------
.. 12_views.rst   Hand-off timing models against the routed block
.. ----------------------------------------------------------------------------

================================================
Run 12: timing models against the routed block
================================================

``make views eco-views views-compare eco-views-compare`` (commit 0e8dc29)
wrote the hand-off views of the closed design (run 10) and of the ECO (run
11), and compared each Liberty model with the routed block's own timing at
its ports. Each model is written in a session that loads its corner alone,
from the functional constraints without the ports' driving cells. The block
is timed with its extracted parasitics, and its clock arrivals are read
without derate, because the model's clock paths carry none.

The following table gives the differences, model less block, for the closed
design. The ECO's models gave the same figures to 0.1 ps, apart from the
reset rows at FF (-29.1 to -118.7 ps).

=========================== ======= ================== ==================
Quantity                    Ports   SS, min to max     FF, min to max
=========================== ======= ================== ==================
Input setup                 290     -0.0 to +0.0 ps    -0.0 to +0.0 ps
Input hold                  290     -0.0 to +0.0 ps    -0.0 to +0.0 ps
Clock to output, late       122     +0.1 to +0.6 ps    +0.0 to +0.3 ps
Clock to output, early      122     -0.2 to -0.0 ps    -0.1 to -0.0 ps
Clock insertion, min, max   2       0.0 ps             0.0 ps
Reset setup, no latency     2       -194.0 to -45.9 ps -106.5 to -29.1 ps
=========================== ======= ================== ==================

An earlier comparison on the N = 8 layout differed by up to 11.9 ps in
insertion delay, because the block's arrivals were read with the 5% derate
that the model's clock paths do not carry. The comparison now reads them
without derate. Models written with ideal clocks were off by up to 250 ps, so
the views keep propagated clocks. Driving cells in the model constraints
changed no figure.

The two reset inputs are listed and not judged. The block bounds them with a
maximum delay that ignores clock latency, while the models' arcs include the
tree's latency, so the arcs read up to 194 ps less demanding. The view script
was not changed for them, and the integration notes tell the SoC to constrain
both resets as the block does. The comparison was seen to fail on a model
written with a 15% late derate (``make views-compare-bad``).
