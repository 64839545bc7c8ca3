// ----------------------------------------------------------------------------
// satd_bad_keeps.sv   SATD check, wrong parity bit
// ----------------------------------------------------------------------------

// Lanes 0 and 1 after the first level are compared at bit 1 instead of
// bit 0, so the proof must fail.

module satd_keeps (
  input logic               clk,
  input logic               rst,
  input logic               half_valid,
  input logic               half_second,
  input logic               row_valid,
  input logic signed [11:0] diff_coef_q [4],
  input logic signed [12:0] half_coef_q [4],
  input logic signed [12:0] first_coef [4],
  input logic signed [13:0] row_coef_q [8]
);

  logic          checking;
  logic          first_loaded = 1'b0;
  logic          row_from_loaded = 1'b0;
  (* keep *) logic assumed;
  (* keep *) logic holds;
  logic          diff_ok;
  logic          half_ok;
  logic          first_ok;
  logic          row_ok;

  keeps_start u_start (.clk(clk), .rst(rst), .checking(checking), .reset_held(assumed));

  // first_coef is checked from its first load after reset, and row_coef_q
  // only where it was built on such a load.
  always_ff @(posedge clk) begin
    if (checking && half_valid && !half_second) first_loaded <= 1'b1;
    row_from_loaded <= first_loaded;
  end

  // Shared bit 0 at each level
  assign diff_ok  = (diff_coef_q[1][1] == diff_coef_q[0][1]) && (diff_coef_q[3][0] == diff_coef_q[2][0]);
  assign half_ok  = (half_coef_q[1][0] == half_coef_q[0][0]) && (half_coef_q[2][0] == half_coef_q[0][0])
                 && (half_coef_q[3][0] == half_coef_q[0][0]);
  assign first_ok = (first_coef[1][0] == first_coef[0][0]) && (first_coef[2][0] == first_coef[0][0])
                 && (first_coef[3][0] == first_coef[0][0]);

  always_comb begin
    row_ok = 1'b1;
    for (int lane = 1; lane < 8; lane++) begin
      row_ok &= (row_coef_q[lane][0] == row_coef_q[0][0]);
    end
  end

  assign holds = !checking || (diff_ok && half_ok && (!first_loaded || first_ok)
                 && (!(row_valid && row_from_loaded) || row_ok));

endmodule

bind lic_satd satd_keeps u_keeps (.*);
