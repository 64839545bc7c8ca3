// ----------------------------------------------------------------------------
// functional_mode.sv   Scan inputs held low for the proofs
// ----------------------------------------------------------------------------

module functional_mode (
  input  logic scan_en,
  input  logic scan_mode
);

  (* keep *) logic holds;

  assign holds = !scan_en && !scan_mode;

endmodule

bind lic_refine functional_mode u_functional_mode (.*);
