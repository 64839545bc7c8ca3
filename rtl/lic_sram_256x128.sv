// ----------------------------------------------------------------------------
// lic_sram_256x128.sv   Wrapper of the 256x128 SRAM macro
// ----------------------------------------------------------------------------

module lic_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic gclk;

  // The macro draws its clock-pin energy on every edge, selected or not, so
  // its clock runs only in the cycles that access it. It holds no reset
  // state, and the gate follows the chip enable alone.
  lic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  fakeram_256x128 u_ram (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
