// ----------------------------------------------------------------------------
// lic_satd.sv   8x8 Hadamard SATD in raster order
// ----------------------------------------------------------------------------

module lic_satd
  import lic_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // Delay line output, two cycles ahead of comp_*
  input  logic                     delayed_valid,
  input  logic [5:0]               delayed_row,
  input  logic [1:0]               delayed_group,
  input  cand_ctx_t                delayed_ctx,

  // Current SRAM reads
  output logic [1:0]               satd_cur_rd_en,
  output logic [7:0]               satd_cur_rd_addr,
  input  logic [1:0][127:0]        cur_rd_data,

  // Compensated samples
  input  logic                     comp_valid,
  input  logic [79:0]              comp_sample,
  input  logic [4:0]               comp_row,
  input  logic                     comp_last,
  input  cand_ctx_t                comp_ctx,
  input  logic [6:0]               comp_scale,
  input  logic signed [9:0]        comp_offset,

  // Candidate SATD
  output logic                     satd_valid,
  output logic [23:0]              satd_sum,
  output logic [6:0]               satd_scale,
  output logic signed [9:0]        satd_offset,
  output cand_ctx_t                satd_ctx
);

  localparam int LANES = SAMPLES_PER_CYCLE;

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic read_request;
  logic data_valid;
  logic word_valid;
  logic diff_valid;
  logic row_valid;
  logic block_valid;
  logic quad_valid;
  logic pair_valid;
  logic busy;
  logic gclk;
  logic ring_clk;

  assign busy = read_request | data_valid | comp_valid | diff_valid | row_valid | block_valid | quad_valid | pair_valid;

  lic_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // The accumulator ring moves only when a block row is added, so it needs
  // no hold multiplexers.
  lic_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (row_valid | rst),
    .test_enable (scan_en),
    .gclk        (ring_clk)
  );

  // ==========================================================================
  // Current block read
  // ==========================================================================

  logic [4:0] read_row;
  logic       read_slot;

  assign read_request = delayed_valid && (delayed_row != 6'd0);
  assign read_row     = 5'(delayed_row - 6'd1);

  assign satd_cur_rd_en[0] = read_request && !delayed_ctx.slot;
  assign satd_cur_rd_en[1] = read_request && delayed_ctx.slot;
  assign satd_cur_rd_addr  = {1'b0, read_row, delayed_group};

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      data_valid <= read_request;
      word_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= delayed_ctx.slot;
  end

  // Registered here because the read path crosses from the north SRAMs
  logic [79:0] current_word;

  always_ff @(posedge gclk) begin
    current_word <= cur_rd_data[read_slot][79:0];
  end

  // The read data must line up with the compensated samples
  read_aligned: assert property (@(posedge clk) disable iff (rst !== 1'b0) comp_valid == word_valid);

  // ==========================================================================
  // Difference and horizontal transform
  // ==========================================================================

  // First butterfly level with the difference, the other two in the next
  // stage
  logic signed [11:0] diff_coef [LANES];
  logic signed [11:0] diff_coef_q [LANES];
  logic [2:0]         diff_phase;
  logic               diff_last;
  logic [1:0]         diff_wcode;

  always_comb begin
    for (int lane = 0; lane < LANES; lane += 2) begin
      logic signed [10:0] low;
      logic signed [10:0] high;
      low  = signed'({1'b0, current_word[10*lane +: 10]}) - signed'({1'b0, comp_sample[10*lane +: 10]});
      high = signed'({1'b0, current_word[10*lane+10 +: 10]}) - signed'({1'b0, comp_sample[10*lane+10 +: 10]});
      diff_coef[lane]     = 12'(low) + 12'(high);
      diff_coef[lane + 1] = 12'(low) - 12'(high);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= comp_valid;
    end
  end

  always_ff @(posedge gclk) begin
    diff_coef_q <= diff_coef;
    diff_phase  <= comp_row[2:0];
    diff_last   <= comp_last;
    diff_wcode  <= comp_ctx.wcode;
  end

  logic signed [13:0] row_coef [LANES];
  logic signed [13:0] row_coef_q [LANES];
  logic [2:0]         row_phase;
  logic               row_last;
  logic [1:0]         row_wcode;

  always_comb begin
    logic signed [13:0] stage [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      stage[lane] = 14'(diff_coef_q[lane]);
    end
    for (int span = 2; span < LANES; span = span * 2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ((lane & span) == 0) begin
          logic signed [13:0] low;
          logic signed [13:0] high;
          low                = stage[lane];
          high               = stage[lane + span];
          stage[lane]        = low + high;
          stage[lane + span] = low - high;
        end
      end
    end
    row_coef = stage;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= diff_valid;
    end
  end

  always_ff @(posedge gclk) begin
    row_coef_q <= row_coef;
    row_phase  <= diff_phase;
    row_last   <= diff_last;
    row_wcode  <= diff_wcode;
  end

  // ==========================================================================
  // Vertical accumulation
  // ==========================================================================

  // One bank of 64 partial coefficients per open block column. A bank is
  // written to position 0 and moves up by one for every block row, so the
  // bank of the arriving column is at position W/8-1.
  logic signed [16:0] ring [4][64];
  logic signed [16:0] head [64];
  logic signed [16:0] updated [64];

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      case (row_wcode)
        2'd0:    head[index] = ring[0][index];
        2'd1:    head[index] = ring[1][index];
        default: head[index] = ring[3][index];
      endcase
    end
  end

  always_comb begin
    for (int u = 0; u < 8; u++) begin
      for (int v = 0; v < 8; v++) begin
        logic signed [16:0] base;
        logic signed [16:0] term;
        base = (row_phase == 3'd0) ? 17'sd0 : head[8*u + v];
        term = 17'(row_coef_q[v]);
        if (^(3'(u) & row_phase)) begin
          updated[8*u + v] = base - term;
        end else begin
          updated[8*u + v] = base + term;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    ring[0] <= updated;
    ring[1] <= ring[0];
    ring[2] <= ring[1];
    ring[3] <= ring[2];
  end

  // Finished block, read from position 0 in the next cycle
  logic block_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= row_valid && (row_phase == 3'd7);
    end
  end

  always_ff @(posedge gclk) begin
    block_last <= row_last;
  end

  // ==========================================================================
  // Absolute sum
  // ==========================================================================

  // |c| is taken as the ones' complement plus the count of negative
  // coefficients, which is added once per block.
  logic [17:0] quad_sum [16];
  logic [3:0]  sign_count [8];
  logic        quad_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= block_valid;
    end
  end

  always_ff @(posedge gclk) begin
    for (int quad = 0; quad < 16; quad++) begin
      logic [17:0] total;
      total = '0;
      for (int item = 0; item < 4; item++) begin
        logic signed [16:0] coef;
        coef  = ring[0][4*quad + item];
        total = total + 18'(coef[15:0] ^ {16{coef[16]}});
      end
      quad_sum[quad] <= total;
    end
    for (int octet = 0; octet < 8; octet++) begin
      logic [3:0] count;
      count = '0;
      for (int item = 0; item < 8; item++) begin
        count = count + 4'(ring[0][8*octet + item][16]);
      end
      sign_count[octet] <= count;
    end
    quad_last <= block_last;
  end

  logic [20:0] pair_sum [2];
  logic [6:0]  sign_total;
  logic        pair_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= quad_valid;
    end
  end

  always_ff @(posedge gclk) begin
    for (int half = 0; half < 2; half++) begin
      logic [20:0] total;
      total = '0;
      for (int quad = 0; quad < 8; quad++) begin
        total = total + 21'(quad_sum[8*half + quad]);
      end
      pair_sum[half] <= total;
    end
    sign_total <= 7'(sign_count[0]) + 7'(sign_count[1]) + 7'(sign_count[2]) + 7'(sign_count[3])
                + 7'(sign_count[4]) + 7'(sign_count[5]) + 7'(sign_count[6]) + 7'(sign_count[7]);
    pair_last  <= quad_last;
  end

  // ==========================================================================
  // Block and candidate sums
  // ==========================================================================

  logic [20:0] block_satd;
  logic        restart;

  assign block_satd = 21'((23'(pair_sum[0]) + 23'(pair_sum[1]) + 23'(sign_total) + 23'd2) >> 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      restart    <= 1'b1;
      satd_valid <= 1'b0;
    end else begin
      satd_valid <= pair_valid && pair_last;
      if (pair_valid) begin
        restart <= pair_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      satd_sum <= (restart ? 24'd0 : satd_sum) + 24'(block_satd);
    end
  end

  // Candidate fields, taken with the last sample
  always_ff @(posedge clk) begin
    if (comp_valid && comp_last) begin
      satd_scale  <= comp_scale;
      satd_offset <= comp_offset;
      satd_ctx    <= comp_ctx;
    end
  end

endmodule
