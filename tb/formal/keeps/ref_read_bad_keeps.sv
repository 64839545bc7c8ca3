// ----------------------------------------------------------------------------
// ref_read_bad_keeps.sv   Reference read check, wrong last-row bits
// ----------------------------------------------------------------------------

// Four low bits of the last row are claimed set instead of three, so the
// proof must fail.

module ref_read_keeps (
  input logic               clk,
  input logic               rst,
  input logic               mp_active,
  input logic [5:0]         mp_last_row,
  input logic [1:0]         data_macro,
  input lic_pkg::cand_ctx_t data_ctx
);

  logic          checking;
  logic          launched = 1'b0;
  (* keep *) logic assumed;
  (* keep *) logic holds;

  keeps_start u_start (.clk(clk), .rst(rst), .checking(checking), .reset_held(assumed));

  // First main-path launch
  always_ff @(posedge clk) begin
    if (mp_active && checking) launched <= 1'b1;
  end

  // Slot copy and last-row bits
  assign holds = !checking || ((data_macro[1] == data_ctx.slot)
                 && (!(launched || mp_active) || (mp_last_row[3:0] == 4'b1111)));

endmodule

bind lic_ref_read ref_read_keeps u_keeps (.*);
