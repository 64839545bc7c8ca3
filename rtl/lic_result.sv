// ----------------------------------------------------------------------------
// lic_result.sv   Result register and result port
// ----------------------------------------------------------------------------

module lic_result (
  input  logic                      clk,
  input  logic                      clk_on,
  input  logic                      rst_early,
  input  logic                      rst,

  input  lic_pkg::slot_info_t [1:0] slot_info,
  output logic                      head_release,
  output logic                      head_slot,

  // Best candidate from the cost unit
  input  logic                      best_valid,
  output logic                      best_ready,
  input  logic                      best_slot,
  input  logic [24:0]               best_cost,
  input  logic [6:0]                best_scale,
  input  logic signed [9:0]         best_offset,
  input  logic signed [2:0]         best_dx,
  input  logic signed [2:0]         best_dy,

  // Result port
  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [63:0]               res_data
);

  import lic_pkg::*;

  logic       head_valid;
  logic       head_filled;
  logic       head_taken;
  logic [1:0] head_status;
  logic [7:0] head_tag;
  logic       load_error;
  logic       load_best;
  logic       in_reset;

  // ==========================================================================
  // Next result
  // ==========================================================================

  // Results leave strictly in descriptor order. An error job waits until the
  // sequencer has taken it, so the sequencer never skips past a released slot.
  assign head_valid   = slot_info[head_slot].valid;
  assign head_filled  = slot_info[head_slot].filled;
  assign head_taken   = slot_info[head_slot].taken;
  assign head_status  = slot_info[head_slot].status;
  assign head_tag     = slot_info[head_slot].tag;
  assign in_reset     = rst;
  assign load_error   = !in_reset & !res_valid & head_valid & head_filled & head_taken &
                        (head_status != STATUS_DONE);
  assign best_ready   = !in_reset & !res_valid & head_valid & (head_status == STATUS_DONE) &
                        (best_slot == head_slot);
  assign load_best    = best_valid & best_ready;
  assign head_release = res_valid & res_ready;

  // ==========================================================================
  // Result register
  // ==========================================================================

  // A result waiting on the port keeps the idle gate open, so res_valid on
  // the ungated clock changes only at edges that the gated logic also sees.
  // The load of res_valid and res_word is one decision on the registered
  // reset stage, so the valid and its data agree at every edge. res_valid
  // alone also clears on the early stage, where either outcome is a legal
  // port value.
  always_ff @(posedge clk_on) begin
    if (rst_early || rst) begin
      res_valid <= 1'b0;
    end else if (load_error || load_best) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  // The reserved bits 63:59 and COST bit 25 are always zero, so they are
  // driven as constants and only the other 58 bits are registered.
  logic [57:0] res_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_word <= '0;
    end else if (load_best) begin
      res_word <= {head_tag, STATUS_DONE, best_dy, best_dx, best_scale, best_offset, best_cost};
    end else if (load_error) begin
      res_word <= {head_tag, head_status, 48'd0};
    end
  end

  assign res_data = {5'd0, res_word[57:25], 1'b0, res_word[24:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= 1'b0;
    end else if (head_release) begin
      head_slot <= !head_slot;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_early && !rst) begin
      // Evaluated jobs come back in order. The next job's best candidate may
      // wait while the head's result is still on the port.
      assert (!best_valid || best_slot == head_slot || res_valid);

      // Only a filled job that the sequencer has taken is returned
      assert (!res_valid || (head_valid && head_filled && head_taken));
    end
  end

endmodule
