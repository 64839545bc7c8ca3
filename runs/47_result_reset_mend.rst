.. ----------------------------------------------------------------------------
.. 47_result_reset_mend.rst   Result register reset mend, four designs again
.. ----------------------------------------------------------------------------

=====================================================
Run 47: result register reset mend, four designs again
=====================================================

Release 2.2.1 (commit d758acf) took the result unit's load decision from
both stages of the core reset synchronizer (``in_reset = rst_early | rst``
in ``lic_result``). The early stage rises asynchronously with ``rst_n``, so
when the pin fell just before the edge that loads a result, ``res_valid``
and the 58 bits of ``res_word`` sampled it inside their setup window and
could resolve apart. ``res_valid`` could then rise with ``res_data`` still
holding the previous job's result, or a mix of two, and a consumer with
``res_ready`` high took it at the next edge. The consumer is not cleared by
the core reset. The load decision now comes from the registered stage
alone (commit 363f144), and ``res_valid`` alone still clears on the early
stage, where either outcome is a legal port value.

Every other use of an early stage as data in the RTL was read. Each reaches
another side through one register or one clock gate only (``job_ready``,
``ref_ready``, ``cur_ready``, the fill data gates), stays inside the domain
until the registered stage clears it (the descriptor input stage's valid,
the reference port's taken flag), is overwritten at the next edge while the
early stage stays high (the idle gate's hold count, whose enable register
is one decision), or reaches only the APB master, which ``presetn`` resets
too (``pready``, ``pslverr``). None was changed. The specification's reset
paragraph now gives this rule for the whole block (commit a403845).

1 Result reset testbench
========================

The result reset testbench (commit ef70f09) runs two copies of
``lic_result`` with the core reset synchronizer, each with its own model of
the job queue, cost unit and consumer. ``rst_n`` falls 2 ps before edge k in
one copy and 2 ps after it in the other, and right after edge k a subset of
the first copy's result register, head pointer and registered reset stage
takes the second copy's values. It sweeps every edge of a window of eight
result loads in each of three job templates, with four named and twelve
seeded random subsets. The following table gives the outcome at seed 1.

=========================== ======== ============= ============= ==========
Result register             Cases    ``res_valid`` ``res_word``  Failed
                                     differed      differed
=========================== ======== ============= ============= ==========
Release 2.2.1 (d758acf)     2,961    782           408           106
Mended (363f144)            2,961    782           0             0
=========================== ======== ============= ============= ==========

Every failure on release 2.2.1 is a transfer at edge k+1 after a load at
edge k whose result was taken at once, with ``res_valid`` among the mixed
bits, for example::

    template 0, edge k = 12, subset valid_late: edge k+1: res_data 0x0726000000000000 (job 0's result), expected 0x000a000000000000 (job 1)
    template 0, edge k = 34, subset random_5: edge k+1: res_data 0x01d96eab0c0f1b06 (TAG of job 3 with fields that are not its result), expected 0x01d96ebb0d161b22 (job 3)
    RESULT FAIL 106 of 2961 cases failed, 408 with a result load at edge k, 0 templates without a window, seed 1

On the mended unit 184 cases took a result at edge k+1, each the job's own::

    RESULT PASS 2961 cases, 408 with a result load at edge k, seed 1

Seeds 2 to 5 gave the same verdicts (the old unit failed 79 to 106 cases).
A mix of the registered stage alone failed neither version. ``make
result-reset`` and ``make result-reset-bad`` run in the continuous
integration. The bench holds the idle gate open (one clock for ``clk`` and
``clk_on``), and its models of the units around the result register are
behavioural.

The locked bench (in the sign-off runs below), the idle testbench on both
configurations and the bridge reset testbench passed on the mended RTL::

    idle-bench lic_refine: 7 runs passed
    BRIDGE PASS 10566 cases, seed 1

2 Layout
========

Synthesis gave 52,348 and 52,031 cells (52,210 and 52,001 in release
2.2.1). Both products were laid out from synthesis with release 2.2.1's
flow and settings, and nothing in the flow was changed. The figures are
given in the following table, with release 2.2.1's in parentheses.

============================================ ====================== ======================
Figure                                       lic_refine             lic_refine_r128
============================================ ====================== ======================
Utilization at floorplan, with the pool      53.07% (53.00%)        53.13% (53.18%)
Setup SS, hold FF after routed repair (flow) +26.9, +10.2 ps        +45.7, +10.2 ps
Router violations                            0                      0
Skew at SS, project clock check              20.5 ps (18.9)         19.0 ps (16.3)
SLVT at closure                              5.2% (15.4%)           13.4% (13.5%)
============================================ ====================== ======================

The flow's timing repair left ``lic_refine`` with fewer SLVT cells than
release 2.2.1's layout, and the leakage ECO took the two designs to 82.4%
and 85.3% RVT and 1.5% and 2.3% SLVT. Its own timing read +10.0 ps of setup
at SS after the swap on ``lic_refine_eco``.

3 Sign-off runs
===============

Whole sign-off runs with ``--record`` on the main build (``make signoff
SIGNOFF_FLAGS=--record``, commit ef70f09) gave SIGNOFF PASS on all four
designs and every own check passed::

    SIGNOFF PASS lic_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lic_refine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lic_refine_r128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lic_refine_r128_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are given in the following table, in ps, with the
workload power at TT.

=================== ========= ======== ========= ======== ========= ======== ========= ==========
Design              Setup SS  Hold SS  Setup TT  Hold TT  Setup FF  Hold FF  Shift SS  Power (mW)
=================== ========= ======== ========= ======== ========= ======== ========= ==========
lic_refine          +30.3     +29.7    +143.1    +16.5    +185.0    +10.0    +607.4    53.05
lic_refine_eco      +13.0     +29.3    +126.5    +18.5    +175.6    +9.8     +568.8    52.29
lic_refine_r128     +43.4     +30.5    +140.7    +17.1    +195.5    +10.0    +601.5    67.79
lic_refine_r128_eco +6.2      +33.5    +115.2    +19.7    +170.4    +10.9    +559.3    66.67
=================== ========= ======== ========= ======== ========= ======== ========= ==========

Against release 2.1's workload power (52.63, 51.89, 67.03 and 66.31 mW)
the four designs draw 0.8%, 0.8%, 1.1% and 0.5% more, within the 2% of the
target, at 324.81 cycles a candidate. Static IR drop is 1.38% and 1.38%
(``lic_refine`` and its ECO) and 1.53% and 1.52%. The leakage ECO's cell
leakage at TT by its own script is 27.8 and 29.5 uW without the spares.

The own checks passed on all four layouts: scan shift through 20 chains and
capture below the idle gate (2,279 and 2,268 clock pins at both pulses), the
clock trees (worst skew 20.5, 20.6, 19.0 and 19.2 ps, at SS), the floorplan,
placement and route checks, the Vt shares, the views against the layouts,
the LEFs against release 2.1's pins and outlines, the power breakdowns, the
idle testbench on the four routed netlists (7 runs each, latency after idle
5,427 cycles against release 2.1's 5,425) and the idle gate's enable timing
(setup at SS +243.6, +163.9, +330.2 and +290.7 ps)::

    idle_power_check: PASS lic_refine_eco window1 435.95 uW, limit 1371.38 uW (1/5 of 6856.89 uW)
    idle_power_check: PASS lic_refine_eco window2 604.44 uW, limit 2285.66 uW (1/3 of 6856.99 uW)
    idle_power_check: PASS lic_refine_r128_eco window1 435.04 uW, limit 1352.53 uW (1/5 of 6762.63 uW)
    idle_power_check: PASS lic_refine_r128_eco window2 592.98 uW, limit 2254.25 uW (1/3 of 6762.74 uW)

The following table gives the idle power at TT, in uW, beside release
2.2.1's (run 46).

======================= =============== =============== =============== ===============
Window                  lic_refine      lic_refine_eco  lic_refine_r128 lic_refine_r128
                                                                        _eco
======================= =============== =============== =============== ===============
1, no APB access        506.2 (540.0)   436.0 (381.5)   575.1 (573.1)   435.0 (429.6)
2, STATUS polled        676.7 (710.2)   604.4 (549.8)   735.2 (735.9)   593.0 (590.3)
======================= =============== =============== =============== ===============

On ``lic_refine_eco`` window 1 holds 118.2 uW of always-on registers,
268.5 uW of clock tree and 45.4 uW of cell leakage. Its tree draws 57 uW
more than release 2.2.1's (211.2 uW) and about as much as release 2.2's
(264.6 uW), so the share of the baseline is 6.4% and 8.8% against 5.6% and
8.0%.
