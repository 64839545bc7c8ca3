.. ----------------------------------------------------------------------------
.. 44_release22.rst   Release 2.2 from a clean checkout
.. ----------------------------------------------------------------------------

===========================================
Run 44: release 2.2 from a clean checkout
===========================================

The project was cloned next to its other checkouts with an empty build
folder, at commit 3b596fb. ``make DESIGN=lic_refine power-sources gds views
eco-gds eco-views sram-clock`` and the same for ``lic_refine_r128`` built
both products from synthesis to their ECOs' views, with four and eight
threads, in 9.0 and 7.9 minutes side by side. The final DEFs of all four
designs are byte-identical to those of the main build that runs 42 and 43
measured (SHA-256 54cd2b8c..., eca93a14..., 5f7c0f03... and 044a2e1f...).
The clone was then brought to commit f60d405, which adds the four designs'
sign-off records, release 2.1's idle baseline, documents and records and
changes no input of the flow, and ``make signoff SIGNOFF_FLAGS=--release``
rebuilt nothing and ran the four whole sign-off runs at the release bars,
each with its lock and record checks judged, and every own check.

``make signoff SIGNOFF_FLAGS=--release`` ended with exit 0 after 89.7
minutes::

    SIGNOFF PASS lic_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_r128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_r128_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check held each design to the figures of run 42 (18 of 18 items
each). At the release bars the extra bench does not count, so coverage reads
99.55% of lines and 98.87% of branches and 16 of 20 control mutants are
caught on all four. The own checks passed on all four layouts: scan shift
through 20 chains, the four-state runs, the clock trees at SS, TT and FF in
both modes (worst skew 25.1, 25.0, 26.2 and 26.1 ps), the floorplan,
placement and route checks, the Vt shares (RVT after the ECO at least 30%),
the views against the layouts, the SRAM clock arrivals, the power
breakdowns (53.087, 52.342, 67.565 and 66.766 mW), the LEFs against release
2.1's pins and outlines, the idle power of all four layouts, the idle power
check of both shipping designs, the idle testbench on the four routed
netlists (7 runs each) and the idle gate's enable timing::

    idle_power_check: PASS lic_refine_eco window1 439.78 uW, limit 1371.38 uW (1/5 of 6856.89 uW)
    idle_power_check: PASS lic_refine_eco window2 603.49 uW, limit 2285.66 uW (1/3 of 6856.99 uW)
    idle_power_check: PASS lic_refine_r128_eco window1 417.34 uW, limit 1352.53 uW (1/5 of 6762.63 uW)
    idle_power_check: PASS lic_refine_r128_eco window2 569.29 uW, limit 2254.25 uW (1/3 of 6762.74 uW)
    idle-bench-netlist build/lic_refine_r128_eco/final.v: 7 runs passed

``signoff lock`` passes in the clone.

The continuous-integration list (``.ci/run`` with an empty HOME, on a clone
of commit f12cc88) ended with 15 passed and 0 failed after 28.3 minutes,
while the release run shared the machine. On commit 6a6a74d it ran again on an
otherwise idle machine and ended with 15 passed and 0 failed after 22.7
minutes (1,361 seconds), over the list's aim of 20 minutes.
