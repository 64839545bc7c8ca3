.. ----------------------------------------------------------------------------
.. specification.rst   lic_refine function, architecture and plan
.. ----------------------------------------------------------------------------

==========================
lic_refine specification
==========================

1 Design
========

lic_refine is the local illumination compensation (LIC) sub-pel refinement
unit of the inter-prediction pipeline of a VVC encoder. The encoder carries
four instances, one for each pipeline. For each job the unit receives a coding
unit (CU) of up to 32x32 10-bit luma samples with its templates, a reference
window around an integer motion vector, and a job descriptor. It evaluates the
eight half-sample candidates around the integer vector, then the eight
quarter-sample candidates around the half-sample winner. Each candidate is
interpolated, compensated by an LIC scale and offset derived from its
templates, and costed by SATD plus a rate term. The best candidate is
returned with its scale, offset and cost.

The ports, formats, registers and resets are given in the interface
specification. This document gives the function to the last rounding step,
the architecture, and the floorplan and clocking. Results are bit-exact
against the reference model in ``model/``.

Release 2.0 is built as two designs from one base layout, closed at
1.25 GHz. ``lic_refine`` is the closed design and ``lic_refine_eco`` its
leakage ECO (section 9, Leakage ECO), which is the block that ships. LICOFF,
descriptor bit 52, is part of the RTL of both (section 10, LICOFF, descriptor
bit 52). Release 1.2 had the field only in a metal-only ECO, which is
retired. The descriptor and the CONFIG register are given in the interface
specification, sections 2.1 (Job descriptor) and 4 (Registers).

The unit is implemented flat as one level, ``lic_refine``, on ASAP7 with six
``fakeram_256x128`` macros. Its size parameter is ``SAMPLES_PER_CYCLE`` (N),
the number of prediction samples produced in a cycle, set to 4.

Release 2.1 adds the derivative ``lic_refine_r128``, whose reference banks
are pairs of smaller macros on a smaller die (section 11, Derivative
lic_refine_r128). Everything else in this document applies to it unchanged.

2 Function
==========

2.1 Candidates
--------------

Candidate positions are given as offsets (qx, qy) from the integer vector in
quarter samples. The eight neighbour offsets (ox, oy) are taken in this order:

===== ===== ===== ===== ===== ===== ===== ===== =====
k     0     1     2     3     4     5     6     7
===== ===== ===== ===== ===== ===== ===== ===== =====
ox    -1    0     1     -1    1     -1    0     1
oy    -1    -1    -1    0     0     1     1     1
===== ===== ===== ===== ===== ===== ===== ===== =====

Candidate k (0 to 7) of the half-sample stage is at (2ox, 2oy). Candidate 8+k
of the quarter-sample stage is at (hx+ox, hy+oy), where (hx, hy) is the
half-sample winner. Every offset therefore lies in -3 to 3.

For an offset q, the integer part is f = floor(q/4) (-1 or 0) and the phase is
p = q - 4f (0 to 3).

2.2 Interpolation
-----------------

The 8-tap filters by phase are:

===== ============================================
Phase Taps c0 to c7
===== ============================================
0     0, 0, 0, 64, 0, 0, 0, 0
1     -1, 4, -10, 58, 17, -5, 1, 0
2     -1, 4, -11, 40, 40, -11, 4, -1
3     0, 1, -5, 17, 58, -10, 4, -1
===== ============================================

Let R(x, y) be the reference sample at position (x, y), taken from the window.
The horizontal pass gives the 16-bit intermediate

  T(x, y) = ( sum over k of c[px][k] * R(x + fx + k - 3, y) ) >> 2

and the vertical pass gives the prediction

  P(x, y) = clip(0, 1023, ( sum over k of c[py][k] * T(x, y + fy + k - 3) + 512 ) >> 10)

where >> is an arithmetic shift (floor division). P is computed at the top
template (y = -1, x = 0 to W-1), the left template (x = -1, y = 0 to H-1) and
every CU sample. The window holds every sample that these need.

2.3 Template sums
-----------------

Let X be the NT = W + H predicted template samples (top, then left) and Y the
current templates at the same positions. The sums are

  SX = sum X, SY = sum Y, SXX = sum X*X, SXY = sum X*Y

SX and SY need 16 bits, and SXX and SXY 26 bits.

2.4 Scale and offset
--------------------

The reciprocal table has 64 entries, RECIP[0] = 0 and
RECIP[d] = floor((16384 + floor(d/2)) / d) for d = 1 to 63.

  NUM = NT * SXY - SX * SY           (signed, 33 bits)
  DEN = NT * SXX - SX * SX           (never negative, below 2^32)

If DEN is 0, the scale is a = 64. Otherwise, with L the bit length of DEN
(the index of its highest set bit plus one):

  s  = max(0, L - 6)
  d  = DEN >> s                      (1 to 63)
  n  = clip(-256, 255, NUM >> s)     (arithmetic shift)
  a  = clip(0, 127, (n * RECIP[d] + 128) >> 8)

The offset is

  D  = SY - ((a * SX) >> 6)          (signed, 18 bits)
  b  = clip(-512, 511, (D * RECIP[NT/8] + 65536) >> 17)

NT/8 is 2, 3, 4, 5, 6 or 8, so the same table divides by NT.

A job with LICOFF set takes the DEN = 0 branch and the reciprocal index 0 in
place of NT/8, which gives a = 64 and b = 0 (section 10, LICOFF, descriptor
bit 52).

2.5 Compensation
----------------

Every CU sample of the candidate is compensated as

  Q(x, y) = clip(0, 1023, ((a * P(x, y) + 32) >> 6) + b)

2.6 Cost
--------

The difference E = C - Q between the current CU sample C and Q is taken in
8x8 blocks. For each block, with H8 the 8x8 Sylvester-Hadamard matrix of
+1 and -1, the coefficients are H8 * E * H8 and

  SATD8 = (sum of the absolute values of the 64 coefficients + 2) >> 2

The candidate's SATD is the sum of SATD8 over its blocks, and its cost is

  COST = SATD + ((LAMBDA * RATE[k]) >> 8)

with LAMBDA from the descriptor and RATE[k] the rate-table entry of candidate
k (0 to 15). The half-sample winner is the candidate of lowest cost among 0 to
7, and the best candidate the one of lowest cost among all 16. A tie goes to
the lower candidate number. The result carries the best candidate's offset,
scale and cost.

3 Architecture
==============

3.1 Units
---------

The RTL has one module in each file. The units, in data-flow order, are listed
in the following table.

