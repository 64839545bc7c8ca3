.. ----------------------------------------------------------------------------
.. 21_register_keeps.rst   Registers that synthesis holds by dont_touch
.. ----------------------------------------------------------------------------

=================================================
Run 21: registers held by dont_touch in synthesis
=================================================

Synthesis runs in three passes (run 17). The free pass joins or removes some
registers that the keep pass holds under their own names, and the final pass
holds those by dont_touch so that the sign-off rtl check still finds every
register of the RTL. The list (``synth/register_keeps.sdc``) gave no reason
for any of them. This run names each register with its cause. The three
passes were run again at commit f856d9e (RTL of commit 4323003) with four
threads and their own output folder, and gave the release build's count::

    register_keeps: 161 of 14998 registers kept by dont_touch
    register_keeps: 14998 of 14998 registers kept, 6575 stored complemented

The register records of the three passes and the dont_touch list are
byte-identical to those of the release build. The free pass joins 87 of the
161 registers into another register and removes 74 as constants. It removes
none as unread, because the keep pass already drops every unread register
(291 bits, among them ``u_apb_bridge.apb_wdata[31:12]``, which no register
takes, and ``u_apply.next_ctx``, which only an assertion reads), so such
registers never reach the list.

The following table gives the three passes of this run.

============================ ============ ============ ============
Figure                       Keep pass    Free pass    Final pass
============================ ============ ============ ============
Registers                    14,998       14,839       15,000
Cells                        60,442       53,339       54,412
Area (um2)                   17,383.7     17,037.6     17,167.6
============================ ============ ============ ============

The final pass has two registers more than the keep pass. They are
``u_ref_read.mp_read_ctx[11:10]`` (the size code of the main-path read),
which the keep pass drops as unread and both free passes keep. The check of
``tools/register_keeps.py`` looks only for registers that the final pass
lacks, so it passes.

1 Registers by cause
====================

The following table counts the 161 registers by cause. None is the
complement of its partner, and none is unread.

========================================== ========= ==========
Cause                                      Registers RTL defect
========================================== ========= ==========
Equal to another bit, sign extension       72        yes
Equal to another bit, transform parity     12        no
Equal to a second copy in the same unit    2         yes
Equal to a copy in another unit            1         no
Constant 0                                 66        yes
Constant 1                                 8         yes
Unread                                     0
Total                                      161       148
========================================== ========= ==========

The record names the bits of an unpacked array from element 0 up. In the
horizontal filter ``pair[n]`` is bit n mod 19 of ``pair[l][m]`` with
4l + m = n div 19, and in the left-template filter ``vertical_pair[n]`` is
bit n mod 24 of ``vertical_pair[o][m]`` with 4o + m = n div 24. The SATD's
``diff_coef_q``, ``first_coef`` and ``row_coef_q`` are numbered alike, with
12, 13 and 14 bits a lane.

Each group was traced in the RTL to the lines that fix its value, and every
group except the cost and result bits and the SATD's ``read_slot`` was then
proved on its own unit. A checker bound into the unit states the group's
relation, the clock gates use their behavioural model, the reset is held for
the first four core-clock edges and every other input is free in every
cycle.
The interface specification allows no reset shorter than four pclk periods,
about 18 core cycles. The APB read data was proved on the bridge with the
core registers behind it, with all four resets held until both clocks had
four edges. PDR ran on each model with the clocks as free inputs. A register
with no reset is checked from its first load after reset.

The following table gives the proofs. Each was also run with one bit of its
relation changed, which must fail. The derivation's proof was run without
its limit on NT and the fill's proof without the reset, and both failed.

========================== ========================================= ====== =========
Unit                       Relation                                  Result Changed
========================== ========================================= ====== =========
lic_interp_h               pair sign bits, command_last_group        PASS   FAIL
lic_template_left          row parity, square bit, pair sign bits    PASS   FAIL
lic_template_acc           square bits, sum widths                   PASS   FAIL
lic_derive                 NT product, square bit, product signs     PASS   FAIL
lic_satd                   coefficient parity                        PASS   FAIL
lic_ref_fill               write address bit 7                       PASS   FAIL
lic_ref_read               slot copy, last-row bits                  PASS   FAIL
lic_apb_bridge, lic_regs   read data bits 31:12                      PASS   FAIL
========================== ========================================= ====== =========

