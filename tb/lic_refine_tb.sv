// ----------------------------------------------------------------------------
// lic_refine_tb.sv   Self-checking top-level testbench of lic_refine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lic_refine_tb;

  import lic_model_pkg::*;
  import lic_tb_pkg::*;
  import lic_tb_runs_pkg::*;

  // pclk edges fall on odd picoseconds and clk edges on even ones, so the
  // two clocks never share an edge.
  localparam realtime PCLK_START = 1.301;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         pclk      = 1'b0;
  logic         rst_n     = 1'b1;
  logic         presetn   = 1'b1;

  logic         ref_valid = 1'b0;
  wire          ref_ready;
  logic [127:0] ref_data  = '0;
  logic         cur_valid = 1'b0;
  wire          cur_ready;
  logic [127:0] cur_data  = '0;
  logic         job_valid = 1'b0;
  wire          job_ready;
  logic [63:0]  job_data  = '0;
  wire          res_valid;
  logic         res_ready = 1'b0;
  wire  [63:0]  res_data;

  logic         psel      = 1'b0;
  logic         penable   = 1'b0;
  logic         pwrite    = 1'b0;
  logic [11:0]  paddr     = '0;
  logic [31:0]  pwdata    = '0;
  logic [3:0]   pstrb     = '0;
  logic [2:0]   pprot     = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;

  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in   = '0;
  wire  [19:0]  scan_out;

  lic_refine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .cur_valid (cur_valid),
    .cur_ready (cur_ready),
    .cur_data  (cur_data),
    .job_valid (job_valid),
    .job_ready (job_ready),
    .job_data  (job_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .pstrb     (pstrb),
    .pprot     (pprot),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  realtime clk_half = 0.444;

  initial begin
    #(PCLK_START) pclk = 1'b1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: no end after %0d cycles", cycle_limit);
      $finish;
    end
    -> clk_rise;
  end

  // ==========================================================================
  // Reset and scan mode pins
  // ==========================================================================

  // Every DUT input is written only by an edge-triggered process of this
  // module. The simulator does not re-evaluate combinational logic, such as
  // a continuous assignment, when class code writes one of its inputs, so a
  // pin driven from the runs would reach the logic behind it late or never.
  always @(posedge rst_n_level or negedge rst_n_level) rst_n = rst_n_level;
  always @(posedge presetn_level or negedge presetn_level) presetn = presetn_level;
  always @(posedge scan_mode_level or negedge scan_mode_level) scan_mode = scan_mode_level;

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  // A reset counts at the first clock edge after its pin falls, even for a
  // pulse that ends before that edge.
  always @(negedge rst_n) core_falls++;
  always @(negedge presetn) apb_falls++;

  function automatic bit core_reset_at_edge();
    return !rst_n || (core_falls != core_falls_seen);
  endfunction

  function automatic bit apb_reset_at_edge();
    return !presetn || (apb_falls != apb_falls_seen);
  endfunction

  // Ready and valid outputs must be low from the first edge that sees a
  // reset until the second edge after its release, when the two-stage
  // synchronizer lets the domain go.
  int core_released  = 0;
  bit core_was_reset = 1'b0;
  int apb_released   = 0;
  bit apb_was_reset  = 1'b0;

  always @(posedge clk) begin
    core_falls_seen <= core_falls;
    if (core_reset_at_edge()) begin
      core_hold     <= 1'b1;
      core_released <= 0;
    end else if (core_hold) begin
      if (core_released >= 1) begin
        core_hold      <= 1'b0;
        core_was_reset <= 1'b1;
      end
      core_released <= core_released + 1;
    end
  end

  always @(negedge clk) begin
    if (core_hold) begin
      if (ref_ready !== 1'b0 || cur_ready !== 1'b0 || job_ready !== 1'b0 || res_valid !== 1'b0) begin
        fail($sformatf("core in reset: ref_ready %b cur_ready %b job_ready %b res_valid %b",
                       ref_ready, cur_ready, job_ready, res_valid));
      end
    end else if (core_was_reset) begin
      if ($isunknown({ref_ready, cur_ready, job_ready, res_valid})) begin
        fail($sformatf("unknown core control output: ref_ready %b cur_ready %b job_ready %b res_valid %b",
                       ref_ready, cur_ready, job_ready, res_valid));
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_hold) begin
      if (pready !== 1'b0 || pslverr !== 1'b0) begin
        fail($sformatf("APB side in reset: pready %b pslverr %b", pready, pslverr));
      end
    end else if (apb_was_reset) begin
      if ($isunknown({pready, pslverr})) begin
        fail($sformatf("unknown APB control output: pready %b pslverr %b", pready, pslverr));
      end
    end
  end

  // ==========================================================================
  // Descriptor port
  // ==========================================================================

  logic        job_valid_next = 1'b0;
  logic [63:0] job_data_next  = '0;

  always @(posedge clk) begin
    if (core_reset_at_edge()) begin
      descriptor_queue.delete();
      job_valid_next = 1'b0;
    end else begin
      if (job_valid && job_ready) begin
        if (!enable_shadow && !enable_may_rise) fail("descriptor accepted while CTRL.ENABLE is clear");
        if (descriptor_queue.size() > 0) begin
          descriptor_queue[0].descriptor_cycle = cycle;
          void'(descriptor_queue.pop_front());
        end
        progress_cycle = cycle;
        job_valid_next = 1'b0;
      end
      if (!job_valid_next && descriptor_queue.size() > 0 && !gap_chance(job_gap)) begin
        if (!descriptor_queue[0].hold_descriptor ||
            (descriptor_queue[0].ref_offered && descriptor_queue[0].cur_offered)) begin
          job_valid_next = 1'b1;
          job_data_next  = descriptor_queue[0].descriptor;
        end
      end
      if (job_ready === 1'b1 && !enable_shadow && !enable_may_rise) begin
        fail("job_ready high while CTRL.ENABLE is clear");
      end
    end
  end

  // ==========================================================================
  // Reference fill port
  // ==========================================================================

  logic         ref_valid_next = 1'b0;
  logic [127:0] ref_data_next  = '0;
  int           ref_index      = 0;

  always @(posedge clk) begin
    if (core_reset_at_edge()) begin
      ref_queue.delete();
      ref_index      = 0;
      ref_valid_next = 1'b0;
    end else begin
      if (ref_valid && ref_ready && ref_queue.size() > 0) begin
        ref_index++;
        progress_cycle = cycle;
        if (ref_index == ref_queue[0].ref_beats.size()) begin
          ref_queue[0].ref_done_cycle = cycle;
          void'(ref_queue.pop_front());
          ref_index = 0;
        end
        ref_valid_next = 1'b0;
      end
      if (!ref_valid_next && ref_queue.size() > 0 && !ref_pause && !gap_chance(ref_gap)) begin
        ref_valid_next           = 1'b1;
        ref_data_next            = ref_queue[0].ref_beats[ref_index];
        ref_queue[0].ref_offered = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Current-block fill port
  // ==========================================================================

  logic         cur_valid_next = 1'b0;
  logic [127:0] cur_data_next  = '0;
  int           cur_index      = 0;

  always @(posedge clk) begin
    if (core_reset_at_edge()) begin
      cur_queue.delete();
      cur_index      = 0;
      cur_valid_next = 1'b0;
    end else begin
      if (cur_valid && cur_ready && cur_queue.size() > 0) begin
        cur_index++;
        progress_cycle = cycle;
        if (cur_index == cur_queue[0].cur_beats.size()) begin
          cur_queue[0].cur_done_cycle = cycle;
          void'(cur_queue.pop_front());
          cur_index = 0;
        end
        cur_valid_next = 1'b0;
      end
      if (!cur_valid_next && cur_queue.size() > 0 && !cur_pause && !gap_chance(cur_gap)) begin
        cur_valid_next           = 1'b1;
        cur_data_next            = cur_queue[0].cur_beats[cur_index];
        cur_queue[0].cur_offered = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Result port
  // ==========================================================================

  logic        res_ready_next = 1'b0;
  bit          res_waiting    = 1'b0;
  logic [63:0] res_held       = '0;

  always @(posedge clk) begin
    if (core_reset_at_edge()) begin
      expected_queue.delete();
      res_waiting = 1'b0;
    end else begin
      if (res_waiting && (res_valid !== 1'b1 || res_data !== res_held)) begin
        fail($sformatf("result withdrawn or changed before acceptance: held %h, now valid %b data %h",
                       res_held, res_valid, res_data));
      end
      if (res_valid === 1'b1 && !res_waiting) res_offered = cycle;
      res_waiting = 1'b0;
      if (res_valid === 1'b1 && res_ready) begin
        check_result(res_data);
        progress_cycle = cycle;
        if (res_allowance > 0) res_allowance--;
      end else if (res_valid === 1'b1) begin
        res_waiting = 1'b1;
        res_held    = res_data;
      end
    end
    res_ready_next = (res_allowance != 0) && !gap_chance(res_stall);
  end

  function automatic void check_result(logic [63:0] data);
    tb_job job;
    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected result %h (%s)", data, result_text(data)));
      return;
    end
    job              = expected_queue.pop_front();
    job.result_cycle = cycle;
    results_checked++;
    finished.push_back(job);
    if (data !== job.expected) begin
      fail($sformatf("%s result mismatch\n  expected %h %s\n  actual   %h %s", job.text(),
                     job.expected, result_text(job.expected), data, result_text(data)));
      if (job.model.status == STATUS_DONE) begin
        for (int k = 0; k < CANDIDATES; k++) $display("  model %s", job.model.candidate_text(k));
      end
    end
  endfunction

  // Inputs change at the falling edge, away from every sampling edge
  always @(negedge clk) begin
    job_valid      <= job_valid_next;
    job_data       <= job_data_next;
    ref_valid      <= ref_valid_next;
    ref_data       <= ref_data_next;
    cur_valid      <= cur_valid_next;
    cur_data       <= cur_data_next;
    res_ready      <= res_ready_next;
    scan_in        <= 20'(gap_word());
    res_valid_seen  = res_valid;
    -> clk_fall;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  typedef enum {
    MASTER_IDLE,
    MASTER_SETUP,
    MASTER_ACCESS
  } master_phase_t;

  master_phase_t master_phase = MASTER_IDLE;
  apb_request_t  master_request;
  int            master_done  = 0;

  // The runs queue accesses between falling edges. An access ends at the
  // falling edge after its completion, after an APB reset, or when the runs
  // give it up, and the next queued access follows without an idle cycle.
  always @(negedge pclk) begin
    bit cut_off;
    bit ended;

    pclk_fall_time = $realtime;
    cut_off        = apb_falls != master_request.apb_falls || !presetn;
    ended          = 1'b0;
    case (master_phase)
      MASTER_SETUP: begin
        if (cut_off) begin
          ended = 1'b1;
        end else begin
          penable     <= 1'b1;
          master_phase = MASTER_ACCESS;
        end
      end
      MASTER_ACCESS: begin
        ended = cut_off || apb_done_count != master_done || apb_abandon;
      end
      default: ;
    endcase

    if (master_phase == MASTER_IDLE || ended) begin
      apb_abandon = 1'b0;
      if (apb_requests.size() > 0) begin
        master_request = apb_requests.pop_front();
        master_done    = apb_done_count;
        master_phase   = MASTER_SETUP;
        psel          <= 1'b1;
        penable       <= 1'b0;
        pwrite        <= master_request.write;
        paddr         <= master_request.address;
        pwdata        <= master_request.data;
        pstrb         <= master_request.strobe;
        pprot         <= master_request.protection;
      end else if (ended) begin
        master_phase = MASTER_IDLE;
        psel        <= 1'b0;
        penable     <= 1'b0;
        pwdata      <= 32'(gap_word());
        pstrb       <= 4'(gap_word());
      end
    end
  end

  // ==========================================================================
  // APB completions
  // ==========================================================================

  int apb_wait  = 0;
  bit apb_setup = 1'b0;

  // Reset tracking and completions share one process, so that a run woken
  // by pclk_rise sees both for this edge.
  always @(posedge pclk) begin
    bit in_reset;

    in_reset       = apb_reset_at_edge();
    apb_falls_seen = apb_falls;
    if (in_reset) begin
      apb_hold     = 1'b1;
      apb_released = 0;
    end else if (apb_hold) begin
      if (apb_released >= 1) begin
        apb_hold      = 1'b0;
        apb_was_reset = 1'b1;
      end
      apb_released++;
    end

    if (in_reset) begin
      apb_wait  = 0;
      apb_setup = 1'b0;
    end else if (psel && !penable) begin
      apb_setup = 1'b1;
      apb_wait  = 0;
    end else if (psel && penable) begin
      if (!apb_setup && apb_wait == 0) fail("bench: APB access phase without a setup phase");
      apb_setup = 1'b0;
      apb_wait++;
      if (pready === 1'b1) begin
        if (apb_wait == 1) fail("pready high in the first cycle of the access phase");
        apb_read_data = prdata;
        apb_error     = pslverr;
        apb_done_count++;
        apb_wait = 0;
      end
    end
    -> pclk_rise;
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    lic_runs runs;
    string   test_name;
    int      seed;

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_half = period_ns / 2.0;
    fork
      forever #(clk_half) clk = ~clk;
    join_none

    random_seed(longint'(seed) * 1000 + test_name.len());
    gap_state = 64'h1234_5678_9ABC_DEF1 ^ (longint'(seed) << 20);
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    runs = new();
    runs.run(test_name);

    $display("run %s: %0d jobs, %0d results checked, %0d cycles, %0d errors",
             test_name, jobs_submitted, results_checked, cycle, errors);
    if (errors == 0 && results_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
