// ----------------------------------------------------------------------------
// template_acc_bad_keeps.sv   Template sum check, wrong square bit
// ----------------------------------------------------------------------------

// Bit 2 of the lane 0 square is claimed zero instead of bit 1, so the proof
// must fail.

module template_acc_keeps (
  input logic        clk,
  input logic        rst,
  input logic [19:0] product_xx [4],
  input logic [12:0] lane_sum,
  input logic [12:0] reduce_sx,
  input logic [22:0] reduce_xx,
  input logic [22:0] reduce_xy
);

  logic          checking;
  (* keep *) logic assumed;
  (* keep *) logic holds;

  keeps_start u_start (.clk(clk), .rst(rst), .checking(checking), .reset_held(assumed));

  // Square bits and sum widths
  assign holds = !checking || (!product_xx[0][2] && !product_xx[1][1] && !product_xx[2][1] && !product_xx[3][1]
                 && !lane_sum[12] && !reduce_sx[12] && !reduce_xx[22] && !reduce_xy[22]);

endmodule

bind lic_template_acc template_acc_keeps u_keeps (.*);
