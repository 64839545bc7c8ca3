// ----------------------------------------------------------------------------
// ref_fill_keeps.sv   Kept register of the reference fill
// ----------------------------------------------------------------------------

module ref_fill_keeps (
  input logic       clk,
  input logic       rst,
  input logic [7:0] write_addr
);

  logic          checking;
  (* keep *) logic assumed;
  (* keep *) logic holds;

  keeps_start u_start (.clk(clk), .rst(rst), .checking(checking), .reset_held(assumed));

  assign holds = !checking || !write_addr[7];

endmodule

bind lic_ref_fill ref_fill_keeps u_keeps (.*);
