// ----------------------------------------------------------------------------
// lic_idle_tb.sv   Testbench of lic_refine at a closed idle gate
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module lic_idle_tb;

  import lic_model_pkg::*;
  import lic_tb_pkg::tb_job;
  import lic_tb_pkg::random_seed;
  import lic_tb_pkg::random_range;
  import lic_tb_pkg::window_texture;
  import lic_tb_pkg::steer;

  // pclk edges fall on odd picoseconds, clear of every clk edge
  localparam realtime   PCLK_PERIOD   = 4.0;
  localparam realtime   PCLK_START    = 1.301;
  localparam realtime   CORE_RESET_NS = 4 * PCLK_PERIOD;
  localparam int        IDLE_CYCLES   = 200;
  localparam int        ERROR_LIMIT   = 20;

  localparam bit [11:0] ADDR_CTRL     = 12'h000;
  localparam bit [11:0] ADDR_STATUS   = 12'h004;
  localparam bit [11:0] ADDR_CONFIG   = 12'h008;
  localparam bit [11:0] ADDR_RATE     = 12'h040;
  localparam bit [11:0] ADDR_UNMAPPED = 12'h0FC;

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
  logic         res_ready = 1'b1;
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
  // Idle gate probe
  // ==========================================================================

  // The enable pin of the gate cell, by its instance name. Without a define
  // the probe is off and the gate counts as open, as in release 2.1.
`ifdef IDLE_GATE_RTL
  localparam bit GATE_PROBE = 1'b1;
  wire gate_enable = dut.u_idle_gate.u_icg.ENA;
`elsif IDLE_GATE_NETLIST
  localparam bit GATE_PROBE = 1'b1;
  wire gate_enable = dut.\u_idle_gate.u_icg .ENA;