======================= ==========================================================
Module                  Function
======================= ==========================================================
lic_refine              Top level, instances and wiring only
lic_pkg                 Parameters, filter and reciprocal constants, types
lic_apb_bridge          APB4 slave on pclk, request and acknowledge crossing
lic_regs                Core-domain registers: control, status, rate table
lic_job_queue           Two-entry descriptor queue, decode, fill targets
lic_ref_fill            Reference fill port, framing, reference SRAM ports
lic_cur_fill            Current fill port, framing, current SRAM ports
lic_fill_framing        Fill port ready, LAST check and discard, one per port
lic_sequencer           Job and candidate sequencing, stages
lic_ref_read            Reference read scheduling, main path and template lanes
lic_interp_h            Horizontal filter, N lanes, row word registers
lic_line_buffer         Seven rows of W intermediates
lic_interp_v            Vertical filter, N lanes, rounding and clipping
lic_template_left       Left-template filter, two lanes, and its partial sums
lic_template_acc        Current top template and the template sums
lic_derive              Scale and offset derivation
lic_delay_line          Prediction delay of 14 + A cycles
lic_apply               Scale, offset, rounding and clipping, N lanes
lic_satd                8x8 Hadamard SATD in raster order
lic_cost                Cost, minimum search, stage winner
lic_result              Result register and result port
lic_sram_256x128        Wrapper of fakeram_256x128
lic_clock_gate          Wrapper of the integrated clock gate, with test enable
lic_sync                Two-stage synchronizer
lic_reset_sync          Reset synchronizer, asynchronous assertion, scan bypass
======================= ==========================================================

3.2 Memories
------------

All six memories are ``fakeram_256x128`` (single port, 256 words of 128 bits,
one-cycle read latency).

=============================== ================================================
Instance                        Contents
=============================== ================================================
u_ref_sram_w0_b0, _w0_b1        Reference window half 0, even and odd rows
u_ref_sram_w1_b0, _w1_b1        Reference window half 1, even and odd rows
u_cur_sram_0, u_cur_sram_1      Current CU and templates, halves 0 and 1
=============================== ================================================

A reference beat is written unchanged. Window row r, beat k goes to bank r mod
2 at address 4 * floor(r/2) + k. A current beat goes to its half at address
4y + x/8 for CU row y, to 128 + x/8 for the top template and to 132 + y/8 for
the left template. Fills write only to a free half, so a fill write never
meets a read on one macro.

The reference fill port is registered. A beat taken at the pins waits in the
write data register, and the counters, the LAST check and the memory write
work on it in the next cycle, so that inputs arriving 440 ps into the cycle
reach no counter logic. Ready still takes LAST from the pin and falls in the
cycle after a LAST. It stays low while the fill's end reaches the job queue,
three cycles after every reference fill against two on the current-block
port, so no beat is taken between a LAST and the next fill's target.

Each memory is clocked through a clock gate of its own in ``lic_sram_256x128``,
opened by the memory's chip enable, with ``scan_en`` as its test enable. The
memory view draws its clock-pin energy on every edge, and the chip enables
are high on 16 to 21% of cycles in the workload. A memory holds no reset
state, so its gate does not open in reset. While the gate is shut the read
data holds its last word, and read data is used only in the cycle after a
read.

3.3 Candidate schedule
----------------------

N is 4, so the datapath works on column groups of four samples. A CU of width
W has W/4 groups in a row. Window row fy + 1 + j, for j = 0 to H+7, is read by
the main path as P = ceil((W+9)/12) words from its bank, word k in cycle k of
the row's slot. A row's slot takes R cycles, with

    R = max(W/4, P)

which is 2, 4 and 8 cycles for W = 8, 16 and 32, and equal to W/4 for every
width. The bank is free in the last R - P cycles of each slot (1 and 4 cycles
for W = 16 and 32). A candidate therefore takes (H+8) R cycles of reads, 320
for a 32x32 CU and 32 for an 8x8 CU. The next candidate's first slot begins
after the last cycle of this slot, idle cycles included, so the rows of
consecutive candidates keep the same spacing.

The following table gives the read slot of one row for each width. Word k
of a row is read in slot cycle k and arrives at the horizontal filter two
cycles later, in slot cycle k + 2, at the end of which it is written into the
filter's register for word k. The filter takes one group a cycle, in order,
and group g reads the word registers in slot cycle g + 4, the cycle after
word 1 is written for g = 0. Group g needs row columns 4g + fx + 2 to
4g + fx + 12 (fx is -1 or 0), which lie in words floor((4g+1)/12) to
floor(g/3) + 1.

====== === === ======================== ==========================================
Width  P   R   Words read in the slot   Words needed by groups 0, 1, ...
====== === === ======================== ==========================================
8      2   2   0, 1                     0-1, 0-1
16     3   4   0, 1, 2, idle            0-1, 0-1, 0-1, 1-2
32     4   8   0, 1, 2, 3, idle x 4     0-1, 0-1, 0-1, 1-2, 1-2, 1-2, 2-3, 2-3
====== === === ======================== ==========================================

The last group of a row reads the registers in slot cycle W/4 + 3, while
the next row's word k is written at the end of slot cycle R + k + 2. A word
register therefore holds a row's word k until slot cycle R + k + 2, and the
filter keeps one register for each word of a row (four, not a shifting
window). Group g can read word k only if g + 4 <= R + k + 2. At W = 8 this
fails for group 1, which still needs word 0 in slot cycle 5, after the next
row's word 0 has replaced it. The filter keeps a second copy of word 0 for
this case. At W = 16 and 32 every group meets the condition, group 0 at
W = 8 and groups 2 and 3 at W = 16 in the last cycle before the word is
replaced.

The copy holds columns 5 to 11, the part of word 0 that group 1 reads. It
is written with word 1, at the end of slot cycle 3, and holds through slot
cycle R + 3, so group 1 reads word 0 from the copy at every width and the
select does not depend on W. Column 0 and columns 41 to 47 are read by no
group and are not stored.

The line buffer holds seven rows of W intermediates as W/4 chains of four
lanes, and the vertical filter produces group g of its output row j - 7 from
the intermediates of rows j - 7 to j. Output row 0 is the top template and
rows 1 to H are the CU rows. Groups leave the vertical filter one a cycle, in
order, at a fixed latency after the horizontal filter takes them, and a row's
groups are consecutive at every width.

The horizontal filter gives the line buffer the group that it will present in
the next cycle, and the line buffer copies that group's seven rows into a read
register one cycle ahead. The chain that shifts in a cycle is never the one
read, because a row has at least two groups and they come in order. Each
filter forms its terms and reduces them in five levels of 3:2 compression to
three rows in one stage, and adds the three rows in the next. The horizontal
filter has four stages (group command, sample window, tree, sum) and the
vertical filter two (tree, then sum, rounding and clipping). The read ahead
adds no cycle, so a group's prediction leaves the vertical filter two cycles
after its intermediates leave the horizontal filter.

