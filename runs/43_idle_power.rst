.. ----------------------------------------------------------------------------
.. 43_idle_power.rst   Idle power, idle testbench and targets of release 2.2
.. ----------------------------------------------------------------------------

==========================================================
Run 43: idle power and the idle testbench on release 2.2
==========================================================

The idle stimulus and the power script of run 41 were run unchanged on the
four routed layouts of run 42, and the idle testbench on the RTL of both
configurations and on the four routed netlists. Both run in the four-state
simulator with the kit's cell models.

1 Idle power
============

The following table gives both windows at TT by group, in uW, beside the
release 2.1 baseline of run 41 (``signoff/idle_baseline.toml``). Every pin
of each layout took its activity from the window's file.

=================================== ========== ========== ========== ==========
Group, window 1 / window 2          lic_refine lic_refine lic_refine lic_refine
                                               _eco       _r128      _r128_eco
=================================== ========== ========== ========== ==========
Always-on registers                 128.4      126.3      127.8      125.4
                                    128.5      126.3      127.9      125.4
Gated registers                     2.7        2.7        2.7        2.7
                                    85.0       83.4       84.6       82.7
Clock tree buffers and inverters    265.3      264.6      243.3      242.6
                                    347.1      346.1      314.0      312.8
Idle and unit clock gates           0.5        0.5        0.5        0.5
                                    1.9        1.9        2.0        2.0
Other logic                         0.0        0.0        0.0        0.0
                                    0.2        0.2        0.2        0.2
Leakage of the cells                111.5      45.7       115.5      46.2
                                    111.4      45.7       115.5      46.2
Idle power, window 1                508.4      439.8      489.9      417.3
Idle power, window 2                674.1      603.5      644.1      569.3
Release 2.1, window 1               7,009.4    6,856.9    6,910.1    6,762.6
Release 2.1, window 2               7,009.5    6,857.0    6,910.2    6,762.7
=================================== ========== ========== ========== ==========

The shipping blocks meet both targets::

    idle_power_check: PASS lic_refine_eco window1 439.78 uW, limit 1371.38 uW (1/5 of 6856.89 uW)
    idle_power_check: PASS lic_refine_eco window2 603.49 uW, limit 2285.66 uW (1/3 of 6856.99 uW)
    idle_power_check: PASS lic_refine_r128_eco window1 417.34 uW, limit 1352.53 uW (1/5 of 6762.63 uW)
    idle_power_check: PASS lic_refine_r128_eco window2 569.29 uW, limit 2254.25 uW (1/3 of 6762.74 uW)

and the check refuses release 2.1's own shipping layouts, as ``make
idle-power-check-bad`` requires::

    idle_power_check: FAIL lic_refine_eco window1 6856.89 uW, limit 1371.38 uW (1/5 of 6856.89 uW)
    idle-power-check-bad: refused, as it must be
    idle_power_check: FAIL lic_refine_r128_eco window1 6762.63 uW, limit 1352.53 uW (1/5 of 6762.63 uW)
    idle-power-check-bad: refused, as it must be

In window 1 the 82 always-on registers on ``clk`` and 55 on ``pclk`` and the
always-on branch of the tree are what switches: 304 of 65,563 nets of
``lic_refine_eco`` toggle, 277 of them driven by tree cells. The gated
registers and the tree below the gate draw a few uW, which come from the
first edges of the window, before the gate closes 17 edges after the first
job's result. In window 2 each STATUS read opens the gate, and the tree
below it and the gated registers draw about 160 uW more. The leakage ECO
takes the cells' leakage from 111 to 46 uW.

2 Idle testbench
================

The idle testbench lets the gate close after one 32x32 job and then runs
seven tests, each checked against the model: ``latency``,
``back_to_back``, ``close_sweep`` (a descriptor at each offset from -4 to
+4 edges around the close), ``reopen_sweep`` (-2 to +5 around a reopen),
``fills`` (beats presented at a closed gate before their descriptor),
``apb`` (a write and a read back at a closed gate) and ``resets`` (each
reset alone and both together at the minimum length, ``presetn`` after an
even and an odd number of accesses, and a core reset at idle with
``job_valid`` held). All seven passed on both configurations' RTL and on
the four routed netlists. The netlist runs took 2 minutes 14 seconds for
seven runs in the four-state simulator. The latency after idle, from the
first ``job_valid`` to its result, is held to release 2.1's RTL figure from
the same test::

    latency after idle: 5427 cycles against 5425 on release 2.1, 2 more

on the RTL of both configurations and on the routed netlists of
``lic_refine_eco`` and ``lic_refine_r128_eco``. Back to back, descriptors
are taken at edges 0, 3 and 666 after the first at idle, and in the close
sweep offsets -4 to -1 meet an open gate and 0 to +4 a closed one. ``make
idle-bench-bad`` sees a bench that ignores ``job_ready`` fail (7 errors, 4
results for 7 descriptors) and a latency run against a figure 3 cycles
below release 2.1's fail.

3 What went unchecked
=====================

- The idle testbench prints the close and the second descriptor's edge but
  asserts neither against the interface specification.
- Glitch power is not counted, since the kit's models run without delays.
- The SRAM views' power rests on their typical-only views.
