// ----------------------------------------------------------------------------
// discard_write_bad.sv   Discarded words never cleared by a refill
// ----------------------------------------------------------------------------

// The tracker forgets that a fill writes the word again, so a later job that
// reads the same address is taken for a read of the discarded beat.
module discard_write_check (
  input  logic            clk,
  input  logic            cur_valid,
  input  logic [127:0]    cur_data,
  input  logic            cur_ready,
  input  logic            store,
  input  logic            expected_last,
  input  logic            write_slot,
  input  logic [7:0]      write_addr,
  input  logic [1:0]      cur_sram_ce,
  input  logic [1:0]      cur_sram_we,
  input  logic [1:0][7:0] cur_sram_addr
);

  logic       chosen;
  logic [7:0] watched;
  logic       extra_write;

  always_ff @(posedge clk) begin
    if (!chosen) begin
      watched <= cur_data[7:0];
    end
    chosen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    extra_write <= cur_valid && cur_ready && !store;
  end

  // A read of the macro takes its port, and the mutant's write is then lost
  logic [1:0] lands;
  logic [1:0] rewritten;
  logic [1:0] read;
  logic [1:0] dirty;

  for (genvar s = 0; s < 2; s++) begin : g_macro
    assign lands[s]     = extra_write && write_slot == 1'(s) && write_addr == watched && !cur_sram_ce[s];
    assign rewritten[s] = cur_sram_we[s] && cur_sram_addr[s] == watched;
    assign read[s]      = cur_sram_ce[s] && !cur_sram_we[s] && cur_sram_addr[s] == watched;

    always_ff @(posedge clk) begin
      if (lands[s]) begin
        dirty[s] <= 1'b1;
      end
    end
  end

  // The counters stop only at the last position, so a discarded beat never
  // moves them in the mutant either.
  (* keep *) logic holds;

  assign holds = !(dirty[0] && read[0]) && !(dirty[1] && read[1])
              && !(cur_valid && cur_ready && !store && !expected_last);

endmodule

bind lic_cur_fill discard_write_check u_discard_write_check (.*);
