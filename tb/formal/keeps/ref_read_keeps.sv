// ----------------------------------------------------------------------------
// ref_read_keeps.sv   Kept register of the reference read
// ----------------------------------------------------------------------------

module ref_read_keeps (
  input logic               clk,
  input logic               rst,
  input logic [1:0]         data_macro,
  input lic_pkg::cand_ctx_t data_ctx
);

  logic          checking;
  (* keep *) logic assumed;
  (* keep *) logic holds;

  keeps_start u_start (.clk(clk), .rst(rst), .checking(checking), .reset_held(assumed));

  // Slot copy
  assign holds = !checking || (data_macro[1] == data_ctx.slot);

endmodule

bind lic_ref_read ref_read_keeps u_keeps (.*);
