// ----------------------------------------------------------------------------
// lic_cur_fill.sv   Current-block fill port and current SRAM ports
// ----------------------------------------------------------------------------

module lic_cur_fill (
  input  logic            clk,
  input  logic            clk_on,
  input  logic            rst_early,
  input  logic            rst,
  input  logic            scan_en,

  // Fill port
  input  logic            cur_valid,
  output logic            cur_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]    cur_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Job queue
  input  logic            cur_target_valid,
  input  logic            cur_target_slot,
  input  logic [1:0]      cur_target_wcode,
  input  logic [1:0]      cur_target_hcode,
  output logic            cur_fill_end,
  output logic            cur_fill_error,

  // Readers
  input  logic [1:0]      satd_cur_rd_en,
  input  logic [7:0]      satd_cur_rd_addr,
  input  logic [1:0]      ta_cur_rd_en,
  input  logic [7:0]      ta_cur_rd_addr,
  input  logic [1:0]      tl_cur_rd_en,
  input  logic [7:0]      tl_cur_rd_addr,

  // SRAM ports
  output logic [1:0]      cur_sram_ce,
  output logic [1:0]      cur_sram_we,
  output logic [1:0][7:0] cur_sram_addr,
  output logic [127:0]    cur_sram_wdata
);

  import lic_pkg::*;

  // A beat and a current SRAM word hold eight samples at any N, so the width
  // does not follow SAMPLES_PER_CYCLE.
  localparam int BEAT_SAMPLES = 8;
  localparam int WORD_BITS    = BEAT_SAMPLES * SAMPLE_BITS;

  // ==========================================================================
  // Beat counting and framing
  // ==========================================================================

  typedef enum logic [1:0] {
    PART_TOP,
    PART_LEFT,
    PART_BODY
  } part_t;

  part_t      part;
  logic [1:0] group;
  logic [4:0] row;

  logic [1:0] last_group;
  logic [1:0] last_left;
  logic       group_end;
  logic       expected_last;
  logic       ending;
  logic       store;

  // W/8 top-template beats, H/8 left-template beats, then H rows of W/8
  assign last_group    = 2'((size_of(cur_target_wcode) >> 3) - 6'd1);
  assign last_left     = 2'((size_of(cur_target_hcode) >> 3) - 6'd1);
  assign group_end     = (part == PART_LEFT) ? (group == last_left) : (group == last_group);
  assign expected_last = (part == PART_BODY) & group_end &
                         (row == 5'(size_of(cur_target_hcode) - 6'd1));

  lic_fill_framing u_framing (
    .clk           (clk),
    .clk_on        (clk_on),
    .rst_early     (rst_early),
    .rst           (rst),
    .valid         (cur_valid),
    .ready         (cur_ready),
    .beat_last     (cur_data[BEAT_LAST_BIT]),
    .target_valid  (cur_target_valid),
    .fill_end      (cur_fill_end),
    .fill_error    (cur_fill_error),
    .expected_last (expected_last),
    .ending        (ending),
    .store         (store)
  );

  always_ff @(posedge clk) begin
    if (rst || ending) begin
      part  <= PART_TOP;
      group <= '0;
      row   <= '0;
    end else if (store && !expected_last) begin
      if (!group_end) begin
        group <= group + 2'd1;
      end else begin
        group <= '0;
        case (part)
          PART_TOP:  part <= PART_LEFT;
          PART_LEFT: part <= PART_BODY;
          default:   row  <= row + 5'd1;
        endcase
      end
    end
  end

  // ==========================================================================
  // Write pipeline
  // ==========================================================================

  logic                 write_valid;
  logic                 write_slot;
  logic [7:0]           write_addr;
  logic [WORD_BITS-1:0] write_data;
  logic                 data_clk;

  // Row y group g at 4y + g, top template at 128 + g, left at 132 + y/8
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_slot  <= 1'b0;
      write_addr  <= '0;
    end else begin
      write_valid <= store;
      write_slot  <= cur_target_slot;
      case (part)
        PART_TOP:  write_addr <= {6'b100000, group};
        PART_LEFT: write_addr <= {6'b100001, group};
        default:   write_addr <= {1'b0, row, group};
      endcase
    end
  end

  lic_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (cur_ready | rst_early | rst),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      write_data <= '0;
    end else begin
      write_data <= cur_data[WORD_BITS-1:0];
    end
  end

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      cur_sram_ce[s]   = satd_cur_rd_en[s] | ta_cur_rd_en[s] | tl_cur_rd_en[s] |
                         (write_valid & (write_slot == 1'(s)));
      cur_sram_we[s]   = write_valid & (write_slot == 1'(s)) &
                         !(satd_cur_rd_en[s] | ta_cur_rd_en[s] | tl_cur_rd_en[s]);
      if (satd_cur_rd_en[s]) begin
        cur_sram_addr[s] = satd_cur_rd_addr;
      end else if (ta_cur_rd_en[s]) begin
        cur_sram_addr[s] = ta_cur_rd_addr;
      end else if (tl_cur_rd_en[s]) begin
        cur_sram_addr[s] = tl_cur_rd_addr;
      end else begin
        cur_sram_addr[s] = write_addr;
      end
    end
  end

  // The sample field is written, and the rest of the word is zero
  assign cur_sram_wdata = {{(128 - WORD_BITS){1'b0}}, write_data};

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic [1:0][3:0] access;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      access[s] = {satd_cur_rd_en[s], ta_cur_rd_en[s], tl_cur_rd_en[s],
                   write_valid & (write_slot == 1'(s))};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_early && !rst) begin
      // At most one access to each macro in a cycle
      assert ((access[0] & (access[0] - 4'd1)) == 4'd0);
      assert ((access[1] & (access[1] - 4'd1)) == 4'd0);
    end
  end

endmodule
