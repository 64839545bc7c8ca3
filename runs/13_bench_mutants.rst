.. ----------------------------------------------------------------------------
.. 13_bench_mutants.rst   Bench, random start and mutants at N = 4
.. ----------------------------------------------------------------------------

=================================================
Run 13: bench, random start and mutants at N = 4
=================================================

The bench was made ready for four samples per cycle and run on the N = 4 RTL
of commit 7cc276c, then on the frozen RTL of commit d8c7448. All eleven runs
pass, coverage and mutants pass their bars, and the random-start target
passes on all three seeds once the RTL checks' reset guards were corrected.
The five mutants that survive were each given a test, a proof, or a
counterexample that shows what the ports see. Two proofs did not finish and
rest on bounded results.

The figures are given in the following table.

=============================== =================== ====================
Figure                          Run 05 (N = 8)      N = 4, d8c7448   
=============================== =================== ====================
Bench runs passing              11 of 11            11 of 11
candidate_cycles (workload)     not kept            324.66
Cycles times N                  not kept            1,298.6 (goal 1,344)
Random start, 9 runs            not run             9 pass           
Lines covered                   not kept            99.13 % (run 10)
Branches covered                not kept            99.06 % (run 10)
Mutants caught                  29 of 30            28 of 30
Control mutants caught          17 of 20            17 of 20
=============================== =================== ====================

1 Bench at four samples per cycle
=================================

The bench expected CONFIG to read 0x108 and gave each run a fixed watchdog
sized at N = 8. At N = 4 the workload run takes 42,358 cycles, over its old
limit of 40,000. CONFIG is now read once after the power-on reset, its
version and samples per cycle (4 or 8) are checked, and the value read is
expected at every later read. The watchdog starts from 20,000 cycles and
grows with each job by twice its fill beats and its reads at the row time
R = max(W/N, P). A CONFIG of 0x106 from an edited copy of the RTL failed the
apb run with ``CONFIG read 00000106 pslverr 0``.

The workload run printed::

    FIGURE candidate_cycles 324.66
    FIGURE samples_per_cycle 4
    run workload: 8 jobs, 8 results checked, 42358 cycles, 0 errors

2 Random start on seed 13
=========================

``make -f tb/bench.mk bench-random-start`` fails reset_core, reset_apb and
reset_both on seed 13::

    run reset_core, seed 13, clk period 0.888 ns
    [0] %Error: lic_satd.sv:125: Assertion failed in lic_refine_tb.dut.u_satd.read_aligned