The checkers, the top that joins the bridge and the core registers, and one
SymbiYosys file for each proof and each changed version are in
``tb/formal/keeps/``. A proof file is named after its unit without the
``lic_`` prefix (``interp_h.sby``, and ``apb.sby`` for the bridge), its
changed version adds ``_bad``, and the two further cases are
``derive_any_nt.sby`` and ``ref_fill_no_reset.sby``. ``make proofs-keeps``
runs all 18 with the abc pdr engine and fails unless every proof passes and
every changed version fails, and ``make proofs`` runs it too. The changed
versions replay their counterexample in the Yosys simulator, which shows the
assertion failing.

``make -j4 proofs-keeps`` was run on the unchanged RTL of commit 4323003 and
gave the results of the table in 57 seconds for all 18. Each passing proof
took under 30 seconds.

2 Equal registers
=================

The following table lists the 87 registers that equal another bit from
reset on. A register with no reset equals its partner from its first load.

======================================================= ============================= ====================== ==== ==============
Register                                                Record names                  Equal to               Bits Cause
======================================================= ============================= ====================== ==== ==============
u_interp_h.pair[l][0], [l][3], bits 17:13               pair[17:13], [74:70],         bit 12 of the same     40   sign extension
                                                        [93:89], [150:146],           element
                                                        [169:165], [226:222],
                                                        [245:241], [302:298]
u_interp_h.pair[l][1], [l][2], bit 17                   pair[36], [112], [131],       bit 16                 7    sign extension
                                                        [188], [207], [264], [283]
u_template_left.vertical_pair[o][0], [o][3], bits 23:19 vertical_pair[23:19],         bit 18                 20   sign extension
                                                        [95:91], [119:115], [191:187]
u_template_left.vertical_pair[o][1], bit 23             vertical_pair[47], [143]      bit 22                 2    sign extension
u_derive.offset_low_10[25]                              offset_low_10[25]             offset_low_10[24]      1    sign extension
u_derive.offset_high_10[25]                             offset_high_10[25]            offset_high_10[24]     1    sign extension
u_derive.scale_product_6[24]                            scale_product_6[24]           scale_product_6[23]    1    sign extension
u_satd.diff_coef_q[1], [3], bit 0                       diff_coef_q[12], [36]         diff_coef_q[0], [24]   2    parity
u_satd.first_coef[3:1], bit 0                           first_coef[13], [26], [39]    first_coef[0]          3    parity
u_satd.row_coef_q[7:1], bit 0                           row_coef_q[14], [28], [42],   row_coef_q[0]          7    parity
                                                        [56], [70], [84], [98]
u_interp_h.command_last_group[2]                        command_last_group[2]         command_ctx[13]        1    second copy
u_ref_read.data_macro[1]                                data_macro[1]                 data_ctx[14]           1    second copy
u_satd.read_slot                                        read_slot                     u_apply.scaled_ctx[14] 1    unit copy
======================================================= ============================= ====================== ==== ==============

2.1 Sign extension
------------------

Each pair register of the two filters holds the sum of two taps' terms, and
the sum never needs the register's full width. In the horizontal filter the
samples are 10-bit and unsigned, and every tap keeps one sign in all phases
(``rtl/lic_pkg.sv``, lines 111 to 124). The outer pairs (taps 0 and 1, 6
and 7) therefore lie in -1,023 to 4,092, which needs 13 bits signed, and the
inner pairs in -11,253 to 65,472, which needs 17::

    rtl/lic_interp_h.sv
    197    logic signed [18:0] pair_next [LANES][4];
    228    logic signed [18:0]          pair [LANES][4];
    243      pair          <= pair_next;

The left-template filter takes 16-bit signed intermediates, and the taps of
an outer pair sum to at most 5 in magnitude and those of an inner pair to
at most 68. The pairs therefore need 19 and 23 bits of the 24::

    rtl/lic_template_left.sv
    329    logic signed [23:0]      vertical_pair      [2][4];
    341                vertical_term[o][k][j] = 22'($signed(entry[o + k])) <<< SHIFT[p][k][j];
    410      vertical_pair <= vertical_pair_next;

