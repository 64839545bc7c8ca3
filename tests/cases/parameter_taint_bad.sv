// ----------------------------------------------------------------------------
// parameter_taint_bad.sv   Mutant registers claimed equal to the real ones
// ----------------------------------------------------------------------------

// The mutant registers compared directly with the real ones. Both differ
// in reachable states, so both checks must fail.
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

  assign context_holds = late_ctx == sum_ctx;
  assign sum_holds     = !odd_count;

endmodule

bind lic_template_acc parameter_taint_check u_parameter_taint_check (.*);
