.. ----------------------------------------------------------------------------
.. 49_reset_sweep.rst   Reset sweep at the ports
.. ----------------------------------------------------------------------------

=============================
Run 49: reset sweep at the ports
=============================

The SATD unit with the reset of ``half_valid`` removed (the second
butterfly stage's valid, ``rtl/lic_satd.sv``) passed every step of the
continuous-integration list of release 2.2.2. The testbench's runs
``reset_core`` and ``reset_both`` were run on that RTL at 0.800 ns, seed 1,
and passed. In a scratch copy that printed the stage at the first edge after
each reset, a reset met streaming half rows three times in those two runs,
never with the stale half row that closes a block, and the job after each
reset was a random one.

The reset sweep (specification, section 8) pulses
``rst_n`` at every ``clk`` edge of a job's life, from the cycle its
descriptor is queued to two cycles after its result, and checks the first
job after each reset at the ports against the reference model. That job's
best candidate is candidate 0. No RTL was changed. The machine's notes,
the locked bench and the model are as in release 2.2.2.

1 Current RTL
=============

``make -j6 reset-sweep`` and ``make DESIGN=lic_refine_r128 -j6
reset-sweep``, seed 1:

========= ========== ================ ======= =================== ===========
Case      clk period rst_n low        Cases   First jobs best at  Verdict
                                              candidate 0
========= ========== ================ ======= =================== ===========
short     0.800 ns   0.2 ns           667     667                 pass
minimum   0.800 ns   16 ns            667     667                 pass
slow      4.000 ns   16 ns            667     667                 pass
short     0.800 ns   0.2 ns           1,740   1,740               pass
minimum   0.800 ns   16 ns            1,740   1,740               pass
slow      4.000 ns   16 ns            1,740   1,740               pass
========= ========== ================ ======= =================== ===========

The first three rows are of 8x8 jobs, the last three of 16x16 jobs; both
designs gave the same counts. The six cases take about 24 s on 6 cores for
``lic_refine`` after a 25 s build.

2 The fault
===========

``make -j6 reset-sweep-bad`` builds the RTL with the one line removed and
without the RTL's assertions, so that the verdict rests on the port checks.
Every case refused it. The testbench stops a run at its twelfth error, so a
count of 12 is a lower bound.

========= ====== =============== ========================================
Case      Size   Failed cases    First failure
========= ====== =============== ========================================
short     8x8    3               reset 651 cycles after the descriptor: the
                                 job after it never ended
minimum   8x8    12 (stopped)    reset 111 cycles after: result mismatch
slow      8x8    4               reset 111 cycles after: result mismatch
short     16x16  12 (stopped)    reset 190 cycles after: result mismatch
minimum   16x16  12 (stopped)    reset 170 cycles after: result mismatch
slow      16x16  12 (stopped)    reset 186 cycles after: result mismatch
========= ====== =============== ========================================

For example (minimum, 8x8)::

    ERROR at 69533.200 ns, cycle 86916: job 225 (8x8 tag 225) result mismatch
      expected 0709b5502c0000da status 0 tag 225 cost 218 offset 11 scale 85 dx -2 dy -2
      actual   0709bd207c000395 status 0 tag 225 cost 917 offset 31 scale 82 dx -1 dy -2
    reset-sweep minimum-8x8: FAIL, 12 cases failed (build/reset_sweep/lic_refine/fault.minimum-8x8.log)
    reset-sweep-fault-minimum-8x8: refused, as it must be

In the scratch copy, at the failing reset of this example the stage held
``half_valid`` high through the reset with the second half row of phase 7
in its registers; at the first edge after the reset the row transform took
it, the block closed with its last flag clear, and the next job's
candidate 0 came out with an SATD of 18,058, so that another candidate won
with cost 917 where the model's candidate 0 costs 218. Built with the RTL's assertions, the short case stops first at
``lic_sequencer``'s check that a half-sample winner comes only while the
sequencer waits for one.

3 Other reset lines of the SATD unit
====================================

``make -j6 reset-sweep-reach`` removes each of the eleven reset
assignments of the SATD unit's valid and restart registers in turn (one
line, the RTL's assertions off) and runs the six cases on it (5.2 minutes
on 6 cores):

============================ =============================================
Register without its reset   Cases that refused it
============================ =============================================
``data_valid``               none
``word_valid``               none
``diff_valid``               all six
``half_valid``               all six
``row_valid``                all six
``block_valid``              all six
``block_upper``              all six
``quad_valid``               none
``part_valid``               short 16x16
``restart``                  the three 16x16 cases
``satd_valid``               all six
============================ =============================================

By reading, the three that pass change no port: a stale ``data_valid`` or
``word_valid`` reloads the current-block word that the next first half row
reads again, and a stale ``quad_valid`` gives one lower half-block sum
after the reset, which the next block overwrites since ``restart`` is set.
No proof of that was run. ``part_valid`` and ``restart`` are refused only
where a block's stale upper half or last flag survives the reset.

4 Continuous integration
========================

``.ci/run`` on a clean clone of commit 0eaf0dd with an empty HOME, 22
steps: 22 passed, 0 failed in 1,952 s. The machine also ran the reach
target and other sweeps for about the first 20 minutes, so the time is not
that of an idle machine. The three new steps passed::

    PASS reset_sweep
    PASS reset_sweep_r128
    PASS reset_sweep_refuses

On a clean clone of commit f57551d, which adds the documents of this run,
with an empty HOME and the machine otherwise idle: 22 passed, 0 failed in
1,838 s (30.6 minutes). By the end times of the step logs the three reset
sweep steps took 52, 47 and 27 s. Release 2.2.2's 19 steps took 1,401 s in
run 48 on another machine of the same kind; the time per step was not
compared between the two machines.

On a clean clone of commit c3a6b75, after the sweep's dead enable and
unfailing count were removed and the design review named the sweep, with
an empty HOME and the machine otherwise idle: 22 passed, 0 failed in
1,578 s (26.3 minutes).