The left template of a candidate is computed by the template unit from word 0
of window rows fy + 2 to fy + H + 8, which holds columns -5 to 6. The unit has
two horizontal lanes, one for each bank, and a buffer of 18 column
intermediates. A lane's filter result is registered and reaches the buffer
five cycles after the lane's read is granted, and the 18 entries keep both
lanes reading at that latency. It reads only in cycles in which the main path leaves a bank
free. The main path keeps at most one bank busy in a cycle, so the unit reads
at least one row each R cycles while a candidate runs, and two rows a cycle
while the main path is idle. It works one candidate ahead: it starts candidate
c+1 when the main path starts candidate c, and the main path starts a
candidate only once its left-template sums are complete. At the start of each
stage it runs alone, on both banks, for 29 cycles at H = 32. The change from
the half-sample to the quarter-sample stage waits for the last half-sample
cost, about 47 cycles after the last read at W = 32, because the last group of
a row leaves the horizontal filter seven cycles after the row's last word is
read.

The current top template is loaded into registers from the current SRAM when
the main path starts the first candidate of a job, and the left template when
the template unit starts it. The SATD is then the current SRAM's only reader
during the job's candidates.

The top template leaves the vertical filter as W/4 groups of output row 0.
The template sums are complete A = 3 cycles after its last group. The
derivation has a budget of 14 cycles from there and takes 13 of them. CU
samples therefore wait in a delay line of 14 + A = 17 cycles of four samples,
counted from the vertical filter's output. The first CU group (row 1, group
0) leaves the vertical filter R - W/4 + 1 = 1 cycle after the last
top-template group at every width, so it reaches the compensation stage 18
cycles after that group, two cycles after scale and offset are ready. The
budget of 14 cycles is counted in cycles and does not depend on R.

The compensation stage loads scale and offset as they arrive, with no second
register. The last CU group of the previous candidate leaves the vertical
filter 8R cycles before the last top-template group, because the line buffer
refills from seven rows of the new window in between, so it has passed the
compensation stage before the new values are loaded.

The template unit of the next job starts while the main path evaluates the
last candidate of the previous job, from the next job's own buffer half.

3.4 Compensation and SATD
-------------------------

The compensation stage applies the candidate's scale and offset to four
samples a cycle, with the rounding and clipping of section 2.5. The SATD
works on 8x8 blocks in raster order. A block row of eight samples arrives as
two half rows: group 2b and group 2b + 1 of a CU row, for block column b,
in consecutive cycles. The SATD reads the current SRAM word of the block row
once, for the first half row, and keeps it for the second. For output row r
(CU row y = r - 1) the address is 4(r - 1) + b.
For each half row it takes the four differences with the first butterfly
level in one cycle and the second level in the next, which gives the half
row's 4-point Hadamard transform. The transform of the first half waits one
cycle in a register, and with the second half the last butterfly level forms
the eight coefficients of the block row in a third cycle. The vertical
accumulation over the eight rows of a block is unchanged from an 8-lane
design: one bank of 64 partial coefficients for each open block column,
advanced once for each block row. Block rows arrive at most every other
cycle, so a finished block stays in its bank for the two cycles after its
last row. Its absolute values are summed over the lower 32 coefficients in
the first of these cycles. At the end of that cycle the upper 32 are copied
into the lower positions of the bank, and they are summed in the second
cycle, which halves the adder tree with no select in front of it. Each half
is then added up in two parts of 16 coefficients, and the parts join the
candidate's running sum one cycle later. The SATD of a candidate is complete
eight cycles after the compensation stage delivers its last half row. The
rate term of section 2.6 is formed two rate bits a cycle in the six cycles
that follow that half row, so it is ready before the SATD.
Each block's SATD8 is (sum of the absolute values of its 64 coefficients +
2) >> 2, and the candidate's SATD is the sum of SATD8 over its blocks, as
section 2.6 gives. Neither depends on the order in which a block's
coefficients are formed.

Nothing between the reference read and the cost stalls. Back-pressure on the
result port holds the job queue's head entry and, through it, the start of a
new job, never a candidate in flight. A half row therefore never waits for
its second half.

3.5 Throughput
--------------

A 32x32 job takes 16 x 320 cycles of reads plus about 75 cycles for the stage
change, about 324.7 cycles for each candidate. The testbench's workload run
measures from the first job's fills to the last result, which adds the first
fill, the template unit's first run and the last result, about 240 cycles
over its 128 candidates, so about 327 cycles are expected there. The
specification's goal is at most 1,344 / N = 336 cycles.

3.6 Unit connections
--------------------

The connections between units are given in the following table. ``cand_ctx_t``
in ``lic_pkg`` carries a candidate's job slot, size codes, candidate number
and offset.

==================================== ===================================== =========================================================
From                                 To                                    Signals
==================================== ===================================== =========================================================
lic_job_queue                        lic_sequencer, lic_cost, lic_result   per-slot valid, fills complete, status, size, lambda, tag
lic_sequencer                        lic_ref_read, lic_template_acc        main-path start and its candidate context
lic_sequencer                        lic_template_left                     template start and its candidate context
lic_template_left                    lic_template_acc                      left sums, held until the next start
lic_interp_v                         lic_template_acc, lic_delay_line      N samples, row, group, last, candidate context
lic_template_acc                     lic_derive                            the four sums and NT
lic_job_queue                        lic_derive                            LICOFF flag of each slot (section 10)
lic_derive                           lic_apply                             scale and offset with the candidate number
lic_apply                            lic_satd                              N compensated samples, row, group, last, context
lic_satd                             lic_cost                              SATD of a candidate, with scale and offset
lic_cost                             lic_sequencer                         half-sample winner
lic_cost                             lic_result                            best candidate of a job (valid/ready)
lic_result                           lic_job_queue                         release of the head entry
lic_regs                             lic_job_queue, lic_cost               enable, rate table
lic_ref_read                         lic_ref_fill                          read enable and address for each reference macro
lic_satd, lic_template_acc,          lic_cur_fill                          read enable and address for each current macro
lic_template_left
==================================== ===================================== =========================================================

3.7 Stage accounting at 0.800 ns
--------------------------------

Release 2.0 shortens the long paths of the 0.888 ns design in the RTL. What
a change of depth costs depends on the unit. A stage in either filter
delays the top template and the CU rows alike, so it lengthens only the
stage change and the cycles a candidate. The left-template unit works one
candidate ahead, so a stage there costs about one cycle a job. The
derivation may use up to 14 cycles. Only a stage in the template sums (A)
lengthens the delay line of 14 + A cycles. The following table gives the
changes of release 2.0 and their cost.

