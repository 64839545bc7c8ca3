// ----------------------------------------------------------------------------
// lic_cost.sv   Candidate cost, minimum search and stage winner
// ----------------------------------------------------------------------------

module lic_cost
  import lic_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_early,
  input  logic                    rst,

  // Job state and rates
  input  slot_info_t [1:0]        slot_info,
  input  logic [191:0]            rate_table,

  // Last compensated sample of a candidate
  input  logic                    comp_valid,
  input  logic                    comp_last,
  input  cand_ctx_t               comp_ctx,

  // Candidate SATD
  input  logic                    satd_valid,
  input  logic [23:0]             satd_sum,
  input  logic [6:0]              satd_scale,
  input  logic signed [9:0]       satd_offset,
  input  cand_ctx_t               satd_ctx,

  // Half-sample winner
  output logic                    win_valid,
  output logic signed [2:0]       win_qx,
  output logic signed [2:0]       win_qy,

  // Best candidate of the job
  output logic                    best_valid,
  input  logic                    best_ready,
  output logic                    best_slot,
  output logic [24:0]             best_cost,
  output logic [6:0]              best_scale,
  output logic signed [9:0]       best_offset,
  output logic signed [2:0]       best_dx,
  output logic signed [2:0]       best_dy
);

  // ==========================================================================
  // Rate term
  // ==========================================================================

  // LAMBDA * RATE is formed two rate bits a cycle, from the top, in the six
  // cycles after the last compensated sample, while the SATD finishes.
  logic [2:0]  rate_steps;
  logic [11:0] rate_entry;
  logic [15:0] rate_lambda;
  logic [27:0] rate_product;
  logic [19:0] rate_term;
  cand_ctx_t   rate_ctx;

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_steps <= 3'd0;
    end else if (comp_valid && comp_last) begin
      rate_steps <= 3'd6;
    end else if (rate_steps != 3'd0) begin
      rate_steps <= rate_steps - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (comp_valid && comp_last) begin
      rate_entry   <= rate_table[12*comp_ctx.cand +: 12];
      rate_lambda  <= slot_info[comp_ctx.slot].lambda;
      rate_product <= '0;
      rate_ctx     <= comp_ctx;
    end else if (rate_steps != 3'd0) begin
      rate_entry   <= rate_entry << 2;
      rate_product <= (rate_product << 2) + 28'(rate_lambda * rate_entry[11:10]);
    end
  end

  assign rate_term = rate_product[27:8];

  rate_ready: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0)
    !satd_valid || ((rate_ctx == satd_ctx) && (rate_steps == 3'd0)));

  // ==========================================================================
  // Minimum search
  // ==========================================================================

  logic              cost_valid;
  logic [24:0]       cost;
  logic              cost_slot;
  logic [3:0]        cost_cand;
  logic signed [2:0] cost_qx;
  logic signed [2:0] cost_qy;
  logic [6:0]        cost_scale;
  logic signed [9:0] cost_offset;
  logic [24:0]       run_cost;
  logic [3:0]        run_cand;
  logic              run_slot;
  logic [6:0]        run_scale;
  logic signed [9:0] run_offset;
  logic signed [2:0] run_qx;
  logic signed [2:0] run_qy;
  logic              better;
  logic              final_cand;
  logic              pending;
  logic              output_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= satd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (satd_valid) begin
      cost        <= 25'(satd_sum) + 25'(rate_term);
      cost_slot   <= satd_ctx.slot;
      cost_cand   <= satd_ctx.cand;
      cost_qx     <= satd_ctx.qx;
      cost_qy     <= satd_ctx.qy;
      cost_scale  <= satd_scale;
      cost_offset <= satd_offset;
    end
  end

  assign better      = (cost_cand == 4'd0) || (cost < run_cost)
                    || ((cost == run_cost) && (cost_cand < run_cand));
  assign final_cand  = cost_valid && (cost_cand == 4'(CANDIDATES - 1));
  assign output_free = !best_valid || best_ready;

  always_ff @(posedge clk) begin
    if (cost_valid && better) begin
      run_cost   <= cost;
      run_cand   <= cost_cand;
      run_slot   <= cost_slot;
      run_scale  <= cost_scale;
      run_offset <= cost_offset;
      run_qx     <= cost_qx;
      run_qy     <= cost_qy;
    end
  end

  // Half-sample winner after candidate 7
  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= cost_valid && (cost_cand == 4'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (cost_valid && (cost_cand == 4'd7)) begin
      win_qx <= better ? cost_qx : run_qx;
      win_qy <= better ? cost_qy : run_qy;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  // A result that finds the port busy stays in the run registers until the
  // port frees. The next job needs the buffer half of the result still on the
  // port, so its candidates cannot arrive before then.
  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
      pending    <= 1'b0;
    end else begin
      if (final_cand && output_free) begin
        best_valid <= 1'b1;
      end else if (pending && output_free) begin
        best_valid <= 1'b1;
      end else if (best_ready) begin
        best_valid <= 1'b0;
      end
      if (final_cand && !output_free) begin
        pending <= 1'b1;
      end else if (output_free) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (final_cand && output_free) begin
      best_slot   <= cost_slot;
      best_cost   <= better ? cost : run_cost;
      best_scale  <= better ? cost_scale : run_scale;
      best_offset <= better ? cost_offset : run_offset;
      best_dx     <= better ? cost_qx : run_qx;
      best_dy     <= better ? cost_qy : run_qy;
    end else if (pending && output_free) begin
      best_slot   <= run_slot;
      best_cost   <= run_cost;
      best_scale  <= run_scale;
      best_offset <= run_offset;
      best_dx     <= run_qx;
      best_dy     <= run_qy;
    end
  end

  result_not_lost: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0) !cost_valid || !pending);

endmodule
