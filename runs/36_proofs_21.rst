.. ----------------------------------------------------------------------------
.. 36_proofs_21.rst   Proofs on the release 2.1 RTL
.. ----------------------------------------------------------------------------

========================================
Run 36: proofs on the release 2.1 RTL
========================================

``make proofs`` had left three proofs without a verdict on the release 2.0
RTL after 75 minutes: the SATD's gate term (``proof-gate_term``), the sum
parity (``proof-sum_parity``) and the current fill's discarded write
(``proof-discard_write``). This run finds the cause, changes the core model,
and adds two proofs for the derivative ``lic_refine_r128``: the range of
every reference bank address, and the gap in ``ref_ready`` after a LAST
beat. All runs are on the RTL of commit 4c74462, in which the default
configuration is the release 2.0 RTL and the derivative changes only the
reference bank wrappers. Each run used one core, at most three at a time,
except that the base case and the induction of the cost-pending proof ran
side by side for about three minutes beside two PDR runs.

1 Cause
=======

Every core proof was built on the whole flattened top, and the checker's
cone held nearly all of it. ABC's statistics of the three models, built as
in release 2.0, read::

    gate_term      i/o = 2739/1  lat = 14959  and = 186913
    sum_parity     i/o = 2741/1  lat = 14973  and = 186956
    discard_write  i/o = 2743/1  lat = 14964  and = 186950

The control of each checker reaches the datapath through one comparison.
``u_cost.better`` picks the half-pel winner, whose position becomes the
quarter-pel centre of the next launches, so the sequencer, and with it
every control path, depended on the SATD and cost arithmetic. A second
loop runs from the SATD and cost control through the result port's
release of a job and the winner back into the sequencer.

A further cost comes from the engine. SymbiYosys runs ABC's PDR in its
anytime schedule (``pdr -v -l``), which times a single property out in
passes of doubling length (1 s, 2 s, 4 s and on to 877 s in this run) and
pushes every learned clause again from the first frame in each new pass.
With 34,000 clauses the gate-term proof needed about 10 minutes of each
pass to get back to frame 39, where it had stopped.

2 Fix
=====

The comparison is cut to a free value in every core proof. It only chooses
which candidate the run registers keep, and a free value allows more
behaviour than the design has, so a proof that passes still holds. Where
a proof does not depend on them, the loops through the sequencer are cut
as well, with a rule that the real design obeys assumed in their place
(``tb/formal/functional_mode.sv``):

================= ============================================ ======================================
Proof             Also cut                                     Assumed
================= ============================================ ======================================
gate_term         ``mp_launch``, ``mp_launch_ctx``             a launch only into an accepting main
                                                               path, which the sequencer's own
                                                               ``mp_launch = template_ready &&
                                                               mp_accept`` gives
sum_parity        ``head_release``, ``win_valid``, ``win_qx``, a release only of a filled slot
                  ``win_qy``
ref_address,      ``head_release``, ``job_take``,              a release only of a filled slot
ready_gap         ``job_take_slot``, the launch and the
                  template unit's start and context
================= ============================================ ======================================

A release only of a filled slot follows from the lemmas ``result_head``
(a waiting result belongs to a valid, taken head job) and ``queue_filled``
(a taken job is filled) of the cost-pending proof, which was run again on
the same RTL and passed by k-induction in 9 min 14 s::

    SBY 23:09:49 [cost_pending] DONE (PASS, rc=0)

The cones fall to 262 state bits for the gate term, 335 for the sum parity,
about 760 for the discarded write (the comparison alone), 208 for the
address range and 61 for the ready gap. The discarded write keeps the real
release, because a slot released while its candidates still read it could
be refilled with a framing error under them. Its proof also runs PDR
without the anytime schedule (``discard_write_ENGINE`` in
``tb/formal/proofs.mk``). Each run of ``make proofs`` is bounded by
``PROOF_LIMIT`` (7,200 s).

None of the proofs covers a sum wider than 34 bits, and all of them run on
ABC's bit-level PDR or BMC, so no SMT solver decides a verdict. The wrong
versions replay their traces in the Yosys simulator (``vcd_sim``).

3 New proofs
============

Both proofs run on the derivative (define ``LIC_REF_R128``, with the
128x64 macros as black boxes). Registers start at any value, the core reset
is held for the first two edges, and every input is free afterwards, so
surplus beats, framing errors, resets in mid-traffic and backpressure are
all covered.

``ref_address_check.sv`` states that a reference bank is never written or
read above address 83 (window row 40, beat 3), which also keeps address
bit 7 low. Two wrong versions must fail. With a bound of 79 the proof fails
at step 24 on a read of address 80 in bank 2, the template unit's read of
window row 40. On a fill that also stores its discarded beats (``store =
taken`` in a copy of ``lic_fill_framing.sv``) it fails at step 94, where a
surplus beat is written to address 84 of bank 0.

