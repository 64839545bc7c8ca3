// ----------------------------------------------------------------------------
// lic_interp_h.sv   Horizontal 8-tap filter, N lanes
// ----------------------------------------------------------------------------

module lic_interp_h
  import lic_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_early,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               rd_valid,
  input  logic [119:0]                       rd_word,
  input  logic [5:0]                         rd_row,
  input  logic [1:0]                         rd_index,
  input  logic                               rd_last,
  input  cand_ctx_t                          rd_ctx,

  output logic                               h_valid,
  output logic [GROUP_INTERMEDIATE_BITS-1:0] h_sample,
  output logic [5:0]                         h_row,
  output logic [GROUP_INDEX_BITS-1:0]        h_group,
  output logic                               h_last,
  output cand_ctx_t                          h_ctx,
  output logic                               lb_read,
  output logic [GROUP_INDEX_BITS-1:0]        lb_group
);

  localparam int LANES        = SAMPLES_PER_CYCLE;
  localparam int WORD_SAMPLES = 12;
  localparam int ROW_SAMPLES  = 4 * WORD_SAMPLES;
  localparam int SPAN         = LANES + FILTER_TAPS - 1;
  localparam int COPY_FIRST   = LANES + 1;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gclk;
  logic busy;
  logic command_valid;
  logic window_valid;
  logic partial_valid;

  assign busy = rd_valid | command_valid | window_valid | partial_valid;

  lic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Row words
  // ==========================================================================

  // One clock gate per word replaces a load enable on each word. Column 0
  // serves only the left template, and columns above 40 no width at all, so
  // they are not stored.
  logic [ROW_SAMPLES-1:0][9:0] row_sample;

  for (genvar w = 0; w < 4; w++) begin : g_word
    localparam int FIRST = (w == 0) ? 1 : 0;
    localparam int LAST  = (w == 3) ? 4 : WORD_SAMPLES - 1;

    logic                   word_gclk;
    logic [LAST:FIRST][9:0] word;

    lic_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((rd_valid && (rd_index == 2'(w))) | rst),
      .test_enable (scan_en),
      .gclk        (word_gclk)
    );

    always_ff @(posedge word_gclk) begin
      word <= rd_word[10 * FIRST +: 10 * (LAST - FIRST + 1)];
    end

    for (genvar c = 0; c < WORD_SAMPLES; c++) begin : g_column
      if ((c < FIRST) || (c > LAST)) begin : g_unused
        assign row_sample[WORD_SAMPLES * w + c] = '0;
      end else begin : g_stored
        assign row_sample[WORD_SAMPLES * w + c] = word[c];
      end
    end
  end

  // Group 1 reads columns 5 to 11 from a copy of word 0, taken when word 1
  // arrives. At W = 8 the next row's word 0 replaces the original one cycle
  // before group 1 is taken.
  logic                                  copy_gclk;
  logic [WORD_SAMPLES-1:COPY_FIRST][9:0] word_copy;

  lic_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      ((rd_valid && (rd_index == 2'd1)) | rst),
    .test_enable (scan_en),
    .gclk        (copy_gclk)
  );

  always_ff @(posedge copy_gclk) begin
    word_copy <= row_sample[WORD_SAMPLES-1:COPY_FIRST];
  end

  // ==========================================================================
  // Stage 1: group command
  // ==========================================================================

  // Group 0 is issued when word 1 arrives and reads the word registers in
  // the next cycle. The other groups follow one a cycle, and a row's slot is
  // W/N cycles, so the next row's group 0 follows the last group.
  logic                        row_start;
  logic [GROUP_INDEX_BITS-1:0] command_group;
  logic [5:0]                  command_row;
  logic                        command_last_row;
  cand_ctx_t                   command_ctx;
  logic                        command_end;

  assign row_start   = rd_valid && (rd_index == 2'd1);
  assign command_end = (command_group == row_last_group(command_ctx.wcode));

  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= row_start || (command_valid && !command_end);
    end
  end

  always_ff @(posedge gclk) begin
    if (row_start) begin
      command_group    <= '0;
      command_row      <= rd_row;
      command_last_row <= rd_last;
      command_ctx      <= rd_ctx;
    end else begin
      command_group <= command_group + 1'b1;
    end
  end

  // ==========================================================================
  // Stage 2: sample window
  // ==========================================================================

  // Group g needs row columns 4g+fx+2 to 4g+fx+12, fx being -1 or 0
  logic [SPAN:0][9:0]   chunk;
  logic [SPAN-1:0][9:0] window_next;

  always_comb begin
    for (int p = 0; p <= SPAN; p++) begin
      chunk[p] = row_sample[LANES * command_group + 1 + p];
    end
    if (command_group == GROUP_INDEX_BITS'(1)) begin
      for (int p = 0; p < WORD_SAMPLES - COPY_FIRST; p++) begin
        chunk[p] = word_copy[COPY_FIRST + p];
      end
    end
    for (int p = 0; p < SPAN; p++) begin
      window_next[p] = command_ctx.qx[2] ? chunk[p] : chunk[p + 1];
    end
  end

  logic [SPAN-1:0][9:0]        window;
  logic [GROUP_INDEX_BITS-1:0] window_group;
  logic [5:0]                  window_row;
  logic                        window_last;
  cand_ctx_t                   window_ctx;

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
    window_last  <= command_last_row && command_end;
    window_ctx   <= command_ctx;
  end

  // ==========================================================================
  // Stage 3: terms and carry-save sum
  // ==========================================================================

  localparam int WIDTH = 18;

  // Sums lie in -24,552 to 90,024, which 18 bits hold. A negative slot adds
  // the 16-bit inverse of its term, its negative plus 3 * 2^16 - 1. Over the
  // eight negative slots the 3 * 2^16 add up to a multiple of 2^18, so the
  // last row of the tree only adds the eight ones.
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(8);

  logic [3:0]       phase_select;
  logic [15:0]      term;
  logic [WIDTH-1:0] level      [FILTER_SLOTS];
  logic [WIDTH-1:0] next_level [FILTER_SLOTS];
  logic [WIDTH-1:0] tree_next  [LANES][3];

  // The phase is decoded from the window's context. A one-hot copy stored
  // beside that context kept the equivalence proof of the placed netlist
  // from pairing the registers.
  assign phase_select = 4'b0001 << window_ctx.qx[1:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin

      // Terms
      for (int k = 0; k < FILTER_TAPS; k++) begin
        for (int j = 0; j < FILTER_SLOTS_PER_TAP[k]; j++) begin
          term = '0;
          for (int p = 0; p < 4; p++) begin
            if (FILTER_SHIFTS[p][k][j] != 4'hf) begin
              term = term | ({16{phase_select[p]}} & (16'(window[lane + k]) << FILTER_SHIFTS[p][k][j]));
            end
          end
          if (filter_tap(2'd2, 3'(k)) < 0) begin
            term = ~term;
          end
          level[filter_slot_base(k) + j] = WIDTH'(term);
        end
      end
      level[FILTER_TERMS] = CORRECTION;

      // 3:2 compression
      for (int l = 0; l < FILTER_LEVELS; l++) begin
        next_level = '{default: '0};
        for (int i = 0; i < FILTER_LEVEL_ROWS[l] / 3; i++) begin
          next_level[2 * i]     = level[3 * i] ^ level[3 * i + 1] ^ level[3 * i + 2];
          next_level[2 * i + 1] = ((level[3 * i] & level[3 * i + 1]) | (level[3 * i] & level[3 * i + 2])
                                 | (level[3 * i + 1] & level[3 * i + 2])) << 1;
        end
        for (int i = 3 * (FILTER_LEVEL_ROWS[l] / 3); i < FILTER_LEVEL_ROWS[l]; i++) begin
          next_level[i - FILTER_LEVEL_ROWS[l] / 3] = level[i];
        end
        level = next_level;
      end

      for (int r = 0; r < 3; r++) begin
        tree_next[lane][r] = level[r];
      end
    end
  end

  // The tree stops one level short of two rows, which leaves a sum, its
  // carry and a carry of the level before. Bit 0 of the carry and bits 2:0
  // and 17 of the last row are always zero, and bit 0 of the sum reaches no
  // output bit, so none of them is stored.
  logic [WIDTH-2:0]            sum_vector   [LANES];
  logic [WIDTH-2:0]            carry_vector [LANES];
  logic [WIDTH-5:0]            rest_vector  [LANES];
  logic [GROUP_INDEX_BITS-1:0] partial_group;
  logic [5:0]                  partial_row;
  logic                        partial_last;
  cand_ctx_t                   partial_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= window_valid;
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_vector[lane]   <= tree_next[lane][0][WIDTH-1:1];
      carry_vector[lane] <= tree_next[lane][1][WIDTH-1:1];
      rest_vector[lane]  <= tree_next[lane][2][WIDTH-2:3];
    end
    partial_group <= window_group;
    partial_row   <= window_row;
    partial_last  <= window_last;
    partial_ctx   <= window_ctx;
  end

  // ==========================================================================
  // Stage 4: sum and scale
  // ==========================================================================

  logic [WIDTH-1:0]       sum [LANES];
  logic [LANES-1:0][15:0] intermediate;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum[lane]          = {sum_vector[lane], 1'b0} + {carry_vector[lane], 1'b0}
                         + {1'b0, rest_vector[lane], 3'b000};
      intermediate[lane] = sum[lane][WIDTH-1:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= partial_valid;
    end
  end

  // The line buffer reads the group of the next cycle
  assign lb_read  = partial_valid;
  assign lb_group = partial_group;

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

  // A row starts only after the previous row's last group
  always_ff @(posedge clk) begin
    if (!rst_early && !rst) begin
      assert (!(row_start && command_valid && !command_end));
    end
  end

endmodule