================= ================================================ ===================================
Unit              Change                                           Cost
================= ================================================ ===================================
lic_interp_h      Pair sums as a carry-save tree, finished in the  none, four stages as before
                  next stage
lic_interp_v      Line buffer read a cycle ahead, tree finished    none, two stages as before
                  in the next stage
lic_template_left Vertical taps compressed to three rows, lane     one stage, 29 cycles alone at the
                  results registered before the row buffer         start of a stage at H = 32 (was 28)
lic_template_acc  Cross products kept as two partial products      none, A stays 3
lic_derive        Products and a * SX pipelined                    13 of its 14 cycles (was 11)
lic_apply         Scale and offset loaded straight into the        none
                  multiply registers
lic_satd          Second butterfly level registered, block halves  one stage, SATD 8 cycles after the
                  summed in parts of 16                            last half row (was 7)
lic_cost          Rate term formed two bits a cycle                none, ready before the SATD
lic_ref_fill      Fill port registered, beats counted a cycle      none for candidates, see section 3.2
                  after they are taken
================= ================================================ ===================================

The delay line therefore stays at 17 cycles, the stage change waits about
47 cycles after the last read at W = 32 (46 in release 1.2), and the
workload run measures 324.81 cycles a candidate (324.66 in release 1.2)
against the goal of 336.

4 Clocks, resets and modes
==========================

The core clock ``clk`` runs at 1.25 GHz, a period of 0.800 ns at the slow
corner (SS, 0.63 V, 100 C), and the APB clock ``pclk`` at 250 MHz (4.0 ns),
asynchronous to each other. Uncertainty is 27 ps for setup and 8 ps for hold
on ``clk``, and 120 ps and 8 ps on ``pclk``. Timing uses 5% on-chip
variation, early and late, on cells and nets, and 10% on the memories, which
have only a typical view. The memories' setup and hold checks are made 10%
more demanding as well, for the same missing corners (a hold check of 50 ps
is timed as 55 ps).

There are two modes. In ``func`` both clocks run at speed. In ``shift``,
``scan_en`` and ``scan_mode`` are held high and both clocks run at 200 MHz
(5.0 ns). Every chain stays in one clock domain, so no lockup latches are
needed.

Each reset is caught by ``lic_reset_sync`` in its own domain with asynchronous
assertion. The reset synchronizers are the only flip-flops with an
asynchronous reset and are on no scan chain. Control flip-flops (valid flags,
counters, state and every output register) take a synchronous reset. Datapath
registers that are always written before they are used have no reset. Clock
gates are open while their domain is in reset, so gated registers clear too.
In scan mode the synchronizers are bypassed, and both resets must be held
released while the chains shift. In the functional mode the path from each
reset pin to its synchronizers has a ``set_max_delay`` of one core period,
0.800 ns, that ignores clock latency, and no hold check.

Each synchronizer gives an early stage, set at once by the pin, and a
registered stage one edge later. The early stage rises asynchronously, so
registers that sample it at one edge can resolve apart. It is used as data
only where either outcome is harmless:

- to clear a ready or valid output that alone reaches another side
  (``job_ready``, ``ref_ready``, ``cur_ready``, ``res_valid``);
- to clear ``pready`` and ``pslverr``, which only the APB master sees, and
  ``presetn`` resets the master too;
- to clear flags that only the same domain reads before the registered stage
  clears them (the descriptor input stage's valid and the reference port's
  taken flag);
- to open clock gates (the idle gate's enable and hold count, and the fill
  data gates).

Every other reset decision comes from the registered stage, a single
register whose value all its loads see alike. This holds in particular for
registers whose values reach another side together, such as a result and its
valid, a bridge request and its fields, or a response and its read data, so
they agree at every edge.

The APB bridge carries one access at a time, with a four-phase request and
acknowledge. Address, data and the core side's response are held stable while
the request or acknowledge level crosses through ``lic_sync``, so each data
crossing is qualified by a synchronizer. Every crossing has a
``set_max_delay`` of one core period, 0.800 ns, in both modes, with the hold
check cut.

From release 2.2 the idle gate of section 12 stands at the root of the
``clk`` tree, ahead of every other gate. Clock gates are instantiated through
``lic_clock_gate`` on the interpolator,
line buffer, template unit, derivation, SATD, the fill write registers and
each memory, with ``scan_en`` as their test enable. Outside these, synthesis
turns every enable group of four or more registers into a clock gate in
place of the hold multiplexers, with its enable taken from the registers'
next state. That enable holds the synchronous reset terms, so these gates
are open in reset too, on the early reset stage where a ready or valid
register clears on it. An enable that comes late from a port or through a
crossing keeps its multiplexer. The scan swap takes the test enable of every
inferred gate to ``scan_en``. The delay line has no enable and no gate, so
its latency stays 14 + A cycles.

The design is flat, so timing across a hierarchy of hardened levels does not
apply.

5 Size
======

The size parameter N is 4. The first complete synthesis at N = 8 counted
75,517 cells with 16,646 registers (run 01), and the routed N = 8 block held
86,170 placed cells, against the plan's estimate of 50,000 placed cells. N = 4
is the value in the accepted range of 4 to 8 that comes nearest the estimate.
It halves the filter lanes, the delay line, the compensation and the SATD's
row transform, but not the line buffer, the template unit or the SATD's column
sums. The first synthesis at N = 4 counted 61,388 cells with 14,998 registers
(run 08), 13,598 fewer than at N = 8. This count is the block's planned size,
in place of the estimate of 50,000. Nothing was added or removed to reach a
cell count.

Registers are a large share of the cells. Every flip-flop that can be scanned
in the library has only an inverted output, so a register whose value is kept
uninverted needs an inverter. From release 1.1 synthesis stores a register
complemented where its next-state logic absorbs the inversion (6,575
registers), and every register keeps its source name on its output net. With
the clock gates of section 4 the synthesized netlist holds 54,412 cells
(run 17), and the routed block 60,320 placed cells (run 19), against 61,388
and 66,066 in release 1.0.

6 Floorplan
===========

6.1 Die
-------

The core is square and is sized for 53% utilization of cells and macros over
the core less the keep-out:

  core side = sqrt((cell area + macro area) / 0.53 + keep-out inside the core)

