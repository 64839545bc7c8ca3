// ----------------------------------------------------------------------------
// lic_fill_framing.sv   Fill port ready, LAST check and discard
// ----------------------------------------------------------------------------

module lic_fill_framing (
  input  logic clk,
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
  logic discarding;
  logic missed_last;

  assign accept      = valid & ready;
  assign ending      = accept & beat_last;
  assign store       = accept & !discarding;
  assign missed_last = store & expected_last & !beat_last;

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

  // Ready stays low for the two cycles in which an ended fill moves the
  // job queue on to the next target.
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      ready <= 1'b0;
    end else begin
      ready <= target_valid & !ending & !fill_end;
    end
  end

  // Beats are taken only for a queued job
  always_ff @(posedge clk) begin
    if (!rst_early && !rst) begin
      assert (!ready || target_valid);
    end
  end

endmodule
