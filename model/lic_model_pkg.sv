// ----------------------------------------------------------------------------
// lic_model_pkg.sv   Bit-exact reference model of lic_refine
// ----------------------------------------------------------------------------

package lic_model_pkg;

  localparam int MAX_SIZE   = 32;
  localparam int MAX_WINDOW = MAX_SIZE + 9;
  localparam int CANDIDATES = 16;

  localparam int STATUS_DONE        = 0;
  localparam int STATUS_UNSUPPORTED = 1;
  localparam int STATUS_REF_FRAMING = 2;
  localparam int STATUS_CUR_FRAMING = 3;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int NEIGHBOUR_X [8] = '{-1, 0, 1, -1, 1, -1, 0, 1};
  localparam int NEIGHBOUR_Y [8] = '{-1, -1, -1, 0, 0, 1, 1, 1};

  localparam int TAPS [4][8] = '{'{ 0, 0,   0, 64,  0,   0, 0,  0},
                                 '{-1, 4, -10, 58, 17,  -5, 1,  0},
                                 '{-1, 4, -11, 40, 40, -11, 4, -1},
                                 '{ 0, 1,  -5, 17, 58, -10, 4, -1}};

  function automatic longint recip(int d);
    if (d == 0) return 0;
    return (16384 + d / 2) / d;
  endfunction

  function automatic longint clip(longint low, longint high, longint value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int size_of(int code);
    case (code)
      0:       return 8;
      1:       return 16;
      2:       return 32;
      default: return 0;
    endcase
  endfunction

  function automatic int words_per_row(int width);
    return (width + 9 + 11) / 12;
  endfunction

  function automatic int floor_div4(int q);
    return (q < 0) ? -1 : 0;
  endfunction

  // ==========================================================================
  // Formats
  // ==========================================================================

  function automatic bit [63:0] make_descriptor(int wcode, int hcode, int mvx, int mvy,
                                                int lambda, int tag, bit licoff = 0,
                                                int reserved = 0);
    bit [63:0] descriptor;
    descriptor[1:0]   = 2'(wcode);
    descriptor[3:2]   = 2'(hcode);
    descriptor[15:4]  = 12'(mvx);
    descriptor[27:16] = 12'(mvy);
    descriptor[43:28] = 16'(lambda);
    descriptor[51:44] = 8'(tag);
    descriptor[52]    = licoff;
    descriptor[63:53] = 11'(reserved);
    return descriptor;
  endfunction

  function automatic bit [63:0] make_result(int status, longint cost, int offset, int scale,
                                            int dx, int dy, int tag);
    bit [63:0] result;
    result[25:0]  = 26'(cost);
    result[35:26] = 10'(offset);
    result[42:36] = 7'(scale);
    result[45:43] = 3'(dx);
    result[48:46] = 3'(dy);
    result[50:49] = 2'(status);
    result[58:51] = 8'(tag);
    return result;
  endfunction

  function automatic bit [63:0] error_result(int status, int tag);
    return make_result(status, 0, 0, 0, 0, 0, tag);
  endfunction

  function automatic string result_text(bit [63:0] result);
    return $sformatf("status %0d tag %0d cost %0d offset %0d scale %0d dx %0d dy %0d",
                     result[50:49], result[58:51], result[25:0], $signed(result[35:26]),
                     result[42:36], $signed(result[45:43]), $signed(result[48:46]));
  endfunction

  // ==========================================================================
  // Candidate record
  // ==========================================================================

  typedef struct {
    int     qx;
    int     qy;
    longint sx;
    longint sy;
    longint sxx;
    longint sxy;
    longint num;
    longint den;
    longint numerator;    // NUM >> s, before the clip to n
    int     scale;
    int     offset;
    longint satd;
    longint cost;
  } candidate_t;

  // ==========================================================================
  // Job
  // ==========================================================================

  class lic_job;

    int        wcode;
    int        hcode;
    int        width;
    int        height;
    int        mvx;
    int        mvy;
    int        lambda;
    int        tag;
    bit        licoff;
    int        reserved;

    // Window sample (x, y) is window[y + 5][x + 5]
    int        window [MAX_WINDOW][MAX_WINDOW];
    int        cur_top [MAX_SIZE];
    int        cur_left [MAX_SIZE];
    int        cur_block [MAX_SIZE][MAX_SIZE];

    // Prediction of the last interpolated candidate, block as [y][x]
    int        pred_top [MAX_SIZE];
    int        pred_left [MAX_SIZE];
    int        pred_block [MAX_SIZE][MAX_SIZE];

    // Horizontal intermediates, rows -5 to H+3 and columns -1 to W-1
    local int  inter [MAX_WINDOW][MAX_SIZE + 1];

    candidate_t candidates [CANDIDATES];
    int         half_winner;
    int         best;
    int         status;

    function new(int wcode = 2, int hcode = 2);
      set_size(wcode, hcode);
      mvx      = 0;
      mvy      = 0;
      lambda   = 0;
      tag      = 0;
      licoff   = 0;
      reserved = 0;
      status   = STATUS_DONE;
      for (int r = 0; r < window_height(); r++) begin
        for (int c = 0; c < window_width(); c++) window[r][c] = 0;
      end
      for (int x = 0; x < width; x++) cur_top[x] = 0;
      for (int y = 0; y < height; y++) cur_left[y] = 0;
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) cur_block[y][x] = 0;
      end
    endfunction

    function void set_size(int new_wcode, int new_hcode);
      wcode  = new_wcode;
      hcode  = new_hcode;
      width  = size_of(wcode);
      height = size_of(hcode);
    endfunction

    function bit supported();
      return (wcode != 3) && (hcode != 3);
    endfunction

    function bit [63:0] descriptor();
      return make_descriptor(wcode, hcode, mvx, mvy, lambda, tag, licoff, reserved);
    endfunction

    function int window_width();
      return width + 9;
    endfunction

    function int window_height();
      return height + 9;
    endfunction

    function int sample(int x, int y);
      return window[y + 5][x + 5];
    endfunction

    // ------------------------------------------------------------------------
    // Fill beats
    // ------------------------------------------------------------------------

    function int ref_beat_count();
      return supported() ? window_height() * words_per_row(width) : 0;
    endfunction

    function int cur_beat_count();
      return supported() ? width / 8 + height / 8 + width * height / 8 : 0;
    endfunction

    function bit [127:0] ref_beat(int index);
      bit [127:0] beat;
      int         words;
      int         row;
      int         column;

      words = words_per_row(width);
      row   = index / words;
      beat  = '0;
      for (int i = 0; i < 12; i++) begin
        column = 12 * (index % words) + i;
        if (column < window_width()) beat[10*i +: 10] = 10'(window[row][column]);
      end
      beat[127] = (index == ref_beat_count() - 1);
      return beat;
    endfunction

    function bit [127:0] cur_beat(int index);
      bit [127:0] beat;
      int         top_beats;
      int         left_beats;
      int         block_index;

      top_beats  = width / 8;
      left_beats = height / 8;
      beat       = '0;
      for (int i = 0; i < 8; i++) begin
        if (index < top_beats) begin
          beat[10*i +: 10] = 10'(cur_top[8*index + i]);
        end else if (index < top_beats + left_beats) begin
          beat[10*i +: 10] = 10'(cur_left[8*(index - top_beats) + i]);
        end else begin
          block_index = 8 * (index - top_beats - left_beats) + i;
          beat[10*i +: 10] = 10'(cur_block[block_index / width][block_index % width]);
        end
      end
      beat[127] = (index == cur_beat_count() - 1);
      return beat;
    endfunction

    // ------------------------------------------------------------------------
    // Interpolation
    // ------------------------------------------------------------------------

    // Fills pred_top, pred_left and pred_block for offset (qx, qy)
    function void interpolate(int qx, int qy);
      int fx;
      int fy;
      int px;
      int py;
      int sum;

      fx = floor_div4(qx);
      fy = floor_div4(qy);
      px = qx - 4 * fx;
      py = qy - 4 * fy;

      // horizontal pass
      for (int y = -5; y <= height + 3; y++) begin
        for (int x = -1; x < width; x++) begin
          sum = 0;
          for (int k = 0; k < 8; k++) sum += TAPS[px][k] * sample(x + fx + k - 3, y);
          inter[y + 5][x + 1] = sum >>> 2;
        end
      end

      // vertical pass
      for (int x = 0; x < width; x++) pred_top[x] = vertical(x, -1, fy, py);
      for (int y = 0; y < height; y++) pred_left[y] = vertical(-1, y, fy, py);
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) pred_block[y][x] = vertical(x, y, fy, py);
      end
    endfunction

    local function int vertical(int x, int y, int fy, int py);
      int sum;
      sum = 0;
      for (int k = 0; k < 8; k++) sum += TAPS[py][k] * inter[y + fy + k - 3 + 5][x + 1];
      return int'(clip(0, 1023, (sum + 512) >>> 10));
    endfunction

    // ------------------------------------------------------------------------
    // Scale and offset
    // ------------------------------------------------------------------------

    function void derive(ref candidate_t candidate);
      longint count;
      longint shift;
      longint bits;
      longint d;
      longint n;
      longint scale;
      longint difference;

      candidate.sx  = 0;
      candidate.sy  = 0;
      candidate.sxx = 0;
      candidate.sxy = 0;
      for (int i = 0; i < width + height; i++) begin
        longint x_value;
        longint y_value;
        x_value = (i < width) ? pred_top[i] : pred_left[i - width];
        y_value = (i < width) ? cur_top[i] : cur_left[i - width];
        candidate.sx  += x_value;
        candidate.sy  += y_value;
        candidate.sxx += x_value * x_value;
        candidate.sxy += x_value * y_value;
      end

      count         = width + height;
      candidate.num = count * candidate.sxy - candidate.sx * candidate.sy;
      candidate.den = count * candidate.sxx - candidate.sx * candidate.sx;

      candidate.numerator = 0;
      if (licoff || candidate.den == 0) begin
        scale = 64;
      end else begin
        bits = 0;
        while ((candidate.den >> bits) != 0) bits++;
        shift = (bits > 6) ? bits - 6 : 0;
        d     = candidate.den >> shift;
        n     = clip(-256, 255, candidate.num >>> shift);
        scale = clip(0, 127, (n * recip(int'(d)) + 128) >>> 8);
        candidate.numerator = candidate.num >>> shift;
      end

      difference       = candidate.sy - ((scale * candidate.sx) >>> 6);
      candidate.scale  = int'(scale);
      candidate.offset = int'(clip(-512, 511, (difference * recip(int'(count / 8)) + 65536) >>> 17));

      // LICOFF leaves the prediction uncompensated
      if (licoff) candidate.offset = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Cost
    // ------------------------------------------------------------------------

    function longint satd(int scale, int offset);
      longint total;
      int     block [8][8];
      longint block_sum;

      total = 0;
      for (int by = 0; by < height; by += 8) begin
        for (int bx = 0; bx < width; bx += 8) begin
          for (int y = 0; y < 8; y++) begin
            for (int x = 0; x < 8; x++) begin
              int compensated;
              compensated = int'(clip(0, 1023,
                                 ((scale * pred_block[by + y][bx + x] + 32) >>> 6) + offset));
              block[y][x] = cur_block[by + y][bx + x] - compensated;
            end
          end

          // H8 * E * H8 as fast Walsh-Hadamard passes, natural (Sylvester) order
          for (int span = 1; span < 8; span *= 2) begin
            for (int i = 0; i < 8; i++) begin
              if ((i & span) == 0) begin
                for (int x = 0; x < 8; x++) begin
                  int upper;
                  int lower;
                  upper           = block[i][x];
                  lower           = block[i + span][x];
                  block[i][x]        = upper + lower;
                  block[i + span][x] = upper - lower;
                end
                for (int y = 0; y < 8; y++) begin
                  int left;
                  int right;
                  left               = block[y][i];
                  right              = block[y][i + span];
                  block[y][i]        = left + right;
                  block[y][i + span] = left - right;
                end
              end
            end
          end

          block_sum = 0;
          foreach (block[i, j]) block_sum += (block[i][j] < 0) ? -block[i][j] : block[i][j];
          total += (block_sum + 2) >>> 2;
        end
      end
      return total;
    endfunction

    function void evaluate_candidate(int index, int qx, int qy, const ref int rate [CANDIDATES]);
      candidate_t candidate;
      candidate.qx = qx;
      candidate.qy = qy;
      interpolate(qx, qy);
      derive(candidate);
      candidate.satd = satd(candidate.scale, candidate.offset);
      candidate.cost = candidate.satd + ((longint'(lambda) * rate[index]) >>> 8);
      candidates[index] = candidate;
    endfunction

    // ------------------------------------------------------------------------
    // Refinement
    // ------------------------------------------------------------------------

    // Sets status, candidates, half_winner and best, and returns the result.
    // A framing status from the bench's own stimulus is kept.
    function bit [63:0] evaluate(const ref int rate [CANDIDATES]);
      int hx;
      int hy;

      if (!supported()) status = STATUS_UNSUPPORTED;
      if (status != STATUS_DONE) return error_result(status, tag);

      for (int k = 0; k < 8; k++) begin
        evaluate_candidate(k, 2 * NEIGHBOUR_X[k], 2 * NEIGHBOUR_Y[k], rate);
      end
      half_winner = 0;
      for (int k = 1; k < 8; k++) begin
        if (candidates[k].cost < candidates[half_winner].cost) half_winner = k;
      end

      hx = candidates[half_winner].qx;
      hy = candidates[half_winner].qy;
      for (int k = 0; k < 8; k++) begin
        evaluate_candidate(8 + k, hx + NEIGHBOUR_X[k], hy + NEIGHBOUR_Y[k], rate);
      end
      best = 0;
      for (int k = 1; k < CANDIDATES; k++) begin
        if (candidates[k].cost < candidates[best].cost) best = k;
      end

      return make_result(STATUS_DONE, candidates[best].cost, candidates[best].offset,
                         candidates[best].scale, candidates[best].qx, candidates[best].qy, tag);
    endfunction

    function string candidate_text(int index);
      candidate_t c;
      c = candidates[index];
      return $sformatf("cand %0d (%0d,%0d) sx %0d sy %0d sxx %0d sxy %0d num %0d den %0d a %0d b %0d satd %0d cost %0d",
                       index, c.qx, c.qy, c.sx, c.sy, c.sxx, c.sxy, c.num, c.den,
                       c.scale, c.offset, c.satd, c.cost);
    endfunction

  endclass

endpackage