The die adds a margin of 2.16 um on every side. With the macro area of 8,427
um2 (six macros of 16.72 x 84 um) and 11,063 um2 of synthesized cells, the
core is 193.86 um and the die 198.18 um square. The die is recomputed from each
netlist, so these figures follow the RTL. From release 1.2 the cell area
includes the spare pool of section 6.5, estimated from the free area at the
grid pitch. With the release 1.2 netlist's 8,912 um2 of cells the core is
183.60 um and the die 187.92 um square. The release 2.0 die must stay within
the same slot of 189 x 189 um (35,721 um2) in the SoC.

6.2 Macros and regions
----------------------

The floorplan follows the data flow from west to east. The macro placement is
given in the following table.

=============================== ============================================== ===========
Macros                          Place                                          Orientation
=============================== ============================================== ===========
u_ref_sram_w0_b0, _w0_b1        South-west, columns by bank, 18 um apart       R180
u_ref_sram_w1_b0, _w1_b1        North-west, above them                         MY
u_cur_sram_0                    North edge, west of u_cur_sram_1               MY
u_cur_sram_1                    North edge, 4 um west of the keep-out          R0
=============================== ============================================== ===========

All macro pins are on one long edge. The reference macros face east, toward
the filters, with their read-data pins turned toward the array's horizontal
centre line. The current-block pair faces itself across a 20 um channel that
holds the current fill logic and its read registers.

The 30 x 30 um keep-out at the northeast corner has a placement blockage and
routing obstructions on M1 to M6. No row reaches into it.

6.3 Pins
--------

Reference fill pins are on the west edge, current-block and job pins on the
north edge west of the keep-out, result pins on the east edge below the
keep-out, and APB, scan, reset and clock pins on the south edge. ``clk`` and
``pclk`` are at the south centre, where the clock trunk starts. Pins are on
M4 (west and east) and M5 (north and south).

The four instances share one slot in the SoC, so from release 2.0 every pin
keeps its edge, its order and its place along the edge from release 1.2,
measured from the die's south-west corner and scaled by the ratio of the die
sides, since the die follows the netlist. The floorplan reads these places
from a table written from the release 1.2 floorplan, and stops on a port
without one.
The hand-off LEF is compared with release 1.2's pins and outline.

6.4 Power grid
--------------

The grid has M1 and M2 followpins, M5 straps of 0.12 um every 5.4 um, M6
straps of 0.288 um every 5.4 um, M7 straps of 0.544 um every 21.6 um, and M8
and M9 straps of 1.6 um every 10.8 um. M5 straps at a 2.7 um pitch join each
SRAM's M4 rails to the grid. Signals use M1 to M7 only.

The supply is fed from the SoC's bump array, modelled as one bump for each
rail every 50 um in both directions, with the VDD and VSS bumps half a pitch
apart in x. Each bump is a 16 um pad, so every M9 strap under it is a feed
point. The static drop must stay within 3% of the supply on each rail, with
each SRAM taken at 3 mW.

6.5 Spare cells
---------------

From release 1.2 the base layout carries a pool of spare cells for
functional fixes in metal only. Groups stand on a square grid of at most
21 um over the core, so that every logic cell lies within about 15 um of a
group (0.71 of the pitch), with one group more at the centre of the
derivation, the register file and the result unit where no grid point is
near. A grid point in a macro halo or the keep-out moves to the nearest free
place within half a pitch. Each group holds a NAND2, a NOR2, an inverter, an
AND2, an OR2, an AOI22, an XOR2, two buffers, an RVT delay cell, a scan
flip-flop and its own tie cells; groups on the north and west rows hold one
buffer and two delay cells more, for the hold padding of a port input.
Inputs are tied and outputs open. Spare flip-flops are clocked from the
idle gate's output (the register file's group from ``pclk``) and sit on the
scan chains. A spare within 10 um of a functional register on its clock net
is no sink of the tree builder: once the tree is built, it joins the nearest
leaf below the idle gate that no unit gate lies above (section 12.3). A
spare farther from every such register stays a sink, so the tree builder
gives it a leaf and balances it with the registers. The pool is placed after global placement as fixed cells, and the
leakage ECO leaves its cells at their closure threshold. The integration
notes give the pool as placed.

7 Clock tree
============

Both clocks enter at the south centre, where the idle gate of section 12
stands ahead of the core tree. The tree builder balances the registers and
the SRAM clock pins of ``clk`` together, the always-on set with them, and each SRAM gets a
leaf buffer of its own under a branch that also drives flip-flop leaves. The
clock-tree stage stops if an SRAM is clocked from a branch that reaches no
flip-flop. The clock wires are estimated on M5, and the tree uses LVT
buffers with a skew target of 30 ps. The project's clock script measures
skew, insertion delay and the slew at every pin of each tree, at each corner
and mode, and fails where the skew exceeds that target or a pin its slew
limit. A second script gives the SRAMs' clock arrival against the
flip-flops' at each corner.

Detailed routing starts only when setup at SS has no negative slack after
the tree and its repair and again at global route. The last violations are
repaired on the routed database from its extraction, and that stage fails on
any router violation or any setup or hold miss at SS or FF.

Twenty scan chains run at 200 MHz in shift mode: 19 chains of 785 or 786
flip-flops on ``clk`` and one of 70 on ``pclk``. They are first stitched by
location after global placement. Once the clock tree is built they are cut
and stitched again in the depth-first order of the tree, so that nearly every
link joins two flip-flops of one clock leaf, and hold is repaired only after
that. The reset synchronizers are on no chain, and no chain ends on a
synchronizer's first stage.

8 Verification
==============

The self-checking testbench drives every port and compares every result with
the reference model, bit-exact and in order. Its runs are given in the
following table.

=============== ============================================================
Run             Content
=============== ============================================================
workload        Eight back-to-back 32x32 jobs with fills kept ahead. Prints
                candidate_cycles and samples_per_cycle
sizes           All nine CU sizes, with every one of the 48 quarter-sample
                positions as the best candidate
backpressure    Random gaps on every port, one fill port a job ahead
lic_params      Consecutive candidates and jobs with very different scale and
                offset, DEN = 0, saturated n and b
framing         Unsupported descriptors between jobs, a surplus beat, an early
                and a missing LAST, both ports failing one job
apb             Every register access rule and reset value
reset_core      Core resets in mid-traffic, at the minimum length and as short
                pulses, swept over the cycles of an APB access and of a fill
reset_apb       APB resets alone, swept likewise
reset_both      Both resets together, and a reset in scan mode
random          Mixed random traffic, seeds 1 and 2
licoff          Back-to-back jobs with LICOFF alternating in both queue
                entries, LICOFF on unsupported and framing-error jobs, a
                stalled result port, and a core reset with both entries
                full. Reads CONFIG as 0x00000204
=============== ============================================================

