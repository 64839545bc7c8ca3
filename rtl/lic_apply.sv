// ----------------------------------------------------------------------------
// lic_apply.sv   LIC scale, offset and clipping
// ----------------------------------------------------------------------------

module lic_apply
  import lic_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_early,
  input  logic                         rst,

  // Delayed predictions
  input  logic                         delayed_valid,
  input  logic [GROUP_SAMPLE_BITS-1:0] delayed_sample,
  input  logic [5:0]                   delayed_row,
  input  logic                         delayed_half,
  input  logic                         delayed_last,
  input  cand_ctx_t                    delayed_ctx,

  // Scale and offset
  input  logic                         param_valid,
  input  logic [6:0]                   param_scale,
  input  logic signed [9:0]            param_offset,
  input  cand_ctx_t                    param_ctx,

  // Compensated samples, CU rows only
  output logic                         comp_valid,
  output logic [GROUP_SAMPLE_BITS-1:0] comp_sample,
  output logic [4:0]                   comp_row,
  output logic                         comp_half,
  output logic                         comp_last,
  output cand_ctx_t                    comp_ctx,
  output logic [6:0]                   comp_scale,
  output logic signed [9:0]            comp_offset
);

  localparam int LANES = SAMPLES_PER_CYCLE;

  // ==========================================================================
  // Parameters
  // ==========================================================================

  // Consecutive candidates leave the vertical filter eight rows apart at
  // least, while the line buffer refills, so the previous candidate's last
  // CU sample has passed before the next scale and offset arrive, and the
  // derivation's budget brings them before the first CU sample. They are
  // loaded straight into the registers that the multiply reads.
  logic              cu_sample;
  logic [6:0]        active_scale;
  logic signed [9:0] active_offset;
  cand_ctx_t         active_ctx;
  logic              active_valid;

  assign cu_sample = delayed_valid && (delayed_row != 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_valid <= 1'b0;
    end else if (param_valid) begin
      active_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (param_valid) begin
      active_scale  <= param_scale;
      active_offset <= param_offset;
      active_ctx    <= param_ctx;
    end
  end

  // Every CU sample is compensated with its own candidate's parameters
  own_parameters: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0)
    !cu_sample || (active_valid && (active_ctx == delayed_ctx)));

  // ==========================================================================
  // Scale
  // ==========================================================================

  logic              scaled_valid;
  logic [16:0]       scaled [LANES];
  logic [4:0]        scaled_row;
  logic              scaled_half;
  logic              scaled_last;
  cand_ctx_t         scaled_ctx;
  logic [6:0]        scaled_scale;
  logic signed [9:0] scaled_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= cu_sample;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      scaled[lane] <= active_scale * delayed_sample[10*lane +: 10];
    end
    scaled_row    <= 5'(delayed_row - 6'd1);
    scaled_half   <= delayed_half;
    scaled_last   <= delayed_last;
    scaled_ctx    <= delayed_ctx;
    scaled_scale  <= active_scale;
    scaled_offset <= active_offset;
  end

  // ==========================================================================
  // Offset and clipping
  // ==========================================================================

  logic [GROUP_SAMPLE_BITS-1:0] clipped;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic signed [12:0] shifted;
      shifted = signed'(13'((scaled[lane] + 17'd32) >> 6)) + 13'(scaled_offset);
      if (shifted < 13'sd0) begin
        clipped[10*lane +: 10] = 10'd0;
      end else if (shifted > 13'sd1023) begin
        clipped[10*lane +: 10] = 10'd1023;
      end else begin
        clipped[10*lane +: 10] = shifted[9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      comp_valid <= 1'b0;
    end else begin
      comp_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    comp_sample <= clipped;
    comp_row    <= scaled_row;
    comp_half   <= scaled_half;
    comp_last   <= scaled_last;
    comp_ctx    <= scaled_ctx;
    comp_scale  <= scaled_scale;
    comp_offset <= scaled_offset;
  end

endmodule
