// ----------------------------------------------------------------------------
// power_breakdown_bad.v   Tiny netlist lacking one power-table instance
// ----------------------------------------------------------------------------
module lic_refine (clk,
    pclk,
    d,
    p,
    q);
 input clk;
 input pclk;
 input d;
 output p;
 output q;

 wire clknet_0_clk;
 wire low;
 wire state_n;

 TAPCELL_ASAP7_75t_L TAP_TAPCELL_ROW_0_0 ();
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 TIELOx1_ASAP7_75t_L \u_unit.tie  (.L(low));
 SDFHx1_ASAP7_75t_L \u_unit.state$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(state_n),
    .D(d),
    .SE(low),
    .SI(d));
 INVx1_ASAP7_75t_L _000001_ (.A(state_n),
    .Y(q));
 SDFHx1_ASAP7_75t_L \u_regs.flag$_DFF_P_  (.CLK(pclk),
    .QN(p),
    .D(d),
    .SE(low),
    .SI(state_n));
endmodule
