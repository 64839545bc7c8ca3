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

  localparam int LANES = SAMPLES_PER_CYCLE;
  localparam int WIDTH = 23;

  // Every negative slot is added inverted, so each needs one more LSB, and
  // the rounding constant joins them as the last row of the tree. With the
  // constant the sums lie in -1,079,776 to 2,128,352, which 23 bits hold.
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
  // Stage 1: terms and carry-save sum
  // ==========================================================================

  // Output row j-7 needs intermediate rows j-7 to j, so rows 0 to 6 only fill
  // the line buffer.
  logic                                                       output_row;
  logic        [3:0]                                          phase_select;
  logic        [FILTER_TAPS-1:0][GROUP_INTERMEDIATE_BITS-1:0] column;
  logic signed [WIDTH-1:0]                                    sample;
  logic signed [WIDTH-1:0]                                    raw;
  logic        [WIDTH-1:0]                                    level      [FILTER_SLOTS];
  logic        [WIDTH-1:0]                                    next_level [FILTER_SLOTS];
  logic        [WIDTH-1:0]                                    tree_next  [LANES][3];

  assign output_row = h_valid && (h_row >= 6'd7);
  assign column     = {h_sample, lb_rows};

  // The phase is decoded into a register one cycle after the context
  // arrives, which keeps the decode out of the adder tree. That is early
  // enough, because the first seven rows of a candidate only fill the line
  // buffer.
  always_ff @(posedge gclk) begin
    phase_select <= 4'b0001 << h_ctx.qy[1:0];
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin

      // Terms
      for (int k = 0; k < FILTER_TAPS; k++) begin
        for (int j = 0; j < FILTER_SLOTS_PER_TAP[k]; j++) begin
          sample = WIDTH'($signed(column[k][16 * lane +: 16]));
          raw    = '0;
          for (int p = 0; p < 4; p++) begin
            if (FILTER_SHIFTS[p][k][j] != 4'hf) begin
              raw = raw | ({WIDTH{phase_select[p]}} & (sample <<< FILTER_SHIFTS[p][k][j]));
            end
          end
          level[filter_slot_base(k) + j] = (filter_tap(2'd2, 3'(k)) < 0) ? ~raw : raw;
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
  // of the last row are always zero, and bit 0 of the sum reaches no output
  // bit, so none of them is stored.
  logic [WIDTH-2:0]            sum_vector   [LANES];
  logic [WIDTH-2:0]            carry_vector [LANES];
  logic [WIDTH-4:0]            rest_vector  [LANES];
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
      sum_vector[lane]   <= tree_next[lane][0][WIDTH-1:1];
      carry_vector[lane] <= tree_next[lane][1][WIDTH-1:1];
      rest_vector[lane]  <= tree_next[lane][2][WIDTH-1:3];
    end
    partial_row   <= h_row - 6'd7;
    partial_group <= h_group;
    partial_last  <= h_last;
    partial_ctx   <= h_ctx;
  end

  // ==========================================================================
  // Stage 2: add and clip
  // ==========================================================================

  logic        [WIDTH-1:0]      sum     [LANES];
  logic signed [WIDTH-11:0]     rounded [LANES];
  logic        [LANES-1:0][9:0] prediction;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum[lane]     = {sum_vector[lane], 1'b0} + {carry_vector[lane], 1'b0} + {rest_vector[lane], 3'b000};
      rounded[lane] = sum[lane][WIDTH-1:10];
      if (rounded[lane] < 0) begin
        prediction[lane] = 10'd0;
      end else if (rounded[lane] > (WIDTH - 10)'(1023)) begin
        prediction[lane] = 10'd1023;
      end else begin
        prediction[lane] = rounded[lane][9:0];
      end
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