The bench pulls ``rst_n`` low at 0.05 ns, before the first clock edge at
0.444 ns, as the interface specification asks. That sets the first two
stages of ``lic_reset_sync`` at once, so ``rst_early`` is high. The third
stage, which drives ``rst``, has no asynchronous reset by design and holds
its random start value until the first edge loads it. A probe at that edge
read ``rst_n=0 s1=1 s2=1 s3=0 comp_valid=1 word_valid=0``. The guard
``disable iff (rst !== 1'b0)`` therefore reads 0, and the check compares two
registers that the reset clears only at the second edge.

The fault is in the RTL checks, not in the bench, since no input can load
the third stage before an edge. Over seeds 1 to 60 of the short power_on run,
36 failed the same way in the checks of lic_satd, lic_derive, lic_apply,
lic_cost, lic_template_acc and lic_sequencer. The checks of the nine modules
that used ``rst`` alone are now guarded with ``rst_early`` as well, as
lic_ref_fill, lic_cur_fill, lic_job_queue and lic_result already were
(commit d8c7448). The nine random-start runs and all 60 power_on seeds then
passed. The bench is also built with the simulator's assertions enabled
(commit 405190a), which it was not before, and all runs pass with them.

3 Mutants
=========

``signoff run signoff/lic_refine.toml --only mutants`` drew its mutants from
the RTL as it stood. On the N = 8 RTL of commit e164817 the four survivors of
run 05 came back. On the N = 4 RTL, with the test of section 3.1 added, five
survived. Each is listed in the following table with its place, its change
and its outcome.

==== ========================== ==================================== ==========================
No.  Place                      Change                               Outcome
==== ========================== ==================================== ==========================
91   lic_cost.sv:192 (N = 8)    best_slot read inverted              caught by backpressure
8    lic_template_acc.sv:259    bit 15 of each sum_x step inverted   see section 3.3
28   lic_satd.sv:61             comp_valid dropped from the gate     proved unseen
93   lic_template_acc.sv:253    sum_ctx loaded when mp_start is low  proved unseen
98   lic_apb_bridge.sv:171      !reg_access dropped from new_request seen at prdata, allowed
99   lic_fill_framing.sv:32     discarded beats also stored          see section 3.3
==== ========================== ==================================== ==========================

3.1 Held result
---------------

Mutant 91 (92 in the N = 4 draw) inverts the register that names the slot of
the waiting best candidate wherever it is read. The register then toggles
while it holds, and a result that waits behind one on the port is offered one
cycle late on every other hold. Results stay correct and in order, so no run
saw it. The interface specification now states that such a result is
offered in the second cycle after the one ahead is accepted, and the
backpressure run holds eight results for holds one cycle apart and checks
it. On the mutant netlist of the N = 8 draw the run failed with::

    ERROR at 19307.340 ns, cycle 21742: job 17 (8x8 tag 17) offered 3 cycles after job 16 (8x8 tag 16) was taken, expected 2

The N = 4 draw lists it as caught by backpressure.

3.2 Proof method
----------------

A proof shows that a mutant changes no port in any cycle from a start of
zeros, as the sign-off command's own proofs do. ``tb/formal/proofs.mk``
builds one model of the core clock domain for each proof: the RTL is
flattened with a checker bound in, the SRAM outputs become free inputs and
their inputs are kept, every register behind a clock gate takes the gate's
latched enable as a clock enable, registers on ``pclk`` become free values
in every cycle, and the scan inputs are held low. The checker states an
invariant of the original design whose truth makes the mutant's next state
equal to the original's in every reachable state, and PDR proves it. Every
checker has a version in ``tests/cases/`` that is written wrong, and
``make -f tb/formal/proofs.mk proof-cases`` searches each for its
counterexample by bounded model checking and passes when it is found.

Mutant 28 drops comp_valid from the SATD gate enable. ``gate_term_check``
states that outside reset another term of the enable is high whenever
comp_valid is. ``make -f tb/formal/proofs.mk proof-gate_term`` proved it
(DONE (PASS), 4 minutes). ``gate_term_bad``, which keeps only the read
terms, failed at step 118, at the last half rows of the first candidate.

Mutant 93 loads sum_ctx in every cycle but those of mp_start, so it holds a
new candidate's context one cycle late. ``parameter_taint_check`` carries the
mutant's register beside the real one and a taint bit through each stage of
the derivation pipeline, moved on the pipeline's own gate enable. It states
that the two registers agree whenever sum_valid takes the held fields, and
that no tainted stage reaches param_valid, the only cycle in which the
compensation takes scale and offset. ``make -f tb/formal/proofs.mk
proof-late_context`` proved it (DONE (PASS), 11 minutes). The same register
compared directly with the real one (``proof-late_context_bad``) failed at
step 61.

Mutant 98 lets a request be carried out a second time in the cycle after the
first, before the acknowledge rises. Writes are idempotent, but a STATUS read
is sampled one core cycle later. ``make -f tb/formal/proofs.mk bridge-repeat``
compares the bridge and its mutant, each over its own register file, and
found a STATUS read that returns 0x0 from the original and 0x4 from the
mutant when JOBS changes between the two samples (step 13 of 40). With two
copies of the original the same model showed no difference in 27 steps. The
interface specification lets a read sample STATUS at any point of the access,
so no test of the specification can tell the two apart. The mutant stays a
survivor, within the bars.

3.3 Open proofs
---------------

Mutant 8 flips bit 15 of every step of the sum_x accumulation. Since a flip
of bit 15 adds 2^15 modulo 2^16, the mutant sum equals the true sum while
the count of steps since mp_start is even (``make -f tb/formal/proofs.mk
sum-step``, proved by z3; ``sum_step_bad`` fails). A candidate has W/4 top
groups, always an even count at N = 4, so the held sum at sum_valid is right,
and only stages that the derivation loads in other cycles differ. The
taint check for this case (``proof-sum_parity``) did not finish: PDR ran
1 hour 50 minutes to frame 234 without a verdict, and bounded model checking
of the same check found no counterexample in 147 steps. Its wrong version
(``proof-sum_parity_bad``) failed at step 86.

Mutant 99 also writes the beats that the current fill discards after a
missing LAST, at the fill's last position, into the half of a job that has a
framing error and is never evaluated. ``discard_write_check`` tracks a freely
chosen address in each macro and states that a word so written is not read
before a fill writes it again, and that the counters stand still while a fill
discards. PDR did not finish in 1 hour 45 minutes, and bounded model checking
found no counterexample in 66 steps. With the refill forgotten
(``proof-discard_write_bad``) the check failed at step 45. Both mutants therefore
rest on bounded results only, and stay open.

4 Not checked
=============

The proofs were run on the N = 4 RTL before the guard change of section 2,
which touches only assertions. On the frozen RTL of commit d8c7448,
proof-gate_term passed again (DONE (PASS), 3 minutes), its wrong version
failed at step 118, sum-step passed and sum-step-bad failed. The other
proofs were not run again on the frozen RTL. The proofs
start from zeros and take the APB side and the SRAM contents as free, so
they say nothing about scan mode or about the SRAM model itself.
