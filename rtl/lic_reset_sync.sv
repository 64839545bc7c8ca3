// ----------------------------------------------------------------------------
// lic_reset_sync.sv   Reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module lic_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_early,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;
  logic reset_stage3;

  // Asserted at once, released through two stages
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= 1'b1;
    end else begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= sync_stage1;
    end
  end

  // The third stage has no asynchronous reset on purpose. It delays the
  // domain reset by one edge behind rst_early, so ready and valid outputs
  // fall one edge before the state behind them clears.
  always_ff @(posedge clk) begin
    reset_stage3 <= sync_stage2;
  end

  // Scan bypass
  assign rst_early = scan_mode ? !rst_n_in : sync_stage2;
  assign rst       = scan_mode ? !rst_n_in : reset_stage3;

endmodule
