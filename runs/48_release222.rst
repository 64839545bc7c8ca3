.. ----------------------------------------------------------------------------
.. 48_release222.rst   Release 2.2.2 from a clean checkout
.. ----------------------------------------------------------------------------

=============================================
Run 48: release 2.2.2 from a clean checkout
=============================================

The project was cloned next to its other checkouts with an empty build
folder, at commit 351562b, and both products were built from synthesis with
four and eight threads. The final DEFs of all four designs came out
byte-identical to those of the main build that run 47 signed off with
``--record`` (SHA-256 950519b5..., 5f2d4a21..., 9c73fe50... and
484a37cc...). The clone was then brought to commit d2ff78b, which adds
documents and run records and changes no input of the flow, and ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt nothing and ran the four whole
sign-off runs at the release bars, each with its lock and record checks
judged, and every own check.

``make signoff SIGNOFF_FLAGS=--release`` ended with exit 0 after 82.2
minutes::

    SIGNOFF PASS lic_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_r128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_r128_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Slack, power, IR drop and every recorded figure equal run 47's. At the
release bars the extra bench does not count, so coverage reads 99.55% of
lines and 98.87% of branches on all four, as in release 2.2.1. The mutant
check reads::

    90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The survivors are mutants 6, 21 and 28 and the control mutants 93, 96, 100
and 101, the same as in release 2.2.1. Release 2.2.1's release run read
the same two lines; its record (run 46) and the README counted the mutant
proved equivalent among the 28 caught.

The own checks passed on all four layouts: scan shift through 20 chains
and capture below the idle gate, the clock trees at SS, TT and FF in both
modes (48 clock and mode rows), the floorplan, placement and route checks,
the Vt shares, the views against the layouts at SS and FF, the SRAM clock
arrivals, the power breakdowns, the LEFs against release 2.1's pins and
outlines, the idle power of all four layouts, the idle power check of both
shipping designs, the idle testbench on the four routed netlists and the
idle gate's enable timing::

    idle_power_check: PASS lic_refine_eco window1 435.95 uW, limit 1371.38 uW (1/5 of 6856.89 uW)
    idle_power_check: PASS lic_refine_r128_eco window1 435.04 uW, limit 1352.53 uW (1/5 of 6762.63 uW)
    idle-bench-netlist build/lic_refine_r128_eco/final.v: 7 runs passed
    scan_capture: PASS, two pulses at all 2268 clock pins below the idle gate

``signoff lock`` passes in the clone.

The continuous-integration list (``.ci/run`` with an empty HOME, on a clone
of commit d2ff78b, with the machine otherwise idle) ended with 19 passed
and 0 failed after 23.4 minutes (1,401 seconds), over its aim of 20
minutes, so its pending row stays. The two result reset steps took about
23 seconds together.

After the two reset race testbenches were given one shared include for
their failure records (commit fa85ed4), the list passed again on a clean
clone of commit f3784e1: 19 passed and 0 failed after 1,418 seconds.