The derivation's offset products take an 18-bit signed deviation times a
7-bit reciprocal part, which fits 25 bits, and the scale product takes a
9-bit signed value times a 15-bit reciprocal, which fits 24::

    rtl/lic_derive.sv
    202      scale_product_6 <= n_5 * signed'({1'b0, recip_5});
    252    logic signed [25:0] offset_low_10;
    257      offset_low_10  <= deviation_9 * signed'({1'b0, recip_9[6:0]});
    258      offset_high_10 <= deviation_9 * signed'({1'b0, recip_9[13:7]});

Bit 18 of every ``pair`` is unread, so the keep pass removes it and it is
not on the list. The free pass did not join ``pair[55]`` (lane 0, inner
pair 2, bit 17), ``vertical_pair[71]`` or ``vertical_pair[167]``, although
the proofs show that they equal their neighbours as well, so these are not
on the list either.

2.2 Transform parity
--------------------

Both outputs of a butterfly, a + b and a - b, have the parity of a + b. All
coefficients of one row of the SATD's transform therefore share bit 0 after
each level: lanes 0 and 1, and lanes 2 and 3, after the first level
(``diff_coef_q``), all four after the half row (``first_coef``) and all eight
after the row (``row_coef_q``)::

    rtl/lic_satd.sv
    147        diff_coef[lane]     = 12'(low) + 12'(high);
    148        diff_coef[lane + 1] = 12'(low) - 12'(high);
    182            half_coef[lane]        = low + high;
    183            half_coef[lane + span] = low - high;
    213        row_coef[lane]         = 14'(first_coef[lane]) + 14'(half_coef[lane]);
    214        row_coef[lane + LANES] = 14'(first_coef[lane]) - 14'(half_coef[lane]);

The next level and the accumulators need each coefficient whole, so the
shared bit is no defect. ``first_coef`` takes the relation at the first half
row after reset, and outside reset ``row_coef_q`` reaches the accumulators
only on a second half row, which follows a first one (assertion
``half_pairs``).

2.3 Copies
----------

Three registers are loaded from the same source as their partner in the
same cycle::

    rtl/lic_interp_h.sv
    136        command_last_group <= row_last_group(rd_ctx.wcode);
    139        command_ctx        <= rd_ctx;

    rtl/lic_ref_read.sv
    199      data_macro <= {mp_read_ctx.slot, mp_window_row[0]};
    203      data_ctx   <= mp_read_ctx;

    rtl/lic_satd.sv
    115      read_slot <= delayed_ctx.slot;

    rtl/lic_apply.sv
    121      scaled_ctx    <= delayed_ctx;

The last group of a row, W/N - 1, is 1, 3 or 7, so its bit 2 is set exactly
for the size codes 2 and 3, which is bit 13 of the context (``wcode[1]``).
``data_macro[1]`` is the slot bit that ``data_ctx[14]`` also holds. Neither
copy is needed, since the compare and the read-word select can use the
context directly.

The SATD registers the slot of the current-block read that it issues and
selects the read data with it in the next cycle (line 122), while the apply
stage carries the same slot in its candidate context. Both take it from the
delay line's output on every core edge. The copy keeps the SATD's read
select inside its own unit and costs one flip-flop, so it is not counted as
a defect.

3 Constant registers
====================

The following table lists the 74 registers that hold one value from reset
on.