`else
  localparam bit GATE_PROBE = 1'b0;
  wire gate_enable = 1'b1;
`endif

  // ==========================================================================
  // Run state
  // ==========================================================================

  string   test_name     = "latency";
  real     period_ns     = 0.800;
  longint  cycle         = 0;
  longint  cycle_limit   = 400000;
  int      errors        = 0;
  bit      verdict_given = 1'b0;

  int      rates [CANDIDATES] = '{default: 0};
  bit      enable_allowed     = 1'b0;
  int      jobs_submitted     = 0;
  int      handshakes         = 0;
  int      results_checked    = 0;

  tb_job   job_waiting [$];
  tb_job   job_taken [$];
  tb_job   ref_waiting [$];
  tb_job   cur_waiting [$];

  // Edges per job number: descriptor first offered and taken, result first
  // offered. Descriptor and fills are held back until their release edges.
  longint  offered_at [int];
  longint  taken_at [int];
  longint  result_offered_at [int];
  longint  release_at [int];
  longint  ref_release_at [int];
  longint  cur_release_at [int];

  // Gate as seen at the last falling edge, for the next rising one
  bit      gate_open_next   = 1'b1;
  longint  closed_from      = -1;
  longint  opened_from      = -1;
  longint  last_result_edge = -1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) give_verdict();
  endfunction

  // Exactly one verdict line, then the end of the run
  function automatic void give_verdict();
    if (verdict_given) return;
    verdict_given = 1'b1;
    if (errors == 0 && results_checked > 0) begin
      $display("IDLE PASS %s: %0d descriptors, %0d results, %0d cycles", test_name, handshakes,
               results_checked, cycle);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("IDLE FAIL %s: %0d errors, %0d descriptors, %0d results", test_name, errors, handshakes,
               results_checked);
      $display("BENCH FAIL");
      $fatal(1);
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #(PCLK_START) pclk = 1'b1;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: no end after %0d cycles", cycle_limit));
      give_verdict();
    end
  end

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  // A reset counts from the first edge after its pin falls, even for a
  // pulse shorter than a period, until the second edge after its release.
  int  core_falls     = 0;
  int  core_seen      = 0;
  int  core_released  = 0;
  bit  core_hold      = 1'b0;
  bit  edge_in_reset  = 1'b0;
  int  apb_falls      = 0;
  int  apb_seen       = 0;
  int  apb_released   = 0;
  bit  apb_hold       = 1'b0;
  int  apb_completed  = 0;

  always @(negedge rst_n) core_falls++;
  always @(negedge presetn) apb_falls++;

  always @(posedge clk) begin
    edge_in_reset = !rst_n || core_falls != core_seen;
    core_seen     = core_falls;
    if (edge_in_reset) begin
      core_hold     = 1'b1;
      core_released = 0;
    end else if (core_hold) begin
      if (core_released >= 1) core_hold = 1'b0;
      core_released++;
    end
  end

  always @(posedge pclk) begin
    bit in_reset;
    in_reset = !presetn || apb_falls != apb_seen;
    apb_seen = apb_falls;
    if (in_reset) begin
      apb_hold     = 1'b1;
      apb_released = 0;
    end else if (apb_hold) begin
      if (apb_released >= 1) apb_hold = 1'b0;
      apb_released++;
    end
  end

  always @(negedge pclk) begin
    if (apb_hold && (pready !== 1'b0 || pslverr !== 1'b0)) begin
      fail($sformatf("APB side in reset: pready %b pslverr %b", pready, pslverr));
    end
  end

  // ==========================================================================
  // Core ports
  // ==========================================================================

  // Every core port is served at the falling edge. The values driven there
  // meet the outputs read there at the next rising edge, so a transfer at
  // that edge is known when it is driven.
  bit     job_transfer  = 1'b0;
  bit     ref_transfer  = 1'b0;
  bit     cur_transfer  = 1'b0;
  int     ref_index     = 0;
  int     cur_index     = 0;
  event   port_step;

  always @(negedge clk) begin
    longint next_edge;
    tb_job  job;
    bit     reset_coming;

    next_edge    = cycle + 1;
    reset_coming = !rst_n || core_falls != core_seen;

    // Transfers at the edge just passed
    if (job_transfer) begin
      job = job_waiting.pop_front();
      if (edge_in_reset) begin
        $display("note: %s discarded by a transfer on the first reset edge", job.text());
      end else begin
        taken_at[job.number] = cycle;
        job_taken.push_back(job);
        handshakes++;
      end
    end
    if (ref_transfer) begin
      job = ref_waiting[0];
      if (!taken_at.exists(job.number) || taken_at[job.number] >= cycle) begin
        fail($sformatf("reference beat %0d of %s taken before its descriptor", ref_index, job.text()));
      end
      ref_index++;
      if (ref_index == job.ref_beats.size()) begin
        void'(ref_waiting.pop_front());
        ref_index = 0;
      end
    end
    if (cur_transfer) begin
      job = cur_waiting[0];
      if (!taken_at.exists(job.number) || taken_at[job.number] >= cycle) begin
        fail($sformatf("current beat %0d of %s taken before its descriptor", cur_index, job.text()));
      end
      cur_index++;
      if (cur_index == job.cur_beats.size()) begin
        void'(cur_waiting.pop_front());
        cur_index = 0;
      end
    end

    // A core reset discards the queue, so nothing may be in flight then
    if (core_hold && job_taken.size() > 0) begin
      fail($sformatf("bench: core reset with %0d jobs in flight", job_taken.size()));
      job_taken.delete();
    end

    // Outputs in reset
    if (core_hold && (job_ready !== 1'b0 || ref_ready !== 1'b0 || cur_ready !== 1'b0 || res_valid !== 1'b0)) begin
      fail($sformatf("core in reset: job_ready %b ref_ready %b cur_ready %b res_valid %b",
                     job_ready, ref_ready, cur_ready, res_valid));
    end else if (!core_hold && $isunknown({job_ready, ref_ready, cur_ready, res_valid})) begin
      fail($sformatf("unknown control output: job_ready %b ref_ready %b cur_ready %b res_valid %b",
                     job_ready, ref_ready, cur_ready, res_valid));
    end

    // Descriptor for the next edge
    job_valid <= 1'b0;
    job_transfer = 1'b0;
    if (job_waiting.size() > 0 && next_edge >= release_at[job_waiting[0].number]) begin
      job = job_waiting[0];
      job_valid <= 1'b1;
      job_data  <= job.descriptor;
      if (!offered_at.exists(job.number)) offered_at[job.number] = next_edge;
