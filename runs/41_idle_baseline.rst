.. ----------------------------------------------------------------------------
.. 41_idle_baseline.rst   Idle power baseline of release 2.1
.. ----------------------------------------------------------------------------

==============================================
Run 41: idle power baseline of release 2.1
==============================================

Release 2.2 is held to one fifth of release 2.1's idle power with no APB
access and to one third with STATUS polled. This run built the measurement
and started it on release 2.1's four routed layouts, from a clean build of
commit 755cde3.

The idle stimulus (``tb/idle_power_tb.sv``) resets both domains, writes the
rate table and CTRL.ENABLE, and runs one 32x32 job to its result, checked
against the model. Window 1 follows, 20,000 core cycles with both clocks
running and no APB access. Window 2 is another 20,000 cycles in which STATUS
is read once a microsecond, 16 reads in all, each expected to read IDLE. A
second job, also checked, ends the run. The simulator writes one SAIF file a
window. The power script (``checks/idle_power.tcl`` in the router, then
``checks/idle_power``) reads the final DEF, the TT libraries of the three
thresholds and the SRAM views, the flow's own extraction
(``6_1_fill.spef`` of the base layout) and the window's SAIF. Each leakage
ECO is read with its own netlist and DEF and its base's SPEF, because the ECO
keeps every wire of its base layout.

1 Outcome
=========

Window 1 was measured on both shipping designs. Window 2 and the second job
were still running when the run was stopped, so ``signoff/idle_baseline.toml``
was not written and ``make idle-power-check-bad`` was not run. On both
shipping netlists the first job returned the model's result in the same
5,424 cycles as on the RTL.

The following table gives window 1 at TT by group, in uW. The groups other
than leakage hold internal and switching power. Every one of the 252,197
pins of ``lic_refine_eco`` and 250,878 of ``lic_refine_r128_eco`` took its
activity from the window's SAIF, with none left unannotated.

=================================== ================ ====================
Group                               lic_refine_eco   lic_refine_r128_eco
=================================== ================ ====================
Always-on registers                 3,393.8          3,382.4
Gated registers                     0.0              0.0
Clock tree buffers and inverters    3,371.5          3,285.6
Unit clock gates                    50.3             49.2
SRAM views, internal and switching  0.0              0.0
Other logic                         0.0              0.0
Leakage of the cells                42.1             46.5
Idle power, window 1                6,857.7          6,763.6
SRAM views, leakage (not counted)   773.4            1,289.0
=================================== ================ ====================

At idle nothing but the clock switches. The 2,255 registers outside every
gate (2,200 on ``clk`` and 55 on ``pclk`` in ``lic_refine_eco``) hold their
values, so their power is that of the clock pin alone, and no register
output, logic cell or SRAM view draws dynamic power. The root tree from the
port to the gates and the ungated leaves draws almost as much again. Every
unit gate and the SRAM bank gates stay closed, so the tree below them is
still. These groups are the ones the idle gate of release 2.2 removes.

The first job on the netlists of ``lic_refine_eco`` and
``lic_refine_r128_eco``::

    idle_power: job 1 (32x32 tag 1), 5424 cycles from job_valid to result, status 0 tag 1 cost 8711 offset 80 scale 67 dx 3 dy 1
    idle_power: window build/idle_baseline/lic_refine_eco/window1.raw.saif from 4844.800 ns, cycle 6056

