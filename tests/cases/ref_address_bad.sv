// ----------------------------------------------------------------------------
// ref_address_bad.sv   Reference bank addresses claimed below 80
// ----------------------------------------------------------------------------

// The bound leaves out window row 40, which a block 32 rows high writes
// at addresses 80 to 83 of bank 0, so the proof must fail.
module ref_address_check (
  input logic            clk,
  input logic            rst_early,
  input logic            rst,
  input logic [3:0]      ref_sram_ce,
  input logic [3:0]      ref_sram_we,
  input logic [3:0][7:0] ref_sram_addr
);

  localparam logic [7:0] HIGHEST_WORD = 8'd79;

  logic [1:0] edges = 2'd0;
  logic       checking;
  logic [3:0] write_in_range;
  logic [3:0] read_in_range;
  (* keep *) logic assumed;
  (* keep *) logic holds;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  assign checking = (edges >= 2'd2);
  assign assumed  = checking || (rst_early && rst);

  for (genvar i = 0; i < 4; i++) begin : g_bank
    assign write_in_range[i] = !(ref_sram_ce[i] && ref_sram_we[i]) || (ref_sram_addr[i] <= HIGHEST_WORD);
    assign read_in_range[i]  = !(ref_sram_ce[i] && !ref_sram_we[i]) || (ref_sram_addr[i] <= HIGHEST_WORD);
  end

  assign holds = !checking || (&write_in_range && &read_in_range);

endmodule

bind lic_refine ref_address_check u_ref_address_check (.*);
