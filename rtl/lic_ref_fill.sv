// ----------------------------------------------------------------------------
// lic_ref_fill.sv   Reference fill port and reference SRAM ports
// ----------------------------------------------------------------------------

module lic_ref_fill (
  input  logic                 clk,
  input  logic                 clk_on,
  input  logic                 rst_early,
  input  logic                 rst,
  input  logic                 scan_en,

  // Fill port
  input  logic                 ref_valid,
  output logic                 ref_ready,
  input  logic [127:0]         ref_data,

  // Job queue
  input  logic                 ref_target_valid,
  input  logic                 ref_target_slot,
  input  logic [1:0]           ref_target_wcode,
  input  logic [1:0]           ref_target_hcode,
  output logic                 ref_fill_end,
  output logic                 ref_fill_error,

  // Reads from the main path and template unit
  input  logic [3:0]           ref_rd_en,
  input  logic [3:0][7:0]      ref_rd_addr,

  // SRAM ports
  output logic [3:0]           ref_sram_ce,
  output logic [3:0]           ref_sram_we,
  output logic [3:0][7:0]      ref_sram_addr,
  output logic [127:0]         ref_sram_wdata
);

  import lic_pkg::*;

  // ==========================================================================
  // Beat counting and framing
  // ==========================================================================

  logic [5:0] row;
  logic [1:0] word;

  logic       last_word;
  logic       last_row;
  logic       expected_last;
  logic       ending;
  logic       store;

  // Window rows 0 to H+8, words 0 to P-1
  assign last_word     = (word == 2'(words_per_row(ref_target_wcode) - 3'd1));
  assign last_row      = (row == size_of(ref_target_hcode) + 6'd8);
  assign expected_last = last_word & last_row;

  // The counters and writes work on the beat held in the data register, a
  // cycle after it is taken at the pins.
  lic_fill_framing #(
    .REGISTERED (1'b1)
  ) u_framing (
    .clk           (clk),
    .clk_on        (clk_on),
    .rst_early     (rst_early),
    .rst           (rst),
    .valid         (ref_valid),
    .ready         (ref_ready),
    .beat_last     (ref_data[BEAT_LAST_BIT]),
    .target_valid  (ref_target_valid),
    .fill_end      (ref_fill_end),
    .fill_error    (ref_fill_error),
    .expected_last (expected_last),
    .ending        (ending),
    .store         (store)
  );

  always_ff @(posedge clk) begin
    if (rst || ending) begin
      row  <= '0;
      word <= '0;
    end else if (store) begin
      if (last_word) begin
        row  <= row + 6'd1;
        word <= '0;
      end else begin
        word <= word + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Write data
  // ==========================================================================

  logic [1:0]   write_macro;
  logic [6:0]   write_addr;
  logic [127:0] write_data;
  logic         data_clk;

  // Window row r, word k is written to bank r mod 2 at 4 * floor(r/2) + k
  assign write_macro = {ref_target_slot, row[0]};
  assign write_addr  = {row[5:1], word};

  lic_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (ref_ready | rst_early | rst),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      write_data <= '0;
    end else begin
      write_data <= ref_data;
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  // Window rows use addresses 0 to 83, so bit 7 of an address is not stored
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ref_sram_ce[i]   = ref_rd_en[i] | (store & (write_macro == 2'(i)));
      ref_sram_we[i]   = !ref_rd_en[i] & store & (write_macro == 2'(i));
      ref_sram_addr[i] = ref_rd_en[i] ? ref_rd_addr[i] : {1'b0, write_addr};
    end
  end

  assign ref_sram_wdata = write_data;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_early && !rst) begin
      // A fill writes only its own free half, so no read meets a write
      assert (!store || !ref_rd_en[write_macro]);
    end
  end

endmodule
