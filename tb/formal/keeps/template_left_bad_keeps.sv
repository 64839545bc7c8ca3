// ----------------------------------------------------------------------------
// template_left_bad_keeps.sv   Left-template filter check, wrong row parity
// ----------------------------------------------------------------------------

// Lane 0 is taken to read odd rows, so the proof must fail.

module template_left_keeps (
  input logic               clk,
  input logic               rst,
  input logic [1:0][5:0]    lane_next,
  input logic [1:0][5:0]    read_row,
  input logic [1:0][5:0]    data_row,
  input logic [1:0][5:0]    tap_row,
  input logic [1:0][19:0]   product_xx
);

  logic          checking;
  (* keep *) logic assumed;
  (* keep *) logic holds;
  logic          rows_ok;

  keeps_start u_start (.clk(clk), .rst(rst), .checking(checking), .reset_held(assumed));

  // Lane row parity and square bit
  assign rows_ok = lane_next[0][0] && lane_next[1][0]
                && !read_row[0][0] && read_row[1][0]
                && !data_row[0][0] && data_row[1][0]
                && !tap_row[0][0] && tap_row[1][0]
                && !product_xx[0][1] && !product_xx[1][1];

  assign holds = !checking || rows_ok;

endmodule

bind lic_template_left template_left_keeps u_keeps (.*);
