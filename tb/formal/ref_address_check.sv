// ----------------------------------------------------------------------------
// ref_address_check.sv   Reference bank addresses within a window half
// ----------------------------------------------------------------------------

// Row 40, beat 3 is the highest word of a window half, so no bank may be
// written or read above address 83, which also keeps bit 7 low. The reset
// is held for the first two edges, and the registers start at any value.
// Its wrong version claims a lower bound through REF_HIGHEST_WORD.
`ifndef REF_HIGHEST_WORD
  `define REF_HIGHEST_WORD 83
`endif

module ref_address_check (
  input logic            clk,
  input logic            rst_early,
  input logic            rst,
  input logic [3:0]      ref_sram_ce,
  input logic [3:0]      ref_sram_we,
  input logic [3:0][7:0] ref_sram_addr
);

  localparam logic [7:0] HIGHEST_WORD = 8'(`REF_HIGHEST_WORD);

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
