// ----------------------------------------------------------------------------
// scan_capture_good.v   Idle gate test enable on scan_en or scan_mode
// ----------------------------------------------------------------------------

module lic_refine (
  input clk, rst_n, pclk, presetn,
  input ref_valid, output ref_ready, input [127:0] ref_data,
  input cur_valid, output cur_ready, input [127:0] cur_data,
  input job_valid, output job_ready, input [63:0] job_data,
  output res_valid, input res_ready, output [63:0] res_data,
  input psel, penable, pwrite, input [11:0] paddr, input [31:0] pwdata,
  input [3:0] pstrb, input [2:0] pprot,
  output [31:0] prdata, output pready, pslverr,
  input scan_en, scan_mode, input [19:0] scan_in, output [19:0] scan_out
);

  wire [19:0] link;
  wire scan_in_0, idle_enable, idle_enable_buffered, hold_1_bar, hold_2_bar, hold_2_link;
  wire \idle_hold[0] ;
  wire \idle_hold[3] ;
  wire gated_clk, gated_leaf_0, gated_inverse, gated_leaf_1, unit_clk;
  wire idle_test_enable;

  assign {ref_ready, cur_ready, job_ready, res_valid, pready, pslverr} = 6'd0;
  assign res_data = 64'd0;
  assign prdata = 32'd0;

  // Idle gate control, always on
  BUFx2_ASAP7_75t_R scan_in_buffer (.A(scan_in[0]), .Y(scan_in_0));
  SDFHx1_ASAP7_75t_L \idle_enable_inverted$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in_0), .QN(idle_enable));
  SDFHx1_ASAP7_75t_L \idle_hold_inverted[0]$_DFFE_PP_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(idle_enable), .QN(\idle_hold[0] ));
  SDFHx1_ASAP7_75t_L \idle_hold[1]$_DFFE_PP_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(\idle_hold[0] ), .QN(hold_1_bar));
  HB2xp67_ASAP7_75t_R hold_buffer (.A(hold_1_bar), .Y(hold_2_link));
  SDFHx1_ASAP7_75t_L \idle_hold[2]$_DFFE_PP_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hold_2_link), .QN(hold_2_bar));
  SDFHx1_ASAP7_75t_L \idle_hold_inverted[3]$_DFFE_PP_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(hold_2_bar), .QN(\idle_hold[3] ));
  BUFx2_ASAP7_75t_R scan_out_buffer (.A(\idle_hold[3] ), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R idle_enable_buffer (.A(idle_enable), .Y(idle_enable_buffered));

  // Idle gate
  OR2x2_ASAP7_75t_R idle_test_or (.A(scan_en), .B(scan_mode), .Y(idle_test_enable));
  ICGx4_ASAP7_75t_L \u_idle_gate.u_icg  (.CLK(clk), .ENA(idle_enable_buffered), .SE(idle_test_enable), .GCLK(gated_clk));

  // Gated tree
  BUFx4_ASAP7_75t_R gated_buffer (.A(gated_clk), .Y(gated_leaf_0));
  INVx2_ASAP7_75t_R gated_inverter_0 (.A(gated_clk), .Y(gated_inverse));
  INVx2_ASAP7_75t_R gated_inverter_1 (.A(gated_inverse), .Y(gated_leaf_1));
  SDFHx1_ASAP7_75t_L chain1_0 (.CLK(gated_leaf_0), .D(link[1]), .SE(scan_en), .SI(scan_in[1]), .QN(link[1]));
  SDFHx1_ASAP7_75t_L chain1_1 (.CLK(gated_leaf_0), .D(link[1]), .SE(scan_en), .SI(link[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L chain2_0 (.CLK(gated_leaf_1), .D(scan_out[2]), .SE(scan_en), .SI(scan_in[2]), .QN(link[2]));
  SDFHx1_ASAP7_75t_L chain2_1 (.CLK(gated_leaf_1), .D(link[2]), .SE(scan_en), .SI(link[2]), .QN(scan_out[2]));
  fakeram_256x128 \u_cur_sram_0.u_ram  (.rd_out(), .addr_in(8'd0), .we_in(1'b0), .wd_in(128'd0), .clk(gated_leaf_1), .ce_in(1'b0));

  // Unit gate below the idle gate
  ICGx1_ASAP7_75t_L unit_gate (.CLK(gated_leaf_0), .ENA(link[3]), .SE(scan_en), .GCLK(unit_clk));
  SDFHx1_ASAP7_75t_L chain3_0 (.CLK(unit_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(link[3]));
  SDFHx1_ASAP7_75t_L chain3_1 (.CLK(unit_clk), .D(link[3]), .SE(scan_en), .SI(link[3]), .QN(scan_out[3]));

  // Other chains
  SDFHx1_ASAP7_75t_L chain4_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(link[4]));
  SDFHx1_ASAP7_75t_L chain4_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L chain5_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(link[5]));
  SDFHx1_ASAP7_75t_L chain5_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L chain6_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(link[6]));
  SDFHx1_ASAP7_75t_L chain6_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L chain7_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(link[7]));
  SDFHx1_ASAP7_75t_L chain7_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L chain8_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(link[8]));
  SDFHx1_ASAP7_75t_L chain8_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L chain9_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(link[9]));
  SDFHx1_ASAP7_75t_L chain9_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L chain10_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(link[10]));
  SDFHx1_ASAP7_75t_L chain10_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L chain11_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(link[11]));
  SDFHx1_ASAP7_75t_L chain11_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L chain12_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(link[12]));
  SDFHx1_ASAP7_75t_L chain12_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L chain13_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(link[13]));
  SDFHx1_ASAP7_75t_L chain13_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L chain14_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(link[14]));
  SDFHx1_ASAP7_75t_L chain14_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L chain15_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(link[15]));
  SDFHx1_ASAP7_75t_L chain15_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[15]), .QN(scan_out[15]));
  SDFHx1_ASAP7_75t_L chain16_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[16]), .QN(link[16]));
  SDFHx1_ASAP7_75t_L chain16_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[16]), .QN(scan_out[16]));
  SDFHx1_ASAP7_75t_L chain17_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[17]), .QN(link[17]));
  SDFHx1_ASAP7_75t_L chain17_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[17]), .QN(scan_out[17]));
  SDFHx1_ASAP7_75t_L chain18_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[18]), .QN(link[18]));
  SDFHx1_ASAP7_75t_L chain18_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(link[18]), .QN(scan_out[18]));
  SDFHx1_ASAP7_75t_L chain19_0 (.CLK(pclk), .D(1'b0), .SE(scan_en), .SI(scan_in[19]), .QN(link[19]));
  SDFHx1_ASAP7_75t_L chain19_1 (.CLK(pclk), .D(1'b0), .SE(scan_en), .SI(link[19]), .QN(scan_out[19]));

endmodule