``ready_gap_check.sv`` counts the fills owed, one for each accepted
descriptor of a supported size less each LAST beat taken, and states that
outside reset ``ref_ready`` is high exactly when a fill was owed in the
previous cycle and no LAST was taken in the three cycles before. The port
is therefore low for three cycles after each LAST. It opens in the fourth
cycle if a supported descriptor was accepted by the second cycle after
the LAST, and otherwise in the second cycle after such a descriptor is
accepted. The wrong version, with a gap of two cycles, fails at step 12:
a LAST taken as the first beat of an 8x8 job with the next descriptor
accepted in the same cycle, after which ``ref_ready`` is still low in the
third cycle.

Both wrong versions are the checkers themselves, with the bound or the gap
given as a define (``REF_HIGHEST_WORD=79``, ``READY_GAP_CLAIM=2``). Run
again so, at commit e69e751, they failed at the same steps (24 and 12),
and both proofs passed again.

4 Results
=========

The following table gives every proof that ``make proofs`` runs and every
wrong version, with the engine, the wall-clock time and the verdict, beside
the earlier figures on the RTL of runs 13 to 32.

======================== ==================== ============ =========================== ========================
Proof                    Engine               Time         Verdict                     Earlier
======================== ==================== ============ =========================== ========================
gate_term                abc pdr              2 h          no verdict, frame 40         no verdict in 73 min
gate_term_bad            abc bmc3, depth 220  1 min 30 s   FAIL at step 59, as it must FAIL at step 118
late_context             abc pdr              2 min 3 s    PASS                        PASS in 11 min
late_context_bad         abc bmc3, depth 220  2 min 12 s   FAIL at step 63, as it must FAIL at step 61
sum_parity               abc pdr              2 h          no verdict, frame 240        no verdict in 1 h 50 min
sum_parity_bad           abc bmc3, depth 220  1 min 56 s   FAIL at step 88, as it must FAIL at step 86
discard_write            abc pdr, no anytime  1 h 30 min   no verdict, frame 18         no verdict in 1 h 45 min
discard_write_bad        abc bmc3, depth 220  2 min 49 s   FAIL at step 46, as it must FAIL at step 45
ref_address              abc pdr              2 min 29 s   PASS                        new
ref_address_bad          abc bmc3, depth 220  1 min 26 s   FAIL at step 24, as it must new
ref_address_surplus      abc bmc3, depth 220  2 min 15 s   FAIL at step 94, as it must new
ready_gap                abc pdr              1 min 29 s   PASS                        new
ready_gap_bad            abc bmc3, depth 220  1 min 29 s   FAIL at step 12, as it must new
sum-step, sum-step-bad   smtbmc z3            under 1 s    PASS, FAIL as it must       PASS, FAIL
ref-port, ref-port-bad   abc pdr              under 1 s    PASS, FAIL as it must       PASS, FAIL
proof-cost-pending       smtbmc yices, k-ind. 9 min 14 s   PASS                        PASS in 5 min
======================== ==================== ============ =========================== ========================

The two new proofs, the late-context proof on the cut model and every wrong
version ended as they must. The three proofs of the open mutants did not
end, so mutants 28, 8 and 99 of run 13 are still not proved unseen on the
release RTL and remain open with their bounded results. The gate-term and
sum-parity proofs were stopped by the limit after 2 hours, in their 14th
anytime pass. The gate-term proof never passed frame 40 and held about
44,000 clauses when it was stopped. The sum-parity proof reached frame 240
with few clauses a frame, which points to a counter that PDR follows one
value at a time. The discarded-write proof ran 25 minutes in the anytime
schedule and then 1 h 30 min without it (``PROOF_LIMIT=5400``), and stayed
at frame 18 for the last hour with up to 23,000 clauses a frame. Its cone
keeps the whole job flow, because the rule that a released slot is no
longer read needs the candidates in flight.

A wrong version of each of the three fails with the cuts, so the cut
models still reach the cases that the checkers guard. The wrong gate term
now fails at step 59, against 118 before, because a free launch needs no
job descriptor or template run first.

A proof of the gate term that ends will need lemmas on the stream behind
the main path: each stage of the 17-stage delay line and of the filters
holds the successor of the entry ahead of it within a candidate. These
relate row and group counters by addition, which PDR can only learn value
by value. The same holds for the candidate's group count in the sum
parity. With such lemmas the k-induction of the cost-pending proof is the
natural engine.

5 Not checked
=============

The register proofs of ``tb/formal/keeps/`` (``make proofs-keeps``) and
the bridge proof (``bridge-repeat``) read no file that this run changed and
were not run again. ``make proofs`` as one command was not run. Each of its
targets was run on its own as listed above. The address and ready-gap
proofs were run on the derivative only, because the define changes nothing
upstream of the bank wrappers, and their bank outputs are free in both
configurations. The proofs rest on the RTL, not on a netlist, and take the
SRAM contents and the APB side as free.