The RTL carries assertions for the architecture's invariants: the
compensation uses the candidate's own scale and offset from its first sample
(lic_apply), the left sums belong to the candidate that the main path starts
(lic_sequencer), and no memory sees two accesses in one cycle (lic_ref_fill,
lic_cur_fill).

A proof of ``lic_ref_fill`` alone, under the job queue's rule that a target
stays until its fill ends, shows that no reference beat is taken between a
LAST and the end of that fill, and that every beat is counted in the next
cycle for the target under which it was taken (``ref-port`` in
``tb/formal/proofs.mk``). The same proof with LAST left out of ready fails
(``ref-port-bad``).

The bridge reset testbench runs two copies of the APB bridge with the
register file and the reset synchronizers. A reset pin falls just before a
clock edge in one copy and just after it in the other, and at that edge a
subset of one side's registers takes the late copy's values, as registers
that sampled an early reset stage in their setup window would resolve. It
sweeps every edge of reads and writes under each reset and checks that a
read returns the held value or ``pslverr`` and that a write lands as sent or
not at all.

The result reset testbench does the same for ``lic_result`` with its core
reset synchronizer, each copy driven by its own model of the job queue,
cost unit and consumer. It sweeps every edge of a window that holds eight
result loads, done and error results in both slots, taken at once and held,
with four named and twelve seeded random subsets of the result register, the
head pointer and the registered reset stage. Every result taken at the port
must be the head job's own complete result, and ``res_valid`` must be low
at every edge from the third after ``rst_n`` falls until the core logic is
out of reset.

The reset sweep (``make reset-sweep``) is the top-level testbench with one
more run, ``reset_sweep``. It pulses ``rst_n`` once for every ``clk`` edge
of a job's life, from the cycle its descriptor is queued to two cycles after
its result, each time on a new job, and checks at the ports that the first
job after the reset gives the reference model's result. That job is chosen
so that its best candidate is candidate 0, the first that the pipeline
evaluates, so that a cost or partial sum left behind by the reset changes
its result. The sweep runs for jobs of 8x8 and 16x16 samples with three
pulses: 0.2 ns and the interface's minimum of four ``pclk`` periods at the
rated clock, and the minimum with ``clk`` at the ``pclk`` rate, where the
core logic sees the reset at about six edges. Its refusal
(``reset-sweep-bad``) builds the RTL with the reset of the SATD unit's
``half_valid`` removed, and with the RTL's own assertions left out, so
that every case must refuse it from the port checks.

A short four-state run from reset checks that no control output is unknown
after reset. The project's own scripts also shift a pattern through every
scan chain of the final netlist and capture twice in ``scan_mode`` below
the closed idle gate (section 12.3), measure clock skew, insertion delay and
slew at every clock-tree pin at each corner and mode, and check Vt shares,
utilization, the keep-out, pin sides, macro orientation and routing layers.

The RTL of release 1.1 was frozen at commit 4323003, whose one change from
the freeze of release 1.0 (commit d8c7448) is the clock gate of each SRAM,
made for the SRAMs' clock-pin power (run 15), and release 1.2 kept it.
Release 2.0 opened it for LICOFF (commit 0698202) and for the pipeline stages
that the shorter period needs (section 3.7), and froze it again at commit
86b0d9d, once placement met setup at SS after its repair with the new RTL
(+16.2 ps, run 33). An RTL change needs a reason from a report, a review or a
failing test, given in its commit message.

9 Leakage ECO
=============

The leakage ECO is a script on the closed, routed database, which swaps cells
toward RVT without moving a cell or changing a wire. ASAP7's threshold
flavours share one footprint, so only the masters change, and the GDS is
merged again. Clock gates, the clock tree, the synchronizer stages and the
SRAMs are left alone. Flip-flops with slack are swapped like other cells,
because the LVT flip-flops hold about 40% of the closed design's cell
leakage.

The swap works in slack bins from 300 ps down to 15 ps, with the most slack
first, and times the design again after each bin at SS and FF with the closed
design's parasitics. Where a path then falls below the flow's setup margin
of 10 ps, or below the routed hold margin, swapped cells are put back path
by path: the failing endpoints are taken worst first, and on each one's
worst path the swapped cell that gives back the most delay for its leakage
is restored until the path meets the margin, then cells beside the path and
in its fan-in cone. A bin is never undone whole. In release 1.2 the swap
undid whole bins where one endpoint stayed a fraction of a picosecond below
the margin with no swapped cell of the bin on its path, moved by clock-pin
loads and side inputs (run 31). SLVT cells that cannot go to RVT are moved
to LVT where slack allows. Fillers and decaps take the flavour of their
neighbour, as at closure.

The ECO has its own sign-off configuration with the closed design's limits, a
frozen table against the closed layout (placement, pins, outline, logic,
clock tree and every metal and via layer), and its own goals of no negative
slack. Its Vt shares are checked by the project's script (RVT at least 30%,
SLVT at most 32% of cells). The leakage ECO's layout is the block that
ships.

10 LICOFF, descriptor bit 52
============================

LICOFF turns the compensation off for one job. It is part of the base design
from release 2.0 and is carried by ``lic_refine`` and ``lic_refine_eco``
alike. Bits 63:53 stay reserved and ignored. The field's place in the
descriptor is given in the interface specification, section 2.1 (Job
descriptor).

10.1 Function
-------------

For a job with LICOFF set every candidate is compensated with a = 64 and
b = 0, so the compensation of section 2.5 (Compensation) becomes

  Q(x, y) = clip(0, 1023, P(x, y))

which is P itself. The template sums are still accumulated and the derivation
of section 2.4 (Scale and offset) still runs, but its scale and offset are
replaced by 64 and 0.

The candidate order of section 2.1 (Candidates), the cost rule of section 2.6
(Cost), the choice of the half-sample winner, the quarter-sample candidates
around it, the choice of the best candidate and the tie rule are unchanged.
The cost values change, because the SATD is taken on Q, which now follows P.
The result returns SCALE 64 and OFFSET 0 with the best candidate's DX, DY
and COST.

The following table compares the outcome of a job with LICOFF clear and set.

==================== ========================== ==============================
Item                 LICOFF clear               LICOFF set
==================== ========================== ==============================
Scale a              Section 2.4                64
Offset b             Section 2.4                0
Compensated sample   Section 2.5                clip(0, 1023, P)
Cost, winner, best   Section 2.6                Section 2.6, on Q = P
Result, status 0     SCALE a, OFFSET b          SCALE 64, OFFSET 0
Result, status 1 - 3 Zero fields                Zero fields
==================== ========================== ==============================

A job with LICOFF clear returns the same result as in release 1.1. Error
results are unchanged. An unsupported-size job with LICOFF set still returns
status 1 with zero fields, and a job with a framing error keeps its own
status.

