// ----------------------------------------------------------------------------
// lic_ref_read.sv   Reference read scheduling and main-path word stream
// ----------------------------------------------------------------------------

module lic_ref_read
  import lic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_early,
  input  logic                  rst,

  input  logic                  mp_launch,
  input  cand_ctx_t             mp_launch_ctx,
  output logic                  mp_accept,

  input  logic [1:0]            tl_rd_req,
  input  logic                  tl_rd_half,
  input  logic [1:0][7:0]       tl_rd_addr,
  output logic [1:0]            tl_rd_grant,

  output logic [3:0]            ref_rd_en,
  output logic [3:0][7:0]       ref_rd_addr,
  input  logic [3:0][127:0]     ref_rd_data,

  output logic                  rd_valid,
  output logic [119:0]          rd_word,
  output logic [5:0]            rd_row,
  output logic [1:0]            rd_index,
  output logic                  rd_last,
  output cand_ctx_t             rd_ctx
);

  // ==========================================================================
  // Main-path read in progress
  // ==========================================================================

  // These registers describe the slot cycle of the current clock. A row's
  // slot takes max(W/N, P) cycles and reads word k in cycle k. Intermediate
  // row j of a candidate is window row fy+1+j.
  logic            mp_active;
  logic      [5:0] mp_row;
  logic      [2:0] mp_cycle;
  logic      [5:0] mp_window_row;
  logic      [2:0] mp_last_cycle;
  logic      [1:0] mp_last_word;
  cand_ctx_t       mp_read_ctx;

  logic       mp_read;
  logic       mp_last;
  logic [5:0] mp_last_row;

  // Last row of a candidate, H + 7
  assign mp_last_row = size_of(mp_read_ctx.hcode) + 6'd7;
  assign mp_read     = mp_active && (mp_cycle <= {1'b0, mp_last_word});
  assign mp_last     = mp_active && (mp_cycle == mp_last_cycle) && (mp_row == mp_last_row);
  assign mp_accept   = !mp_active || mp_last;

  function automatic logic [2:0] slot_last_cycle(input logic [1:0] wcode);
    logic [3:0] groups;
    logic [3:0] words;
    groups = 4'(size_of(wcode) / 6'(SAMPLES_PER_CYCLE));
    words  = 4'(words_per_row(wcode));
    return 3'(((groups > words) ? groups : words) - 4'd1);
  endfunction

  // ==========================================================================
  // Next main-path read
  // ==========================================================================

  logic            next_active;
  logic      [5:0] next_row;
  logic      [2:0] next_cycle;
  logic      [5:0] next_window_row;
  logic      [2:0] next_last_cycle;
  logic      [1:0] next_last_word;
  cand_ctx_t       next_ctx;
  logic            next_read;
  logic      [1:0] next_macro;

  always_comb begin
    next_active     = mp_active;
    next_row        = mp_row;
    next_cycle      = mp_cycle;
    next_window_row = mp_window_row;
    next_last_cycle = mp_last_cycle;
    next_last_word  = mp_last_word;
    next_ctx        = mp_read_ctx;

    if (mp_active && !mp_last) begin
      if (mp_cycle == mp_last_cycle) begin
        next_cycle      = 3'd0;
        next_row        = mp_row + 6'd1;
        next_window_row = mp_window_row + 6'd1;
      end else begin
        next_cycle = mp_cycle + 3'd1;
      end
    end else if (mp_launch) begin
      next_active     = 1'b1;
      next_row        = 6'd0;
      next_cycle      = 3'd0;
      next_window_row = mp_launch_ctx.qy[2] ? 6'd0 : 6'd1;
      next_last_cycle = slot_last_cycle(mp_launch_ctx.wcode);
      next_last_word  = 2'(words_per_row(mp_launch_ctx.wcode) - 3'd1);
      next_ctx        = mp_launch_ctx;
    end else begin
      next_active = 1'b0;
    end
  end

  assign next_read  = next_active && (next_cycle <= {1'b0, next_last_word});
  assign next_macro = {next_ctx.slot, next_window_row[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      mp_active <= 1'b0;
    end else begin
      mp_active <= next_active;
    end
    mp_row        <= next_row;
    mp_cycle      <= next_cycle;
    mp_window_row <= next_window_row;
    mp_last_cycle <= next_last_cycle;
    mp_last_word  <= next_last_word;
    mp_read_ctx   <= next_ctx;
  end

  // ==========================================================================
  // Template lanes and macro requests
  // ==========================================================================

  // The main path always wins its macro, and a template lane waits for a
  // cycle in which its bank is free. The idle cycles at the end of a slot
  // leave both banks to the lanes.
  // Window rows use addresses 0 to 83, so bit 7 of an address is not stored
  logic [3:0]      main_en;
  logic [3:0]      lane_en;
  logic [3:0]      en_next;
  logic [3:0][6:0] addr_next;
  logic [3:0][6:0] read_addr;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      tl_rd_grant[b] = tl_rd_req[b] && !(next_read && (next_macro == {tl_rd_half, 1'(b)}));
    end

    for (int m = 0; m < 4; m++) begin
      main_en[m] = next_read && (next_macro == 2'(m));
      lane_en[m] = tl_rd_grant[m % 2] && (tl_rd_half == 1'(m / 2));
      en_next[m] = main_en[m] || lane_en[m];
      if (main_en[m]) begin
        addr_next[m] = {next_window_row[5:1], next_cycle[1:0]};
      end else begin
        addr_next[m] = tl_rd_addr[m % 2][6:0];
      end
    end
  end

  logic [3:0] lane_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_rd_en <= '0;
      lane_read <= '0;
    end else begin
      ref_rd_en <= en_next;
      lane_read <= lane_en;
    end
    read_addr <= addr_next;
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      ref_rd_addr[m] = {1'b0, read_addr[m]};
    end
  end

  // ==========================================================================
  // Read data to the horizontal filter
  // ==========================================================================

  logic            data_active;
  logic            data_bank;
  logic      [5:0] data_row;
  logic      [1:0] data_word;
  logic            data_last;
  cand_ctx_t       data_ctx;

  // rd_last marks every word of the candidate's last row
  always_ff @(posedge clk) begin
    if (rst) begin
      data_active <= 1'b0;
      rd_valid    <= 1'b0;
    end else begin
      data_active <= mp_read;
      rd_valid    <= data_active;
    end
    data_bank  <= mp_window_row[0];
    data_row   <= mp_row;
    data_word  <= mp_cycle[1:0];
    data_last  <= (mp_row == mp_last_row);
    data_ctx   <= mp_read_ctx;
    rd_word    <= ref_rd_data[{data_ctx.slot, data_bank}][119:0];
    rd_row     <= data_row;
    rd_index   <= data_word;
    rd_last    <= data_last;
    rd_ctx     <= data_ctx;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // No macro is read by the main path and a template lane in one cycle
  always_ff @(posedge clk) begin
    if (!rst_early && !rst) begin
      assert (!mp_launch || mp_accept);
      assert (!(mp_read && lane_read[{mp_read_ctx.slot, mp_window_row[0]}]));
    end
  end

endmodule
