// ----------------------------------------------------------------------------
// sum_step_bad.sv   Sum mutant step with the parity left unchanged
// ----------------------------------------------------------------------------

// Claims that the parity survives an accumulation, which it does not.
module sum_step (
  input  logic [15:0] sum,
  input  logic [12:0] step,
  input  logic        odd
);

  logic [15:0] mutant;
  logic [15:0] mutant_next;

  assign mutant      = sum ^ {odd, 15'd0};
  assign mutant_next = (mutant + 16'(step)) ^ 16'h8000;

  always_comb begin
    assert (mutant_next == ((sum + 16'(step)) ^ {odd, 15'd0}));
  end

endmodule
