// ----------------------------------------------------------------------------
// lic_interp_v.sv   Vertical 8-tap filter, rounding and clipping
// ----------------------------------------------------------------------------

module lic_interp_v
  import lic_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic                                    h_valid,
  input  logic [GROUP_INTERMEDIATE_BITS-1:0]      h_sample,
  input  logic [5:0]                              h_row,
  input  logic [GROUP_INDEX_BITS-1:0]             h_group,
  input  logic                                    h_last,
  input  cand_ctx_t                               h_ctx,
  input  logic [6:0][GROUP_INTERMEDIATE_BITS-1:0] lb_rows,

  output logic                                    vf_valid,
  output logic [GROUP_SAMPLE_BITS-1:0]            vf_sample,
  output logic [5:0]                              vf_row,
  output logic [GROUP_INDEX_BITS-1:0]             vf_group,
  output logic                                    vf_last,
  output cand_ctx_t                               vf_ctx
);

  localparam int LANES  = SAMPLES_PER_CYCLE;
  localparam int TAPS   = 8;
  localparam int WIDTH  = 26;
  localparam int SLOTS  = 18;
  localparam int LEVELS = 6;

  // Set bits of the largest coefficient magnitude of each tap over the
  // phases, and the rows left after each level of 3:2 compression
  localparam int SLOTS_PER_TAP [TAPS]       = '{1, 1, 3, 4, 4, 3, 1, 1};
  localparam int LEVEL_ROWS    [LEVELS + 1] = '{18, 12, 8, 6, 4, 3, 2};

  // Every negative slot is added inverted, so each needs one more LSB, and
  // the rounding constant joins them.
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(512 + 8);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gclk;
  logic partial_valid;

  lic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (h_valid | partial_valid | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Filter terms
  // ==========================================================================

  localparam shift_table_t SHIFT = FILTER_SHIFTS;

  function automatic int slot_base(input int k);
    int base;
    base = 0;
    for (int i = 0; i < k; i++) begin
      base += SLOTS_PER_TAP[i];
    end
    return base;
  endfunction

  // ==========================================================================
  // Stage 1: terms and carry-save sum
  // ==========================================================================

  // Output row j-7 needs intermediate rows j-7 to j, so rows 0 to 6 only fill
  // the line buffer.
  logic                                            output_row;
  logic        [1:0]                               phase;
  logic        [TAPS-1:0][GROUP_INTERMEDIATE_BITS-1:0] column;
  logic signed [WIDTH-1:0]                         raw;
  logic        [WIDTH-1:0]                         level      [SLOTS];
  logic        [WIDTH-1:0]                         next_level [SLOTS];
  logic        [WIDTH-1:0]                         sum_next   [LANES];
  logic        [WIDTH-1:0]                         carry_next [LANES];

  assign output_row = h_valid && (h_row >= 6'd7);
  assign phase      = h_ctx.qy[1:0];
  assign column     = {h_sample, lb_rows};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin

      // Terms
      for (int k = 0; k < TAPS; k++) begin
        for (int j = 0; j < SLOTS_PER_TAP[k]; j++) begin
          raw = '0;
          for (int p = 0; p < 4; p++) begin
            if ((phase == 2'(p)) && (SHIFT[p][k][j] != 4'hf)) begin
              raw = WIDTH'($signed(column[k][16 * lane +: 16])) <<< SHIFT[p][k][j];
            end
          end
          level[slot_base(k) + j] = (filter_tap(2'd2, 3'(k)) < 0) ? ~raw : raw;
        end
      end

      // 3:2 compression
      for (int l = 0; l < LEVELS; l++) begin
        next_level = '{default: '0};
        for (int i = 0; i < LEVEL_ROWS[l] / 3; i++) begin
          next_level[2 * i]     = level[3 * i] ^ level[3 * i + 1] ^ level[3 * i + 2];
          next_level[2 * i + 1] = ((level[3 * i] & level[3 * i + 1]) | (level[3 * i] & level[3 * i + 2])
                                 | (level[3 * i + 1] & level[3 * i + 2])) << 1;
        end
        for (int i = 3 * (LEVEL_ROWS[l] / 3); i < LEVEL_ROWS[l]; i++) begin
          next_level[i - LEVEL_ROWS[l] / 3] = level[i];
        end
        level = next_level;
      end

      sum_next[lane]   = level[0];
      carry_next[lane] = level[1];
    end
  end

  // The last level compresses a sum and two carries, so the two low bits of
  // the carry vector are always zero and are not stored.
  logic [WIDTH-1:0]            sum_vector   [LANES];
  logic [WIDTH-3:0]            carry_vector [LANES];
  logic [5:0]                  partial_row;
  logic [GROUP_INDEX_BITS-1:0] partial_group;
  logic                        partial_last;
  cand_ctx_t                   partial_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= output_row;
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_vector[lane]   <= sum_next[lane];
      carry_vector[lane] <= carry_next[lane][WIDTH-1:2];
    end
    partial_row   <= h_row - 6'd7;
    partial_group <= h_group;
    partial_last  <= h_last;
    partial_ctx   <= h_ctx;
  end

  // ==========================================================================
  // Stage 2: add, round and clip
  // ==========================================================================

  logic signed [WIDTH-1:0]      sum [LANES];
  logic        [LANES-1:0][9:0] prediction;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum[lane]        = sum_vector[lane] + {carry_vector[lane], 2'b00} + CORRECTION;
      prediction[lane] = round_clip(sum[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vf_valid <= 1'b0;
    end else begin
      vf_valid <= partial_valid;
    end
  end

  always_ff @(posedge gclk) begin
    vf_sample <= prediction;
    vf_row    <= partial_row;
    vf_group  <= partial_group;
    vf_last   <= partial_last;
    vf_ctx    <= partial_ctx;
  end

endmodule
