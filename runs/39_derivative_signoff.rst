.. ----------------------------------------------------------------------------
.. 39_derivative_signoff.rst   Sign-off of the derivative and its ECO
.. ----------------------------------------------------------------------------

==================================================
Run 39: sign-off of the derivative and its ECO
==================================================

The kept layout of run 38 (flow at commit 8498bc5, eight threads) and its
leakage ECO were signed off, each with ``--record``, which wrote their rows
of ``runs/signoff.csv``::

    SIGNOFF PASS lic_refine_r128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lic_refine_r128_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's frozen check passed 26 of 26 items: no cell added, moved or
removed, 19,977 resized, every wire and pin in place. Both runs simulate
the macros with ``tb/macros/fakeram7_128x64.v``, whose writes replace the
word, in the bench, its gate-level runs (24 of 24) and the mutants.

1 Figures
=========

The following table gives the sign-off figures of both designs beside
release 2.0's (run 33). Slack is in ps, the worst of each corner over both
modes.

================================ ================ ================ ================ ================
Figure                           r128             r128_eco         2.0              2.0 ECO
================================ ================ ================ ================ ================
Setup at SS, TT, FF              +24.5, +160.2,   +12.9, +122.1,   +29.9, +129.8,   +11.3, +124.3,
                                 +199.4           +177.8           +184.1           +180.6
Hold at SS, TT, FF               +29.5, +16.0,    +31.4, +18.5,    +30.8, +16.8,    +31.4, +18.8,
                                 +7.6             +7.2             +9.9             +10.1
Shift setup at SS                +596.4           +550.6           +614.8           +576.3
Workload power at TT             67.03 mW         66.31 mW         52.63 mW         51.89 mW
Static IR drop                   1.77%            1.77%            1.53%            1.52%
Skew (sign-off figure)           19.9 ps          20.0 ps          30.4 ps          not given
Clock-pin slew at registers, TT  39.5 ps          39.5 ps          28.2 ps          not given
Placed cells                     58,970           58,970           59,701           59,701
Die                              29,581 um2       29,581 um2       35,010 um2       35,010 um2
================================ ================ ================ ================ ================

2 Own checks
============

Every own check passed on both designs (``make DESIGN=lic_refine_r128``):

- scan shift through all 20 chains (816 to 818 flip-flops on ``clk``, 51 on
  ``pclk``) with no wrong bit, on both netlists;
- the four-state run from reset on the derivative's RTL with the 128x64
  model;
- the clock tree at SS, TT and FF in both modes: worst skew 23.2 ps at SS
  (23.1 ps after the ECO), worst clock-pin slew 52.2 ps against the
  libraries' 320 ps; every bank gate drives its two macro clock pins, and
  each macro is clocked within the flip-flops' range;
- floorplan, placement and route checks on both layouts, and the refusal of
  a floorplan with ``job_valid`` moved into the keep-out's range;
- Vt shares: SLVT 5.4% at closure; after the ECO RVT 80.4% and SLVT 1.6%
  of the cells without spares (79.4% and 1.6% with them);
- the views against both layouts within 5 ps at SS and FF, and the LEFs
  against release 2.0's edges and order, 171.99 um square;
- the power breakdowns, each adding up to the sign-off's workload power.

The following table gives the cell leakage at TT, without the spare cells
and with them.

=================================== ================= =================
Cell leakage at TT                  Derivative        Release 2.0
=================================== ================= =================
Closed, power table                 84.6 uW (85.3)    80.2 uW (81.2)
ECO, power table                    31.6 uW (32.4)    28.4 uW (29.4)
ECO, ECO script                     29.7 uW (30.5)    26.5 uW (27.4)
=================================== ================= =================

3 Not checked
=============

The macros have typical-only views, so every path at a macro pin, their
power and the IR drop are estimates. The derivative's hold at FF is 7.6 ps
(2.0: 9.9 ps); the flow's hold margin is 10 ps at placement and 5 ps after
routing, and the sign-off bar is 0.