`ifdef IDLE_BENCH_BAD_READY
      // Wrong version: the descriptor is taken as sent, whatever job_ready says
      job_transfer = 1'b1;
`else
      job_transfer = (job_ready === 1'b1);
`endif
      if (job_transfer && !enable_allowed && !reset_coming) fail("descriptor taken while CTRL.ENABLE is clear");
    end else begin
      job_data <= 64'(job_data ^ {$urandom, $urandom});
    end

    // Fill beats for the next edge, offered as soon as their job is released
    ref_valid <= 1'b0;
    ref_transfer = 1'b0;
    if (ref_waiting.size() > 0 && next_edge >= ref_release_at[ref_waiting[0].number]) begin
      ref_valid <= 1'b1;
      ref_data  <= ref_waiting[0].ref_beats[ref_index];
      ref_transfer = (ref_ready === 1'b1);
    end
    cur_valid <= 1'b0;
    cur_transfer = 1'b0;
    if (cur_waiting.size() > 0 && next_edge >= cur_release_at[cur_waiting[0].number]) begin
      cur_valid <= 1'b1;
      cur_data  <= cur_waiting[0].cur_beats[cur_index];
      cur_transfer = (cur_ready === 1'b1);
    end

    // Result at the next edge
    if (res_valid === 1'b1) begin
      if (job_taken.size() == 0) begin
        fail($sformatf("result %h (%s) with no descriptor outstanding", res_data, result_text(res_data)));
      end else begin
        job = job_taken[0];
        if (!result_offered_at.exists(job.number)) result_offered_at[job.number] = next_edge;
        if (res_ready) begin
          void'(job_taken.pop_front());
          last_result_edge = next_edge;
          results_checked++;
          if (res_data !== job.expected) begin
            fail($sformatf("%s result mismatch\n  expected %h %s\n  actual   %h %s", job.text(),
                           job.expected, result_text(job.expected), res_data, result_text(res_data)));
          end
        end
      end
    end

    // Gate for the next edge
    if (GATE_PROBE) begin
      if (core_hold == 1'b0 && $isunknown(gate_enable)) fail("idle gate enable unknown");
      if (gate_enable === 1'b0 && gate_open_next) closed_from = next_edge;
      if (gate_enable === 1'b1 && !gate_open_next) opened_from = next_edge;
      gate_open_next = (gate_enable !== 1'b0) || scan_en;
      if (!gate_open_next) begin
        if (ref_transfer || cur_transfer) fail("fill beat taken at a closed gate");
        if (res_valid !== 1'b0) fail("res_valid high at a closed gate");
      end
    end

    -> port_step;
  end

  // ==========================================================================
  // Steps and jobs
  // ==========================================================================

  // Test code runs just after the port process of a falling edge, and an
  // event can resume twice in one time step, so each wait checks the time.
  task automatic step();
    realtime now;
    now = $realtime;
    do @(port_step); while ($realtime == now);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  task automatic wait_until(longint edge_number);
    while (cycle < edge_number) step();
  endtask

  function automatic tb_job new_job(int wcode, int hcode);
    lic_job model;
    tb_job  job;
    model          = new(wcode, hcode);
    model.mvx      = random_range(-2048, 2047);
    model.mvy      = random_range(-2048, 2047);
    model.lambda   = random_range(0, 2048);
    model.tag      = (jobs_submitted + 1) % 256;
    model.reserved = random_range(0, 2047);
    window_texture(model, random_range(300, 700), random_range(100, 300));
    steer(model, random_range(-3, 3), random_range(-3, 3), random_range(40, 90), random_range(-100, 100), 8);
    job = new(model);
    job.prepare(rates);
    return job;
  endfunction

  // Descriptor and fills offered from the given edges, the fills by default
  // with the descriptor. Edge 0 offers at the next falling edge.
  function automatic void submit(tb_job job, longint descriptor_edge = 0, longint ref_edge = -1,
                                 longint cur_edge = -1);
    jobs_submitted++;
    job.number = jobs_submitted;
    release_at[job.number]     = descriptor_edge;
    ref_release_at[job.number] = (ref_edge < 0) ? descriptor_edge : ref_edge;
    cur_release_at[job.number] = (cur_edge < 0) ? descriptor_edge : cur_edge;
    job_waiting.push_back(job);
    ref_waiting.push_back(job);
    cur_waiting.push_back(job);
    cycle_limit += 20000;
  endfunction

  task automatic wait_done(int limit = 30000);
    longint start;
    start = cycle;
    while (job_waiting.size() > 0 || job_taken.size() > 0 || ref_waiting.size() > 0 || cur_waiting.size() > 0) begin
      step();
      if (cycle - start > limit) begin
        fail($sformatf("no end after %0d cycles: %0d descriptors waiting, %0d results outstanding, %0d reference and %0d current fills waiting",
                       limit, job_waiting.size(), job_taken.size(), ref_waiting.size(), cur_waiting.size()));
        break;
      end
    end
  endtask

  task automatic run_job(int wcode, int hcode);
    submit(new_job(wcode, hcode));
    wait_done();
  endtask

  // Idle long past the hold count, then the gate must be closed. Returns
  // the edges from the last result to the first edge not passed.
  task automatic idle_wait(output int hold_edges);
    wait_cycles(IDLE_CYCLES);
    hold_edges = -1;
    if (!GATE_PROBE) return;
    if (gate_open_next || closed_from < 0) begin
      fail($sformatf("idle gate still open %0d cycles after the last result", IDLE_CYCLES));
    end else begin
      hold_edges = int'(closed_from - last_result_edge);
    end
  endtask

  task automatic idle();
    int hold_edges;
    idle_wait(hold_edges);
  endtask

  function automatic void expect_closed(string what);
    if (GATE_PROBE && gate_open_next) fail($sformatf("bench: %s at an open gate", what));
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Pins change at falling pclk edges. pready read there belongs to the
  // next rising edge, at which the access then completes.
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;
    read_data = 'x;
    error     = 1'bx;
    @(negedge pclk);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= data;
    pstrb   <= 4'hF;
    pprot   <= 3'b001;
    @(negedge pclk);
    penable <= 1'b1;
    if (pready !== 1'b0) fail("pready high in the first cycle of the access phase");
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 64);
    if (pready !== 1'b1) fail($sformatf("APB access to %h: no pready after 64 cycles", address));
    read_data = prdata;
    error     = pslverr;
    @(negedge pclk);
    psel    <= 1'b0;
    penable <= 1'b0;
    pwdata  <= $urandom;
    apb_completed++;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit error_expected = 1'b0);
    logic [31:0] ignored;
    logic        error;
    if (address == ADDR_CTRL && data[0]) enable_allowed = 1'b1;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== error_expected) begin
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, error_expected));
    end
    if (address == ADDR_CTRL && !error && !data[0]) enable_allowed = 1'b0;
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] value, bit error_expected = 1'b0);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (data !== value || error !== error_expected) begin
      fail($sformatf("APB read of %h: %h pslverr %b, expected %h pslverr %b", address, data, error,
                     value, error_expected));
    end
  endtask

  task automatic program_rates();
    for (int i = 0; i < CANDIDATES; i++) begin
      rates[i] = random_range(0, 4095);
      apb_write(ADDR_RATE + 12'(4 * i), 32'(rates[i]));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Resets start 111 ps after a clk edge, clear of both clocks' edges. Each
  // is held for its minimum: rst_n 4 pclk periods, presetn one clk period
  // more for the gate's enable register.
  task automatic pulse_resets(bit core, bit apb, bit hold_descriptor = 1'b0);
    realtime start;
    if (core && job_taken.size() > 0) fail("bench: core reset with a job in flight");
    @(posedge clk);
    #(0.111);
    expect_closed("reset");
    start = $realtime;
    if (core) rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    if (core) begin
      enable_allowed = 1'b0;
      foreach (rates[i]) rates[i] = 0;
    end
    apb_completed = 0;
    if (hold_descriptor) begin
      step();
      step();
      submit(new_job(0, 0));
    end
    if (core) begin
      #(start + CORE_RESET_NS - $realtime);
      rst_n = 1'b1;
    end
    if (apb) begin
      #(start + CORE_RESET_NS + period_ns - $realtime);
      presetn = 1'b1;
    end
    wait_cycles(4);
    while (core_hold) step();
    repeat (12) @(posedge pclk);
  endtask

  function automatic void reevaluate();
    foreach (job_waiting[n]) job_waiting[n].evaluate(rates);
  endfunction

  // ==========================================================================
  // Start: reset, rates, one 32x32 job, then idle
  // ==========================================================================

  task automatic start_up(output int hold_edges);
    logic [31:0] config_value;
    logic        error;
    #(0.05);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(CORE_RESET_NS);
    rst_n   = 1'b1;
    #(period_ns);
    presetn = 1'b1;
    wait_cycles(4);
    while (core_hold) step();
    repeat (12) @(posedge pclk);
    apb_completed = 0;

    apb_access(1'b0, ADDR_CONFIG, 32'h0, config_value, error);
    if (error !== 1'b0 || config_value[15:8] != 8'd2 || config_value[7:0] != 8'd4) begin
      fail($sformatf("CONFIG read %h pslverr %b", config_value, error));
    end
    apb_expect(ADDR_STATUS, 32'h1);
    program_rates();
    apb_write(ADDR_CTRL, 32'h1);
    run_job(2, 2);
    idle_wait(hold_edges);
    if (GATE_PROBE) $display("idle gate closed %0d edges after the last result", hold_edges);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Cycles from the first job_valid after idle to its res_valid, with the
  // fills offered from the same edge and res_ready high
  task automatic test_latency();
    tb_job  job;
    int     latency;
    int     base;
    job = new_job(2, 2);
    submit(job, cycle + 2);
    wait_done();
    latency = int'(result_offered_at[job.number] - offered_at[job.number]);
    $display("FIGURE idle_latency_cycles %0d", latency);
    if ($value$plusargs("latency_base=%d", base)) begin
      $display("latency after idle: %0d cycles against %0d on release 2.1, %0d more", latency, base, latency - base);
      if (latency > base + 2) fail($sformatf("latency after idle %0d cycles, more than 2 above %0d", latency, base));
    end
    idle();
    run_job(0, 0);
  endtask

  task automatic test_back_to_back();
    tb_job jobs [$];
    longint first;

    // Three descriptors at once, the third meeting a full queue
    for (int n = 0; n < 3; n++) begin
      jobs.push_back(new_job(0, 0));
      submit(jobs[n], cycle + 2);
    end
    wait_done();
    first = taken_at[jobs[0].number];
    $display("back to back: descriptors taken at edges 0, %0d and %0d", taken_at[jobs[1].number] - first,
             taken_at[jobs[2].number] - first);
    idle();

    // Two of different sizes
    jobs.delete();
    jobs.push_back(new_job(1, 1));
    jobs.push_back(new_job(0, 1));
    submit(jobs[0], cycle + 2);
    submit(jobs[1], cycle + 2);
    wait_done();
    $display("back to back: 16x16 then 8x16 taken at edges 0 and %0d",
             taken_at[jobs[1].number] - taken_at[jobs[0].number]);
    idle();
    run_job(0, 0);
  endtask

  // A descriptor offered in each edge from 4 before to 4 after the first
  // edge that the closing gate does not pass. Without the probe the edge
  // is taken as 16 after the last result.
  task automatic test_close_sweep();
    tb_job  job;
    longint target;
    bit     open_seen [int];
    int     hold;
    idle();
    run_job(0, 0);
    idle_wait(hold);
    if (hold < 0) begin
      hold = 16;
      $display("close sweep: no probe, closing edge taken as %0d after the result", hold);
    end else begin
      $display("close sweep: gate closes %0d edges after the result", hold);
    end

    for (int offset = -4; offset <= 4; offset++) begin
      run_job(0, 0);
      target = last_result_edge + hold + offset;
      if (cycle + 2 > target) begin
        fail($sformatf("bench: edge %0d of the sweep already passed", offset));
        continue;
      end
      job = new_job(0, 0);
      submit(job, target);
      wait_until(target - 1);
      open_seen[offset] = gate_open_next;
      wait_done();
      if (taken_at[job.number] != target) begin
        fail($sformatf("close sweep: descriptor offered at edge %0d taken at %0d", target, taken_at[job.number]));
      end
      if (GATE_PROBE) begin
        $display("close sweep: offset %2d, gate %s at the descriptor", offset, open_seen[offset] ? "open" : "closed");
      end
      idle();
    end
    if (GATE_PROBE && (!open_seen[-1] || open_seen[0])) fail("close sweep not centred on the closing edge");
  endtask

  // A second descriptor offered 1 to 6 edges after the one that wakes the
  // gate, then a descriptor in each edge around a reopen by an APB read
  task automatic test_reopen_sweep();
    tb_job  first;
    tb_job  second;
    tb_job  job;
    longint start;
    int     offset;
    bit     covered [int];

    for (int delay = 1; delay <= 6; delay++) begin
      first  = new_job(0, 0);
      second = new_job(0, 0);
      start  = cycle + 2;
      submit(first, start);
      submit(second, start + delay);
      wait_done();
      $display("reopen sweep: second descriptor offered at edge %0d, taken at %0d", delay,
               taken_at[second.number] - taken_at[first.number]);
      if (GATE_PROBE) $display("reopen sweep: gate passes from edge %0d", opened_from - taken_at[first.number]);
      idle();
    end

    // The read starts at a fixed phase of pclk, so that the descriptor moves
    // by one edge against the reopen at each step.
    for (int delay = 0; delay <= 14; delay++) begin
      @(negedge pclk);
      step();
      start = cycle;
      job   = new_job(0, 0);
      submit(job, start + 2 + delay);
      apb_expect(ADDR_CTRL, 32'h1);
      wait_done();
      if (GATE_PROBE) begin
        offset = int'(taken_at[job.number] - opened_from);
        covered[offset] = 1'b1;
        $display("reopen sweep: APB read, descriptor %0d edges after the gate opens", offset);
      end
      idle();
    end
    if (GATE_PROBE) begin
      for (int k = -1; k <= 2; k++) begin
        if (!covered.exists(k)) fail($sformatf("reopen sweep missed offset %0d", k));
      end
    end
  endtask

  // Fill beats offered at a closed gate before their descriptor
  task automatic test_fills();
    tb_job  job;
    longint start;
    for (int kind = 0; kind < 3; kind++) begin
      job   = new_job(kind, 2 - kind);
      start = cycle + 2;
      submit(job, start + 64, start, start);
      wait_until(start + 63);
      if (ref_index != 0 || cur_index != 0) fail("fill beats taken before the descriptor");
      wait_done();
      idle();
    end

    // One port early, the other with the descriptor
    job   = new_job(2, 2);
    start = cycle + 2;
    submit(job, start + 40, start, start + 40);
    wait_done();
    idle();
    job   = new_job(1, 2);
    start = cycle + 2;
    submit(job, start + 40, start + 40, start);
    wait_done();
    idle();
    run_job(0, 0);
  endtask

  // Register accesses, each started at a closed gate
  task automatic settle();
    idle();
    expect_closed("APB access");
  endtask

  task automatic test_apb();
    int value;
    value = random_range(0, 4095);
    expect_closed("APB access");
    apb_write(ADDR_CTRL, 32'h0);
    settle();
    apb_expect(ADDR_CTRL, 32'h0);
    settle();
    rates[5] = value;
    apb_write(ADDR_RATE + 12'h14, 32'(value));
    settle();
    apb_expect(ADDR_RATE + 12'h14, 32'(value));
    settle();
    apb_expect(ADDR_RATE + 12'h24, 32'(rates[9]));
    settle();
    apb_write(ADDR_STATUS, 32'h1, 1'b1);
    settle();
    apb_expect(ADDR_UNMAPPED, 32'h0, 1'b1);
    settle();
    apb_write(ADDR_CTRL, 32'h1);
    settle();
    apb_expect(ADDR_CTRL, 32'h1);
    settle();
    apb_expect(ADDR_STATUS, 32'h1);
    settle();
    apb_write(ADDR_RATE + 12'h14, 32'(value ^ 1), 1'b1);
    settle();
    apb_expect(ADDR_RATE + 12'h14, 32'(value));
    run_job(2, 2);
    idle();
    run_job(0, 0);
  endtask

  task automatic expect_core_cleared();
    apb_expect(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_STATUS, 32'h1);
    apb_expect(ADDR_RATE, 32'h0);
    apb_expect(ADDR_RATE + 12'h3C, 32'h0);
  endtask

  task automatic restart_core();
    program_rates();
    reevaluate();
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  // Each reset alone and both together, at their minimum lengths and at a
  // closed gate. presetn alone comes after an even and after an odd count
  // of completed accesses since the bridge was last reset.
  task automatic test_resets();
    int  value;
    bit  parity_seen [2];
    int  parity;

    $display("resets: rst_n alone");
    pulse_resets(1'b1, 1'b0);
    expect_core_cleared();
    restart_core();
    run_job(0, 0);
    idle();

    $display("resets: rst_n alone with job_valid held");
    pulse_resets(1'b1, 1'b0, 1'b1);
    wait_cycles(40);
    if (handshakes != results_checked || job_waiting.size() != 1) fail("descriptor taken before CTRL.ENABLE was set");
    restart_core();
    wait_done();
    run_job(0, 0);
    idle();

    // presetn alone from both toggle states
    pulse_resets(1'b0, 1'b1);
    apb_write(ADDR_CTRL, 32'h0);
    value    = random_range(0, 4095);
    rates[3] = value;
    apb_write(ADDR_RATE + 12'hC, 32'(value));
    for (int round = 0; round < 2; round++) begin
      idle();
      parity = apb_completed % 2;
      parity_seen[parity] = 1'b1;
      $display("resets: presetn alone after %0d accesses", apb_completed);
      pulse_resets(1'b0, 1'b1);
      apb_expect(ADDR_CTRL, 32'(round));
      apb_expect(ADDR_RATE + 12'hC, 32'(rates[3]));
      if (round == 0) begin
        value    = random_range(0, 4095) ^ 12'h800;
        rates[3] = value;
        apb_write(ADDR_RATE + 12'hC, 32'(value));
        reevaluate();
        apb_expect(ADDR_RATE + 12'hC, 32'(value));
        apb_write(ADDR_CTRL, 32'h1);
        run_job(0, 0);
      end else begin
        run_job(0, 0);
        apb_expect(ADDR_STATUS, 32'h1);
      end
    end
    if (!parity_seen[0] || !parity_seen[1]) fail("bench: presetn not met from both toggle states");

    // Both together, from both toggle states
    for (int round = 0; round < 2; round++) begin
      idle();
      if (apb_completed % 2 == round) apb_expect(ADDR_STATUS, 32'h1);
      idle();
      $display("resets: rst_n and presetn after %0d accesses", apb_completed);
      pulse_resets(1'b1, 1'b1);
      expect_core_cleared();
      restart_core();
      run_job(0, 0);
    end
    idle();
    run_job(0, 0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int seed;
    int hold_edges;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    random_seed(longint'(seed) * 7919 + test_name.len());
    $display("idle run %s, seed %0d, clk period %0.3f ns, gate probe %s", test_name, seed, period_ns,
             GATE_PROBE ? "on" : "off");

    start_up(hold_edges);
    case (test_name)
      "latency":      test_latency();
      "back_to_back": test_back_to_back();
      "close_sweep":  test_close_sweep();
      "reopen_sweep": test_reopen_sweep();
      "fills":        test_fills();
      "apb":          test_apb();
      "resets":       test_resets();
      default:        fail($sformatf("no test %s", test_name));
    endcase

    wait_done();
    if (handshakes != results_checked || jobs_submitted != results_checked) begin
      fail($sformatf("%0d descriptors submitted, %0d taken, %0d results", jobs_submitted, handshakes, results_checked));
    end
    give_verdict();
  end

endmodule
