.. ----------------------------------------------------------------------------
.. 32_satd_cost_paths.rst   SATD and cost paths at 0.800 ns
.. ----------------------------------------------------------------------------

=============================================
Run 32: SATD and cost paths at 0.800 ns
=============================================

The release 1.2 layout, re-timed at 0.800 ns on its own extraction and with
no repair, failed 174 endpoints in ``lic_satd`` and 6 in ``lic_cost``. The
worst SATD path ran from ``u_apply.comp_half``, which selected the half of
the current word, through the difference and the first butterfly level::

    retime: u_satd   174 endpoints, worst -59.6 ps at u_satd.diff_coef_q[10] from u_apply.comp_half
    retime: u_cost     6 endpoints, worst -33.9 ps at u_cost.partial_low_inverted[21] from u_cost.rate_entry[2]

The same session, run for every SATD and cost endpoint within 60 ps, found
the later stages close as well: quad_sum -52.3 ps from ``block_upper``,
ring -50.0 ps from ``row_phase``, pair_sum -49.9 ps, row_coef_q -43.9 ps and
satd_sum -43.2 ps. Placed before repair at commit 1704341, quad_sum was the
worst path of the block (-67.9 ps), and 27 SATD endpoints failed.

1 Cause
=======

Two kinds of path were found. In the first, a register drives a select of
hundreds of bits in front of an adder: ``comp_half`` chose 40 bits of the
current word, ``block_upper`` chose 544 bits of the finished block, and
``row_phase`` was decoded into the sign and the clear of 1,088 accumulator
bits. Synthesis leaves such trees to layout, and they took 150 to 250 ps
before the first adder. In the second kind, two or more sums follow each
other in one cycle: the last two butterfly levels, the sum of eight quad
sums, the block's rounding followed by the running sum, and LAMBDA times
six rate bits.

2 Fix
=====

Four commits change the RTL:

- 4f637f8 (SATD): the half of the current word is selected ahead of its
  register; the second butterfly level is registered on its own
  (``half_coef_q``); the row stage registers the row signs and the first-row
  clear; the upper half of a finished block is copied down in the entry
  bank after its lower half is summed, so the absolute sum reads fixed
  positions; each half is summed in two parts of 16, and the running SATD
  is kept four times over with the rounding constant, so that each half
  adds to it in one adder.
- 5b57a5e (cost): the rate term is formed two rate bits a cycle over six
  cycles, in place of two 16 x 6 products and their sum.
- b9f6de7 (run 21, section 4): the costs are 25 bits wide and the result
  register holds 58 bits, with COST bit 25 and bits 63:59 driven low.
- 370d645 (cost): LAMBDA is registered with the rate entry again. Read by
  the candidate's slot on every step, it needed a copy of the slot that
  synthesis held by dont_touch (``u_cost.rate_ctx[14]``), and selected by
  the SATD's slot it put a select across two units into every step.

The SATD stage adds one cycle from the last compensated half row to the
SATD (8 cycles), and so one cycle a job to the half-to-quarter change. A
candidate reaches the cost stage 37 cycles after its last read.

3 Results
=========

The following table gives each commit through synthesis and placement,
``make THREADS=2 place``. Slacks before repair are on ideal clocks, after
the flow's own buffering and repair of slew and capacitance. The cycles a
candidate are those of the bench's workload run.

========== ========= ======= ======== ========= ========== =========== ======== ============ ======== ========
Commit     Synth     Synth   Synth    Before    Before     SATD        Cost     After        SLVT     Cycles a
           cells     regs    um2      WNS (ps)  TNS (ps)   failing,    worst    repair (ps)  cells    candidate
                                                           worst (ps)  (ps)
