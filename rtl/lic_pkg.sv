// ----------------------------------------------------------------------------
// lic_pkg.sv   Shared parameters, constants and types
// ----------------------------------------------------------------------------

package lic_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SAMPLES_PER_CYCLE       = 4;
  localparam int SAMPLE_BITS             = 10;
  localparam int MAX_SIZE                = 32;
  localparam int ROW_GROUPS              = MAX_SIZE / SAMPLES_PER_CYCLE;
  localparam int GROUP_INDEX_BITS        = $clog2(ROW_GROUPS);
  localparam int GROUP_SAMPLE_BITS       = SAMPLES_PER_CYCLE * SAMPLE_BITS;
  localparam int GROUP_INTERMEDIATE_BITS = SAMPLES_PER_CYCLE * 16;
  localparam int CANDIDATES              = 16;
  localparam int RATE_BITS               = 12;
  localparam int ACC_DEPTH               = 3;
  localparam int DERIVE_BUDGET           = 14;
  localparam int DERIVE_STAGES           = 13;
  localparam int DELAY_DEPTH             = DERIVE_BUDGET + ACC_DEPTH;

  localparam logic [7:0] VERSION         = 8'd2;

  // ==========================================================================
  // Formats
  // ==========================================================================

  localparam int BEAT_LAST_BIT = 127;

  localparam logic [1:0] STATUS_DONE        = 2'd0;
  localparam logic [1:0] STATUS_UNSUPPORTED = 2'd1;
  localparam logic [1:0] STATUS_REF_FRAMING = 2'd2;
  localparam logic [1:0] STATUS_CUR_FRAMING = 2'd3;

  localparam logic [1:0] SIZE_UNSUPPORTED = 2'd3;

  // Per-slot job state, from the job queue
  typedef struct packed {
    logic        valid;
    logic        filled;
    logic        taken;
    logic [1:0]  status;
    logic [1:0]  wcode;
    logic [1:0]  hcode;
    logic [15:0] lambda;
    logic [7:0]  tag;
  } slot_info_t;

  // Candidate context, travels with the data
  typedef struct packed {
    logic              slot;
    logic [1:0]        wcode;
    logic [1:0]        hcode;
    logic [3:0]        cand;
    logic signed [2:0] qx;
    logic signed [2:0] qy;
  } cand_ctx_t;

  // ==========================================================================
  // Size codes
  // ==========================================================================

  function automatic logic [5:0] size_of(input logic [1:0] code);
    case (code)
      2'd0:    return 6'd8;
      2'd1:    return 6'd16;
      default: return 6'd32;
    endcase
  endfunction

  // Reference words per window row, ceil((W+9)/12)
  function automatic logic [2:0] words_per_row(input logic [1:0] wcode);
    case (wcode)
      2'd0:    return 3'd2;
      2'd1:    return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  // Last column group of a row, W/N - 1
  function automatic logic [GROUP_INDEX_BITS-1:0] row_last_group(input logic [1:0] wcode);
    return GROUP_INDEX_BITS'(size_of(wcode) / 6'(SAMPLES_PER_CYCLE) - 6'd1);
  endfunction

  // ==========================================================================
  // Candidate offsets
  // ==========================================================================

  function automatic logic signed [2:0] neighbour_x(input logic [2:0] k);
    case (k)
      3'd0, 3'd3, 3'd5: return -3'sd1;
      3'd1, 3'd6:       return 3'sd0;
      default:          return 3'sd1;
    endcase
  endfunction

  function automatic logic signed [2:0] neighbour_y(input logic [2:0] k);
    case (k)
      3'd0, 3'd1, 3'd2: return -3'sd1;
      3'd3, 3'd4:       return 3'sd0;
      default:          return 3'sd1;
    endcase
  endfunction

  // ==========================================================================
  // Interpolation filters
  // ==========================================================================

  function automatic logic signed [7:0] filter_tap(input logic [1:0] phase, input logic [2:0] k);
    logic signed [7:0] taps [8];
    case (phase)
      2'd0:    taps = '{8'sd0, 8'sd0, 8'sd0, 8'sd64, 8'sd0, 8'sd0, 8'sd0, 8'sd0};
      2'd1:    taps = '{-8'sd1, 8'sd4, -8'sd10, 8'sd58, 8'sd17, -8'sd5, 8'sd1, 8'sd0};
      2'd2:    taps = '{-8'sd1, 8'sd4, -8'sd11, 8'sd40, 8'sd40, -8'sd11, 8'sd4, -8'sd1};
      default: taps = '{8'sd0, 8'sd1, -8'sd5, 8'sd17, 8'sd58, -8'sd10, 8'sd4, -8'sd1};
    endcase
    return taps[k];
  endfunction

  // Shift-and-add form of the taps. A product is the sum of the set bits of
  // the tap magnitude, and every tap keeps one sign in all phases. Unused
  // terms hold shift 15.
  typedef logic [3:0][7:0][3:0][3:0] shift_table_t;

  function automatic shift_table_t term_shifts();
    shift_table_t table_value;
    int           magnitude;
    int           count;
    table_value = '1;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) begin
        magnitude = int'(filter_tap(2'(p), 3'(k)));
        magnitude = (magnitude < 0) ? -magnitude : magnitude;
        count = 0;
        for (int b = 0; b < 7; b++) begin
          if (magnitude[b]) begin
            table_value[p][k][count] = 4'(b);
            count++;
          end
        end
      end
    end
    return table_value;
  endfunction

  localparam shift_table_t FILTER_SHIFTS = term_shifts();

  // Carry-save trees of both filters. Each tap takes one slot for every set
  // bit of its largest coefficient magnitude over the phases, and the slot
  // after the terms holds the filter's own correction constant.
  localparam int FILTER_TAPS   = 8;
  localparam int FILTER_TERMS  = 18;
  localparam int FILTER_SLOTS  = FILTER_TERMS + 1;
  localparam int FILTER_LEVELS = 5;

  // Slots of each tap, and rows left after each level of 3:2 compression
  localparam int FILTER_SLOTS_PER_TAP [FILTER_TAPS]       = '{1, 1, 3, 4, 4, 3, 1, 1};
  localparam int FILTER_LEVEL_ROWS    [FILTER_LEVELS + 1] = '{19, 13, 9, 6, 4, 3};

  // First slot of a tap
  function automatic int filter_slot_base(input int k);
    int base;
    base = 0;
    for (int i = 0; i < k; i++) begin
      base += FILTER_SLOTS_PER_TAP[i];
    end
    return base;
  endfunction

  // Prediction from a vertical sum that already holds the rounding constant
  // (512), so that the constant can join the sum's own correction terms.
  function automatic logic [9:0] round_clip(input logic signed [25:0] sum);
    logic signed [15:0] rounded;
    rounded = 16'(sum >>> 10);
    if (rounded < 0) begin
      return 10'd0;
    end
    if (rounded > 16'sd1023) begin
      return 10'd1023;
    end
    return rounded[9:0];
  endfunction

  // ==========================================================================
  // Reciprocal table
  // ==========================================================================

  function automatic logic [14:0] recip(input logic [5:0] d);
    if (d == 6'd0) begin
      return 15'd0;
    end
    return 15'((16'd16384 + 16'(d >> 1)) / 16'(d));
  endfunction

endpackage
