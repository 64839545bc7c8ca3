// ----------------------------------------------------------------------------
// lic_sram_128x128.sv   Reference bank of two 128x64 SRAM macros
// ----------------------------------------------------------------------------

module lic_sram_128x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic gclk;

  // One gate clocks both halves of the word, as the 256x128 wrapper does.
  lic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // A window half uses words 0 to 83, so address bit 7 is never set and is
  // left unconnected.
  fakeram7_128x64 u_ram_low (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr[6:0]),
    .wd_in   (wdata[63:0]),
    .rd_out  (rdata[63:0])
  );

  fakeram7_128x64 u_ram_high (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr[6:0]),
    .wd_in   (wdata[127:64]),
    .rd_out  (rdata[127:64])
  );

endmodule
