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
  localparam int ENTRIES = 16;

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

  always_ff @(posedge gclk) begin
    if (tl_start) begin
      ctx <= tl_ctx;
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

  logic [LANES-1:0][5:0] lane_next;
  logic [LANES-1:0]      lane_req;
  logic [LANES-1:0]      lane_grant;
  logic [LANES-1:0][5:0] lane_window_row;

  // A lane may run ahead only as far as the buffer can hold its rows
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_req[l]        = active && (lane_next[l] <= last_row) && ({1'b0, lane_next[l]} < base_next + 7'd16);
      lane_window_row[l] = lane_next[l] + (upper ? 6'd1 : 6'd2);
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
      lane_next[0] <= 6'd0;
      lane_next[1] <= 6'd1;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_grant[l]) begin
          lane_next[l] <= lane_next[l] + 6'd2;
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

  // The filter and its sum share one stage, so a row reaches the buffer
  // four cycles after its grant. With a longer loop the 16 entries would
  // throttle the lanes while both banks are free.
  logic [LANES-1:0]                read_valid;
  logic [LANES-1:0]                data_valid;
  logic [LANES-1:0]                tap_valid;
  logic [LANES-1:0][5:0]           read_row;
  logic [LANES-1:0][5:0]           data_row;
  logic [LANES-1:0][5:0]           tap_row;
  logic [LANES-1:0][TAPS-1:0][9:0] tap_sample;
  logic [LANES-1:0][TAPS-1:0][9:0] tap_sample_next;
  logic        [15:0]              lane_term    [LANES][TAPS][4];
  logic signed [20:0]              lane_sum     [LANES];
  logic [LANES-1:0][15:0]          lane_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      data_valid <= '0;
      tap_valid  <= '0;
    end else begin
      read_valid <= lane_grant;
      data_valid <= read_valid;
      tap_valid  <= data_valid;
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
            if ((ctx.qx[1:0] == 2'(p)) && (SHIFT[p][k][j] != 4'hf)) begin
              lane_term[l][k][j] = 16'(tap_sample[l][k]) << SHIFT[p][k][j];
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
      write_position[l] = {1'b0, tap_row[l]} - base_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tl_start) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid;
      for (int l = 0; l < LANES; l++) begin
        if (tap_valid[l]) begin
          entry_valid[write_position[l][3:0]] <= 1'b1;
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
      if (tap_valid[l]) begin
        entry[write_position[l][3:0]] <= lane_result[l];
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

  logic signed [21:0]      vertical_term      [2][TAPS][4];
  logic signed [23:0]      vertical_pair      [2][4];
  logic signed [23:0]      vertical_pair_next [2][4];
  logic signed [25:0]      vertical_sum       [2];
  logic        [1:0][9:0]  prediction_next;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int k = 0; k < TAPS; k++) begin
        for (int j = 0; j < 4; j++) begin
          vertical_term[o][k][j] = '0;
          for (int p = 0; p < 4; p++) begin
            if ((ctx.qy[1:0] == 2'(p)) && (SHIFT[p][k][j] != 4'hf)) begin
              vertical_term[o][k][j] = 22'($signed(entry[o + k])) <<< SHIFT[p][k][j];
            end
          end
        end
      end
      for (int m = 0; m < 4; m++) begin
        vertical_pair_next[o][m] = '0;
        for (int k = 2 * m; k < 2 * m + 2; k++) begin
          for (int j = 0; j < 4; j++) begin
            if (filter_tap(2'd2, 3'(k)) < 0) begin
              vertical_pair_next[o][m] = vertical_pair_next[o][m] - 24'(vertical_term[o][k][j]);
            end else begin
              vertical_pair_next[o][m] = vertical_pair_next[o][m] + 24'(vertical_term[o][k][j]);
            end
          end
        end
      end
      vertical_sum[o] = 26'(vertical_pair[o][0]) + 26'(vertical_pair[o][1]) + 26'(vertical_pair[o][2])
                      + 26'(vertical_pair[o][3]) + 26'sd512;
      prediction_next[o] = round_clip(vertical_sum[o]);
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
  logic [1:0][19:0]  product_xx;
  logic [1:0][19:0]  product_xy;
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
    vertical_pair <= vertical_pair_next;
    filter_y      <= y_pairs[step[3:0]];
    prediction    <= prediction_next;
    predict_y     <= filter_y;
    for (int o = 0; o < 2; o++) begin
      product_xx[o] <= prediction[o] * prediction[o];
      product_xy[o] <= prediction[o] * predict_y[10 * o +: 10];
    end
    pair_x <= 11'(prediction[0]) + 11'(prediction[1]);
    pair_y <= 11'(predict_y[9:0]) + 11'(predict_y[19:10]);
  end

  assign total_x  = sum_x + 15'(pair_x);
  assign total_y  = sum_y + 15'(pair_y);
  assign total_xx = sum_xx + 25'(product_xx[0]) + 25'(product_xx[1]);
  assign total_xy = sum_xy + 25'(product_xy[0]) + 25'(product_xy[1]);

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
        if (tap_valid[l]) begin
          assert (write_position[l] < 7'(ENTRIES));
          assert (!kept_valid[write_position[l][3:0]]);
        end
      end
    end
  end

endmodule
