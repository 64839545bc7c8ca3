// ----------------------------------------------------------------------------
// ref_fill_no_reset_keeps.sv   Reference fill check during reset
// ----------------------------------------------------------------------------

// Bit 7 of the write address is checked from the first cycle, before the
// reset has cleared it, so the proof must fail.

module ref_fill_keeps (
  input logic       clk,
  input logic       rst,
  input logic [7:0] write_addr
);

  logic          checking;
  (* keep *) logic assumed;
  (* keep *) logic holds;

  keeps_start u_start (.clk(clk), .rst(rst), .checking(checking), .reset_held(assumed));

  assign holds = !write_addr[7];

endmodule

bind lic_ref_fill ref_fill_keeps u_keeps (.*);
