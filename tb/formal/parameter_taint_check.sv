// ----------------------------------------------------------------------------
// parameter_taint_check.sv   Derivation inputs that differ reach no result
// ----------------------------------------------------------------------------

// Two mutants of the template sums are modelled beside the real registers.
// The first loads sum_ctx in every cycle except those of mp_start, so it
// holds the new context one cycle late. The second flips bit 15 of every
// accumulation of sum_x, so it differs from the real sum exactly while the
// count of accumulations since mp_start is odd (see sum_step.sv).
//
// The derivation pipeline moves all its stages together on one gate enable,
// so a stage loaded from differing inputs is followed by a taint bit moved
// on the same enable. Both checks hold when the held fields taken at
// sum_valid never differ and no tainted stage reaches param_valid, the only
// cycle in which the compensation takes scale and offset.
module parameter_taint_check
  import lic_pkg::*;
(
  input  logic      clk,
  input  logic      rst,
  input  logic      mp_start,
  input  cand_ctx_t mp_ctx,
  input  cand_ctx_t sum_ctx,
  input  logic      sum_valid,
  input  logic      reduce_valid
);

  localparam int STAGES = DERIVE_STAGES;

  // ==========================================================================
  // Mutant registers
  // ==========================================================================

  cand_ctx_t late_ctx;
  logic      odd_count;

  always_ff @(posedge clk) begin
    if (!mp_start) begin
      late_ctx <= mp_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (mp_start) begin
      odd_count <= 1'b0;
    end else if (reduce_valid) begin
      odd_count <= !odd_count;
    end
  end

  // ==========================================================================
  // Derivation pipeline copy
  // ==========================================================================

  logic [STAGES-1:0] valid_pipe;
  logic              enable;
  logic [STAGES-1:0] context_taint;
  logic [STAGES-1:0] sum_taint;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], sum_valid};
    end
  end

  assign enable = sum_valid | (|valid_pipe[STAGES-2:0]) | rst;

  always_ff @(posedge clk) begin
    if (enable) begin
      context_taint <= {context_taint[STAGES-2:0], late_ctx != sum_ctx};
      sum_taint     <= {sum_taint[STAGES-2:0], odd_count};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  (* keep *) logic context_holds;
  (* keep *) logic sum_holds;

  assign context_holds = !(sum_valid && late_ctx != sum_ctx) && !(valid_pipe[STAGES-1] && context_taint[STAGES-1]);
  assign sum_holds     = !(sum_valid && odd_count) && !(valid_pipe[STAGES-1] && sum_taint[STAGES-1]);

endmodule

bind lic_template_acc parameter_taint_check u_parameter_taint_check (.*);
