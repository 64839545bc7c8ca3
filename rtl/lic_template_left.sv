// ----------------------------------------------------------------------------
// lic_template_left.sv   Left-template filter and its partial sums
// ----------------------------------------------------------------------------

module lic_template_left
  import lic_pkg::*;
(
  input  logic              clk,
  input  logic              rst_early,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              tl_start,
  input  cand_ctx_t         tl_ctx,

  output logic [1:0]        tl_rd_req,
  output logic              tl_rd_half,
  output logic [1:0][7:0]   tl_rd_addr,
  input  logic [1:0]        tl_rd_grant,
  input  logic [3:0][127:0] ref_rd_data,

  output logic [1:0]        tl_cur_rd_en,
  output logic [7:0]        tl_cur_rd_addr,
  input  logic [1:0][127:0] cur_rd_data,

  output logic              tl_done,
  output cand_ctx_t         left_ctx,
  output logic [14:0]       left_sx,
  output logic [14:0]       left_sy,
  output logic [24:0]       left_sxx,
  output logic [24:0]       left_sxy
);

  localparam int LANES   = 2;
  localparam int TAPS    = 8;
  localparam int ENTRIES = 18;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gclk;
  logic active;

  lic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (tl_start | active | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Candidate
  // ==========================================================================

  cand_ctx_t  ctx;
  logic [3:0] phase_x;
  logic [3:0] phase_y;
  logic       upper;
  logic [5:0] last_row;
  logic [4:0] steps;
  logic       finish;

  // Relative row i is window row fy+2+i. Lane 0 takes the even relative rows
  // and lane 1 the odd ones, so with fy = -1 lane 0 reads bank 1.
  assign upper    = ctx.qy[2];
  assign last_row = size_of(ctx.hcode) + 6'd6;
  assign steps    = 5'(size_of(ctx.hcode) >> 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (tl_start) begin
      active <= 1'b1;
    end else if (finish) begin
      active <= 1'b0;
    end
  end

  // The phases are kept one-hot, so that each filter term is an AND-OR of
  // its shifted samples.
  always_ff @(posedge gclk) begin
    if (tl_start) begin
      ctx     <= tl_ctx;
      phase_x <= 4'b0001 << tl_ctx.qx[1:0];
      phase_y <= 4'b0001 << tl_ctx.qy[1:0];
    end
  end

  // ==========================================================================
  // Current left template
  // ==========================================================================

  // Loaded with candidate 0 of a job and kept for the job's other candidates
  logic [2:0]              y_reads;
  logic [1:0]              y_read_word;
  logic [1:0]              y_address_word;
  logic                    y_data_valid;
  logic [1:0]              y_data_word;
  logic [15:0][19:0]       y_pairs;

  always_ff @(posedge clk) begin
    if (rst) begin
      y_reads      <= '0;
      tl_cur_rd_en <= '0;
      y_data_valid <= 1'b0;
    end else begin
      if (tl_start && (tl_ctx.cand == 4'd0)) begin
        y_reads <= 3'(size_of(tl_ctx.hcode) >> 3);
      end else if (y_reads != 3'd0) begin
        y_reads <= y_reads - 3'd1;
      end
      tl_cur_rd_en <= '0;
      if (y_reads != 3'd0) begin
        tl_cur_rd_en[ctx.slot] <= 1'b1;
      end
      y_data_valid <= (tl_cur_rd_en != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tl_start) begin
      y_read_word <= 2'd0;
    end else if (y_reads != 3'd0) begin
      y_read_word <= y_read_word + 2'd1;
    end
    y_address_word <= y_read_word;
    y_data_word    <= y_address_word;
  end

  // Left template words sit at addresses 132 to 135
  assign tl_cur_rd_addr = {6'b100001, y_address_word};

  for (genvar w = 0; w < 4; w++) begin : g_y_word
    logic             word_gclk;
    logic [3:0][19:0] word;

    lic_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((y_data_valid && (y_data_word == 2'(w))) | rst),
      .test_enable (scan_en),
      .gclk        (word_gclk)
    );

    always_ff @(posedge word_gclk) begin
      word <= cur_rd_data[ctx.slot][79:0];
    end

    assign y_pairs[4 * w +: 4] = word;
  end

  // ==========================================================================
  // Row buffer occupancy
  // ==========================================================================

  // Entry e holds relative row base+e, with base = 2 * step. A step filters
  // two outputs from entries 0 to 8 and shifts the buffer by two.
  logic [ENTRIES-1:0] entry_valid;
  logic [4:0]         step;
  logic               step_fire;
  logic [6:0]         base_next;

  assign step_fire = active && (step != steps) && (&entry_valid[8:0]);
  assign base_next = {1'b0, step, 1'b0} + (step_fire ? 7'd2 : 7'd0);

  // ==========================================================================
  // Lane requests
  // ==========================================================================

  // A lane's rows all have the lane number as their parity, so its row
  // registers hold bits 5:1 only.
  logic [LANES-1:0][5:1] lane_next;
  logic [LANES-1:0][5:0] lane_row;
  logic [LANES-1:0]      lane_req;
  logic [LANES-1:0]      lane_grant;
  logic [LANES-1:0][5:0] lane_window_row;

  // A lane may run ahead only as far as the buffer can hold its rows
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_row[l]        = {lane_next[l], 1'(l)};
      lane_req[l]        = active && (lane_row[l] <= last_row) && ({1'b0, lane_row[l]} < base_next + 7'(ENTRIES));
      lane_window_row[l] = lane_row[l] + (upper ? 6'd1 : 6'd2);
    end
    for (int b = 0; b < 2; b++) begin
      tl_rd_req[b]  = lane_req[b ^ int'(upper)];
      tl_rd_addr[b] = {1'b0, lane_window_row[b ^ int'(upper)][5:1], 2'b00};
    end
    for (int l = 0; l < LANES; l++) begin
      lane_grant[l] = tl_rd_grant[l ^ int'(upper)];
    end
  end

  assign tl_rd_half = ctx.slot;

  always_ff @(posedge clk) begin
    if (rst || tl_start) begin
      lane_next <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_grant[l]) begin
          lane_next[l] <= lane_next[l] + 5'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Filter terms
  // ==========================================================================

  localparam shift_table_t SHIFT = FILTER_SHIFTS;

  // ==========================================================================
  // Lane horizontal filter
  // ==========================================================================

  // The lane result is registered before it is written into the buffer,
  // because the filter, its sum and the buffer write together missed the slow
  // corner. A row then reaches the buffer five cycles after its grant, and the
  // buffer holds 18 entries so that this loop does not throttle the lanes
  // while both banks are free.
  logic [LANES-1:0]                read_valid;
  logic [LANES-1:0]                data_valid;
  logic [LANES-1:0]                tap_valid;
  logic [LANES-1:0]                result_valid;
  logic [LANES-1:0][5:1]           read_row;
  logic [LANES-1:0][5:1]           data_row;
  logic [LANES-1:0][5:1]           tap_row;
  logic [LANES-1:0][5:1]           result_row;
  logic [LANES-1:0][TAPS-1:0][9:0] tap_sample;
  logic [LANES-1:0][TAPS-1:0][9:0] tap_sample_next;
  logic        [15:0]              lane_term    [LANES][TAPS][4];
  logic signed [20:0]              lane_sum     [LANES];
  logic [LANES-1:0][15:0]          lane_result;
  logic [LANES-1:0][15:0]          lane_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid   <= '0;
      data_valid   <= '0;
      tap_valid    <= '0;
      result_valid <= '0;
    end else begin
      read_valid   <= lane_grant;
      data_valid   <= read_valid;
      tap_valid    <= data_valid;
      result_valid <= tap_valid;
    end
    read_row <= lane_next;
    data_row <= read_row;
  end

  // Word 0 of a window row holds columns 0 to 11, and the left template needs
  // columns fx+1 to fx+8.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < TAPS; k++) begin
        tap_sample_next[l][k] = ref_rd_data[{ctx.slot, 1'(l ^ int'(upper))}][10 * (k + (ctx.qx[2] ? 0 : 1)) +: 10];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_sum[l] = '0;
      for (int k = 0; k < TAPS; k++) begin
        for (int j = 0; j < 4; j++) begin
          lane_term[l][k][j] = '0;
          for (int p = 0; p < 4; p++) begin
            if (SHIFT[p][k][j] != 4'hf) begin
              lane_term[l][k][j] |= {16{phase_x[p]}} & (16'(tap_sample[l][k]) << SHIFT[p][k][j]);
            end
          end
          if (filter_tap(2'd2, 3'(k)) < 0) begin
            lane_sum[l] = lane_sum[l] - 21'(lane_term[l][k][j]);
          end else begin
            lane_sum[l] = lane_sum[l] + 21'(lane_term[l][k][j]);
          end
        end
      end
      lane_result[l] = 16'(lane_sum[l] >>> 2);
    end
  end

  always_ff @(posedge gclk) begin
    tap_sample <= tap_sample_next;
    tap_row    <= data_row;
    lane_value <= lane_result;
    result_row <= tap_row;
  end

  // ==========================================================================
  // Row buffer
  // ==========================================================================

  logic [ENTRIES-1:0][15:0] entry;
  logic [ENTRIES-1:0]       kept_valid;
  logic [LANES-1:0][6:0]    write_position;

  always_comb begin
    kept_valid = step_fire ? {2'b00, entry_valid[ENTRIES-1:2]} : entry_valid;
    for (int l = 0; l < LANES; l++) begin
      write_position[l] = {1'b0, result_row[l], 1'(l)} - base_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tl_start) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid;
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l]) begin
          entry_valid[write_position[l][4:0]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (step_fire) begin
      for (int e = 0; e < ENTRIES - 2; e++) begin
        entry[e] <= entry[e + 2];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (result_valid[l]) begin
        entry[write_position[l][4:0]] <= lane_value[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tl_start) begin
      step <= '0;
    end else if (step_fire) begin
      step <= step + 5'd1;
    end
  end

  // ==========================================================================
  // Vertical filter, two outputs a step
  // ==========================================================================

  // The filter stage compresses the taps' terms to three rows and the
  // prediction stage adds them, because a full carry in the filter stage
  // missed the slow corner before repair, as did a compression to two rows.
  // The taps add up to at most 112 in magnitude, so a sum of 16-bit entries
  // with the rounding constant fits 23 bits. A negative tap's term is
  // inverted and its one added in the constant row with the rounding. The
  // second and third rows are carry rows, whose bit 0 and bits 2:0 are always
  // zero, so these are not stored, nor bit 0 of the first row, which then
  // carries into no other bit.
  localparam int VERTICAL_BITS = 23;

  function automatic logic term_used(input int k, input int j);
    for (int p = 0; p < 4; p++) begin
      if (SHIFT[p][k][j] != 4'hf) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Row of a term among the used ones, in tap order
  function automatic int term_row(input int k, input int j);
    int row;
    row = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (((tap < k) || ((tap == k) && (slot < j))) && term_used(tap, slot)) begin
          row++;
        end
      end
    end
    return row;
  endfunction

  localparam int VERTICAL_ROWS = term_row(TAPS, 0) + 1;

  function automatic logic [VERTICAL_BITS-1:0] vertical_constant();
    logic [VERTICAL_BITS-1:0] value;
    value = VERTICAL_BITS'(512);
    for (int k = 0; k < TAPS; k++) begin
      for (int j = 0; j < 4; j++) begin
        if (term_used(k, j) && (filter_tap(2'd2, 3'(k)) < 0)) begin
          value = value + 1'b1;
        end
      end
    end
    return value;
  endfunction

  // Rows at each level of three-to-two compression, which are stored one
  // level after another
  function automatic int tree_rows(input int level);
    int count;
    count = VERTICAL_ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_offset(input int level);
    int offset;
    offset = 0;
    for (int l = 0; l < level; l++) begin
      offset += tree_rows(l);
    end
    return offset;
  endfunction

  // Every count above three comes down to exactly three
  function automatic int tree_levels();
    int level;
    level = 0;
    while (tree_rows(level) > 3) begin
      level++;
    end
    return level;
  endfunction

  localparam int TREE_LEVELS = tree_levels();
  localparam int TREE_SIZE   = tree_offset(TREE_LEVELS) + 3;

  function automatic logic [1:0][VERTICAL_BITS-1:0] compress(input logic [VERTICAL_BITS-1:0] a,
                                                             input logic [VERTICAL_BITS-1:0] b,
                                                             input logic [VERTICAL_BITS-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // Split for the simulator, which would otherwise take the levels for a loop
  logic [VERTICAL_BITS-1:0]           vertical_tree [2][TREE_SIZE] /* verilator split_var */;
  logic [1:0][VERTICAL_BITS-1:1]      vertical_first_next;
  logic [1:0][VERTICAL_BITS-1:1]      vertical_second_next;
  logic [1:0][VERTICAL_BITS-1:3]      vertical_third_next;
  logic [1:0][VERTICAL_BITS-1:1]      vertical_first;
  logic [1:0][VERTICAL_BITS-1:1]      vertical_second;
  logic [1:0][VERTICAL_BITS-1:3]      vertical_third;
  logic [1:0][VERTICAL_BITS-1:1]      vertical_sum;
  logic [1:0][9:0]                    prediction_next;

  for (genvar o = 0; o < 2; o++) begin : g_output

    // Terms of the used taps, then the constant row
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      for (genvar j = 0; j < 4; j++) begin : g_term
        if (term_used(k, j)) begin : g_used
          localparam int ROW = term_row(k, j);

          logic [VERTICAL_BITS-1:0] term;

          always_comb begin
            term = '0;
            for (int p = 0; p < 4; p++) begin
              if (SHIFT[p][k][j] != 4'hf) begin
                term |= {VERTICAL_BITS{phase_y[p]}} & (VERTICAL_BITS'($signed(entry[o + k])) << SHIFT[p][k][j]);
              end
            end
          end

          assign vertical_tree[o][ROW] = (filter_tap(2'd2, 3'(k)) < 0) ? ~term : term;
        end
      end
    end

    assign vertical_tree[o][VERTICAL_ROWS - 1] = vertical_constant();

    // Compression levels
    for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
      localparam int COUNT = tree_rows(level);
      localparam int FROM  = tree_offset(level);
      localparam int TO    = tree_offset(level + 1);

      for (genvar group = 0; group < COUNT / 3; group++) begin : g_group
        assign {vertical_tree[o][TO + 2 * group + 1], vertical_tree[o][TO + 2 * group]} =
            compress(vertical_tree[o][FROM + 3 * group], vertical_tree[o][FROM + 3 * group + 1],
                     vertical_tree[o][FROM + 3 * group + 2]);
      end

      for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
        assign vertical_tree[o][TO + 2 * (COUNT / 3) + rest] = vertical_tree[o][FROM + 3 * (COUNT / 3) + rest];
      end
    end

    assign vertical_first_next[o]  = vertical_tree[o][TREE_SIZE - 3][VERTICAL_BITS-1:1];
    assign vertical_second_next[o] = vertical_tree[o][TREE_SIZE - 2][VERTICAL_BITS-1:1];
    assign vertical_third_next[o]  = vertical_tree[o][TREE_SIZE - 1][VERTICAL_BITS-1:3];
  end

  always_ff @(posedge gclk) begin
    vertical_first  <= vertical_first_next;
    vertical_second <= vertical_second_next;
    vertical_third  <= vertical_third_next;
  end

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      vertical_sum[o]    = vertical_first[o] + vertical_second[o] + {vertical_third[o], 2'b00};
      prediction_next[o] = round_clip(26'($signed({vertical_sum[o], 1'b0})));
    end
  end

  // ==========================================================================
  // Sums
  // ==========================================================================

  logic              filter_valid;
  logic              predict_valid;
  logic              product_valid;
  logic              filter_last;
  logic              predict_last;
  logic              product_last;
  logic [19:0]       filter_y;
  logic [19:0]       predict_y;
  logic [1:0][9:0]   prediction;
  logic [1:0][19:0]  square;
  logic [1:0][18:0]  product_xx;
  logic [1:0][14:0]  product_xy_low;
  logic [1:0][14:0]  product_xy_high;
  logic [10:0]       pair_x;
  logic [10:0]       pair_y;
  logic [14:0]       sum_x;
  logic [14:0]       sum_y;
  logic [24:0]       sum_xx;
  logic [24:0]       sum_xy;
  logic [14:0]       total_x;
  logic [14:0]       total_y;
  logic [24:0]       total_xx;
  logic [24:0]       total_xy;

  assign finish = product_valid && product_last;

  // A square is 0 or 1 modulo 4, so its bit 1 is not stored
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      square[o] = prediction[o] * prediction[o];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filter_valid  <= 1'b0;
      predict_valid <= 1'b0;
      product_valid <= 1'b0;
      tl_done       <= 1'b0;
    end else begin
      filter_valid  <= step_fire;
      predict_valid <= filter_valid;
      product_valid <= predict_valid;
      tl_done       <= finish;
    end
    filter_last  <= (step == steps - 5'd1);
    predict_last <= filter_last;
    product_last <= predict_last;
  end

  always_ff @(posedge gclk) begin
    filter_y      <= y_pairs[step[3:0]];
    prediction    <= prediction_next;
    predict_y     <= filter_y;

    // A cross product is kept as two partial products by five bits of Y each,
    // and the sums add them. The whole product missed the slow corner.
    for (int o = 0; o < 2; o++) begin
      product_xx[o]      <= {square[o][19:2], square[o][0]};
      product_xy_low[o]  <= prediction[o] * predict_y[10 * o +: 5];
      product_xy_high[o] <= prediction[o] * predict_y[10 * o + 5 +: 5];
    end
    pair_x <= 11'(prediction[0]) + 11'(prediction[1]);
    pair_y <= 11'(predict_y[9:0]) + 11'(predict_y[19:10]);
  end

  assign total_x  = sum_x + 15'(pair_x);
  assign total_y  = sum_y + 15'(pair_y);
  assign total_xx = sum_xx + 25'({product_xx[0][18:1], 1'b0, product_xx[0][0]})
                  + 25'({product_xx[1][18:1], 1'b0, product_xx[1][0]});
  assign total_xy = sum_xy + 25'(product_xy_low[0]) + 25'(product_xy_low[1])
                  + (25'(product_xy_high[0]) << 5) + (25'(product_xy_high[1]) << 5);

  always_ff @(posedge gclk) begin
    if (tl_start) begin
      sum_x  <= '0;
      sum_y  <= '0;
      sum_xx <= '0;
      sum_xy <= '0;
    end else if (product_valid) begin
      sum_x  <= total_x;
      sum_y  <= total_y;
      sum_xx <= total_xx;
      sum_xy <= total_xy;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      left_sx  <= '0;
      left_sy  <= '0;
      left_sxx <= '0;
      left_sxy <= '0;
      left_ctx <= '0;
    end else if (finish) begin
      left_sx  <= total_x;
      left_sy  <= total_y;
      left_sxx <= total_xx;
      left_sxy <= total_xy;
      left_ctx <= ctx;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_early && !rst) begin
      assert (!(tl_start && active));
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l]) begin
          assert (write_position[l] < 7'(ENTRIES));
          assert (!kept_valid[write_position[l][4:0]]);
        end
      end
    end
  end

endmodule
