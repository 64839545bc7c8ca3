// ----------------------------------------------------------------------------
// lic_derive.sv   LIC scale and offset derivation
// ----------------------------------------------------------------------------

module lic_derive
  import lic_pkg::*;
(
  input  logic               clk,
  input  logic               rst_early,
  input  logic               rst,
  input  logic               scan_en,

  // Template sums
  input  logic               sum_valid,
  input  logic [15:0]        sum_x,
  input  logic [15:0]        sum_y,
  input  logic [25:0]        sum_xx,
  input  logic [25:0]        sum_xy,
  input  logic [6:0]         sum_nt,
  input  cand_ctx_t          sum_ctx,
  input  logic [1:0]         slot_licoff,

  // Scale and offset
  output logic               param_valid,
  output logic [6:0]         param_scale,
  output logic signed [9:0]  param_offset,
  output cand_ctx_t          param_ctx
);

  localparam int STAGES = DERIVE_STAGES;

  // ==========================================================================
  // Reciprocal table
  // ==========================================================================

  logic [14:0] recip_rom [64];

  for (genvar entry = 0; entry < 64; entry++) begin : g_recip
    assign recip_rom[entry] = recip(6'(entry));
  end

  // ==========================================================================
  // Valid pipeline and clock gate
  // ==========================================================================

  logic [STAGES-1:0] valid_pipe;
  logic              busy;
  logic              gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], sum_valid};
    end
  end

  assign busy        = |valid_pipe[STAGES-2:0];
  assign param_valid = valid_pipe[STAGES-1];

  lic_clock_gate u_gate (
    .clk         (clk),
    .enable      (sum_valid | busy | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Candidates are at least 16 cycles apart, so the fields that later
  // stages need are held once instead of travelling down the pipeline.
  logic [3:0]  nt_eighth;
  logic [15:0] held_sx;
  logic [15:0] held_sy;

  always_ff @(posedge gclk) begin
    if (sum_valid) begin
      nt_eighth <= sum_nt[6:3];
      held_sx   <= sum_x;
      held_sy   <= sum_y;
      param_ctx <= sum_ctx;
    end
  end

  // A LICOFF job takes DEN = 0 (scale 64) and reciprocal index 0 (offset 0)
  logic licoff;

  assign licoff = slot_licoff[param_ctx.slot];

  spaced_sums: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0) !sum_valid || !busy);

  // ==========================================================================
  // Products
  // ==========================================================================

  // NT * S = (S * NT/8) << 3, and NT/8 is 2, 3, 4, 5, 6 or 8, so two
  // shifted terms are enough and the product stays below 2^29.
  function automatic logic [28:0] times_eighth(input logic [25:0] value, input logic [3:0] eighth);
    logic [28:0] first;
    logic [28:0] second;
    first  = eighth[0] ? 29'(value) : ((eighth[1] && eighth[2]) ? 29'(value) << 1 : 29'd0);
    second = (eighth[1] && !eighth[2]) ? 29'(value) << 1
           : (eighth[2] ? 29'(value) << 2 : (eighth[3] ? 29'(value) << 3 : 29'd0));
    return first + second;
  endfunction

  // DEN is never negative by the Cauchy-Schwarz inequality and stays below
  // 2^32, so it is formed modulo 2^32
  den_positive: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0)
    !sum_valid || ({times_eighth(sum_xx, sum_nt[6:3]), 3'b000} >= 32'(sum_x) * 32'(sum_x)));

  // The products take SX and SY from held_sx and held_sy, a cycle after the
  // sums arrive, so that the multipliers start from local registers and not
  // from the template unit's sum registers.
  logic [28:0] nt_sxy_1;
  logic [28:0] nt_sxx_1;

  always_ff @(posedge gclk) begin
    nt_sxy_1 <= times_eighth(sum_xy, sum_nt[6:3]);
    nt_sxx_1 <= times_eighth(sum_xx, sum_nt[6:3]);
  end

  // Bits 1:0 of SX times its low byte are those of SX squared, 0 and SX[0],
  // so they are taken from held_sx instead of being stored.
  logic [23:0] square_low;
  logic [28:0] nt_sxy_2;
  logic [28:0] nt_sxx_2;
  logic [23:0] sx_sy_low_2;
  logic [23:0] sx_sy_high_2;
  logic [23:2] sx_sx_low_2;
  logic [23:0] sx_sx_high_2;

  assign square_low = held_sx * held_sx[7:0];

  always_ff @(posedge gclk) begin
    nt_sxy_2     <= nt_sxy_1;
    nt_sxx_2     <= nt_sxx_1;
    sx_sy_low_2  <= held_sx * held_sy[7:0];
    sx_sy_high_2 <= held_sx * held_sy[15:8];
    sx_sx_low_2  <= square_low[23:2];
    sx_sx_high_2 <= held_sx * held_sx[15:8];
  end

  // ==========================================================================
  // Numerator and denominator
  // ==========================================================================

  // DEN is 0 or 3 modulo 4, with both low bits equal to SX[0], so only bits
  // 31:2 are stored
  logic [31:0]        den_difference;
  logic signed [32:0] num;
  logic [31:2]        den;

  assign den_difference = {nt_sxx_2, 3'b000} - ({sx_sx_high_2, 8'h00} + {8'h00, sx_sx_low_2, 1'b0, held_sx[0]});

  always_ff @(posedge gclk) begin
    num <= signed'({1'b0, nt_sxy_2, 3'b000}) - signed'(33'({sx_sy_high_2, 8'h00}) + 33'(sx_sy_low_2));
    den <= den_difference[31:2];
  end

  // ==========================================================================
  // Normalization
  // ==========================================================================

  logic [31:0] den_value;
  logic [5:0]  den_length;

  assign den_value = {den, held_sx[0], held_sx[0]};

  always_comb begin
    den_length = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (den_value[bit_index]) begin
        den_length = 6'(bit_index + 1);
      end
    end
  end

  logic signed [32:0] num_4;
  logic [31:2]        den_4;
  logic [4:0]         shift_4;
  logic               den_zero_4;

  always_ff @(posedge gclk) begin
    num_4      <= num;
    den_4      <= den;
    shift_4    <= (den_length > 6'd6) ? 5'(den_length - 6'd6) : 5'd0;
    den_zero_4 <= (den_length == 6'd0) | licoff;
  end

  logic [5:0]         den_shifted;
  logic signed [32:0] num_shifted;
  logic signed [8:0]  num_clipped;

  assign den_shifted = 6'({den_4, held_sx[0], held_sx[0]} >> shift_4);
  assign num_shifted = num_4 >>> shift_4;

  always_comb begin
    if (num_shifted > 33'sd255) begin
      num_clipped = 9'sd255;
    end else if (num_shifted < -33'sd256) begin
      num_clipped = -9'sd256;
    end else begin
      num_clipped = num_shifted[8:0];
    end
  end

  logic [5:0]        den_index_5;
  logic signed [8:0] n_5;
  logic              den_zero_5;

  always_ff @(posedge gclk) begin
    den_index_5 <= den_shifted;
    n_5         <= num_clipped;
    den_zero_5  <= den_zero_4;
  end

  // ==========================================================================
  // Scale
  // ==========================================================================

  logic [14:0]       recip_6;
  logic signed [8:0] n_6;
  logic              den_zero_6;

  always_ff @(posedge gclk) begin
    recip_6    <= recip_rom[den_index_5];
    n_6        <= n_5;
    den_zero_6 <= den_zero_5;
  end

  // Every RECIP[d] exceeds 128, so a negative n always gives scale 0 and the
  // multiply needs only n[7:0], which is n when n is not negative
  logic [22:0] scale_product_7;
  logic        n_negative_7;
  logic        den_zero_7;

  always_ff @(posedge gclk) begin
    scale_product_7 <= n_6[7:0] * recip_6;
    n_negative_7    <= n_6[8];
    den_zero_7      <= den_zero_6;
  end

  logic [22:0] scale_rounded;
  logic [6:0]  scale_clipped;

  assign scale_rounded = scale_product_7 + 23'd128;

  always_comb begin
    if (den_zero_7) begin
      scale_clipped = 7'd64;
    end else if (n_negative_7) begin
      scale_clipped = 7'd0;
    end else if (scale_rounded[22:15] != 8'd0) begin
      scale_clipped = 7'd127;
    end else begin
      scale_clipped = scale_rounded[14:8];
    end
  end

  logic [6:0] scale_8;

  always_ff @(posedge gclk) begin
    scale_8 <= scale_clipped;
  end

  // ==========================================================================
  // Offset
  // ==========================================================================

  // a * SX from the upper three and the lower four bits of a
  logic [18:0] scaled_sx_high_9;
  logic [19:0] scaled_sx_low_9;
  logic [6:0]  scale_9;

  always_ff @(posedge gclk) begin
    scaled_sx_high_9 <= scale_8[6:4] * held_sx;
    scaled_sx_low_9  <= scale_8[3:0] * held_sx;
    scale_9          <= scale_8;
  end

  logic [16:0] scaled_sx_10;
  logic [6:0]  scale_10;

  always_ff @(posedge gclk) begin
    scaled_sx_10 <= 17'(({scaled_sx_high_9, 4'h0} + 23'(scaled_sx_low_9)) >> 6);
    scale_10     <= scale_9;
  end

  logic signed [17:0] deviation_11;
  logic [13:0]        recip_11;
  logic [6:0]         scale_11;

  always_ff @(posedge gclk) begin
    deviation_11 <= signed'({2'b00, held_sy}) - signed'({1'b0, scaled_sx_10});
    recip_11     <= recip_rom[licoff ? 6'd0 : {2'b00, nt_eighth}][13:0];
    scale_11     <= scale_10;
  end

  // 18 x 14 multiply, split over two stages
  logic signed [24:0] offset_low_12;
  logic signed [24:0] offset_high_12;
  logic [6:0]         scale_12;

  always_ff @(posedge gclk) begin
    offset_low_12  <= deviation_11 * signed'({1'b0, recip_11[6:0]});
    offset_high_12 <= deviation_11 * signed'({1'b0, recip_11[13:7]});
    scale_12       <= scale_11;
  end

  logic signed [33:0] offset_sum;
  logic signed [16:0] offset_rounded;

  assign offset_sum     = (34'(offset_high_12) <<< 7) + 34'(offset_low_12) + 34'sd65536;
  assign offset_rounded = 17'(offset_sum >>> 17);

  always_ff @(posedge gclk) begin
    if (offset_rounded > 17'sd511) begin
      param_offset <= 10'sd511;
    end else if (offset_rounded < -17'sd512) begin
      param_offset <= -10'sd512;
    end else begin
      param_offset <= offset_rounded[9:0];
    end
    param_scale <= scale_12;
  end

endmodule
