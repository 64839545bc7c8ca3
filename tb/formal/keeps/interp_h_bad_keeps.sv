// ----------------------------------------------------------------------------
// interp_h_bad_keeps.sv   Horizontal filter check, wrong sign bit
// ----------------------------------------------------------------------------

// Pair 1 of each lane is compared with bit 15 instead of bit 16, so the
// proof must fail.

module interp_h_keeps (
  input logic               clk,
  input logic               rst,
  input logic signed [18:0] pair [4][4],
  input logic [2:0]         command_last_group,
  input lic_pkg::cand_ctx_t command_ctx,
  input logic               row_start,
  input logic               command_valid
);

  logic          checking;
  logic          loaded = 1'b0;
  (* keep *) logic assumed;
  (* keep *) logic holds;
  logic          pairs_ok;

  keeps_start u_start (.clk(clk), .rst(rst), .checking(checking), .reset_held(assumed));

  // First row load
  always_ff @(posedge clk) begin
    if (row_start) loaded <= 1'b1;
  end

  // Pair sign bits
  always_comb begin
    pairs_ok = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      pairs_ok &= (pair[lane][0][18:13] == {6{pair[lane][0][12]}});
      pairs_ok &= (pair[lane][3][18:13] == {6{pair[lane][3][12]}});
      pairs_ok &= (pair[lane][1][18:17] == {2{pair[lane][1][15]}});
      pairs_ok &= (pair[lane][2][18:17] == {2{pair[lane][2][16]}});
    end
  end

  // A command is never issued ahead of the first load
  assign holds = !checking || (pairs_ok
                 && (!command_valid || loaded)
                 && (!loaded || (command_last_group[0] && command_last_group[2] == command_ctx.wcode[1])));

endmodule

bind lic_interp_h interp_h_keeps u_keeps (.*);
