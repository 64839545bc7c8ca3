// ----------------------------------------------------------------------------
// lic_template_acc.sv   Current top template and template sums
// ----------------------------------------------------------------------------

module lic_template_acc
  import lic_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_early,
  input  logic                         rst,
  input  logic                         scan_en,

  // Main path start
  input  logic                         mp_start,
  input  cand_ctx_t                    mp_ctx,

  // Left template sums
  input  logic [14:0]                  left_sx,
  input  logic [14:0]                  left_sy,
  input  logic [24:0]                  left_sxx,
  input  logic [24:0]                  left_sxy,

  // Vertical filter output
  input  logic                         vf_valid,
  input  logic [GROUP_SAMPLE_BITS-1:0] vf_sample,
  input  logic [5:0]                   vf_row,
  input  logic [GROUP_INDEX_BITS-1:0]  vf_group,
  input  cand_ctx_t                    vf_ctx,

  // Current SRAM reads
  output logic [1:0]                   ta_cur_rd_en,
  output logic [7:0]                   ta_cur_rd_addr,
  input  logic [1:0][127:0]            cur_rd_data,

  // Template sums
  output logic                         sum_valid,
  output logic [15:0]                  sum_x,
  output logic [15:0]                  sum_y,
  output logic [25:0]                  sum_xx,
  output logic [25:0]                  sum_xy,
  output logic [6:0]                   sum_nt,
  output cand_ctx_t                    sum_ctx
);

  localparam int LANES = SAMPLES_PER_CYCLE;

  // ==========================================================================
  // Top template load
  // ==========================================================================

  // Words are read from the highest down, so word w ends in template_word[w]
  logic       read_active;
  logic [1:0] read_word;
  logic       read_slot;
  logic       data_valid;
  logic       data_slot;
  logic       word_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (mp_start && (mp_ctx.cand == 4'd0)) begin
      read_active <= 1'b1;
    end else if (read_active && (read_word == 2'd0)) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mp_start && (mp_ctx.cand == 4'd0)) begin
      read_word <= 2'((size_of(mp_ctx.wcode) >> 3) - 6'd1);
      read_slot <= mp_ctx.slot;
    end else if (read_active) begin
      read_word <= read_word - 2'd1;
    end
  end

  assign ta_cur_rd_en[0] = read_active && !read_slot;
  assign ta_cur_rd_en[1] = read_active && read_slot;
  assign ta_cur_rd_addr  = 8'd128 + 8'(read_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      data_valid <= read_active;
      word_valid <= data_valid;
    end
    data_slot <= read_slot;
  end

  logic template_clk;
  logic [79:0] template_word [4];

  lic_clock_gate u_template_gate (
    .clk         (clk),
    .enable      (data_valid | rst),
    .test_enable (scan_en),
    .gclk        (template_clk)
  );

  always_ff @(posedge template_clk) begin
    template_word[0] <= cur_rd_data[data_slot][79:0];
    template_word[1] <= template_word[0];
    template_word[2] <= template_word[1];
    template_word[3] <= template_word[2];
  end

  // Top template sum, eight samples of the newest word
  logic [12:0] word_sum;
  logic [14:0] top_sy;

  always_comb begin
    word_sum = '0;
    for (int position = 0; position < 8; position++) begin
      word_sum = word_sum + 13'(template_word[0][10*position +: 10]);
    end
  end

  // The lane sum gets its own stage, because the adder tree and the
  // accumulate together missed the clock at the slow corner.
  logic [12:0] word_sum_q;
  logic        word_sum_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_sum_valid <= 1'b0;
    end else begin
      word_sum_valid <= word_valid;
    end
    word_sum_q <= word_sum;
  end

  always_ff @(posedge clk) begin
    if (mp_start && (mp_ctx.cand == 4'd0)) begin
      top_sy <= '0;
    end else if (word_sum_valid) begin
      top_sy <= top_sy + 15'(word_sum_q);
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic                         top_valid;
  logic                         product_valid;
  logic                         product_last;
  logic [19:0]                  square [LANES];
  logic [18:0]                  product_xx [LANES];
  logic [14:0]                  product_xy_low [LANES];
  logic [14:0]                  product_xy_high [LANES];
  logic [11:0]                  lane_sum;
  logic                         product_clk;
  logic                         reduce_valid;
  logic [GROUP_INDEX_BITS-1:0]  top_group;
  logic [GROUP_INDEX_BITS-1:0]  next_group;
  logic [GROUP_SAMPLE_BITS-1:0] template_y;

  assign top_valid = vf_valid && (vf_row == 6'd0);

  // Template word of the next group, chosen a cycle ahead to keep the
  // multiplexer out of the multiplier path
  always_ff @(posedge clk) begin
    if (rst || mp_start) begin
      top_group <= '0;
    end else if (top_valid) begin
      top_group <= top_group + 1'b1;
    end
  end

  // A template word holds two groups
  logic [1:0][GROUP_SAMPLE_BITS-1:0] next_word;

  assign next_group = top_valid ? top_group + 1'b1 : top_group;
  assign next_word  = template_word[next_group[GROUP_INDEX_BITS-1:1]];

  always_ff @(posedge clk) begin
    template_y <= next_word[next_group[0]];
  end

  // Four samples add up to at most 4,092, and a square is 0 or 1 modulo 4,
  // so the lane sum is 12 bits and bit 1 of a square is not stored.
  logic [11:0] lane_total;

  always_comb begin
    lane_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_total = lane_total + 12'(vf_sample[10*lane +: 10]);
      square[lane] = vf_sample[10*lane +: 10] * vf_sample[10*lane +: 10];
    end
  end

  lic_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (top_valid | product_valid | rst),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= top_valid;
    end
  end

  // A cross product is kept as two partial products by five bits of the
  // template each, and the reduction adds them. The whole product missed the
  // slow corner.
  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_xx[lane]      <= {square[lane][19:2], square[lane][0]};
      product_xy_low[lane]  <= vf_sample[10*lane +: 10] * template_y[10*lane +: 5];
      product_xy_high[lane] <= vf_sample[10*lane +: 10] * template_y[10*lane + 5 +: 5];
    end
    lane_sum     <= lane_total;
    product_last <= (vf_group == row_last_group(vf_ctx.wcode));
  end

  // ==========================================================================
  // Reduction
  // ==========================================================================

  // Four products add up to at most 4,186,116, within 22 bits
  logic [21:0] reduce_xx;
  logic [21:0] reduce_xy;
  logic [11:0] reduce_sx;
  logic        reduce_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= product_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    logic [21:0] total_xx;
    logic [21:0] total_xy;
    total_xx = '0;
    total_xy = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_xx = total_xx + 22'({product_xx[lane][18:1], 1'b0, product_xx[lane][0]});
      total_xy = total_xy + 22'(product_xy_low[lane]) + (22'(product_xy_high[lane]) << 5);
    end
    reduce_xx   <= total_xx;
    reduce_xy   <= total_xy;
    reduce_sx   <= lane_sum;
    reduce_last <= product_last;
  end

  // ==========================================================================
  // Accumulation
  // ==========================================================================

  // The accumulators start from the left sums, latched at mp_start
  logic busy;

  always_ff @(posedge clk) begin
    if (mp_start) begin
      sum_x   <= 16'(left_sx);
      sum_y   <= 16'(left_sy);
      sum_xx  <= 26'(left_sxx);
      sum_xy  <= 26'(left_sxy);
      sum_ctx <= mp_ctx;
    end else if (reduce_valid) begin
      sum_x  <= sum_x + 16'(reduce_sx);
      sum_xx <= sum_xx + 26'(reduce_xx);
      sum_xy <= sum_xy + 26'(reduce_xy);
      if (reduce_last) begin
        sum_y <= sum_y + 16'(top_sy);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      busy      <= 1'b0;
    end else begin
      sum_valid <= reduce_valid && reduce_last;
      if (mp_start) begin
        busy <= 1'b1;
      end else if (reduce_valid && reduce_last) begin
        busy <= 1'b0;
      end
    end
  end

  assign sum_nt = 7'(size_of(sum_ctx.wcode)) + 7'(size_of(sum_ctx.hcode));

  // The accumulators reload at mp_start, so the next start must wait until
  // the previous candidate's sums are out (ACC_DEPTH after its last top
  // sample). The top template must belong to the candidate that started.
  start_after_sums: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0)
    !mp_start || !busy);
  top_of_started: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0)
    !top_valid || (busy && (vf_ctx == sum_ctx)));
  top_in_order: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0)
    !top_valid || (vf_group == top_group));
  top_after_load: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0)
    !top_valid || (!read_active && !data_valid && !word_valid && !word_sum_valid));

endmodule
