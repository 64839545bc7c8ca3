// ----------------------------------------------------------------------------
// bridge_repeat_miter.sv   APB bridge against its repeated-access mutant
// ----------------------------------------------------------------------------

// The bridge and its mutant without the !reg_access guard, each with its own
// register file and reset synchronizers, share every input. The APB
// response pins are compared.
module bridge_repeat_miter (
  input logic        clk, pclk, rst_n, presetn,
  input logic        psel, penable, pwrite,
  input logic [11:0] paddr,
  input logic [31:0] pwdata,
  input logic [3:0]  pstrb,
  input logic [2:0]  pprot,
  input logic        idle,
  input logic [1:0]  jobs
);

  logic rst, rst_early, prst, prst_early, apb_core_rst, apb_core_rst_early, core_apb_rst, core_apb_rst_early;

  lic_reset_sync u_core_reset_sync (.clk(clk), .rst_n_in(rst_n), .scan_mode(1'b0), .rst_early(rst_early), .rst(rst));
  lic_reset_sync u_apb_reset_sync (.clk(pclk), .rst_n_in(presetn), .scan_mode(1'b0), .rst_early(prst_early), .rst(prst));
  lic_reset_sync u_core_reset_sync_apb (.clk(pclk), .rst_n_in(rst_n), .scan_mode(1'b0), .rst_early(apb_core_rst_early),
                                        .rst(apb_core_rst));
  lic_reset_sync u_apb_reset_sync_core (.clk(clk), .rst_n_in(presetn), .scan_mode(1'b0), .rst_early(core_apb_rst_early),
                                        .rst(core_apb_rst));

  logic        reg_access_a, reg_write_a, reg_privileged_a, reg_error_a, enable_a;
  logic [11:0] reg_addr_a;
  logic [31:0] reg_wdata_a, prdata_a;
  logic [11:0] reg_rdata_a;
  logic [3:0]  reg_strobe_a;
  logic [191:0] rate_table_a;
  logic        pready_a, pslverr_a;

  lic_apb_bridge u_bridge_a (.pclk, .prst_early, .prst, .apb_core_rst_early, .apb_core_rst,
    .psel, .penable, .pwrite, .paddr, .pwdata, .pstrb, .pprot, .prdata(prdata_a), .pready(pready_a),
    .pslverr(pslverr_a), .clk, .rst_early, .rst, .core_apb_rst_early, .core_apb_rst,
    .reg_access(reg_access_a), .reg_write(reg_write_a), .reg_addr(reg_addr_a), .reg_wdata(reg_wdata_a),
    .reg_strobe(reg_strobe_a), .reg_privileged(reg_privileged_a), .reg_rdata(reg_rdata_a),
    .reg_error(reg_error_a));

  lic_regs u_regs_a (.clk, .rst, .reg_access(reg_access_a), .reg_write(reg_write_a), .reg_addr(reg_addr_a),
    .reg_wdata(reg_wdata_a), .reg_strobe(reg_strobe_a), .reg_privileged(reg_privileged_a),
    .reg_rdata(reg_rdata_a), .reg_error(reg_error_a), .idle, .jobs, .enable(enable_a),
    .rate_table(rate_table_a));

  logic        reg_access_b, reg_write_b, reg_privileged_b, reg_error_b, enable_b;
  logic [11:0] reg_addr_b;
  logic [31:0] reg_wdata_b, prdata_b;
  logic [11:0] reg_rdata_b;
  logic [3:0]  reg_strobe_b;
  logic [191:0] rate_table_b;
  logic        pready_b, pslverr_b;

  lic_apb_bridge_repeat u_bridge_b (.pclk, .prst_early, .prst, .apb_core_rst_early, .apb_core_rst,
    .psel, .penable, .pwrite, .paddr, .pwdata, .pstrb, .pprot, .prdata(prdata_b), .pready(pready_b),
    .pslverr(pslverr_b), .clk, .rst_early, .rst, .core_apb_rst_early, .core_apb_rst,
    .reg_access(reg_access_b), .reg_write(reg_write_b), .reg_addr(reg_addr_b), .reg_wdata(reg_wdata_b),
    .reg_strobe(reg_strobe_b), .reg_privileged(reg_privileged_b), .reg_rdata(reg_rdata_b),
    .reg_error(reg_error_b));

  lic_regs u_regs_b (.clk, .rst, .reg_access(reg_access_b), .reg_write(reg_write_b), .reg_addr(reg_addr_b),
    .reg_wdata(reg_wdata_b), .reg_strobe(reg_strobe_b), .reg_privileged(reg_privileged_b),
    .reg_rdata(reg_rdata_b), .reg_error(reg_error_b), .idle, .jobs, .enable(enable_b),
    .rate_table(rate_table_b));

  (* keep *) logic holds;
  assign holds = prdata_a == prdata_b && pready_a == pready_b && pslverr_a == pslverr_b;
endmodule
