// ----------------------------------------------------------------------------
// scan_dut.svh   lic_refine netlist with its functional inputs held
// ----------------------------------------------------------------------------

  wire               ref_ready;
  wire               cur_ready;
  wire               job_ready;
  wire               res_valid;
  wire  [63:0]       res_data;
  wire  [31:0]       prdata;
  wire               pready;
  wire               pslverr;

  lic_refine dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pclk      (pclk),
    .presetn   (1'b1),
    .ref_valid (1'b0),
    .ref_ready (ref_ready),
    .ref_data  (128'd0),
    .cur_valid (1'b0),
    .cur_ready (cur_ready),
    .cur_data  (128'd0),
    .job_valid (1'b0),
    .job_ready (job_ready),
    .job_data  (64'd0),
    .res_valid (res_valid),
    .res_ready (1'b0),
    .res_data  (res_data),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'd0),
    .pwdata    (32'd0),
    .pstrb     (4'd0),
    .pprot     (3'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
