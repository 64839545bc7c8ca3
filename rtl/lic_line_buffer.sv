// ----------------------------------------------------------------------------
// lic_line_buffer.sv   Seven rows of horizontal intermediates
// ----------------------------------------------------------------------------

module lic_line_buffer
  import lic_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,

  input  logic                                    h_valid,
  input  logic [GROUP_INDEX_BITS-1:0]             h_group,
  input  logic [GROUP_INTERMEDIATE_BITS-1:0]      h_sample,
  input  logic                                    lb_read,
  input  logic [GROUP_INDEX_BITS-1:0]             lb_group,

  output logic [6:0][GROUP_INTERMEDIATE_BITS-1:0] lb_rows
);

  localparam int DEPTH = 7;

  // ==========================================================================
  // Group chains
  // ==========================================================================

  // Every chain has its own clock gate and no load enable. A chain may
  // shift garbage while reset holds its gate open, which is harmless because
  // each candidate refills the chains with its own rows 0 to 6 before its
  // first output row.
  logic [ROW_GROUPS-1:0][DEPTH-1:0][GROUP_INTERMEDIATE_BITS-1:0] chain;

  for (genvar g = 0; g < ROW_GROUPS; g++) begin : g_group
    logic                                          gclk;
    logic                                          shift;
    logic [DEPTH-1:0][GROUP_INTERMEDIATE_BITS-1:0] rows;

    assign shift = h_valid && (h_group == GROUP_INDEX_BITS'(g));

    lic_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (shift | rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      rows <= {rows[DEPTH-2:0], h_sample};
    end

    assign chain[g] = rows;
  end

  // ==========================================================================
  // Rows of the next group
  // ==========================================================================

  // The chain of the group that the horizontal filter presents next is read
  // one cycle ahead, which keeps the group select out of the vertical
  // filter's adder tree. That chain is never the one shifting in the same
  // cycle, because a row has at least two groups and they come in order.
  logic read_gclk;

  lic_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (lb_read | rst),
    .test_enable (scan_en),
    .gclk        (read_gclk)
  );

  // Row 0 is the oldest (j-7) and row 6 the newest stored (j-1)
  always_ff @(posedge read_gclk) begin
    for (int d = 0; d < DEPTH; d++) begin
      lb_rows[d] <= chain[lb_group][DEPTH - 1 - d];
    end
  end

endmodule
