.. ----------------------------------------------------------------------------
.. 40_release21.rst   Release 2.1 from a clean checkout
.. ----------------------------------------------------------------------------

===========================================
Run 40: release 2.1 from a clean checkout
===========================================

The project was cloned next to its other checkouts with an empty build
folder. ``make`` built both products from commit 6aec6ac, and the clone
was brought to commit 8498bc5 and then e1ba886, which add the derivative's
spare clock refit, the leakage swap's final check, records and pictures.
``make`` rebuilt every stage whose inputs had changed, ``lic_refine`` with
four threads and ``lic_refine_r128`` with eight. The following files were
compared byte for byte:

=========================================== ================================
File                                        Against
=========================================== ================================
``lic_refine`` synthesized netlist          release 2.0, identical
``lic_refine`` and ``lic_refine_eco``       release 2.0, identical
final DEFs
``lic_refine_r128`` synthesized netlist,    run 39's build, identical
its final DEF and its ECO's final DEF
=========================================== ================================

``make signoff SIGNOFF_FLAGS=--release`` then ran the four whole sign-off
runs at the release bars, each with its lock and record checks judged, and
every own check, and ended with exit 0 after 81 minutes::

    SIGNOFF PASS lic_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_r128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_r128_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check held release 2.0's designs to the figures of run 33
(18 of 18 items each) and the derivative's to those of run 39. The own
checks passed on all four layouts: scan shift through 20 chains, the
four-state runs, the clock trees at SS, TT and FF in both modes (worst skew
27.9 and 28.1 ps for release 2.0, 23.2 and 23.1 ps for the derivative), the
floorplan, placement and route checks, the Vt shares, the views against the
layouts, the SRAM clock arrivals, the power breakdowns, and the LEFs against
release 1.2's pins (release 2.0) and release 2.0's (the derivative), with
outlines of 35,010 and 29,581 um2.

The continuous-integration list (``.ci/run`` with an empty HOME, on a clone
of commit ec6f156) ended with 12 passed and 0 failed after 1,529 seconds,
while two layout builds and a sign-off run shared the machine. On commit
f62cafc, which carries this release's README, it ran again on an otherwise
idle machine and ended with 12 passed and 0 failed after 977 seconds. In the same
build ``signoff lock`` passes. ``make release20`` proved the default RTL
equal to release 2.0's again (25,198 of 25,198 cells) and refused both wrong
versions.

Not checked here: the three proofs that end without a verdict (run 36), and
the hand-off views against a real SoC top.
