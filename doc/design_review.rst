.. ----------------------------------------------------------------------------
.. design_review.rst   Plan review findings and their cover
.. ----------------------------------------------------------------------------

=========================
lic_refine design review
=========================

1 Findings
==========

The plan was reviewed by working concrete cases through it: area and pins
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. A second reading of the plan
added S1 and S2. The change to four samples per cycle was reviewed the same
way, on the changed specification, and added F1 to F6. The plan of release
1.1 (power and area recovery) added P1 to P3, and the clock gating built for
it was reviewed on the changed specification and added G1 to G4. The plan of
release 1.2 (a spare-cell pool in the base layout, and the LICOFF change as a
metal-only ECO under the configuration lic_refine_metal) added M1 to M4 and
five minor findings, M5 to M9. The findings, their fixes and the test or run
that covers each are given in the following table. Bench runs are those of
the top-level testbench (``tb/lic_refine_tb.sv``), named by their ``+test``
plusarg.

Release 2.0 carries LICOFF in the RTL and retires lic_refine_metal with its
patched RTL, bench and model. The covers of M1 to M9 that name them stand in
release 1.2 (commit d0e5c1c), and in release 2.0 LICOFF is covered by the
bench run licoff. The review of the release 2.0 plan is given in section 2,
whose S1 to S5 are numbered apart from S1 and S2 above. The review of the
release 2.1 plan, the derivative with 128-word reference banks, is given in
section 3.

===== ================================================ ======== ================================================ ===============================================
No.   Failing case                                     Severity Fix                                              Cover
===== ================================================ ======== ================================================ ===============================================
R1    A 14-cycle delay line counted from the vertical  high     The 14 cycles are counted from the accumulator   Assertion own_parameters in lic_apply: every CU
      filter lets the first CU samples of a candidate           output, and the delay line is 14 + A = 17        sample uses its own candidate's parameters.
      take the previous candidate's scale and offset            cycles from the vertical filter output           Bench run lic_params, bit-exact