On the RTL (release 2.1, the bench's SRAM and clock-gate models) the stimulus
passed, with build and run together in 35 s::

    idle_power: job 1 (32x32 tag 1), 5424 cycles from job_valid to result, status 0 tag 1 cost 8711 offset 80 scale 67 dx 3 dy 1
    idle_power: job 2 (32x32 tag 2), 5424 cycles from job_valid to result, status 0 tag 2 cost 8606 offset -23 scale 71 dx 3 dy 2
    idle_power: 2 results checked, 0 errors, 51509 cycles
    idle_power: PASS

2 Faults found on the netlists
==============================

The first netlist runs of both shipping designs never returned a result,
and STATUS read 0x00000002 (one job queued, not idle) in window 2::

    idle_power: ERROR at 16503.300 ns, cycle 20629: no result
    idle_power: ERROR at 32527.301 ns, cycle 40659: read of 0x004 gave 0x00000002 pslverr 0, expected 0x00000001

The netlist has no delays, and the clock reaches the registers through
different numbers of buffers and gates. A register behind a unit clock gate
then took the value that a register on the root tree had stored at the same
edge. Two flip-flops of the kit's models, one behind two buffers and a gate,
showed it alone (the second took the new value). The idle run's copies of the
cell models now delay every flip-flop output by 10 ps, and its SRAM copies
delay ``rd_out`` alike. The same two flip-flops then took the old value.

Two further faults of the run itself were found and fixed:

- Without ``--trace-underscore`` the simulator left out every cell whose name
  starts with an underscore. The SAIF then held 23,866 cells, and the power
  tool reported 155,229 pins without activity, which the script refused::

      idle_power: FAIL window1: 155229 pins without activity from the window's file, such as _051566_/A

- The simulator's SAIF writer counts from time 0. It gives the time before
  the file was opened to a signal's value 0, and counts a value of 1 at the
  start as a toggle. The harness writes a second file at each window's start,
  and ``tb/saif_window.py`` takes its figures off, net by net. On a counter
  opened at 11 ps and closed at 31 ps the corrected file gave 20 ps and 20,
  10, 5 and 3 toggles for the clock and the three counter bits.

The power script refuses a window without its file, and the target check
was seen to fail on a made-up summary over one third of a made-up baseline::

    idle_power: FAIL no activity file build/test_power/missing.saif
    idle_power_check: PASS lic_refine_eco window1 900.00 uW, limit 1000.00 uW (1/5 of 5000.00 uW)
    idle_power_check: FAIL lic_refine_eco window2 2100.00 uW, limit 2000.00 uW (1/3 of 6000.00 uW)

3 Run time and memory
=====================

Each netlist of about 60,000 cells took 8 minutes to convert, four at once,
and 11 minutes and 1.5 GB to compile at ``-O0`` on two threads. The default
optimization had built a tenth of the files after four minutes. A build on
one thread at ``-O1`` put the model in a single file, whose compiler reached
6.9 GB, and the first such compile was killed, most likely for memory. The run was
stopped at that point, since four of them would have risked the memory of
the machine. Its generated files were split into twelve groups by hand for
the compile that followed, and ``tb/idle_power.mk`` now asks for twelve
groups itself.

The simulation is slow. The 6,056 cycles up to window 1 took 10.5 minutes
on each shipping design, about 10 cycles a second, and window 1 took 22.7
and 23.3 minutes, about 15 cycles a second, so a whole run takes about an
hour a design. Most of the time goes
into the simulator's evaluation of its clock triggers, one for each net of
the clock tree. A run of the power script on a loaded layout took 5 s and
0.4 GB.

4 What went unchecked
=====================

- Window 2 of every design, window 1 of the two base designs, and so the
  baseline file and the failing check on release 2.1's layout. The script's
  grouping was run on window 1 outside ``checks/idle_power report``, which
  needs both windows, and its listing of what still switches was not
  produced.
- The build folder's ``lic_refine/final.v`` was rewritten during the run
  (05:13) with a synthesized netlist that holds ``u_idle_gate``. The base
  design ``lic_refine`` was therefore not simulated. Its DEF and SPEF are
  unchanged.
- The make targets ``idle-baseline`` and ``idle-power-check-bad`` have not
  run through to the end. Each step of their recipe was run, the compile by
  hand as described above.
- The simulator named in the tools notes for the own checks was not tried
  for this run.
- SRAM power rests on the typical-only views, and SRAM leakage is reported
  beside the figure and not counted.
