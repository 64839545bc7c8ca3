// ----------------------------------------------------------------------------
// lic_sequencer.sv   Job and candidate sequencing
// ----------------------------------------------------------------------------

module lic_sequencer
  import lic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_early,
  input  logic                  rst,

  input  slot_info_t [1:0]      slot_info,
  output logic                  job_take,
  output logic                  job_take_slot,

  output logic                  tl_start,
  output cand_ctx_t             tl_ctx,
  input  logic                  tl_done,
  input  cand_ctx_t             left_ctx,

  output logic                  mp_launch,
  output cand_ctx_t             mp_launch_ctx,
  input  logic                  mp_accept,
  output logic                  mp_start,
  output cand_ctx_t             mp_ctx,

  input  logic                  win_valid,
  input  logic signed [2:0]     win_qx,
  input  logic signed [2:0]     win_qy
);

  // ==========================================================================
  // Template unit state
  // ==========================================================================

  // The template unit works one candidate ahead of the main path. It is
  // free for a new job once the main path has launched candidate 15.
  typedef enum logic [1:0] {
    TEMPLATE_FREE,
    TEMPLATE_RUN,
    TEMPLATE_HOLD,
    TEMPLATE_WINNER
  } template_state_t;

  template_state_t   state;
  logic              next_slot;
  logic signed [2:0] winner_x;
  logic signed [2:0] winner_y;

  // ==========================================================================
  // Job take
  // ==========================================================================

  logic head_ready;
  logic head_ok;
  logic take_error;
  logic take_job;

  assign head_ready = slot_info[next_slot].valid && slot_info[next_slot].filled && !slot_info[next_slot].taken;
  assign head_ok    = (slot_info[next_slot].status == STATUS_DONE);
  assign take_error = head_ready && !head_ok;
  assign take_job   = head_ready && head_ok && (state == TEMPLATE_FREE);

  // ==========================================================================
  // Main-path launch
  // ==========================================================================

  // A candidate launches in the cycle in which its left sums complete, or
  // later once the main path has issued its previous candidate's last read.
  logic       template_ready;
  cand_ctx_t  following;
  logic [2:0] following_k;

  assign template_ready = (state == TEMPLATE_HOLD) || ((state == TEMPLATE_RUN) && tl_done);
  assign mp_launch      = template_ready && mp_accept;
  assign mp_launch_ctx  = tl_ctx;

  // Next candidate of the same stage
  assign following_k = tl_ctx.cand[2:0] + 3'd1;

  always_comb begin
    following      = tl_ctx;
    following.cand = tl_ctx.cand + 4'd1;
    if (tl_ctx.cand[3]) begin
      following.qx = winner_x + neighbour_x(following_k);
      following.qy = winner_y + neighbour_y(following_k);
    end else begin
      following.qx = 3'(neighbour_x(following_k) <<< 1);
      following.qy = 3'(neighbour_y(following_k) <<< 1);
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= TEMPLATE_FREE;
      next_slot     <= 1'b0;
      job_take      <= 1'b0;
      job_take_slot <= 1'b0;
      tl_start      <= 1'b0;
      mp_start      <= 1'b0;
    end else begin
      job_take <= 1'b0;
      tl_start <= 1'b0;
      mp_start <= mp_launch;

      if (take_error || take_job) begin
        job_take      <= 1'b1;
        job_take_slot <= next_slot;
        next_slot     <= !next_slot;
      end

      case (state)
        TEMPLATE_FREE: begin
          if (take_job) begin
            state        <= TEMPLATE_RUN;
            tl_start     <= 1'b1;
            tl_ctx.slot  <= next_slot;
            tl_ctx.wcode <= slot_info[next_slot].wcode;
            tl_ctx.hcode <= slot_info[next_slot].hcode;
            tl_ctx.cand  <= 4'd0;
            tl_ctx.qx    <= 3'(neighbour_x(3'd0) <<< 1);
            tl_ctx.qy    <= 3'(neighbour_y(3'd0) <<< 1);
          end
        end

        TEMPLATE_RUN, TEMPLATE_HOLD: begin
          if (mp_launch) begin
            if (tl_ctx.cand == 4'd7) begin
              state <= TEMPLATE_WINNER;
            end else if (tl_ctx.cand == 4'd15) begin
              state <= TEMPLATE_FREE;
            end else begin
              state    <= TEMPLATE_RUN;
              tl_start <= 1'b1;
              tl_ctx   <= following;
            end
          end else if (tl_done) begin
            state <= TEMPLATE_HOLD;
          end
        end

        TEMPLATE_WINNER: begin
          if (win_valid) begin
            state       <= TEMPLATE_RUN;
            tl_start    <= 1'b1;
            winner_x    <= win_qx;
            winner_y    <= win_qy;
            tl_ctx.cand <= 4'd8;
            tl_ctx.qx   <= win_qx + neighbour_x(3'd0);
            tl_ctx.qy   <= win_qy + neighbour_y(3'd0);
          end
        end

        default: begin
          state <= TEMPLATE_FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mp_launch) begin
      mp_ctx <= tl_ctx;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Left sums on the bus belong to the candidate that starts
  always_ff @(posedge clk) begin
    if (!rst_early && !rst) begin
      assert (!mp_start || (left_ctx == mp_ctx));
      assert (!win_valid || (state == TEMPLATE_WINNER));
      assert (!tl_done || (state == TEMPLATE_RUN));
    end
  end

endmodule
