.. ----------------------------------------------------------------------------
.. 20_release.rst   Release 1.1 from a clean checkout
.. ----------------------------------------------------------------------------

==========================================
Run 20: release 1.1 from a clean checkout
==========================================

Commit 1772574 was cloned into an empty folder, with no build folder, and
``make THREADS=8 signoff`` rebuilt both designs from synthesis to GDS and
views, ran the whole sign-off of each and then the project's own checks. It
ended with status 0 after 3,193 s, with a largest process of 11.4 GB::

    SIGNOFF PASS lic_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs now passed the record check against the figures that run 19
wrote, and every figure equals run 19's: 54,406 synthesized cells, die
35,111 um2, power 47.533 and 46.766 mW, setup +37.1 and +14.6 ps, hold +7.1
and +6.5 ps. The own checks passed on both layouts: scan shift through 20
chains, the clock tree at every corner and mode (worst skew 23.0 ps, worst
clock-pin slew 60.6 ps), Vt shares, the power breakdown, the floorplan and
routing checks, the four-state run and the timing models against the block.
The refusals of the own checks (``make signoff-checks-bad``) each failed
their known-bad input, as they must.

The release bars were then applied in the same checkout, one configuration
at a time, with nothing open in ``signoff/pending``::

    SIGNOFF PASS lic_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 1,323 s and 1,318 s, with largest processes of 9.7 and 11.5 GB.

The continuous-integration command (``.ci/run`` from a clean clone with an
empty HOME) passed on commit 0e2ac54, which differs from 1772574 in
documents and run records only: 6 passed, 0 failed.