R2    A one-lane template unit finishes the left sums  high     Two lanes, one per bank, a 16-entry buffer, and  Bench run workload (candidate_cycles against the
      of a stage's first candidate late, or the job             one candidate ahead. The main path starts a      goal). Assertion in lic_sequencer that the left
      exceeds 168 cycles per candidate                          candidate only with its left sums complete       sums are complete at each main-path start
R3    Narrow CUs need more words per row than one      high     R = max(W/N, P) cycles per row, with a stall and Bench run sizes (all nine sizes, all 48
      single-port bank gives in W/N cycles                      a valid strobe. The SATD is the current SRAM's   positions). Assertions in lic_ref_fill and
                                                                only reader during candidates                    lic_cur_fill: one access per macro per cycle
R4    A clock gate shut during a synchronous reset     high     Every lic_clock_gate is enabled while its        Bench runs reset_core and reset_both (reset in
      leaves gated registers uncleared                          domain is in reset                               mid-job, then bit-exact jobs). Gate-level runs
                                                                                                                 from random and all-ones starts. Four-state run.
                                                                                                                 Reset sweep: a core reset at every edge of a
                                                                                                                 job's life, first job after it checked (run 49)
R5    Ready high on the edge at which reset clears     high     Ready and valid outputs fall at the first edge   Bench runs reset_core, reset_apb, reset_both (no
      the fill counters loses a beat                            of the synchronized reset, the rest one edge     ready or valid in reset, access in the first
                                                                later                                            cycle after reset)
R6    Dropped unsupported descriptors and unframed     high     Unsupported descriptors are queued and return an Bench runs framing (unsupported descriptor
      fills shift every later job's data                        error in order. A LAST bit on each fill's last   between jobs, misplaced LAST) and reset_core
                                                                beat, checked against the beat count             (restart at a job boundary)
R7    Rate-table writes land inside a running job      high     ENABLE gates descriptors. Rate writes end with   Bench run apb (rate write while enabled or busy,
                                                                pslverr while enabled or not idle                unchanged results, enable after each reset)
R8    Shift-mode pclk uncertainty too small in the     medium   The limits give pclk in shift its own entry      Sign-off sdc check in the shift mode
      limits
R9    The cell ceiling is twice the planned size       medium   No change. The ceiling allows for synthesis      First synthesis cell count and the choice of N,
                                                                settings, and N is set from the first synthesis  recorded in runs/
R10   The die estimate was sized as a core             low      Core about 176 um, die about 180 um, replaced by The floorplan check of utilization over the
                                                                the first synthesis                              core less the keep-out
S1    After a framing error the next job takes the     high     After a framing error each fill port discards    Bench run framing (one beat too many on job A
      surplus beats, and every later job stays one              that job's beats through its own LAST beat, and  of three: only A fails)
      window behind                                             only then moves to the next job
S2    A core reset clears the bridge's core-side read  high     The core-side read-data and response registers   Bench runs reset_core and reset_both (core reset
      data while the APB side samples it, so a read             are in no reset and change only on a new         swept over every cycle of an APB read)
      returns wrong data without pslverr                        request
F1    A 16x8 CU with the same nine-sample error in     high     Section 3.4 restates SATD8 per block with its    Bench runs sizes and workload, bit-exact
      both blocks: one sum over the CU gives 316 or             rounding, summed over blocks, as section 2.6     against the model's cost and winner
      79, section 2.6 gives 80                                  does
F2    Section 5 still set N to 8, so the goal would    medium   Section 5 rewritten for N = 4, and the freeze of CONFIG read in bench run apb (0x104). Workload
      read 168 and 325 cycles would miss it                     section 8 marked as reopened                     run's samples_per_cycle and candidate_cycles
F3    At W = 32 group 2 needs words 0 and 1 after word medium   The unit table gives lic_interp_h one register   Bench run sizes (every width, fx = -1 and 0)
      3 has arrived, so a three-word window filters             for each word of a row
      wrong samples
F4    Undefined cycle in which an arriving word is     medium   Section 3.3 fixes the time base: word k is       Bench run sizes at W = 8 and 16 (groups that
      usable: at W = 16 group 3 could read the next             written at the end of slot cycle k + 2, group g  read a word in its last cycle)
      row's word 1                                              reads in slot cycle g + 4, with the condition
                                                                g + 4 <= R + k + 2
F5    The stage change was given as about 40 cycles of low      Restated as about 46 and 74 cycles, and about    Bench run workload (candidate_cycles against
      drain, but the last group now leaves seven                327 cycles expected in the measured window       336)
      cycles after the last read
F6    The SATD address used y while the data carries   low      Address given as 4(r - 1) + b for output row r   Bench run sizes (32-row CUs, bit-exact)
      the output row, which reaches a template word at
      r = 32
P1    The SRAM's setup and hold checks carried no      high     Both modes derate the SRAM's checks by 10%, each Sign-off timing in both modes at SS and FF with
      derate, and taking the delay derate pair onto             more demanding (hold by the early factor of      the derate (runs 15 and 19). Release 1.0's
      them eases hold. With 55 ps of hold, release              1.10), and the baseline is release 1.0 timed     layout misses by 0.4 ps, which the new flow's
      1.0's worst FF hold reads -0.4 ps                         against them. SRAM-input hold buffers stay       hold repair closes
P2    A delay-line gate on its input valid makes the   high     No gate on the delay line. Synthesis infers      Bench runs workload and sizes (watchdog,
      pipe elastic, and the last candidate of a stage           gates only from enables, and the delay line has  bit-exact). Register record of run 18: the
      never drains, so the job hangs                            none, so its latency stays 14 + A                1,105 delay-line registers stay ungated
P3    A unit gate opened on the synchronized reset     high     Every gate inferred by synthesis takes its       Bench runs reset_core and reset_both, gate-level
      alone holds a valid output high for one cycle             enable from the register's next state, which     runs from random and all-ones starts, the
      into a core reset                                         holds the early reset stage where a ready or     four-state run, and the equivalence proof of
                                                                valid register clears on it                      the netlist with its gates
G1    An SRAM clock gate shut while ce is low leaves   low      No change. Read data is taken only in the cycle  All bench runs, bit-exact with the gates, and
      rd_out holding its last word where the view               after a read, in which the gated and the plain   the sign-off's gate-level runs from random and
      gives an unknown word                                     macro agree                                      all-ones starts
G2    Gates inferred by synthesis tie their test       high     The scan swap takes every tied-low test enable   Scan shift simulation through every chain of
      enable low, so their registers do not shift               to scan_en                                       the final netlist
G3    A gate in front of each SRAM delays its clock    medium   The tree builder balances gated branches. The    Clock stage check, the SRAM clock report at SS,
      by the gate's delay, which costs hold at every            clock stage stops on an SRAM clocked outside the TT and FF, and sign-off hold at FF (run 19)
      SRAM input                                                flip-flops' range
G4    A gate behind an enable from a crossing or a     medium   Synthesis keeps the multiplexer of an enable on  Sign-off crossings and gating checks in both
      port that arrives late misses the gate's setup            an excepted path or a late port, and the enable  modes (run 19)
                                                                paths are timed as clock-gating checks
M1    The metal ECO's configuration, modelled on the   high     lic_refine_metal names its own design file for   The sign-off run of lic_refine_metal (run 25):
      leakage ECO's, names the unpatched RTL, bench             the patched copy (RTL and bench) and the patched rtl, equiv, bench, gate-level simulation,
      and netlist. CONFIG reads 0x204 on the ECO                RTL's synthesis as its netlist. job_data[52]     coverage and mutants. Stands in release 1.2,
      netlist against 0x104 in the RTL, so rtl and              leaves the unread-input list                     since lic_refine_metal is retired in 2.0
      equiv fail, and no LICOFF job is driven
M2    Carrying LICOFF in the candidate context adds a  high     One form for patch and ECO: a flag flip-flop per Equiv and rtl in the sign-off run of
      flip-flop to every context register up to the             queue slot in lic_job_queue, selected in         lic_refine_metal (run 25). Patched bench,
      compensation multiplier, against                          lic_derive by the candidate's slot, forcing the  back-to-back jobs of alternating LICOFF in both
      74 spare flip-flops in the pool.                          existing DEN = 0 decision and reciprocal index   slots. Stands in release 1.2, since
      A patch that carries it there while the ECO               0, off the multiplier path                       lic_refine_metal is retired in 2.0
      looks it up by slot leaves registers without
      partner
M3    job_data[52] has a 0 ps minimum input delay.     high     Every group of the pool has two buffers and a    Sign-off hold at FF in both modes, in the
      Through one spare gate its flag flip-flop misses          hold delay cell, and groups along the north and  sign-off run of lic_refine_metal (run 25).
      hold at FF, where fill-port inputs of the same            west edges carry extra ones                      Stands in release 1.2, since lic_refine_metal
      budget took 25 to 40 ps of padding (run 18)                                                                is retired in 2.0
M4    A spare flip-flop clocked from a gated leaf,     high     Spare flip-flops hang on the ungated core clock  Patched bench, alternating LICOFF back to back.
      such as the derivation's (open on 3.4% of                 (one group on pclk near lic_regs), the ECO       Scan shift simulation through every chain of
      workload cycles, run 15), misses the cycle that           builds their load enable from spares, and they   the ECO netlist. Both in the sign-off run of
      accepts the descriptor, so the job runs with the          are pre-stitched into the chains                 lic_refine_metal (run 25). Stands in
      previous job's flag                                                                                        release 1.2, since lic_refine_metal is retired
                                                                                                                 in 2.0
M5    An unsupported-size job with LICOFF set, and a   low      Error results unchanged. An unsupported-size job Patched bench, LICOFF set on unsupported and
      current-block framing error, had no stated                with LICOFF set returns zero fields, and a       framing-error jobs (run 25). Stands in
      result                                                    framing error keeps its own status               release 1.2, since lic_refine_metal is retired
                                                                                                                 in 2.0
M6    The plan called the derivation's 14-cycle budget low      Wording fixed. LICOFF changes neither            Assertion in lic_apply on the parameters in
      the delay line, which has 14 + A stages                                                                    use, in the patched bench (run 25). Stands in
                                                                                                                 release 1.2, since lic_refine_metal is retired
                                                                                                                 in 2.0
M7    The leakage ECO swaps every unused spare to RVT, low      Spares stay at the closure Vt through the swap,  Vt share check of lic_refine_eco and
      which a metal-only ECO cannot undo                        and the RVT share is judged without them         lic_refine_metal without spares. The check of
                                                                                                                 lic_refine_metal stands in release 1.2, since
                                                                                                                 the configuration is retired in 2.0
M8    The plan called the cost unchanged, but its      low      Wording fixed. The cost rule is unchanged and    Patched bench, bit-exact against the patched
      values change with LICOFF, because Q follows P            its values follow Q                              model with LICOFF set (run 25). Stands in
                                                                                                                 release 1.2, since lic_refine_metal is retired
                                                                                                                 in 2.0
M9    Pre-stitched spare flip-flops lengthen the core  low      The integration notes' chain table follows the   Scan shift simulation through every chain of
      chains beyond 785 or 786 flip-flops                       new lengths                                      lic_refine and lic_refine_metal. The run on
                                                                                                                 lic_refine_metal stands in release 1.2, since
                                                                                                                 the configuration is retired in 2.0
===== ================================================ ======== ================================================ ===============================================

2 Release 2.0 findings
======================

The plan of release 2.0 (the core clock at 1.25 GHz in the same slot, with
LICOFF in the RTL) was reviewed the same way, on the changed specification.
Its findings are given in the following table.

===== ================================================ ======== ================================================ ===============================================
No.   Failing case                                     Severity Fix                                              Cover
===== ================================================ ======== ================================================ ===============================================
S1    The lock would still hold the 1.1 bench and      high     The bench and model of the LICOFF release take   Sign-off lock check and the bench in CI, from
      model. The locked bench checks CONFIG version 1           the lock. The bench make file and the formal     the first 2.0 commit (0698202) on; 12 runs
                                                                                                                 pass in run 33
      and fills descriptor bits 63:52 at random, so             checks follow the RTL
      with LICOFF in the RTL every run fails its
      CONFIG read and about half the jobs return
      scale 64 and offset 0 against the 1.1 model. The
      bench make file still ran at 0.888 ns, and a
      formal check hard-coded the derivation's 11
      stages
S2    Reference-fill port paths have no register       medium   The port is registered. Ready still reads LAST   Sign-off setup at SS on the ref_* inputs (run
      boundary to split. At 0.800 ns two fill-counter           at the pins and falls in the next cycle, and the 33, passed), bench runs framing and
      endpoints fail (-19.0 and -5.3 ps). From the              beat register empties every cycle, so no skid    backpressure, the formal check ref-port and its
      west pins the path has 960 - (440 + 246) =                entry is needed (specification, section 3.2). A  wrong version ref-port-bad
                                                                placement region next to the pins gained 5 ps
                                                                before repair and lost 13 ps after routing
      274 ps inside the block and uses 293 ps, across
      the SRAM columns. Registering the inputs makes
      LAST seen a cycle late, so ready stays high one
      beat too long and a back-to-back fill's first
      beat is taken as a surplus beat
S3    The stage-accounting rule was wrong. A stage in  medium   The rule is stated unit by unit, and the         Bench run workload (at most 336 cycles a
      lic_interp_h or lic_interp_v delays the top               specification re-derives its latencies from it   candidate) and the bit-exact runs: 324.81
      template and the CU rows alike, yet the rule              (section 3.7)                                    cycles (run 33)
      added a delay-line stage for it.
      lic_template_left works one candidate ahead
      (about one cycle a job), and lic_derive uses 11
      of its 14 cycles. Only lic_template_acc stages
      (A) lengthen the delay line
S4    A placement gate of -40 ps lets layouts through  medium   The exit gate for RTL work is -40 ps placed.     The run table's placed and routed WNS for each
      that cannot close after routing. In release 1.2           Detailed routing starts only at placed setup     2.0 run (runs 28, 30, 33); the global route
                                                                                                                 stage stops on a setup miss at SS (run 30)
      routing gained about 8 ps over placement, so a            slack of at least 0 with no TNS at SS
      layout placed at -40 ps routes to about -32 ps
S5    The kept spare pool repeats the 1.2 skew miss.   low      Each spare flip-flop takes its clock from the    The project's clock-tree check at SS, TT and FF
      Spare flip-flops on the ungated tree raised skew          nearest ungated leaf of the built tree, balanced in both modes, which fails over 30 ps: 27.9 ps
      from 23.0 to 30.5 ps at SS, against the tree's            like a functional register. The tree builder     at SS (run 33)
      target of 30 ps                                           aims at 15 ps, since routing adds up to 24 ps
===== ================================================ ======== ================================================ ===============================================

The review also worked through the following and found them sound: the
throughput margin (11.3 cycles a candidate, against about one cycle a job for
each added stage), the static IR drop (about 1.6% at 1.25 GHz against 3%),
the SRAM, crossing and reset paths at 0.800 ns, the Vt shares, hold after
SLVT flip-flops, and the LICOFF flag without a reset.

3 Release 2.1 findings
======================

The plan of release 2.1 (the derivative ``lic_refine_r128``, whose
reference banks are pairs of 128x64 macros on a smaller die) was reviewed
the same way. Its findings are given in the following table.

===== ================================================ ======== ================================================ ===============================================
No.   Failing case                                     Severity Fix                                              Cover
===== ================================================ ======== ================================================ ===============================================
D1    A 128x64 model with the kit's write would OR     medium   The project's model of fakeram7_128x64 is a      The locked bench on the derivative, whose runs
      new data into old. A sample written 0x155 by              single-port memory whose write replaces the      read back every word that they write (12 of 12
      job 0 and 0x2AA by job 2 reads back 0x3FF, and            word, with the read and enable-low behaviour of  pass; the same bench with an OR-writing copy of
      in a four-state run every bit written 0 over an           the corrected 256x128 copy. The specification    the model fails all 12). The four-state run,
      unknown word stays unknown                                states both macros' behaviour (section 11.3)     and the sign-off gate simulation with the model
                                                                                                                 as macro model (runs 39 and 40)
D2    The reference array draws 24 mW on about 51 x    medium   M8 and M9 at half release 2.0's pitch over the   The static IR trial on the floorplan's grid
      86 um, four times release 2.0's current                   die and M7 at half its pitch over the array,     before the array was fixed (run 37), and
      density. With 2.0's strap and feed pitch each             with the bumps kept at 50 um and M6 crossings    sign-off ir of lic_refine_r128 and its ECO
      strap crossing a column carries about 3.9                 over every macro (specification, section 11.6)   with 3 mW for each macro (runs 39 and 40)
      times the current
D3    Scaled pin places fall into the keep-out. The    medium   North and east pins are spread from their        The floorplan check's keepout_pins and
      die shrinks about 0.92 times while the keep-out           scaled first place up to the keep-out, less      pin_sides on the derivative, and its refusal of
      stays 30 um, so a north pin within 2.6 um of              release 2.0's clearance on that edge. West and   a copy with job_valid moved into the keep-out's
      the keep-out in release 2.0 lands inside it,              south pins scale with the die (specification,    range (make floorplan-keepout-pin-bad, in CI);
      below M6                                                  section 11.5)                                    sign-off routing; the LEF comparison with
                                                                                                                 release 2.0's edges and order (runs 39, 40)
D4    Proving function alone does not keep the 2.0     medium   A define around the bank instances picks the     The equivalence proof of the default
      designs. A generate branch or an address-width            bank module, so the default build elaborates to  configuration against release 2.0's RTL, and
      parameter in a shared bank wrapper renames the            release 2.0's hierarchy and names                the comparison of synthesized netlists and
      default design's instances, so placement and                                                               layouts (run 35); SIGNOFF PASS of lic_refine
      closure start again                                                                                        and lic_refine_eco with their record check
                                                                                                                 (run 40)
===== ================================================ ======== ================================================ ===============================================

The review also worked through the following and found them sound: the macro
area (5,698 um2) and the die estimate (about 172.4 um square, within the
specification's 30,400 um2), the 7-bit address (highest address 83), the
macro timing arcs, the same as the 256x128 macro's, and the pin count of
the 128x64 macro (138 signal pins on 21.6 um).

4 Release 2.2 findings
======================

The plan of release 2.2 (one idle gate at the root of the core clock tree on
both products) was reviewed the same way. Its findings are given in the
following table.

===== ================================================ ======== ================================================ ===============================================
No.   Failing case                                     Severity Fix                                              Cover
===== ================================================ ======== ================================================ ===============================================
I1    With ``job_ready`` behind the gate it stays      high     ``job_ready``, ``ref_ready``, ``cur_ready`` and  The idle testbench's two back-to-back
      high at idle. Descriptor A is taken at edge 0,            ``res_valid`` are in the always-on set on the    descriptors into a closed gate, its descriptor
      the enable sets at edge 1 and the gate's first            early reset stage. ``job_ready`` falls at the    swept over every edge around a close and a
      edge comes at 2, so B completes its handshake             edge at which the input stage fills and rises    reopen, and its core reset at idle with
      at edge 1 into a full stage. A core reset at              after the gated edge that moves the descriptor   ``job_valid`` held, on both products' RTL and
      idle lowers ``job_ready`` only at edge 2                  on (interface specification, section 6)          routed netlists; RTL assertions on the stage
I2    At a closed gate a ``presetn`` of two pclk       medium   Both stages of the core copy of ``presetn`` are  The idle testbench's ``presetn`` alone at its
      cycles clears the APB half, but the core half             in the busy term, and the minimum ``presetn``    minimum length at a closed gate, after an even
      sees no edge while its copy is active, then               grows by one ``clk`` period (interface           and an odd number of accesses, each followed
      replays its last access                                   specification, section 5)                        by a write and read checked by value
I3    Spare flip-flops behind the gate miss a new      medium   The input stage keeps all 64 bits, 63:53         The synthesis register record, which lists
      descriptor field. The stage's reserved bits are           included, by a keep attribute. Spares join       ``u_job_queue.stage_data[53]`` to ``[63]`` as
      removed by synthesis, and the gated part sees             their nearest leaf below the idle gate with no   kept; the tree stage's spare report; the idle
      no edge until 2, so a flag from the previous job          unit gate above (specification, section 12)      testbench's descriptors at a closed gate
      is used
I4    No run meets a closed gate, and the latency      medium   The idle testbench lets the gate close, sends    That testbench on both products' RTL in
      target is never measured. A design that holds             descriptors, fill beats, APB accesses and        continuous integration and on the four routed
      ``job_ready`` low at idle passes every listed             resets into it, and fails at more than two       netlists in the sign-off target, with its
      run                                                       cycles of latency above release 2.1's            refusal of a bench without the ready wait
===== ================================================ ======== ================================================ ===============================================

The review also worked through the following and found them sound: the
gate's enable at SS (about 320 ps left for one gate and its wire) and its
hold at FF, a core reset at idle clearing every gated register, a single
descriptor after idle costing one or two cycles, an APB access at idle,
workload throughput and IR drop with the gate open, scan shift with
``scan_en`` holding the gate open, and the polled target with a hold count
of up to about 150 cycles.

