// ----------------------------------------------------------------------------
// lic_tb_pkg.sv   Bench state, stimulus and job records for lic_refine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package lic_tb_pkg;

  import lic_model_pkg::*;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench keeps its own generator so that a run's stimulus depends only
  // on its seed plusarg, whatever the simulator does to $urandom.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(longint unsigned seed);
    random_state = seed * 64'h2545_F491_4F6C_DD1D + 64'h9E37_79B9_7F4A_7C15;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return int'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic int clip_sample(int value);
    return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
  endfunction

  // ==========================================================================
  // Reference windows
  // ==========================================================================

  // Loops run to the job's own sizes: constant bounds would let the
  // simulator unroll every loop at every call site.

  function automatic void window_noise(lic_job job, int low, int high);
    for (int r = 0; r < job.window_height(); r++) begin
      for (int c = 0; c < job.window_width(); c++) job.window[r][c] = random_range(low, high);
    end
  endfunction

  function automatic void window_flat(lic_job job, int value);
    for (int r = 0; r < job.window_height(); r++) begin
      for (int c = 0; c < job.window_width(); c++) job.window[r][c] = value;
    end
  endfunction

  // Smooth texture: two bilinear layers on random grids of pitch 7 and 3
  function automatic void window_texture(lic_job job, int mean, int amplitude);
    int coarse [8][8];
    int fine [16][16];
    int value;
    int i;
    int j;
    int u;
    int v;

    for (int m = 0; m <= job.window_height() / 7 + 1; m++) begin
      for (int n = 0; n <= job.window_width() / 7 + 1; n++) coarse[m][n] = random_range(-amplitude, amplitude);
    end
    for (int m = 0; m <= job.window_height() / 3 + 1; m++) begin
      for (int n = 0; n <= job.window_width() / 3 + 1; n++) begin
        fine[m][n] = random_range(-amplitude / 4, amplitude / 4);
      end
    end
    for (int r = 0; r < job.window_height(); r++) begin
      for (int c = 0; c < job.window_width(); c++) begin
        i     = r / 7;
        j     = c / 7;
        u     = r % 7;
        v     = c % 7;
        value = ((7 - u) * (7 - v) * coarse[i][j] + u * (7 - v) * coarse[i + 1][j]
                 + (7 - u) * v * coarse[i][j + 1] + u * v * coarse[i + 1][j + 1]) / 49;
        i     = r / 3;
        j     = c / 3;
        u     = r % 3;
        v     = c % 3;
        value += ((3 - u) * (3 - v) * fine[i][j] + u * (3 - v) * fine[i + 1][j]
                  + (3 - u) * v * fine[i][j + 1] + u * v * fine[i + 1][j + 1]) / 9;
        job.window[r][c] = clip_sample(mean + value);
      end
    end
  endfunction

  // Strong random detail where only the templates look, window rows and
  // columns 0 to 5, so that neighbouring candidates get very different
  // template sums.
  function automatic void template_detail(lic_job job, int amplitude);
    for (int r = 0; r < job.window_height(); r++) begin
      for (int c = 0; c < job.window_width(); c++) begin
        if (r <= 5 || c <= 5) begin
          job.window[r][c] = clip_sample(job.window[r][c] + random_range(-amplitude, amplitude));
        end
      end
    end
  endfunction

  // Window of a flat value where the templates look, rows and columns 0 to
  // 9, and texture elsewhere
  function automatic void flat_templates(lic_job job, int value);
    for (int r = 0; r < job.window_height(); r++) begin
      for (int c = 0; c < job.window_width(); c++) begin
        if (r <= 9 || c <= 9) job.window[r][c] = value;
      end
    end
  endfunction

  // ==========================================================================
  // Current blocks
  // ==========================================================================

  function automatic void current_noise(lic_job job, int low, int high);
    for (int x = 0; x < job.width; x++) job.cur_top[x] = random_range(low, high);
    for (int y = 0; y < job.height; y++) job.cur_left[y] = random_range(low, high);
    for (int y = 0; y < job.height; y++) begin
      for (int x = 0; x < job.width; x++) job.cur_block[y][x] = random_range(low, high);
    end
  endfunction

  // Current block and templates taken from the model's own prediction at
  // (qx, qy), scaled by scale/64, offset and disturbed by up to noise
  function automatic void steer(lic_job job, int qx, int qy, int scale, int offset, int noise);
    job.interpolate(qx, qy);
    for (int x = 0; x < job.width; x++) job.cur_top[x] = transform(job.pred_top[x], scale, offset, noise);
    for (int y = 0; y < job.height; y++) job.cur_left[y] = transform(job.pred_left[y], scale, offset, noise);
    for (int y = 0; y < job.height; y++) begin
      for (int x = 0; x < job.width; x++) begin
        job.cur_block[y][x] = transform(job.pred_block[y][x], scale, offset, noise);
      end
    end
  endfunction

  // Templates from the prediction at (qx, qy) through one of four steep
  // lines, for scale and offset saturation, and a random block
  function automatic void saturating_templates(lic_job job, int qx, int qy, int kind);
    job.interpolate(qx, qy);
    for (int x = 0; x < job.width; x++) job.cur_top[x] = steep(job.pred_top[x], kind);
    for (int y = 0; y < job.height; y++) job.cur_left[y] = steep(job.pred_left[y], kind);
    for (int y = 0; y < job.height; y++) begin
      for (int x = 0; x < job.width; x++) job.cur_block[y][x] = random_range(0, 1023);
    end
  endfunction

  function automatic int steep(int predicted, int kind);
    case (kind)
      0:       return clip_sample(512 + 40 * (predicted - 512));
      1:       return clip_sample(512 - 40 * (predicted - 512));
      2:       return clip_sample(1000 - 3 * (predicted - 512));
      default: return clip_sample(150 + 30 * (predicted - 512));
    endcase
  endfunction

  function automatic int transform(int value, int scale, int offset, int noise);
    return clip_sample(((scale * value + 32) >>> 6) + offset + random_range(-noise, noise));
  endfunction

  // ==========================================================================
  // Job record
  // ==========================================================================

  class tb_job;

    lic_job     model;
    int         number;
    bit [63:0]  descriptor;
    bit [63:0]  expected;
    bit [127:0] ref_beats [$];
    bit [127:0] cur_beats [$];
    int         ref_status;
    int         cur_status;

    // Descriptor waits until both fills have shown their first beat
    bit         hold_descriptor;
    bit         ref_offered;
    bit         cur_offered;

    longint     descriptor_cycle;
    longint     ref_done_cycle;
    longint     cur_done_cycle;
    longint     result_cycle;

    function new(lic_job model);
      this.model       = model;
      number           = 0;
      ref_status       = STATUS_DONE;
      cur_status       = STATUS_DONE;
      hold_descriptor  = 0;
      ref_offered      = 0;
      cur_offered      = 0;
      descriptor_cycle = -1;
      ref_done_cycle   = -1;
      cur_done_cycle   = -1;
      result_cycle     = -1;
    endfunction

    // Beats with junk in every ignored field, and the expected result
    function void prepare(const ref int rate [CANDIDATES]);
      bit [127:0] beat;
      int         words;
      int         column;

      descriptor = model.descriptor();
      ref_beats.delete();
      cur_beats.delete();
      words = words_per_row(model.width);
      for (int i = 0; i < model.ref_beat_count(); i++) begin
        beat = model.ref_beat(i);
        for (int s = 0; s < 12; s++) begin
          column = 12 * (i % words) + s;
          if (column >= model.window_width()) beat[10*s +: 10] = 10'(random_word());
        end
        beat[126:120] = 7'(random_word());
        ref_beats.push_back(beat);
      end
      for (int i = 0; i < model.cur_beat_count(); i++) begin
        beat = model.cur_beat(i);
        beat[126:80] = 47'({random_word(), random_word()});
        cur_beats.push_back(beat);
      end
      evaluate(rate);
    endfunction

    function void evaluate(const ref int rate [CANDIDATES]);
      if (ref_status != STATUS_DONE) model.status = ref_status;
      else model.status = cur_status;
      expected = model.evaluate(rate);
    endfunction

    // Moves LAST of a fill to beat index last: earlier ends the fill there,
    // later adds junk beats. Either is a framing error.
    function void ref_last_at(int last, const ref int rate [CANDIDATES]);
      move_last(ref_beats, last);
      ref_status = STATUS_REF_FRAMING;
      evaluate(rate);
    endfunction

    function void cur_last_at(int last, const ref int rate [CANDIDATES]);
      move_last(cur_beats, last);
      cur_status = STATUS_CUR_FRAMING;
      evaluate(rate);
    endfunction

    local function void move_last(ref bit [127:0] beats [$], input int last);
      bit [127:0] extra;
      beats[beats.size() - 1][127] = 1'b0;
      while (beats.size() > last + 1) void'(beats.pop_back());
      while (beats.size() < last + 1) begin
        extra = {1'b0, 31'(random_word()), random_word(), random_word(), random_word()};
        beats.push_back(extra);
      end
      beats[last][127] = 1'b1;
    endfunction

    function string text();
      string flag;
      flag = "";
      if (model.licoff) flag = " LICOFF";
      return $sformatf("job %0d (%0dx%0d tag %0d%s)", number, model.width, model.height, model.tag, flag);
    endfunction

  endclass

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Shared by the port processes of the bench module and the runs, which
  // live in a class so that the simulator compiles each sequence once.

  localparam realtime PCLK_PERIOD   = 4.0;
  localparam realtime RESET_MINIMUM = 4 * PCLK_PERIOD;
  localparam int      ERROR_LIMIT   = 12;

  event    clk_rise;
  event    clk_fall;
  event    pclk_rise;
  longint  cycle        = 0;
  int      errors       = 0;
  real     period_ns    = 0.888;

  // Watchdog, with a fixed allowance for the register and reset sequences
  // of a run, raised by every job submitted
  longint  cycle_limit  = 20000;

  // Reset and scan mode levels set by the runs, followed by the bench
  // module's pins
  logic        rst_n_level     = 1'b1;
  logic        presetn_level   = 1'b1;
  logic        scan_mode_level = 1'b0;

  // APB accesses queued by the runs for the bench module's master. An
  // access also ends when an APB reset has fallen since it was queued.
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    bit [2:0]  protection;
    int        apb_falls;
  } apb_request_t;

  apb_request_t apb_requests [$];
  bit           apb_abandon    = 1'b0;
  realtime      pclk_fall_time = -1.0;

  // Outputs as seen at the last falling clk edge
  logic        res_valid_seen = 1'b0;

  // Cycle in which the result on the port was first offered
  longint      res_offered    = -1;

  // Reset tracking, kept by the bench module
  int          core_falls      = 0;
  int          core_falls_seen = 0;
  int          apb_falls       = 0;
  int          apb_falls_seen  = 0;
  bit          core_hold       = 1'b0;
  bit          apb_hold        = 1'b0;

  // APB completions, kept by the bench module
  int          apb_done_count  = 0;
  logic [31:0] apb_read_data   = '0;
  logic        apb_error       = 1'b0;

  // Jobs on their way through the ports
  tb_job       descriptor_queue [$];
  tb_job       ref_queue [$];
  tb_job       cur_queue [$];
  tb_job       expected_queue [$];
  tb_job       finished [$];
  int          jobs_submitted  = 0;
  int          results_checked = 0;
  longint      progress_cycle  = 0;

  // Register contents as the bench expects them
  int          rate_shadow [CANDIDATES] = '{default: 0};
  bit          enable_shadow   = 1'b0;
  bit          enable_may_rise = 1'b0;

  // CONFIG as first read after power-on, once its fields have passed, and
  // the samples per cycle that it reports
  bit [31:0]   config_shadow     = '0;
  int          samples_per_cycle = 4;

  // Port pacing: gaps in percent, and results the sink may take (-1 for all)
  int          job_gap       = 0;
  int          ref_gap       = 0;
  int          cur_gap       = 0;
  int          res_stall     = 0;
  int          apb_idle      = 0;
  bit          ref_pause     = 1'b0;
  bit          cur_pause     = 1'b0;
  int          res_allowance = -1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // Gap generator, apart from the stimulus generator so that handshake
  // timing does not move the job contents
  longint unsigned gap_state = 64'h1234_5678_9ABC_DEF1;

  function automatic int unsigned gap_word();
    gap_state ^= gap_state >> 12;
    gap_state ^= gap_state << 25;
    gap_state ^= gap_state >> 27;
    return int'((gap_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic bit gap_chance(int percent);
    return (gap_word() % 100) < percent;
  endfunction

endpackage
