// ----------------------------------------------------------------------------
// apb_bad_keeps.sv   APB read data check, wrong width
// ----------------------------------------------------------------------------

// Bit 11 of the read data is claimed zero as well, so the proof must fail.

module apb_keeps (
  input logic        pclk,
  input logic        clk,
  input logic        prst_early,
  input logic        prst,
  input logic        apb_core_rst_early,
  input logic        apb_core_rst,
  input logic        rst_early,
  input logic        rst,
  input logic        core_apb_rst_early,
  input logic        core_apb_rst,
  input logic        reg_access,
  input logic        core_reset,
  input logic [31:0] prdata,
  input logic [31:0] response_rdata
);

  logic [2:0] core_edges = 3'd0;
  logic [2:0] apb_edges = 3'd0;
  logic       written = 1'b0;
  logic       checking;
  logic       all_resets;
  (* keep *) logic assumed;
  (* keep *) logic holds;

  // Edge counts and first register access
  always_ff @(posedge clk) begin
    if (core_edges != 3'd7) core_edges <= core_edges + 3'd1;
    if (reg_access && !core_reset) written <= 1'b1;
  end

  always_ff @(posedge pclk) begin
    if (apb_edges != 3'd7) apb_edges <= apb_edges + 3'd1;
  end

  // Every reset of both domains is held until each clock has had four edges
  assign checking   = (core_edges >= 3'd4) && (apb_edges >= 3'd4);
  assign all_resets = prst_early && prst && apb_core_rst_early && apb_core_rst
                   && rst_early && rst && core_apb_rst_early && core_apb_rst;
  assign assumed    = checking || all_resets;

  assign holds = !checking || ((prdata[31:11] == 21'd0) && (!written || (response_rdata[31:12] == 20'd0)));

endmodule

bind lic_apb_bridge apb_keeps u_keeps (.*);
