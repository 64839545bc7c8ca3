.. ----------------------------------------------------------------------------
.. 27_cost_pending.rst   Reachability of the cost unit's pending result
.. ----------------------------------------------------------------------------

==================================================
Run 27: the cost unit's result-pending branch
==================================================

Since release 1.0 the coverage of ``lic_cost`` has left three branch points
uncovered, the set branch of ``pending`` (line 185) and its two drains
(lines 180 and 201). The register holds a final candidate's result while the
best-candidate output is busy. This run settles whether the branch can be
reached from reset in the whole ``lic_refine``.

It cannot. A job keeps its queue slot until its result is accepted, the
sequencer takes jobs in order, and the queue has two slots. While the head
job's result waits on the port and the next job's best candidate waits
behind it, both slots are full, so no third job runs and no final candidate
arrives. While the best belongs to the head job, the port is empty and the
best is taken on the next edge, except in the single early-reset cycle,
after which the reset clears everything. Two final candidates never reach
the cost unit on consecutive cycles, since each candidate takes at least 32
read cycles. The bench does reach the waiting state (in the run
``backpressure`` the best waited 3,805 cycles in all, 550 at most), but no
final candidate arrived during a wait.

1 Proof
=======

``tb/formal/cost_pending.sv`` binds a checker into the whole top, flattened,
with the SRAMs as black boxes (``tb/formal/sram_box.v``), the pclk registers
free every cycle (``tb/formal/core_model.py``) and scan held low. Registers
start at any value, and the checks begin after the first core-reset edge.
Every input is free, ``rst_n``, ``presetn`` and ``res_ready`` included. The
minimum search's comparison (``u_cost.better``) is a free value every cycle:
it only chooses which candidate the run registers keep, and cutting it takes
the SATD and cost datapath out of the proof (from about 14,000 state bits to
about 700). 23 lemmas make the claim inductive; the main one is that a
candidate reaches the cost stage exactly 36 cycles after its last main-path
read at every size (``flight_cost``).

``make proof-cost-pending`` builds the model and runs k-induction in
SymbiYosys with smtbmc and Yices at depth 45. The induction closes at 42
steps; the run took 5 minutes::

    SBY 12:19:14 [cost_pending] DONE (PASS, rc=0)

No 64-bit sum lies in the property's cone (the widest is a 6-bit counter).
As a second engine, ABC's ``bmc3`` found no failure in 46 frames and its
``ind -F 45`` proved the induction in 1 min 49 s on the bit-level model. The
same proof on z3 had not finished its base case after 17 minutes, and
``abc pdr`` on the bare claim gave no answer in about two hours; both were
stopped and are not results.

2 The proof can fail
====================

Two mutants of the RTL, in a scratch copy:

- ``pending`` left out of the reset in ``lic_cost``: FAIL in the base case at
  step 1, on the claim;
- ``best_ready`` in ``lic_result`` also requiring ``res_ready``, which makes
  the branch reachable: the induction fails on the claim with the younger
  job's final candidate meeting a best that waits at the head, and the make
  target fails.

The proof also passes on the RTL with ``eco/licoff_rtl.patch`` applied. The
lemmas held in simulation on the 11 bench runs, and a deliberately wrong
latency of 35 made that check fire 1,536 times.

3 Coverage
==========

The three points are excluded from coverage in the sign-off configuration,
with the proof as the reason. Coverage of ``lic_refine`` and
``lic_refine_metal`` was run again with the exclusion (``--only coverage``):
lines 100% and branches 99.8%, with one branch of ``lic_derive`` left
(line 95), which the bench does not reach either. The proof is at RTL level
only.
