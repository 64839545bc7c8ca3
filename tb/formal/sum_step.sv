// ----------------------------------------------------------------------------
// sum_step.sv   Accumulation step of the bit-15 sum mutant
// ----------------------------------------------------------------------------

// If the mutant sum equals the true sum with bit 15 flipped by odd, then
// after one accumulation, which flips bit 15 of its result, it equals the
// new true sum flipped by !odd.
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
    assert (mutant_next == ((sum + 16'(step)) ^ {!odd, 15'd0}));
  end

endmodule
