// ----------------------------------------------------------------------------
// derive_keeps.sv   Kept registers of the scale and offset derivation
// ----------------------------------------------------------------------------

module derive_keeps (
  input logic               clk,
  input logic               rst,
  input logic [6:0]         sum_nt,
  input logic [29:0]        nt_sxy,
  input logic [23:0]        sx_sx_low,
  input logic signed [25:0] offset_low_10,
  input logic signed [25:0] offset_high_10,
  input logic signed [24:0] scale_product_6
);

  logic          checking;
  logic          reset_held;
  logic          nt_legal;
  (* keep *) logic assumed;
  (* keep *) logic holds;

  keeps_start u_start (.clk(clk), .rst(rst), .checking(checking), .reset_held(reset_held));

  // NT is W + H, as lic_template_acc forms it
  assign nt_legal = (sum_nt == 7'd16) || (sum_nt == 7'd24) || (sum_nt == 7'd32) || (sum_nt == 7'd40)
                 || (sum_nt == 7'd48) || (sum_nt == 7'd64);
  assign assumed  = reset_held && nt_legal;

  // NT product, square bit and product signs
  assign holds = !checking || (!nt_sxy[29] && !sx_sx_low[1]
                 && (offset_low_10[25] == offset_low_10[24])
                 && (offset_high_10[25] == offset_high_10[24])
                 && (scale_product_6[24] == scale_product_6[23]));

endmodule

bind lic_derive derive_keeps u_keeps (.*);
