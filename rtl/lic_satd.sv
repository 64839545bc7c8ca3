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
  logic half_valid;
  logic row_valid;
  logic block_valid;
  logic block_upper;
  logic quad_valid;
  logic part_valid;
  logic busy;
  logic gclk;
  logic word_clk;
  logic ring_clk;
  logic entry_clk;

  assign busy = read_request | data_valid | comp_valid | diff_valid | half_valid | row_valid | block_valid
              | block_upper | quad_valid | part_valid;

  lic_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  lic_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (data_valid | word_valid | rst),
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

  // The entry bank also loads in the cycle after a block's last row, to bring
  // the block's upper half down for the absolute sum.
  lic_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (row_valid | block_valid | rst),
    .test_enable (scan_en),
    .gclk        (entry_clk)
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

  // Registered here because the read path crosses from the north SRAMs. The
  // half that the next half row needs is selected ahead of the register, so
  // that the difference starts at a flip-flop. The upper half waits beside it
  // for one cycle and then takes its place.
  logic [GROUP_SAMPLE_BITS-1:0] current_half;
  logic [GROUP_SAMPLE_BITS-1:0] current_upper;
  logic [GROUP_SAMPLE_BITS-1:0] read_lower;
  logic [GROUP_SAMPLE_BITS-1:0] read_upper;

  assign read_lower = cur_rd_data[read_slot][GROUP_SAMPLE_BITS-1:0];
  assign read_upper = cur_rd_data[read_slot][2*GROUP_SAMPLE_BITS-1:GROUP_SAMPLE_BITS];

  always_ff @(posedge word_clk) begin
    current_half  <= data_valid ? read_lower : current_upper;
    current_upper <= read_upper;
  end

  // The read data must line up with the first half row
  read_aligned: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0)
    (comp_valid && !comp_half) == word_valid);

  // ==========================================================================
  // Difference and half-row transform
  // ==========================================================================

  // First butterfly level with the difference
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
      low  = signed'({1'b0, current_half[10*lane +: 10]}) - signed'({1'b0, comp_sample[10*lane +: 10]});
      high = signed'({1'b0, current_half[10*lane+10 +: 10]}) - signed'({1'b0, comp_sample[10*lane+10 +: 10]});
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

  // Second butterfly level, registered on its own
  logic signed [12:0] half_coef   [LANES];
  logic signed [12:0] half_coef_q [LANES];
  logic               half_second;
  logic [2:0]         half_phase;
  logic               half_last;
  logic [1:0]         half_wcode;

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

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= diff_valid;
    end
  end

  always_ff @(posedge gclk) begin
    half_coef_q <= half_coef;
    half_second <= diff_half;
    half_phase  <= diff_phase;
    half_last   <= diff_last;
    half_wcode  <= diff_wcode;
  end

  // ==========================================================================
  // Row transform
  // ==========================================================================

  // First half row, waiting one cycle for the second
  logic signed [12:0] first_coef [LANES];

  always_ff @(posedge gclk) begin
    if (half_valid && !half_second) begin
      first_coef <= half_coef_q;
    end
  end

  // A half row never waits for its partner
  half_pairs: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0)
    half_valid && half_second |-> $past(half_valid && !half_second));

  // The last butterfly level joins the two halves. The sign of each
  // coefficient row and the clearing of a block's first row are decoded here
  // from the phase, ahead of the accumulators.
  logic signed [13:0] row_coef   [2 * LANES];
  logic signed [13:0] row_coef_q [2 * LANES];
  logic [7:1]         row_negate;
  logic               row_first;
  logic               row_last;
  logic [1:0]         row_wcode;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_coef[lane]         = 14'(first_coef[lane]) + 14'(half_coef_q[lane]);
      row_coef[lane + LANES] = 14'(first_coef[lane]) - 14'(half_coef_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= half_valid && half_second;
    end
  end

  always_ff @(posedge gclk) begin
    row_coef_q <= row_coef;
    for (int u = 1; u < 8; u++) begin
      row_negate[u] <= ^(3'(u) & half_phase);
    end
    row_first  <= (half_phase == 3'd0);
    row_last   <= half_last;
    row_wcode  <= half_wcode;
  end

  // ==========================================================================
  // Vertical accumulation
  // ==========================================================================

  // One bank of 64 partial coefficients per open block column. A bank is
  // written to the entry and moves up by one for every block row, so the
  // bank of the arriving column is at position W/8-1.
  logic signed [16:0] entry   [64];
  logic signed [16:0] ring    [1:3][64];
  logic signed [16:0] head    [64];
  logic signed [16:0] updated [64];
  logic [7:0]         row_sign;

  assign row_sign = {row_negate, 1'b0};

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      case (row_wcode)
        2'd0:    head[index] = entry[index];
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
        base = row_first ? 17'sd0 : head[8*u + v];
        term = 17'(row_coef_q[v]);
        if (row_sign[u]) begin
          updated[8*u + v] = base - term;
        end else begin
          updated[8*u + v] = base + term;
        end
      end
    end
  end

  // A finished block's upper half moves to the lower half of the entry in the
  // cycle after its last row. The bank is not used again before the first row
  // of its next block clears it.
  always_ff @(posedge entry_clk) begin
    for (int index = 0; index < 32; index++) begin
      entry[index] <= block_valid ? entry[32 + index] : updated[index];
    end
    for (int index = 32; index < 64; index++) begin
      entry[index] <= updated[index];
    end
  end

  always_ff @(posedge ring_clk) begin
    ring[1] <= entry;
    ring[2] <= ring[1];
    ring[3] <= ring[2];
  end

  // ==========================================================================
  // Absolute sum
  // ==========================================================================

  // A finished block stays in the entry for the two cycles after its last
  // row, because block rows come at most every other cycle. Its lower 32
  // coefficients are summed in the first of them and the upper 32, moved down,
  // in the second, which halves the adder tree.
  logic block_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      block_upper <= 1'b0;
    end else begin
      block_valid <= row_valid && (row_negate[1] && row_negate[2] && row_negate[4]);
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
  logic        [17:0] quad_sum   [8];
  logic        [3:0]  sign_count [4];
  logic               quad_upper;
  logic               quad_last;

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
        coef  = entry[4*quad + item];
        total = total + 18'(coef[15:0] ^ {16{coef[16]}});
      end
      quad_sum[quad] <= total;
    end
    for (int octet = 0; octet < 4; octet++) begin
      logic [3:0] count;
      count = '0;
      for (int item = 0; item < 8; item++) begin
        count = count + 4'(entry[8*octet + item][16]);
      end
      sign_count[octet] <= count;
    end
    quad_upper <= block_upper;
    quad_last  <= block_last;
  end

  // Each half of a block is summed in two parts of 16 coefficients
  logic [19:0] part_sum [2];
  logic [5:0]  sign_total;
  logic        part_upper;
  logic        part_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= quad_valid;
    end
  end

  always_ff @(posedge gclk) begin
    for (int part = 0; part < 2; part++) begin
      logic [19:0] total;
      total = '0;
      for (int quad = 0; quad < 4; quad++) begin
        total = total + 20'(quad_sum[4*part + quad]);
      end
      part_sum[part] <= total;
    end
    sign_total <= 6'(sign_count[0]) + 6'(sign_count[1]) + 6'(sign_count[2]) + 6'(sign_count[3]);
    part_upper <= quad_upper;
    part_last  <= quad_last;
  end

  // ==========================================================================
  // Block and candidate sums
  // ==========================================================================

  // The candidate's SATD is kept four times over, with the block's rounding
  // constant in its low bits, so that each half of a block is added to it
  // directly: S + ((L + U + 2) >> 2) = (4S + 2 + L + U) >> 2.
  logic [25:0] block_acc;
  logic [25:0] acc_base;
  logic        block_done;
  logic        restart;

  assign satd_sum   = block_acc[25:2];
  assign acc_base   = part_upper ? block_acc : {restart ? 24'd0 : satd_sum, 2'b10};
  assign block_done = part_valid && part_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart    <= 1'b1;
      satd_valid <= 1'b0;
    end else begin
      satd_valid <= block_done && part_last;
      if (block_done) begin
        restart <= part_last;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (part_valid) begin
      block_acc <= acc_base + 26'(part_sum[0]) + 26'(part_sum[1]) + 26'(sign_total);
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