========== ========= ======= ======== ========= ========== =========== ======== ============ ======== ========
1704341    56,082    15,004  17,345.1 -67.9     -4,132.6   27, -67.9   -1.4     +22.0        10,790   324.66
4f637f8    56,314    15,069  17,322.9 -42.9     -1,729.4   3, -6.5     +2.5     +7.3         10,390   324.73
5b57a5e    55,792    15,025  17,283.7 -130.3    -27,223.7  54, -70.3   -8.7     +23.8        9,708    324.73
b9f6de7    56,066    15,016  17,270.3 -32.4     -195.9     2, -32.4    +48.8    -51.4        9,733    324.73
370d645    56,102    15,031  17,294.4 -91.9     -8,758.4   2, -14.5    +41.0    +18.1        9,813    324.73
========== ========= ======= ======== ========= ========== =========== ======== ============ ======== ========

The placed cells were 61,154, 61,209, 60,466, 60,886 and 61,087, with SLVT
at 17.6, 17.0, 16.1, 16.0 and 16.1%. The core follows the synthesized area, so each
RTL change moves the die, the macros and the whole placement. The SATD of
4f637f8 and 5b57a5e is the same RTL, and it read 3 failing endpoints in one
placement and 54 in the other, while the whole block went from -1,729 to
-27,224 ps of TNS. A single placement therefore does not measure a change
of a few tens of picoseconds. The SATD held 27 of the block's 287 failing
endpoints before, and 3 of 158, 54 of 656, 2 of 18 and 2 of 323 in the four
later runs.

At b9f6de7 repair reached +25.5 ps, and legalization then moved a cell of
``u_template_left`` by 25.6 um, which left ``entry_inverted[217]`` at
-51.4 ps. Before repair the worst path of the block there is the SATD's
``half_coef_q``, a single 13-bit sum that synthesis built as a ripple of 12
RVT full adders (653 ps)::

    u_satd.diff_coef_q[13] -> 11 x FAx1_ASAP7_75t_R (CON), FAx1 (SN) -> u_satd.half_coef_q[50]   -32.4 ps

Synthesis times a path with no derate and aims at the whole period, so a
stage whose cheapest adder fits its estimate gets that adder, and placement
reads it 40 to 100 ps later. Shortening a stage in the RTL then mostly
saves area (the synthesized area fell by 51 um2 over the four commits)
rather than slack.

4 Variants not kept
===================

Two SATD variants were placed and dropped. Summing eight coefficients per
group in the first absolute-sum stage, with a ring that reads position 3
without a select, gave 60 failing SATD endpoints, worst -105.1 ps at
``octet_sum``. Quad sums with the sum of eight quads in one stage gave 29,
worst -58.9 ps at ``pair_sum``. The first build of the cost change with
LAMBDA's copy, on the RTL of 5b57a5e, stopped in synthesis, because the
final pass joined ``u_interp_h.pair[131]``, which the free pass had kept,
and ``tools/register_keeps.py`` refused the netlist::

    register_keeps: 15037 of 15038 registers kept, 6185 stored complemented
    register_keeps: lost u_interp_h.pair[131] (merged)

The same copy on the RTL of 370d645 synthesized without a loss. The cost
variant that selected LAMBDA by the SATD's slot read -42.7 ps at
``u_cost.rate_product`` before repair.

5 Checks
========

On each of the four commits the bench passed its 12 runs and the 9
random-start runs, the four-state run passed, and the sign-off function
groups passed: design, bench, coverage (lines 100%, branches 99.8%) and
mutants (28 of 30 and 17 of 20; survivor 28 is the SATD gate term). The
following table gives the other checks and the commits they ran on.

=================================== ================== ==============================
Check                               Commits            Result
=================================== ================== ==============================
SATD keep proof, its wrong version  4f637f8            PASS, FAIL as it must
``make proof-cost-pending``         b9f6de7, 370d645   PASS, k-induction at 43 steps
``make THREADS=2 equivalence``      b9f6de7, 370d645   both jobs equivalent
CI placement checks                 b9f6de7, 370d645   PASS
=================================== ================== ==============================

Not checked: no layout was routed, so the sign-off structure check did not
see the new constant outputs (listed under ``[[allow]]``), and timing was
judged on placement only. The lock check reads a lock folder that the
working copy does not have. The gate-term proof (``proof-gate_term``) ran
73 minutes of PDR on 4f637f8 and was stopped without a verdict; its wrong
version had reached step 109 of bounded model checking without the
counterexample when it was stopped at 20 minutes.
