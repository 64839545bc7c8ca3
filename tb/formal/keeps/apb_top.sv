// ----------------------------------------------------------------------------
// apb_top.sv   APB bridge and core registers as wired
// ----------------------------------------------------------------------------

module apb_top (
  input  logic        pclk,
  input  logic        prst_early,
  input  logic        prst,
  input  logic        apb_core_rst_early,
  input  logic        apb_core_rst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        rst_early,
  input  logic        rst,
  input  logic        core_apb_rst_early,
  input  logic        core_apb_rst,
  input  logic        idle,
  input  logic [1:0]  jobs
);

  logic         reg_access;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [3:0]   reg_strobe;
  logic         reg_privileged;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         enable;
  logic [191:0] rate_table;

  lic_apb_bridge u_apb_bridge (.*);
  lic_regs       u_regs (.*);

endmodule
