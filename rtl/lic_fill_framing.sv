// ----------------------------------------------------------------------------
// lic_fill_framing.sv   Fill port ready, LAST check and discard
// ----------------------------------------------------------------------------

module lic_fill_framing #(
  parameter bit REGISTERED = 1'b0
) (
  input  logic clk,
  input  logic clk_on,
  input  logic rst_early,
  input  logic rst,

  // Fill port
  input  logic valid,
  output logic ready,
  input  logic beat_last,

  // Job queue
  input  logic target_valid,
  output logic fill_end,
  output logic fill_error,

  // Beat counter
  input  logic expected_last,
  output logic ending,
  output logic store
);

  logic accept;
  logic last_accept;
  logic taken;
  logic taken_last;
  logic discarding;
  logic missed_last;

  assign accept      = valid & ready;
  assign last_accept = accept & beat_last;

  // Beats taken in one cycle are counted in the next on a registered port
  if (REGISTERED) begin : g_registered
    always_ff @(posedge clk) begin
      if (rst_early || rst) begin
        taken <= 1'b0;
      end else begin
        taken <= accept;
      end
    end

    always_ff @(posedge clk) begin
      taken_last <= beat_last;
    end
  end else begin : g_direct
    assign taken      = accept;
    assign taken_last = beat_last;
  end

  assign ending      = taken & taken_last;
  assign store       = taken & !discarding;
  assign missed_last = store & expected_last & !taken_last;

  // After a missing LAST the rest of the job's beats are taken and dropped
  always_ff @(posedge clk) begin
    if (rst || ending) begin
      discarding <= 1'b0;
    end else if (missed_last) begin
      discarding <= 1'b1;
    end
  end

  // The end is registered, so the job's last write lands before the job can
  // be seen as filled and read.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_end   <= 1'b0;
      fill_error <= 1'b0;
    end else begin
      fill_end   <= ending;
      fill_error <= ending & (discarding | !expected_last);
    end
  end

  // Ready falls after a LAST until the job queue has moved on to the next
  // target. It takes LAST at the pin even on a registered port, so that the
  // beat after a LAST is never taken into the old fill. Ready runs on the
  // ungated clock. It rises only for a queued job, which keeps the idle gate
  // open, so no beat is taken at an edge that the gate holds back.
  always_ff @(posedge clk_on) begin
    if (rst_early || rst) begin
      ready <= 1'b0;
    end else begin
      ready <= target_valid & !last_accept & !ending & !fill_end;
    end
  end

  // Beats are taken and counted only for a queued job
  always_ff @(posedge clk) begin
    if (!rst_early && !rst) begin
      assert (!ready || target_valid);
      assert (!taken || target_valid);
    end
  end

endmodule
