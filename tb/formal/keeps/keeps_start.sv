// ----------------------------------------------------------------------------
// keeps_start.sv   Reset window ahead of the register checks
// ----------------------------------------------------------------------------

// The reset is assumed high for the first four clock edges and is free after
// them, so every longer reset is covered as well.
module keeps_start (
  input  logic clk,
  input  logic rst,
  output logic checking,
  output logic reset_held
);

  logic [2:0] edges = 3'd0;

  always_ff @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  assign checking   = (edges >= 3'd4);
  assign reset_held = checking || rst;

endmodule
