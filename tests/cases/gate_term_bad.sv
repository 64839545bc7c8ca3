// ----------------------------------------------------------------------------
// gate_term_bad.sv   Gate term check missing a needed term
// ----------------------------------------------------------------------------

// With only the read terms the check claims too much: the last half rows of
// a candidate have no read behind them.
module gate_term_check (
  input  logic clk,
  input  logic rst,
  input  logic comp_valid,
  input  logic read_request,
  input  logic data_valid,
  input  logic diff_valid,
  input  logic half_valid,
  input  logic row_valid,
  input  logic block_valid,
  input  logic block_upper,
  input  logic quad_valid,
  input  logic part_valid
);

  (* keep *) logic holds;

  assign holds = rst || !comp_valid || read_request || data_valid;

endmodule

bind lic_satd gate_term_check u_gate_term_check (.*);