CONFIG reads version 2 (0x00000204), as the interface specification gives in
section 4 (Registers). LICOFF changes no latency, throughput or port timing.
The derivation and the delay line keep the lengths of section 3.3 (Candidate
schedule) with the flag set or clear, and the throughput is that of section
3.5 (Throughput).

10.2 Implementation
-------------------

``lic_job_queue`` holds one LICOFF flip-flop for each queue slot, loaded from
bit 52 with the rest of the descriptor. The candidate context already carries
the job's slot, so ``lic_derive`` selects that slot's flag and no context
register gains a bit. Candidates of two jobs in the pipe each use their own
job's flag. A slot is released only when its job's result is accepted, after
the job's last candidate has left the derivation, so the flag holds for every
candidate of the job.

The flags take no reset. Every descriptor writes its slot's flag when it is
loaded, before any candidate of that slot reads it, which is the rule of
section 4 for datapath registers. A core reset empties both slots and leaves
the flags as they are, and the next descriptor of each slot overwrites its
flag before use.

A set flag forces the derivation's DEN = 0 decision, which gives a = 64, and
its offset reciprocal index to 0 in place of NT/8. RECIP[0] is 0, so
b = (D * 0 + 65536) >> 17 = 0. Both forces act on register-to-register paths
inside ``lic_derive``, away from the compensation multiplier.

11 Derivative lic_refine_r128
=============================

A reference macro of release 2.0 holds a window half in 84 of its 256 words.
The derivative ``lic_refine_r128`` serves a lower-cost encoder SoC, which
also carries four instances at 1.25 GHz, and gives that area back. Each
reference bank is built from two ``fakeram7_128x64`` macros (single port,
128 words of 64 bits, 16.72 x 21.6 um, pins on one long edge on M4), placed
side by side in the word. The macro has the same timing arcs and the same
typical-only view as ``fakeram_256x128``. The function, ports, registers,
clocks, modes, port budgets, N and the throughput goal are those of release
2.0, and the interface specification applies to the derivative unchanged.

There is one RTL tree with the top ``lic_refine``. The derivative's design
file, ``designs/lic_refine_r128.json``, defines ``LIC_REF_R128``, which
selects ``lic_sram_128x128`` as the module of the four reference bank
instances and adds its file. The instance names stay those of release 2.0.
Without the define the design elaborates to the hierarchy and names of
release 2.0, so ``lic_refine`` and ``lic_refine_eco`` keep their layout.

11.1 Memories
-------------

The memories of the derivative are given in the following table.

=============================== =========================== ==========================================
Instance                        Macros                      Contents
=============================== =========================== ==========================================
u_ref_sram_w0_b0, _w0_b1        two fakeram7_128x64 each    Reference window half 0, even and odd rows
u_ref_sram_w1_b0, _w1_b1        two fakeram7_128x64 each    Reference window half 1, even and odd rows
u_cur_sram_0, u_cur_sram_1      one fakeram_256x128 each    Current CU and templates, halves 0 and 1
=============================== =========================== ==========================================

In each reference bank ``u_ram_low`` holds bits 63:0 of the word and
``u_ram_high`` bits 127:64. The two macros share address bits 6:0, the chip
enable, the write enable and the bank's one clock gate, so a bank reads or
writes a whole 128-bit word in one cycle as in release 2.0. The current
memories stay ``fakeram_256x128``, because a current half holds 136 words.

11.2 Reference addresses
------------------------

The address map of section 3.2 is unchanged. Window row r, beat k goes to
bank r mod 2 at address 4 * floor(r/2) + k. A window half of 41 rows puts 21
rows of four words in bank 0 and 20 in bank 1, so the highest address is 83
(row 40, beat 3, in bank 0). After a missing LAST the fill port takes the
rest of the job's beats and discards them without a write. Its row counter
then stands at row 41, which would address words 80 to 83 of bank 1, and
these are unused.

The bank passes address bits 6:0 to both macros and leaves bit 7
unconnected, so an address of 128 or more would reach word addr - 128 and
overwrite or read a word of another row. Such an address cannot arise. The
fill unit and the read scheduler drive bit 7 low, and the range of every
reference address is shown by the proof of the reference address range
(``make proofs``).

11.3 Memory models
------------------

The kit gives ``fakeram7_128x64`` as a black box only, and its model of
``fakeram_256x128`` ORs a write into the old word. The testbench, the
four-state run and the sign-off's gate simulation therefore use models of
both macros that behave as the following table gives at a rising clock
edge. The 256x128 model is the kit's with the write corrected when the
testbench is built, and the 128x64 model is the project's own
(``tb/macros/fakeram7_128x64.v``), which the scan shift run also uses.

=================================== ================================ ===============================
Pins at the edge                    Memory                           Read data
=================================== ================================ ===============================
ce_in high, we_in high              Word at addr_in replaced by      Old word at addr_in
                                    wd_in
ce_in high, we_in low               Unchanged                        Word at addr_in
ce_in low                           Unchanged                        Unknown
ce_in high, we_in unknown           Every word unknown               Old word at addr_in
ce_in high, addr_in unknown         Every word unknown               Unknown
=================================== ================================ ===============================

A model prints a warning when it makes every word unknown. In functional
mode the bank's clock gate opens only with the chip enable, so a macro sees
an edge with ``ce_in`` low only while ``scan_en`` is high. Otherwise its read
data holds the last word read (section 3.2).

11.4 Outline
------------

The die follows 53% starting utilization of the derivative's netlist with
its spare pool, by the rule of section 6.1, and stays near-square within
1.2:1. The macros take 5,698 um2 (two of 16.72 x 84 um and eight of
16.72 x 21.6 um), against 8,427 um2 in release 2.0. With 8,706 um2 of
synthesized cells and the pool's estimate, the core is 167.67 um and the die
171.99 um square (29,581 um2). The specification limits the die to
30,400 um2, which leaves about 4% of the cell area for the buffers and gates
that the macro pairs add.

11.5 Floorplan
--------------

The macros of the derivative are placed as the following table gives. The
reference array is release 2.0's at half its height, two columns by bank,
and is centred on the reference pins.

=============================== ============================================== ===========
Instance                        Place                                          Orientation
=============================== ============================================== ===========
u_ref_sram_w0_b0 (both macros)  West column, against the west core edge        see below
u_ref_sram_w0_b1 (both macros)  East column, 18 um east of the west column     see below
u_ref_sram_w1_b0 (both macros)  West column, above window half 0               see below
u_ref_sram_w1_b1 (both macros)  East column, above window half 0               see below
u_cur_sram_0, u_cur_sram_1      As in release 2.0 (section 6.2)                MY, R0
=============================== ============================================== ===========

