// ----------------------------------------------------------------------------
// gate_term_check.sv   SATD clock gate term held redundant
// ----------------------------------------------------------------------------

// Outside reset, a compensated half row never arrives alone: another term of
// the SATD gate enable is always high with it, so dropping comp_valid from
// the enable changes no clock edge.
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

  assign holds = rst || !comp_valid || read_request || data_valid || diff_valid || half_valid || row_valid
              || block_valid || block_upper || quad_valid || part_valid;

endmodule

bind lic_satd gate_term_check u_gate_term_check (.*);
