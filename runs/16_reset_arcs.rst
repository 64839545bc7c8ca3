.. ----------------------------------------------------------------------------
.. 16_reset_arcs.rst   Reset arcs of the hand-off timing models
.. ----------------------------------------------------------------------------

=========================================
Run 16: reset arcs of the timing models
=========================================

The hand-off views of release 1.0's closed design and of its leakage ECO
(layout of commit cb933dc, runs 10 and 11) were written again and compared
with the routed block, with ``make views views-compare`` and ``BUILD`` set to
a copy of each routed database. The functional constraints now derate the
SRAM's setup and hold checks by 10%, and the view constraints take that from
them. Each layout's views took 30 to 37 s on two threads and each comparison
6 to 8 s.

The block bounds ``rst_n`` and ``presetn`` with a maximum delay of 888 ps that
ignores clock latency, and has no hold check on them. The router writes the
setup arc of every input as its data delay plus the setup time less the early
clock latency at the capturing register, counted from the clock pin, and
takes nothing else from the constraints for it. Models written at SS with the
reset bound changed (without ``-ignore_clock_latency``, at 500 ps, left out,
or replaced by an input delay against each reset's clock) all had the same
reset arcs to 0.01 ps. The worst ``rst_n`` path at SS ends at
``u_cost.best_cost[2]`` with an arrival of 567.25 ps and a setup time of
15.91 ps, 583.16 ps in all, while the model's arc to ``clk`` read 385.87 ps
for a rising reset, less by exactly the early clock arrival at that register
(197.29 ps). The falling arc read 389.20 ps, less by the 193.91 ps at
``u_sequencer.tl_ctx[3]``. A top that bounds the model the same way
counts no latency either, so it read a slack of 498.80 ps against the block's
304.84 ps. A model written with ideal clocks carries no latency, but it takes
the setup times of a clock of zero slew, and its ``rst_n`` arc read 591.55 ps,
8.4 ps above the block. It was not used.

No view constraint can move these arcs, so ``flow/views.tcl`` now rewrites
them after each model is written. It takes the inputs that the view
constraints bound with ``-ignore_clock_latency`` and ``-from`` alone, where a
later maximum delay on the same ports replaces an earlier one as in the timer.
For each clock and edge it sets the written table's value at zero slew on both
pins to the bound less the block's worst slack in the same session, shifting
the row of zero clock slew and using it at every clock slew. The bound also
ends without a clock at the inputs of the scan-mode reset bypass gates, which
case analysis blocks (``presetn`` at ``_083304_/B1``, 47.73 ps at SS against
43.30 ps at its synchronizer). No arc can carry those ends, so their worst
figure is a floor for every setup arc of the input. The log of the closed
design's SS view reads::

    views: rst_n ends at pins without a clock, 37.35 ps without latency at worst
    views: presetn ends at pins without a clock, 47.73 ps without latency at worst
    views: rst_n setup arc to clk rise, data rise, 385.87 ps written, 583.16 ps without latency
    views: rst_n setup arc to clk rise, data fall, 389.20 ps written, 583.10 ps without latency
    views: rst_n setup arc to pclk rise, data rise, -11.68 ps written, 37.35 ps without latency
    views: presetn setup arc to clk rise, data rise, -151.99 ps written, 47.73 ps without latency
    views: presetn setup arc to pclk rise, data rise, 1.80 ps written, 47.73 ps without latency

The comparison now judges the reset rows. A model that is more lenient than
the block by more than the 5 ps limit fails, and a more demanding one passes
with its margin printed for each port.

The following table gives the setup slack of each reset input in the
comparison, for the block and for the model before and after the change.

========== ====== ======= ============ ============= ============
Layout     Corner Input   Block (ps)   Before (ps)   After (ps)
========== ====== ======= ============ ============= ============
Closed     SS     rst_n   304.84       498.80        304.84
Closed     SS     presetn 840.27       886.20        840.27
Closed     FF     rst_n   571.63       678.08        571.63
Closed     FF     presetn 863.76       892.87        863.76
ECO        SS     rst_n   96.33        290.23        96.33
ECO        SS     presetn 840.27       886.20        840.27
ECO        FF     rst_n   498.52       617.21        498.52
ECO        FF     presetn 863.76       892.87        863.76
========== ====== ======= ============ ============= ============

Every other figure of the comparison, block and model, is the same as before
the change and as in run 12, in both layouts and at both corners, so the
derate of the SRAM's checks moved no port figure. The floor makes some arcs
more demanding than the paths to their own clock, by up to 8.3 ps
(``presetn`` to ``clk`` at SS), while each port's slack equals the block's.

``make views-compare-reset-bad`` writes the FF model with
``tests/cases/views_reset_latency.sdc`` added, a reset bound that counts the
clock latency, so the arcs stay as the router writes them. It was refused on
both layouts, on the closed design with::

    setup, no latency             2    -106.5     -67.8     -29.1  rst_n
    views_compare: setup, no latency at presetn, model less demanding than the block by 29.1 ps
    views_compare: setup, no latency at rst_n, model less demanding than the block by 106.5 ps
    views_compare: FAIL, 2 figures are off by more than 5 ps or missing at FF

Run 12 passed the same figures. ``make views-compare-bad`` was still refused
on both layouts (514 figures off), and its reset arcs were 2.3 to 36.3 ps more
demanding than the block.

The comparison drives every port and clock pin with zero slew, so the
rewritten tables were not checked against the block at other slews. The
models carry no hold arc on either reset, and none was added. Sign-off was not
run, and no layout of release 1.1 exists yet to write views from.
