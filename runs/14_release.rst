.. ----------------------------------------------------------------------------
.. 14_release.rst   Release run of lic_refine 1.0 from a clean checkout
.. ----------------------------------------------------------------------------

==========================================
Run 14: release 1.0 from a clean checkout
==========================================

Commit 0897820 was cloned into an empty folder with no build directory, and
``make THREADS=8 signoff`` built the whole design from RTL to GDS and the
hand-off views, ran the ECO, ran both whole sign-off runs and then the
project's own checks on both layouts. The two release runs followed, one at
a time, in the same checkout, with ``signoff run signoff/NAME.toml
--release``.

================================================ ============ ==========================
Step                                             Wall time    Peak memory, one process
================================================ ============ ==========================
``make signoff`` (flow, ECO, two runs, checks)   37 min 34 s  12.7 GB
Release run, closed design                       16 min 28 s  11.4 GB
Release run, ECO                                 15 min 3 s   11.9 GB
================================================ ============ ==========================

The last lines of the two runs of ``make signoff``, then of the two release
runs, read::

    SIGNOFF PASS lic_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of ``make signoff`` passed on both layouts: scan shift through
all 20 chains, the clock tree at every corner and mode, the floorplan checks
at floorplan, placement and route, Vt shares, the SRAM clock report, the
models against the block at SS and FF, and the four-state run from reset.

Every figure of the runs equals the README's table and runs 10 and 11: setup
+30.7 ps and hold +4.6 ps for the closed design, setup +15.1 ps and hold
+4.6 ps after the ECO, 324.66 cycles a candidate, 61,382 synthesized cells,
a die of 35,721 um2, 10,776 um2 of cells and 62.59 mW (62.29 mW after the
ECO) on the workload. signoff/pending was empty, so the release runs had
nothing open to refuse.
