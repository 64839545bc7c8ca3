.. ----------------------------------------------------------------------------
.. 46_release221.rst   Release 2.2.1 from a clean checkout
.. ----------------------------------------------------------------------------

=============================================
Run 46: release 2.2.1 from a clean checkout
=============================================

The project was cloned next to its other checkouts with an empty build
folder, at commit e500e19, and both products were built from synthesis.
Brought to commit 293c5d9, whose clock-tree change moved the settings, the
clone built both again from the floorplan with four and eight threads; the
final DEFs of all four designs came out byte-identical to those of the main
build that run 45 signed off with ``--record`` (SHA-256 6800aed5...,
4390f189..., d750d1f2... and d4505a85...). The clone was then brought to
commit d758acf, which adds the four designs' sign-off records and the tool
notes and changes no input of the flow, and ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt nothing and ran the four whole sign-off
runs at the release bars, each with its lock and record checks judged, and
every own check.

``make signoff SIGNOFF_FLAGS=--release`` ended with exit 0 after 63.8
minutes::

    SIGNOFF PASS lic_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_r128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lic_refine_r128_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars the extra bench does not count, so coverage reads
99.55% of lines and 98.87% of branches and 28 of 30 mutants and 16 of 20
in control logic are caught on all four, as in release 2.2. The survivors
are mutants 6, 21 and 28 and the control mutants 93, 96, 100 and 101.

The own checks passed on all four layouts: scan shift through 20 chains
and the new capture below the idle gate, the four-state runs, the clock
trees at SS, TT and FF in both modes (worst skew 18.9, 18.8, 18.4 and
18.4 ps), the floorplan, placement and route checks, the Vt shares (RVT
after the ECO 86.0% on both), the views against the layouts, the SRAM
clock arrivals, the power breakdowns (53.526, 52.361, 68.153 and
67.086 mW), the LEFs against release 2.1's pins and outlines, the idle
power of all four layouts, the idle power check of both shipping designs,
the idle testbench on the four routed netlists (7 runs each) and the idle
gate's enable timing::

    idle_power_check: PASS lic_refine_eco window1 381.52 uW, limit 1371.38 uW (1/5 of 6856.89 uW)
    idle_power_check: PASS lic_refine_eco window2 549.78 uW, limit 2285.66 uW (1/3 of 6856.99 uW)
    idle_power_check: PASS lic_refine_r128_eco window1 429.57 uW, limit 1352.53 uW (1/5 of 6762.63 uW)
    idle_power_check: PASS lic_refine_r128_eco window2 590.34 uW, limit 2254.25 uW (1/3 of 6762.74 uW)
    idle-bench-netlist build/lic_refine_r128_eco/final.v: 7 runs passed

The following table gives the idle power at TT, in uW, beside release
2.2's (run 43).

======================= =============== =============== =============== ===============
Window                  lic_refine      lic_refine_eco  lic_refine_r128 lic_refine_r128
                                                                        _eco
======================= =============== =============== =============== ===============
1, no APB access        540.0 (508.4)   381.5 (439.8)   573.1 (489.9)   429.6 (417.3)
2, STATUS polled        710.2 (674.1)   549.8 (603.5)   735.9 (644.1)   590.3 (569.3)
======================= =============== =============== =============== ===============

On ``lic_refine_eco`` window 1 holds 117.6 uW of always-on registers,
211.2 uW of clock tree and 48.9 uW of cell leakage. The closed designs
carry more SLVT cells than in release 2.2 (run 45), so their leakage is
higher. The latency of a job after idle is 5,427 cycles on the RTL of both
configurations and on the four netlists, two more than release 2.1's
5,425. The idle gate's enable has +301.0, +257.7, +265.2 and +232.8 ps of
setup at SS.

``signoff lock`` passes in the clone. The continuous-integration list
(``.ci/run`` with an empty HOME, on a clone of commit 5875a9b) ended with
17 passed and 0 failed after 23.3 minutes (1,399 seconds), while run 45's
record runs shared the machine. On commit ca760f3, with the machine
otherwise idle, it ended with 17 passed and 0 failed after 19.7 minutes
(1,184 seconds), within the list's aim of 20 minutes. On commit 72a6bcf it
took 1,189 seconds, and on commit 29df562, after the checks' shared code,
1,406 seconds (23.4 minutes), again with the machine otherwise idle, so the
list is not reliably within its aim and its pending row stays.
