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

The baseline was measured on all four layouts with both windows, and
``make idle-baseline IDLE_BASELINE_BUILD=...`` wrote
``signoff/idle_baseline.toml`` from them. The first attempt, in the
two-state simulator, reached window 1 of the two shipping designs only, and
section 2 gives why. The measurement that stands runs the stimulus in the
four-state simulator of the project's four-state and scan-shift runs, with
the kit's cell models as they are, and takes under four minutes a layout.
Each window's activity comes from a run that writes activity from the
window's start and ends with the window, so the file holds that window
alone (16,000,000 ps). The power tool takes activity at cell pins only, so
the idle power script writes each net's activity to every pin and port on
it, SRAM buses included. On every layout every pin took its activity from
the window's file, with none left unannotated. On both shipping netlists
the first job returned the model's result in 5,424 cycles, as on the RTL,
and the second job after the windows passed too.

The following table gives both windows at TT, in uW. The groups other than
leakage hold internal and switching power.

=================================== ============ ============ ============ ============
Design                              lic_refine   lic_refine   lic_refine   lic_refine
                                                 _eco         _r128        _r128_eco
=================================== ============ ============ ============ ============
Window 1, no APB access             7,009.4      6,856.9      6,910.1         6,762.6
Window 2, STATUS polled             7,009.5      6,857.0      6,910.2         6,762.7
SRAM views, leakage (not counted)   773.4        773.4        1,289.0      1,289.0
=================================== ============ ============ ============ ============

Window 1 of ``lic_refine_eco`` by group: always-on registers 3,393.6, clock tree
3,371.5, unit clock gates 50.3, leakage 41.5, and no power in gated registers, other
logic or the SRAM views. At idle nothing but the clock switches. The
registers outside every gate hold their values, so their power is that of
the clock pin alone, and the root tree from the port to the gates and the
ungated leaves draws about as much again. Every unit gate and the SRAM bank
gates stay closed, so the tree below them is still. Polling STATUS adds
almost nothing in release 2.1, because the register file's and the bridge's
clocks run anyway. The two-state attempt had read 6,857.7 uW for window 1
of ``lic_refine_eco``, within 0.02% of the four-state figure.

2 The first attempt
===================

The first attempt ran the stimulus in the two-state simulator of the
locked bench, one SAIF file a window. Its first netlist runs of both shipping designs never returned a result,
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

Both workarounds left the method too slow to measure four layouts, and it
was replaced as section 1 gives. The power script refuses a window without
its file, and the target check was seen to fail on a made-up summary over
one third of a made-up baseline::

    idle_power: FAIL no activity file build/test_power/missing.saif
    idle_power_check: PASS lic_refine_eco window1 900.00 uW, limit 1000.00 uW (1/5 of 5000.00 uW)
    idle_power_check: FAIL lic_refine_eco window2 2100.00 uW, limit 2000.00 uW (1/3 of 6000.00 uW)

3 Run time and memory of the first attempt
==========================================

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

- The build folder's ``lic_refine/final.v`` had been written over during the
  first attempt by a testbench build that set the synthesis output's name
  on its command line. It was written again from the layout's database
  (404,668 lines, as the ECO's), and the base design was measured from it.
- SRAM power rests on the typical-only views, and SRAM leakage is reported
  beside the figure and not counted.
