// ----------------------------------------------------------------------------
// lic_interp_h.sv   Horizontal 8-tap filter, N lanes
// ----------------------------------------------------------------------------

module lic_interp_h
  import lic_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              rd_valid,
  input  logic [119:0]      rd_word,
  input  logic [5:0]        rd_row,
  input  logic [1:0]        rd_index,
  input  logic              rd_last,
  input  cand_ctx_t         rd_ctx,

  output logic              h_valid,
  output logic [127:0]      h_sample,
  output logic [5:0]        h_row,
  output logic [1:0]        h_group,
  output logic              h_last,
  output cand_ctx_t         h_ctx
);

  localparam int LANES        = SAMPLES_PER_CYCLE;
  localparam int TAPS         = 8;
  localparam int WORD_SAMPLES = 12;
  localparam int ROW_SAMPLES  = 4 * WORD_SAMPLES;
  localparam int SPAN         = LANES + TAPS - 1;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gclk;
  logic busy;
  logic pending_valid;
  logic command_valid;
  logic window_valid;
  logic partial_valid;

  assign busy = rd_valid | pending_valid | command_valid | window_valid | partial_valid;

  lic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Row words and group issue
  // ==========================================================================

  // One clock gate per word replaces a load enable on 480 flops
  logic [3:0][119:0] row_words;

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic         word_gclk;
    logic [119:0] word;

    lic_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((rd_valid && (rd_index == 2'(w))) | rst),
      .test_enable (scan_en),
      .gclk        (word_gclk)
    );

    always_ff @(posedge word_gclk) begin
      word <= rd_word;
    end

    assign row_words[w] = word;
  end

  // Group g is issued once word g+1 of its row is stored. A 32-wide row has
  // only four words, so its last group follows one cycle after the third.
  logic       issue_now;
  logic       pending_set;
  logic [1:0] issue_group;
  logic [2:0] row_groups;

  assign row_groups  = 3'(size_of(rd_ctx.wcode) >> 3);
  assign issue_group = rd_index - 2'd1;
  assign issue_now   = rd_valid && (rd_index != 2'd0) && ({1'b0, issue_group} < row_groups);
  assign pending_set = rd_valid && (rd_index == 2'd3) && (rd_ctx.wcode == 2'd2);

  logic      [5:0] pending_row;
  logic            pending_last;
  cand_ctx_t       pending_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_set;
    end
  end

  always_ff @(posedge gclk) begin
    pending_row  <= rd_row;
    pending_last <= rd_last;
    pending_ctx  <= rd_ctx;
  end

  // ==========================================================================
  // Stage 1: group command
  // ==========================================================================

  logic      [1:0] command_group;
  logic      [5:0] command_row;
  logic            command_last;
  cand_ctx_t       command_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= pending_valid | issue_now;
    end
  end

  always_ff @(posedge gclk) begin
    if (pending_valid) begin
      command_group <= 2'd3;
      command_row   <= pending_row;
      command_last  <= pending_last;
      command_ctx   <= pending_ctx;
    end else begin
      // The last group of a 32-wide row is the pending one
      command_group <= issue_group;
      command_row   <= rd_row;
      command_last  <= rd_last && !pending_set;
      command_ctx   <= rd_ctx;
    end
  end

  // ==========================================================================
  // Stage 2: sample window
  // ==========================================================================

  // Group g needs row columns 8g+fx+2 to 8g+fx+16, fx being -1 or 0
  logic [ROW_SAMPLES-1:0][9:0] row_sample;
  logic [SPAN:0][9:0]          chunk;
  logic [SPAN-1:0][9:0]        window_next;

  always_comb begin
    for (int c = 0; c < ROW_SAMPLES; c++) begin
      row_sample[c] = row_words[c / WORD_SAMPLES][10 * (c % WORD_SAMPLES) +: 10];
    end
    for (int p = 0; p <= SPAN; p++) begin
      chunk[p] = row_sample[8 * command_group + 1 + p];
    end
    for (int p = 0; p < SPAN; p++) begin
      window_next[p] = command_ctx.qx[2] ? chunk[p] : chunk[p + 1];
    end
  end

  logic [SPAN-1:0][9:0] window;
  logic           [1:0] window_group;
  logic           [5:0] window_row;
  logic                 window_last;
  cand_ctx_t            window_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= command_valid;
    end
  end

  always_ff @(posedge gclk) begin
    window       <= window_next;
    window_group <= command_group;
    window_row   <= command_row;
    window_last  <= command_last;
    window_ctx   <= command_ctx;
  end

  // ==========================================================================
  // Stage 3: tap products and pair sums
  // ==========================================================================


  localparam shift_table_t SHIFT = FILTER_SHIFTS;

  logic        [1:0]  phase;
  logic        [15:0] term      [LANES][TAPS][4];
  logic signed [18:0] pair_next [LANES][4];

  assign phase = window_ctx.qx[1:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < TAPS; k++) begin
        for (int j = 0; j < 4; j++) begin
          term[lane][k][j] = '0;
          for (int p = 0; p < 4; p++) begin
            if ((phase == 2'(p)) && (SHIFT[p][k][j] != 4'hf)) begin
              term[lane][k][j] = 16'(window[lane + k]) << SHIFT[p][k][j];
            end
          end
        end
      end
      for (int m = 0; m < 4; m++) begin
        pair_next[lane][m] = '0;
        for (int k = 2 * m; k < 2 * m + 2; k++) begin
          for (int j = 0; j < 4; j++) begin
            if (filter_tap(2'd2, 3'(k)) < 0) begin
              pair_next[lane][m] = pair_next[lane][m] - 19'(term[lane][k][j]);
            end else begin
              pair_next[lane][m] = pair_next[lane][m] + 19'(term[lane][k][j]);
            end
          end
        end
      end
    end
  end

  logic signed [18:0] pair [LANES][4];
  logic        [1:0]  partial_group;
  logic        [5:0]  partial_row;
  logic               partial_last;
  cand_ctx_t          partial_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= window_valid;
    end
  end

  always_ff @(posedge gclk) begin
    pair          <= pair_next;
    partial_group <= window_group;
    partial_row   <= window_row;
    partial_last  <= window_last;
    partial_ctx   <= window_ctx;
  end

  // ==========================================================================
  // Stage 4: sum and scale
  // ==========================================================================

  logic signed [20:0]            sum [LANES];
  logic        [LANES-1:0][15:0] intermediate;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum[lane] = 21'(pair[lane][0]) + 21'(pair[lane][1]) + 21'(pair[lane][2]) + 21'(pair[lane][3]);
      intermediate[lane] = 16'(sum[lane] >>> 2);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= partial_valid;
    end
  end

  always_ff @(posedge gclk) begin
    h_sample <= intermediate;
    h_group  <= partial_group;
    h_row    <= partial_row;
    h_last   <= partial_last;
    h_ctx    <= partial_ctx;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pending_valid && issue_now));
    end
  end

endmodule