======================================== ===== ==== ==========================================
Register                                 Value Bits Cause
======================================== ===== ==== ==========================================
u_apb_bridge.response_rdata[31:12]       0     20   no register read returns bits 31:12
u_apb_bridge.prdata[31:12]               0     20   loaded from response_rdata or cleared
u_result.res_data[63:59]                 0     5    reserved field, written as zero
u_result.res_data[25]                    0     1    COST bit 25
u_cost.cost[25]                          0     1    SATD plus rate term stays below 2^25
u_cost.run_cost[25], best_cost[25]       0     2    loaded only from cost and run_cost
u_ref_fill.write_addr[7]                 0     1    written as zero
u_derive.nt_sxy[29]                      0     1    NT/8 times SXY stays below 2^29
u_derive.sx_sx_low[1]                    0     1    bit 1 of a square
u_template_acc.product_xx[3:0][1]        0     4    bit 1 of a square
u_template_left.product_xx[1], [21]      0     2    bit 1 of a square
u_template_acc.lane_sum[12]              0     1    four samples sum to at most 4,092
u_template_acc.reduce_sx[12]             0     1    loaded from lane_sum
u_template_acc.reduce_xx[22]             0     1    four products sum to at most 4,186,116
u_template_acc.reduce_xy[22]             0     1    as reduce_xx
u_interp_h.command_last_group[0]         1     1    W/N - 1 is 1, 3 or 7
u_ref_read.mp_last_row[2:0]              1     3    H + 7 is 15, 23 or 39
u_template_left.lane_next[0], [6]        0, 1  2    lane 0 takes the even rows, lane 1 the odd
u_template_left.read_row[0], [6]         0, 1  2    copy of lane_next
u_template_left.data_row[0], [6]         0, 1  2    copy of read_row
u_template_left.tap_row[0], [6]          0, 1  2    copy of data_row
======================================== ===== ==== ==========================================

3.1 Fields never written
------------------------

A register read returns CONFIG (0x00000104), a 12-bit rate entry, the
3-bit STATUS or the 1-bit CTRL, so bits 31:12 of the read data are always
zero. The bridge stores them twice, once in each clock domain::

    rtl/lic_regs.sv
     37    localparam logic [31:0] CONFIG_VALUE = {16'd0, VERSION, 8'(SAMPLES_PER_CYCLE)};
     79          reg_rdata[RATE_BITS-1:0] = rate[rate_index];

    rtl/lic_apb_bridge.sv
    142        prdata <= response_rdata;
    205        response_rdata <= reg_rdata;

