// ----------------------------------------------------------------------------
// lic_satd.sv   8x8 Hadamard SATD in raster order
// ----------------------------------------------------------------------------

module lic_satd
  import lic_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_early,
  input  logic                         rst,
  input  logic                         scan_en,

  // Delay line output, two cycles ahead of comp_*
  input  logic                         delayed_valid,
  input  logic [5:0]                   delayed_row,
  input  logic [GROUP_INDEX_BITS-1:0]  delayed_group,
  input  cand_ctx_t                    delayed_ctx,

  // Current SRAM reads
  output logic [1:0]                   satd_cur_rd_en,
  output logic [7:0]                   satd_cur_rd_addr,
  input  logic [1:0][127:0]            cur_rd_data,

  // Compensated samples, one half row a cycle
  input  logic                         comp_valid,
  input  logic [GROUP_SAMPLE_BITS-1:0] comp_sample,
  input  logic [4:0]                   comp_row,
  input  logic                         comp_half,
  input  logic                         comp_last,
  input  cand_ctx_t                    comp_ctx,
  input  logic [6:0]                   comp_scale,
  input  logic signed [9:0]            comp_offset,

  // Candidate SATD
  output logic                         satd_valid,
  output logic [23:0]                  satd_sum,
  output logic [6:0]                   satd_scale,
  output logic signed [9:0]            satd_offset,
  output cand_ctx_t                    satd_ctx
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
  logic block_upper;
  logic quad_valid;
  logic pair_valid;
  logic busy;
  logic gclk;
  logic word_clk;
  logic ring_clk;

  assign busy = read_request | data_valid | comp_valid | diff_valid | row_valid | block_valid | block_upper
              | quad_valid | pair_valid;

  lic_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  lic_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (data_valid | rst),
    .test_enable (scan_en),
    .gclk        (word_clk)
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

  // One word holds the eight samples of a block row, so it is read with the
  // first half row and kept for the second.
  logic [4:0] read_row;
  logic       read_slot;

  assign read_request = delayed_valid && (delayed_row != 6'd0) && !delayed_group[0];
  assign read_row     = 5'(delayed_row - 6'd1);

  assign satd_cur_rd_en[0] = read_request && !delayed_ctx.slot;
  assign satd_cur_rd_en[1] = read_request && delayed_ctx.slot;
  assign satd_cur_rd_addr  = {1'b0, read_row, delayed_group[GROUP_INDEX_BITS-1:1]};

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
  logic [1:0][GROUP_SAMPLE_BITS-1:0] current_word;

  always_ff @(posedge word_clk) begin
    current_word <= cur_rd_data[read_slot][2*GROUP_SAMPLE_BITS-1:0];
  end

  // The read data must line up with the first half row
  read_aligned: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0)
    (comp_valid && !comp_half) == word_valid);

  // ==========================================================================
  // Difference and half-row transform
  // ==========================================================================

  // First butterfly level with the difference, the second in the next stage
  logic signed [11:0] diff_coef   [LANES];
  logic signed [11:0] diff_coef_q [LANES];
  logic               diff_half;
  logic [2:0]         diff_phase;
  logic               diff_last;
  logic [1:0]         diff_wcode;

  always_comb begin
    for (int lane = 0; lane < LANES; lane += 2) begin
      logic signed [10:0] low;
      logic signed [10:0] high;
      low  = signed'({1'b0, current_word[comp_half][10*lane +: 10]}) - signed'({1'b0, comp_sample[10*lane +: 10]});
      high = signed'({1'b0, current_word[comp_half][10*lane+10 +: 10]}) - signed'({1'b0, comp_sample[10*lane+10 +: 10]});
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
    diff_half   <= comp_half;
    diff_phase  <= comp_row[2:0];
    diff_last   <= comp_last;
    diff_wcode  <= comp_ctx.wcode;
  end

  logic signed [12:0] half_coef  [LANES];
  logic signed [12:0] first_coef [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      half_coef[lane] = 13'(diff_coef_q[lane]);
    end
    for (int span = 2; span < LANES; span = span * 2) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ((lane & span) == 0) begin
          logic signed [12:0] low;
          logic signed [12:0] high;
          low                    = half_coef[lane];
          high                   = half_coef[lane + span];
          half_coef[lane]        = low + high;
          half_coef[lane + span] = low - high;
        end
      end
    end
  end

  // First half row, waiting one cycle for the second
  always_ff @(posedge gclk) begin
    if (diff_valid && !diff_half) begin
      first_coef <= half_coef;
    end
  end

  // A half row never waits for its partner
  half_pairs: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0)
    diff_valid && diff_half |-> $past(diff_valid && !diff_half));

  // ==========================================================================
  // Row transform
  // ==========================================================================

  // The last butterfly level joins the two halves
  logic signed [13:0] row_coef   [2 * LANES];
  logic signed [13:0] row_coef_q [2 * LANES];
  logic [2:0]         row_phase;
  logic               row_last;
  logic [1:0]         row_wcode;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_coef[lane]         = 14'(first_coef[lane]) + 14'(half_coef[lane]);
      row_coef[lane + LANES] = 14'(first_coef[lane]) - 14'(half_coef[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= diff_valid && diff_half;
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

  // ==========================================================================
  // Absolute sum
  // ==========================================================================

  // A finished block stays at position 0 for the two cycles after its last
  // row, because block rows come at most every other cycle. Its lower 32
  // coefficients are summed in the first of them and the upper 32 in the
  // second, which halves the adder tree.
  logic block_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      block_upper <= 1'b0;
    end else begin
      block_valid <= row_valid && (row_phase == 3'd7);
      block_upper <= block_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (row_valid) begin
      block_last <= row_last;
    end
  end

  block_held: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0) block_valid |-> !row_valid);

  // |c| is taken as the ones' complement plus the count of negative
  // coefficients, which is added once per block.
  logic signed [16:0] block_coef [32];
  logic        [17:0] quad_sum   [8];
  logic        [3:0]  sign_count [4];
  logic               quad_upper;
  logic               quad_last;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      block_coef[index] = block_upper ? ring[0][32 + index] : ring[0][index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= block_valid || block_upper;
    end
  end

  always_ff @(posedge gclk) begin
    for (int quad = 0; quad < 8; quad++) begin
      logic [17:0] total;
      total = '0;
      for (int item = 0; item < 4; item++) begin
        logic signed [16:0] coef;
        coef  = block_coef[4*quad + item];
        total = total + 18'(coef[15:0] ^ {16{coef[16]}});
      end
      quad_sum[quad] <= total;
    end
    for (int octet = 0; octet < 4; octet++) begin
      logic [3:0] count;
      count = '0;
      for (int item = 0; item < 8; item++) begin
        count = count + 4'(block_coef[8*octet + item][16]);
      end
      sign_count[octet] <= count;
    end
    quad_upper <= block_upper;
    quad_last  <= block_last;
  end

  logic [20:0] pair_sum;
  logic [5:0]  sign_total;
  logic        pair_upper;
  logic        pair_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= quad_valid;
    end
  end

  always_ff @(posedge gclk) begin
    logic [20:0] total;
    total = '0;
    for (int quad = 0; quad < 8; quad++) begin
      total = total + 21'(quad_sum[quad]);
    end
    pair_sum   <= total;
    sign_total <= 6'(sign_count[0]) + 6'(sign_count[1]) + 6'(sign_count[2]) + 6'(sign_count[3]);
    pair_upper <= quad_upper;
    pair_last  <= quad_last;
  end

  // ==========================================================================
  // Block and candidate sums
  // ==========================================================================

  logic [21:0] lower_sum;
  logic [20:0] block_satd;
  logic        block_done;
  logic        restart;

  always_ff @(posedge gclk) begin
    if (pair_valid && !pair_upper) begin
      lower_sum <= 22'(pair_sum) + 22'(sign_total);
    end
  end

  assign block_done = pair_valid && pair_upper;
  assign block_satd = 21'((23'(lower_sum) + 23'(pair_sum) + 23'(sign_total) + 23'd2) >> 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      restart    <= 1'b1;
      satd_valid <= 1'b0;
    end else begin
      satd_valid <= block_done && pair_last;
      if (block_done) begin
        restart <= pair_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_done) begin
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