From the south, each column holds window half 0's ``u_ram_low`` (MY) and
``u_ram_high`` (R180), then window half 1's in the same order. A pair stands
2 um apart with its control pins facing each other, so that the shared
address, enables and gated clock reach both macros over a short distance,
and the two pairs stand 4 um apart. A column is 94.4 um high and the array
51.44 um wide. Its south edge lies at y = 42.66 um, so that its centre meets
the centre of the reference pins (89.83 um). Every macro's pins face east,
the west column's into the 18 um gap, which holds that column's read and
write registers.

The die is 0.92 times release 2.0's, while the keep-out stays 30 um. Scaled
places on the north and east edges would therefore reach into the keep-out.
On these two edges the pins keep their order and are spread from their
scaled first place up to the keep-out, less the clearance that release 2.0
left on that edge: north pins from 0.670 to 141.749 um (0.241 um clear) and
east pins from 67.841 to 129.657 um (12.333 um clear). West and south pins
are scaled with the die. The floorplan check fails on a pin within the
keep-out's range, and the hand-off LEF is compared with release 2.0's edges
and pin order.

11.6 Power grid
---------------

Ten macros at 3 mW each draw 30 mW on a smaller die, and the reference array
draws 24 mW on about 51 x 94 um, four times release 2.0's current per unit
area. The grid of section 6.4 is therefore changed in two ways, with the
bumps still at a 50 um pitch and each bump a 16 um pad:

- M8 and M9 straps of 1.2 um every 5.4 um over the whole die, in place of
  1.6 um every 10.8 um, which doubles the M9 straps under each pad and the
  feed points (108 on VDD, 81 on VSS).
- Three more M7 sets over the array, between the grid's own and half a pitch
  beyond, which halves the M7 pitch there to 10.8 um.

The M6 straps every 5.4 um cross every macro, and the M5 straps at 2.7 um
join each macro's M4 rails to them, as in release 2.0. The static drop must
stay within 3% on each rail with every macro taken at 3 mW.

11.7 Clock tree
---------------

The clock tree is built as in section 7. Each reference bank's clock gate
drives the clock pins of its two macros, which the tree balances with the
flip-flops, and the skew target at SS stays 30 ps.

11.8 Verification
-----------------

The testbench, its random-start reset runs and the four-state run are built
for the derivative with ``DESIGN=lic_refine_r128``. Every run checks its
results bit-exact against the model, which holds only if the window words of
each evaluated job are read back intact from both macros of their bank.

12 Idle gate
============

An encoder SoC keeps the block's clocks running while its pipeline does
other work, so an instance spends much of its time idle. From release 2.2 one
clock gate at the root of the ``clk`` tree, ``u_idle_gate`` through
``lic_clock_gate``, stops every core register and memory clock while nothing
is in flight. It applies to both products. The unit gates of section 4 and
the memories' gates stand below it. Function, ports, budgets, N, memories,
the floorplan and the throughput goal are those of release 2.1.

12.1 Always-on set
------------------

The registers in the following table take ``clk`` ahead of the gate. Every
other core register takes the gated clock.

============================== ============================================
Registers                      Reason
============================== ============================================
Core reset synchronizers       Assert the core reset and open the gate
(``rst_n`` and the core copy
of ``presetn``, all stages)
Crossing request synchronizer  A request seen on the core side opens the
                               gate
``job_ready``, ``ref_ready``,  Handshakes on the early reset stage, as in
``cur_ready``, ``res_valid``   release 2.1
Descriptor input stage         Takes a descriptor at an edge that the gate
(valid and 64 data bits)       holds back
``idle_enable``, hold count    The gate's registered enable
============================== ============================================

The input stage keeps all 64 bits of the descriptor, reserved bits 63:53
included, which nothing reads. They are kept through synthesis (``keep`` on
the register) and appear as kept in the synthesis register record, so that a
metal-only change can load a new descriptor field from the stage together
with its queue entry. The fill ports need no stage: their ready rises only
for a queued descriptor, which keeps the gate open, so no beat is taken at
an edge that the gate holds back.

12.2 Enable
-----------

The enable ``idle_enable`` is a register set by a busy term of register
outputs only, so no port reaches it within a cycle. The busy term is set by
either stage of the core reset, either stage of the core copy of
``presetn``, a descriptor in the input stage or in either queue slot, a
result on the port (``res_valid``), an APB request seen on the core side or
its acknowledge not yet returned, and the valid flags of the reference read,
both filters, the delay line, the compensation, the SATD, the template sums,
the derivation and the cost unit. A hold count of 15 keeps the enable set
for 16 further edges after the busy term falls. The gate's latch passes an
edge when the enable was set before it, so the gate passes its first edge
two edges after a descriptor is taken at idle.

The gate is open through a core reset and while ``scan_en`` is high, and is
transparent in ``scan_mode`` (its test enable is ``scan_en`` or
``scan_mode``). The enable path starts at a leaf of the always-on branch and
ends at the gate at the root, so it is timed as a clock-gating check at SS
with the gate's early clock.

12.3 Clock tree and spares
--------------------------

The gate is placed in the core's first row, centred on the ``clk`` pin at
the south centre, and held there, so the whole tree hangs below it. The
always-on set is clocked by its own branch from the clock pin, which the
tree builder balances with the gated registers within the 30 ps skew target.
Spare flip-flops are clocked from the gated clock, on a leaf below the idle
gate that no unit gate lies above (section 6.5), so a new register built from
a spare sees the same edges as the functional registers around it. A field
that a metal-only change adds to the descriptor is loaded from the input
stage at the gated edge that moves the descriptor into its slot.
The scan chains keep their count, and ``scan_en`` holds the gate open while
they shift. In capture ``scan_mode`` keeps it transparent, so the scan check
loads the enable register and the hold count as 0 and requires both capture
pulses at every clock pin below the gate and every flip-flop there to take
its D.

12.4 Verification
-----------------

The locked testbench may never meet a closed gate, so the project's idle
testbench lets the gate close and then sends descriptors, fill beats, APB
accesses and resets into it, checking every result against the model. It
prints the cycles from the first ``job_valid`` after idle to the job's
result, runs the same test on release 2.1's RTL, and fails at more than two
cycles above that figure. It runs on the RTL of both products in
continuous integration and on the four routed netlists in the sign-off
target. RTL assertions check that no fill beat and no result moves at an
edge that the gate holds back and that a held descriptor keeps ``job_ready``
low. Idle power is measured on the routed netlists by the project's idle
power script, which is described with its figures in the integration notes.