The result's reserved bits and the reference fill's address bit 7 are
written as literals::

    rtl/lic_result.sv
     78        res_data <= {5'd0, head_tag, STATUS_DONE, best_dy, best_dx, best_scale, best_offset, best_cost};
     80        res_data <= {5'd0, head_tag, head_status, 49'd0};

    rtl/lic_ref_fill.sv
    103        write_addr  <= {1'b0, row[5:1], word};

3.2 Widths beyond the value
---------------------------

The cost adds a 24-bit SATD and a 20-bit rate term into 26 bits, and the sum
stays below 2^24 + 2^20, so bit 25 of the cost, of the running and best
costs and of the result's COST field is zero. The interface specification
keeps COST at bits 25:0. These four registers were not proved, because
run_cost is first loaded by candidate 0 of a job, an order that a proof of
the cost unit alone would have to assume::

    rtl/lic_cost.sv
    123        cost        <= 26'(satd_sum) + 26'(rate_term);
    140        run_cost   <= cost;
    196        best_cost   <= better ? cost : run_cost;

NT is W + H, so NT/8 is 2, 3, 4, 5, 6 or 8 and the product of NT/8 and a
26-bit SXY stays below 2^29. With NT/8 of 9 or more bit 29 would be set,
which is why the proof fails without the limit. The template sums add four
10-bit samples into 13 bits and four 20-bit products into 23 bits, one bit
more than each needs::

    rtl/lic_template_acc.sv
    186        lane_total = lane_total + 13'(vf_sample[10*lane +: 10]);
    237        total_xx = total_xx + 23'(product_xx[lane]);
    238        total_xy = total_xy + 23'(product_xy[lane]);
    284    assign sum_nt = 7'(size_of(sum_ctx.wcode)) + 7'(size_of(sum_ctx.hcode));

    rtl/lic_derive.sv
    107      nt_sxy     <= times_eighth(sum_xy, sum_nt[6:3]);

3.3 Squares
-----------

A square is 0 or 1 modulo 4, so bit 1 of a square is zero. The product of SX
and its low byte is SX squared modulo 256, and the same holds for it::

    rtl/lic_derive.sv
    111      sx_sx_low  <= sum_x * sum_x[7:0];

    rtl/lic_template_acc.sv
    207        product_xx[lane] <= vf_sample[10*lane +: 10] * vf_sample[10*lane +: 10];

    rtl/lic_template_left.sv
    415        product_xx[o] <= prediction[o] * prediction[o];

3.4 Decoded sizes and lane rows
-------------------------------

The last column group W/N - 1 is always odd, and the main path's last row
H + 7 always ends in three ones. Each left-template lane starts on its own
row parity and steps by two, and the row travels with the read down three
stages::

    rtl/lic_pkg.sv
     84      return GROUP_INDEX_BITS'(size_of(wcode) / 6'(SAMPLES_PER_CYCLE) - 6'd1);

    rtl/lic_ref_read.sv
    104        next_last_row   = size_of(mp_launch_ctx.hcode) + 6'd7;

    rtl/lic_template_left.sv
    188        lane_next[0] <= 6'd0;
    189        lane_next[1] <= 6'd1;
    193            lane_next[l] <= lane_next[l] + 6'd2;
    234      read_row <= lane_next;
    235      data_row <= read_row;
    272      tap_row    <= data_row;

Most of these registers have no reset. The derivation, template and filter
registers are clocked in every reset cycle, on the core clock or through a
gate that is open during reset, so they take their value in the first reset
cycles. ``response_rdata``, the cost registers, ``command_last_group`` and
``mp_last_row`` take it at their first load after reset and are not read
before it. The proofs check them from that load on. For
``command_last_group`` and the APB read data they also show that nothing
reads a value from before it.

4 Open defects
==============

The 148 constant, over-wide and copied registers are defects of the RTL. The
following table gives the fix for each group. Every fix is small, a few
lines in one or two files, and changes no port, cycle or result. Every one
stays open, because the RTL is frozen at the release (commit 4323003) and a
change would need a full re-layout and sign-off of both designs.

========================================== ========= =========================================================
Registers                                  Bits      Fix
========================================== ========= =========================================================
prdata, response_rdata [31:12]             40        register bits 11:0 only and drive prdata[31:12] low
res_data[63:59]                            5         register bits 58:0 only and drive the reserved bits low
cost, run_cost, best_cost, res_data [25]   4         declare the costs 25 bits wide and pad COST with a zero
write_addr[7]                              1         a 7-bit write address, padded at the SRAM port as the
                                                     read side already is (``rtl/lic_ref_read.sv``, line 175)
nt_sxy[29]                                 1         29-bit products (nt_sxx[29] is unread as well)
sx_sx_low[1], product_xx bit 1             7         store the products without bit 1 and add a zero there
lane_sum, reduce_sx [12]                   2         12-bit lane sums
reduce_xx, reduce_xy [22]                  2         22-bit reduced sums
command_last_group[0], [2]                 2         compare command_group with row_last_group of
                                                     command_ctx.wcode and drop the register
mp_last_row[2:0]                           3         compare mp_row with size_of(mp_read_ctx.hcode) + 7 and
                                                     drop the register, with a look at that path's timing
lane_next, read_row, data_row, tap_row     8         store rows 5:1 of each lane and append the lane number
pair, vertical_pair sign bits              69        13- and 17-bit pairs in the horizontal filter, 19- and
                                                     23-bit pairs in the left-template filter, sign-extended
                                                     where they are summed
u_derive offset and scale products         3         25-bit offset products and a 24-bit scale product
data_macro[1]                              1         select the read word with data_ctx.slot
========================================== ========= =========================================================

The 148 registers are about 1% of the 15,000. The final pass has 161
registers, 1,073 cells and 130 um2 more than the free pass, but that
difference also holds the logic that synthesis rebuilt around them and was
not split further.

5 Not checked
=============

The cost and result constants rest on the declared widths, and the SATD's
``read_slot`` on the two lines of section 2.3. Neither was proved. The
proofs take each unit alone with free inputs, which admits more behaviour
than the design has, so a proof that passes holds in the design. The one
assumption beyond the reset is the derivation's limit on NT, which comes
from ``lic_template_acc`` (line 284). No testbench was run and no layout
was made, and the RTL and the flow are unchanged. Why both free passes keep
``u_ref_read.mp_read_ctx[11:10]`` was not looked into.
