// ----------------------------------------------------------------------------
// lic_tb_runs_pkg.sv   Register access, resets and runs of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package lic_tb_runs_pkg;

  import lic_model_pkg::*;
  import lic_tb_pkg::*;

  localparam bit [11:0] ADDR_CTRL    = 12'h000;
  localparam bit [11:0] ADDR_STATUS  = 12'h004;
  localparam bit [11:0] ADDR_CONFIG  = 12'h008;
  localparam bit [11:0] ADDR_RATE    = 12'h040;
  localparam bit [7:0]  VERSION      = 8'd2;
  localparam bit [7:0]  SAMPLES_PER_CYCLE = 8'd4;
  localparam bit [2:0]  PRIVILEGED   = 3'b001;

  typedef struct {
    int scale;
    int offset;
  } light_t;

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic bit [11:0] rate_address(int index);
    return ADDR_RATE + 12'(4 * index);
  endfunction

  class lic_runs;

    bit apb_traffic_stop = 1'b0;

    // ========================================================================
    // Clock edges
    // ========================================================================

    // An event wait can resume twice in one time step in this simulator,
    // so every wait checks that time has moved on.
    task next_clk_rise();
      realtime now;
      now = $realtime;
      do @(clk_rise); while ($realtime == now);
    endtask

    task next_clk_fall();
      realtime now;
      now = $realtime;
      do @(clk_fall); while ($realtime == now);
    endtask

    task next_pclk_rise();
      realtime now;
      now = $realtime;
      do @(pclk_rise); while ($realtime == now);
    endtask

    // ========================================================================
    // APB master
    // ========================================================================

    // The runs act on rising pclk edges and the bench's master drives the
    // pins at the falling edges. A request queued right at a falling edge,
    // where the master may already have run, waits for the next rising one.
    task apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                    input bit [3:0] strobe, input bit [2:0] protection,
                    output logic [31:0] read_data, output logic error, output bit aborted);
      apb_request_t request;
      int           done_before;
      int           waited;

      read_data = '0;
      error     = 1'b0;
      aborted   = 1'b0;
      if ($realtime == pclk_fall_time) next_pclk_rise();
      repeat (apb_idle > 0 ? gap_word() % (apb_idle + 1) : 0) next_pclk_rise();

      request.write      = write;
      request.address    = address;
      request.data       = data;
      request.strobe     = strobe;
      request.protection = protection;
      request.apb_falls  = apb_falls;
      done_before        = apb_done_count;
      apb_requests.push_back(request);

      waited = 0;
      forever begin
        next_pclk_rise();
        if (apb_falls != request.apb_falls || !presetn_level) begin
          aborted = 1'b1;
          break;
        end
        if (apb_done_count != done_before) begin
          read_data = apb_read_data;
          error     = apb_error;
          break;
        end
        if (++waited > 66) begin
          fail($sformatf("APB %0s of %h: no pready after 64 cycles", write ? "write" : "read", address));
          apb_abandon = 1'b1;
          aborted     = 1'b1;
          break;
        end
      end
    endtask

    task apb_read(input bit [11:0] address, output logic [31:0] data, output logic error,
                  input bit [2:0] protection = 3'b000);
      bit aborted;
      apb_access(1'b0, address, 32'(gap_word()), 4'h0, protection, data, error, aborted);
      if (aborted) fail($sformatf("APB read of %h cut off", address));
    endtask

    task apb_write(input bit [11:0] address, input bit [31:0] data, output logic error,
                   input bit [3:0] strobe = 4'hF, input bit [2:0] protection = PRIVILEGED);
      logic [31:0] ignored;
      bit          aborted;
      if (address == ADDR_CTRL && data[0] && strobe[0]) enable_may_rise = 1'b1;
      apb_access(1'b1, address, data, strobe, protection, ignored, error, aborted);
      if (aborted) fail($sformatf("APB write of %h cut off", address));
      if (address == ADDR_CTRL && !error && strobe[0] && protection[0]) enable_shadow = data[0];
      enable_may_rise = enable_shadow;
    endtask

    task expect_read(input bit [11:0] address, input bit [31:0] value, input bit error_expected = 1'b0,
                     input bit [2:0] protection = 3'b000);
      logic [31:0] data;
      logic        error;
      apb_read(address, data, error, protection);
      if (error !== error_expected || data !== value) begin
        fail($sformatf("APB read of %h: got %h pslverr %b, expected %h pslverr %b",
                       address, data, error, value, error_expected));
      end
    endtask

    task expect_write(input bit [11:0] address, input bit [31:0] data, input bit error_expected,
                      input bit [3:0] strobe = 4'hF, input bit [2:0] protection = PRIVILEGED);
      logic error;
      apb_write(address, data, error, strobe, protection);
      if (error !== error_expected) begin
        fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, error_expected));
      end
    endtask

    // After a core reset the APB side may refuse a few accesses
    task write_rate_retry(int index, int value);
      logic error;
      for (int attempt = 0; attempt < 8; attempt++) begin
        apb_write(rate_address(index), 32'(value), error);
        if (!error) break;
      end
      if (error) fail($sformatf("RATE[%0d] write kept failing", index));
      rate_shadow[index] = value;
    endtask

    task read_retry(bit [11:0] address, output logic [31:0] data);
      logic error;
      for (int attempt = 0; attempt < 8; attempt++) begin
        apb_read(address, data, error);
        if (!error) break;
      end
      if (error) fail($sformatf("read of %h kept failing", address));
    endtask

    // ========================================================================
    // Sequences
    // ========================================================================

    task wait_cycles(int count);
      repeat (count) next_clk_rise();
    endtask

    // The first returns at the rising pclk edge that lets the APB side go,
    // so that the caller's access has its setup phase in the next cycle.
    // The second returns at a falling clk edge, so that a transfer starts
    // in the first cycle after the reset ends.
    task wait_apb_out_of_reset();
      do next_pclk_rise(); while (!(presetn_level && apb_falls_seen == apb_falls && !apb_hold));
    endtask

    task wait_core_out_of_reset();
      do next_clk_fall(); while (!(rst_n_level && core_falls_seen == core_falls && !core_hold));
    endtask

    function void core_reset_effects();
      enable_shadow   = 1'b0;
      enable_may_rise = 1'b0;
      foreach (rate_shadow[i]) rate_shadow[i] = 0;
    endfunction

    // The resets fall just after time 0, because a level from time 0 gives
    // the simulated synchronizers no edge to assert on.
    task power_on_reset();
      #(0.05);
      rst_n_level   = 1'b0;
      presetn_level = 1'b0;
      #(RESET_MINIMUM + 0.061);
      rst_n_level   = 1'b1;
      #(0.25);
      presetn_level = 1'b1;
      core_reset_effects();
      wait_core_out_of_reset();
      wait_apb_out_of_reset();
    endtask

    task pulse_reset(bit core, bit apb, realtime length);
      if (core) rst_n_level = 1'b0;
      if (apb) presetn_level = 1'b0;
      #(length);
      if (core) rst_n_level = 1'b1;
      if (apb) presetn_level = 1'b1;
      if (core) core_reset_effects();
    endtask

    // 111 ps after a clk edge is on no clk or pclk edge at the 0.888 ns
    // period, and neither is the end of a reset started there.
    task to_clk_offset();
      next_clk_rise();
      #(0.111);
    endtask

    // CONFIG must hold version 2 and the specification's 4 samples per
    // cycle. The value read is then expected at every later read, and sets
    // the cycle allowances.
    task read_config();
      logic [31:0] data;
      logic        error;
      apb_read(ADDR_CONFIG, data, error);
      if (error || data[31:16] != 16'h0 || data[15:8] != VERSION || data[7:0] != SAMPLES_PER_CYCLE) begin
        fail($sformatf("CONFIG read %h pslverr %b", data, error));
      end else begin
        samples_per_cycle = int'(data[7:0]);
      end
      config_shadow = {16'h0, VERSION, 8'(samples_per_cycle)};
    endtask

    task check_reset_values();
      expect_read(ADDR_CTRL, 32'h0);
      expect_read(ADDR_STATUS, 32'h1);
      expect_read(ADDR_CONFIG, config_shadow);
    endtask

    task enable_unit();
      logic error;
      for (int attempt = 0; attempt < 16; attempt++) begin
        apb_write(ADDR_CTRL, 32'h1, error);
        if (!error) break;
      end
      if (error) fail("CTRL.ENABLE write kept failing after reset");
    endtask

    task disable_unit();
      expect_write(ADDR_CTRL, 32'h0, 1'b0);
    endtask

    task wait_idle(int limit = 200);
      logic [31:0] status;
      logic        error;
      for (int attempt = 0; attempt < limit; attempt++) begin
        apb_read(ADDR_STATUS, status, error);
        if (!error && status == 32'h1) return;
      end
      fail($sformatf("unit not idle, STATUS %h", status));
    endtask

    task program_rates(int values [CANDIDATES]);
      for (int i = 0; i < CANDIDATES; i++) begin
        expect_write(rate_address(i), 32'(values[i]), 1'b0);
        rate_shadow[i] = values[i];
      end
    endtask

    task random_rates(int high);
      int values [CANDIDATES];
      foreach (values[i]) values[i] = random_range(0, high);
      program_rates(values);
    endtask

    // ========================================================================
    // Jobs
    // ========================================================================

    function lic_job new_model(int wcode, int hcode, int lambda = -1);
      lic_job model;
      model          = new(wcode, hcode);
      model.mvx      = random_range(-2048, 2047);
      model.mvy      = random_range(-2048, 2047);
      model.lambda   = (lambda < 0) ? random_range(0, 65535) : lambda;
      model.tag      = (jobs_submitted + 1) % 256;
      model.reserved = random_range(0, 2047);
      return model;
    endfunction

    function tb_job prepared(lic_job model);
      tb_job job;
      job = new(model);
      job.prepare(rate_shadow);
      return job;
    endfunction

    function tb_job random_job(int wcode, int hcode, int lambda = -1);
      lic_job model;
      model = new_model(wcode, hcode, lambda);
      case (random_range(0, 3))
        0: begin
          window_noise(model, 0, 1023);
          current_noise(model, 0, 1023);
        end
        1: begin
          window_texture(model, random_range(200, 800), random_range(20, 300));
          current_noise(model, 0, 1023);
        end
        default: begin
          window_texture(model, random_range(200, 800), random_range(50, 300));
          steer(model, random_range(-3, 3), random_range(-3, 3), random_range(32, 100),
                random_range(-150, 150), random_range(0, 20));
        end
      endcase
      return prepared(model);
    endfunction

    // Job whose best candidate is (qx, qy), found by trying textures
    function tb_job steered_job(int wcode, int hcode, int qx, int qy, int scale, int offset,
                                int noise, bit detail = 1'b0);
      lic_job model;
      tb_job  job;
      for (int attempt = 0; attempt < 40; attempt++) begin
        model = new_model(wcode, hcode, random_range(0, 64));
        window_texture(model, random_range(300, 700), random_range(150, 300));
        if (detail) template_detail(model, 350);
        steer(model, qx, qy, scale, offset, noise);
        job = prepared(model);
        if (model.candidates[model.best].qx == qx && model.candidates[model.best].qy == qy) break;
      end
      return job;
    endfunction

    function tb_job unsupported_job();
      lic_job model;
      model = new_model(random_range(0, 1) ? 3 : random_range(0, 2), 0);
      if (model.wcode != 3) model.set_size(model.wcode, 3);
      return prepared(model);
    endfunction

    // Twice the job's fill beats and its reads at the row time
    // R = max(W/N, P) of the candidate schedule
    function longint job_allowance(lic_job model);
      int row_cycles;
      if (!model.supported()) return 100;
      row_cycles = model.width / samples_per_cycle;
      if (words_per_row(model.width) > row_cycles) row_cycles = words_per_row(model.width);
      return 2 * (CANDIDATES * (model.height + 8) * row_cycles + model.ref_beat_count() + model.cur_beat_count());
    endfunction

    function void submit(tb_job job);
      cycle_limit += job_allowance(job.model);
      jobs_submitted++;
      job.number = jobs_submitted;
      descriptor_queue.push_back(job);
      expected_queue.push_back(job);
      if (job.model.supported()) begin
        ref_queue.push_back(job);
        cur_queue.push_back(job);
      end
    endfunction

    task wait_results(int stall_limit = 20000);
      progress_cycle = cycle;
      while (expected_queue.size() > 0) begin
        next_clk_rise();
        if (cycle - progress_cycle > stall_limit) begin
          fail($sformatf("no progress for %0d cycles: %0d results, %0d descriptors, %0d ref fills, %0d cur fills outstanding",
                         stall_limit, expected_queue.size(), descriptor_queue.size(), ref_queue.size(),
                         cur_queue.size()));
          break;
        end
      end
    endtask

    // ========================================================================
    // Run: workload
    // ========================================================================

    task run_workload();
      tb_job       jobs [$];
      tb_job       job;
      logic [31:0] config_value;
      logic        error;
      longint      start;
      real         per_candidate;

      random_rates(4095);
      enable_unit();
      for (int n = 0; n < 8; n++) begin
        job = steered_job(2, 2, random_range(-3, 3), random_range(-3, 3), random_range(40, 90),
                          random_range(-100, 100), 12);
        job.model.lambda = random_range(0, 2048);
        job.prepare(rate_shadow);
        jobs.push_back(job);
        submit(job);
      end
      wait_results();

      start = jobs[0].descriptor_cycle;
      if (jobs[0].ref_done_cycle > start) start = jobs[0].ref_done_cycle;
      if (jobs[0].cur_done_cycle > start) start = jobs[0].cur_done_cycle;
      per_candidate = real'(jobs[jobs.size() - 1].result_cycle - start) / real'(CANDIDATES * jobs.size());
      for (int n = 1; n < jobs.size(); n++) begin
        if (jobs[n].ref_done_cycle > jobs[n - 1].result_cycle || jobs[n].cur_done_cycle > jobs[n - 1].result_cycle) begin
          fail($sformatf("fills of job %0d were not ahead of the previous result", jobs[n].number));
        end
      end
      apb_read(ADDR_CONFIG, config_value, error);
      if (error) fail("CONFIG read failed");
      $display("FIGURE candidate_cycles %0.2f", per_candidate);
      $display("FIGURE samples_per_cycle %0d", config_value[7:0]);
    endtask

    // ========================================================================
    // Run: sizes
    // ========================================================================

    task run_sizes();
      bit    reached [49];
      int    qx;
      int    qy;
      int    size;
      int    covered;
      int    n;
      tb_job job;

      random_rates(255);
      enable_unit();
      foreach (reached[p]) reached[p] = 1'b0;

      n = 0;
      for (int position = 0; position < 49; position++) begin
        if (position == 24) continue;
        qx   = position % 7 - 3;
        qy   = position / 7 - 3;
        size = (n < 9) ? n : random_range(0, 4);
        if (n % 2) job = steered_job(size % 3, size / 3, qx, qy, 64, 0, 2);
        else job = steered_job(size % 3, size / 3, qx, qy, random_range(40, 100), random_range(-100, 100), 3);
        submit(job);
        if (job.model.candidates[job.model.best].qx == qx && job.model.candidates[job.model.best].qy == qy) begin
          reached[position] = 1'b1;
        end
        n++;
      end
      wait_results();

      covered = 0;
      foreach (reached[p]) covered += reached[p];
      $display("sizes: %0d of 48 positions were the best candidate", covered);
      if (covered != 48) fail("stimulus did not make every position the best candidate");
    endtask

    // ========================================================================
    // Run: backpressure
    // ========================================================================

    task apb_traffic();
      logic [31:0] data;
      logic        error;
      int          index;
      while (!apb_traffic_stop) begin
        case (gap_word() % 4)
          0: expect_read(ADDR_CONFIG, config_shadow);
          1: expect_read(ADDR_CTRL, 32'(enable_shadow));
          2: begin
            index = int'(gap_word() % CANDIDATES);
            expect_read(rate_address(index), 32'(rate_shadow[index]), 1'b0, 3'(gap_word()));
          end
          default: begin
            apb_read(ADDR_STATUS, data, error);
            if (error || data[31:3] != 0 || data[2:1] > 2 || (data[2:1] != 0 && data[0])) begin
              fail($sformatf("STATUS %h pslverr %b", data, error));
            end
          end
        endcase
      end
    endtask

    // Each result is held until the job behind it has had time to finish,
    // for a hold that grows by a cycle each time. The held job's result
    // must then follow in the second cycle after the one ahead is taken.
    task held_results();
      tb_job  held [$];
      tb_job  job;
      longint taken;

      job_gap       = 0;
      ref_gap       = 0;
      cur_gap       = 0;
      res_stall     = 0;
      res_allowance = 0;
      for (int n = 0; n < 10; n++) begin
        job = random_job(0, 0);
        held.push_back(job);
        submit(job);
      end
      taken = cycle;
      for (int n = 0; n < 8; n++) begin
        while (res_offered <= taken) next_clk_rise();
        wait_cycles(int'(job_allowance(held[n + 1].model)) + n);
        res_allowance = 1;
        while (held[n].result_cycle < 0) next_clk_rise();
        taken = held[n].result_cycle;
        while (cycle < taken + 4) next_clk_rise();
        if (res_offered != taken + 2) begin
          fail($sformatf("%s offered %0d cycles after %s was taken, expected 2", held[n + 1].text(),
                         res_offered - taken, held[n].text()));
        end
      end
      res_allowance = -1;
      wait_results();
    endtask

    task run_backpressure();
      tb_job jobs [$];
      tb_job job;

      random_rates(4095);
      enable_unit();
      job_gap   = 50;
      ref_gap   = 40;
      cur_gap   = 40;
      res_stall = 50;
      apb_idle  = 3;
      apb_traffic_stop = 1'b0;
      fork
        apb_traffic();
      join_none

      // reference fill two whole jobs ahead of the current fill
      cur_pause = 1'b1;
      for (int n = 0; n < 3; n++) begin
        job = random_job(n, (n + 1) % 3);
        jobs.push_back(job);
        submit(job);
      end
      while (jobs[1].ref_done_cycle < 0) next_clk_rise();
      if (jobs[0].cur_done_cycle >= 0) fail("current fill ran while paused");
      wait_cycles(50);
      cur_pause = 1'b0;

      // current fill a whole job ahead of the reference fill
      ref_pause = 1'b1;
      for (int n = 0; n < 3; n++) begin
        job = random_job((n + 2) % 3, n);
        jobs.push_back(job);
        submit(job);
      end
      while (jobs[3].cur_done_cycle < 0) next_clk_rise();
      wait_cycles(50);
      ref_pause = 1'b0;

      // descriptors after the first beats of their fills
      for (int n = 0; n < 4; n++) begin
        job = random_job(n % 3, (n + 2) % 3);
        job.hold_descriptor = 1'b1;
        jobs.push_back(job);
        submit(job);
      end
      submit(unsupported_job());
      for (int n = 0; n < 3; n++) submit(random_job(random_range(0, 2), random_range(0, 2)));
      wait_results();

      foreach (jobs[n]) begin
        if (jobs[n].hold_descriptor && (jobs[n].descriptor_cycle < 0 ||
            jobs[n].ref_done_cycle < jobs[n].descriptor_cycle)) begin
          fail($sformatf("job %0d: fill ended before its held descriptor", jobs[n].number));
        end
      end
      held_results();
      apb_traffic_stop = 1'b1;
      wait_cycles(200);
    endtask

    // ========================================================================
    // Run: lic_params
    // ========================================================================

    task run_lic_params();
      light_t lights [4] = '{'{24, 420}, '{110, -400}, '{16, 40}, '{96, -120}};
      tb_job  job;
      lic_job model;
      int     swings;
      int     found [string];
      int     flat_rates [CANDIDATES];
      int     best;
      int     previous;
      int     row;
      int     column;

      random_rates(1023);
      enable_unit();

      // bright and dark jobs, detail in the templates
      swings = 0;
      for (int n = 0; n < 12; n++) begin
        job = steered_job(random_range(0, 2), random_range(0, 2), random_range(-3, 3), random_range(-3, 3),
                          lights[n % 4].scale, lights[n % 4].offset, 2, 1'b1);
        submit(job);
        best     = job.model.best;
        previous = (best == 8) ? 7 : best - 1;
        if (best > 0 && (magnitude(job.model.candidates[best].scale - job.model.candidates[previous].scale) >= 32 ||
                         magnitude(job.model.candidates[best].offset - job.model.candidates[previous].offset) >= 128)) begin
          swings++;
        end
      end

      // flat templates give DEN = 0
      for (int n = 0; n < 3; n++) begin
        model = new_model(n, 2 - n, 0);
        window_texture(model, 500, 250);
        flat_templates(model, 400 + 100 * n);
        current_noise(model, 0, 1023);
        submit(prepared(model));
      end

      // scale saturation, both ways, and the offset with it
      for (int n = 0; n < 4; n++) begin
        model = new_model(n % 3, (n + 1) % 3, random_range(0, 64));
        window_texture(model, 512, 4);
        saturating_templates(model, random_range(-3, 3), random_range(-3, 3), n);
        submit(prepared(model));
      end

      // tiny template variance, DEN below 64, found by trying
      for (int attempt = 0; attempt < 100; attempt++) begin
        candidate_t winner;
        model = new_model(0, 0, 0);
        window_flat(model, 600);
        for (int i = 0; i < 6; i++) begin
          row    = random_range(0, 8);
          column = random_range(0, 16);
          model.window[row][column] += random_range(-2, 2);
        end
        steer(model, random_range(-3, 3), random_range(-3, 3), 64, 0, 1);
        job    = prepared(model);
        winner = model.candidates[model.best];
        if (winner.den > 0 && winner.den < 64) break;
      end
      submit(job);
      wait_results();

      // equal costs everywhere, then ties between two quarter candidates
      disable_unit();
      wait_idle();
      foreach (flat_rates[i]) flat_rates[i] = 7;
      program_rates(flat_rates);
      enable_unit();
      model = new_model(1, 1, 300);
      window_flat(model, 321);
      current_noise(model, 0, 1023);
      submit(prepared(model));
      disable_unit();
      wait_results();
      wait_idle();
      foreach (flat_rates[i]) flat_rates[i] = 20;
      flat_rates[10] = 5;
      flat_rates[13] = 5;
      program_rates(flat_rates);
      enable_unit();
      model = new_model(0, 1, 300);
      window_flat(model, 700);
      current_noise(model, 0, 1023);
      submit(prepared(model));
      wait_results();

      // what the winners covered
      foreach (finished[n]) begin
        candidate_t winner;
        if (finished[n].model.status != STATUS_DONE) continue;
        winner = finished[n].model.candidates[finished[n].model.best];
        if (winner.den == 0) found["DEN zero"]++;
        if (winner.den > 0 && winner.den < 64) found["DEN below 64"]++;
        if (winner.den != 0 && winner.numerator > 255) found["n clipped high"]++;
        if (winner.den != 0 && winner.numerator < -256) found["n clipped low"]++;
        if (winner.scale == 0) found["scale 0"]++;
        if (winner.scale == 127) found["scale 127"]++;
        if (winner.offset == 511) found["offset 511"]++;
        if (winner.offset == -512) found["offset -512"]++;
      end
      $display("lic_params: %0d winners after a candidate with very different parameters", swings);
      foreach (found[name]) $display("lic_params: %0d winners with %s", found[name], name);
      if (swings < 3) fail("too few winners follow a candidate with very different parameters");
      if (found.size() != 8) fail("some extreme parameter case was not reached by a winner");
    endtask

    // ========================================================================
    // Run: framing
    // ========================================================================

    task run_framing();
      tb_job job;

      random_rates(4095);
      enable_unit();

      submit(random_job(0, 0));
      submit(unsupported_job());
      submit(random_job(1, 0));
      submit(unsupported_job());
      submit(unsupported_job());

      // one reference beat too many, LAST on beat 165 of 164
      job = random_job(2, 2);
      job.ref_last_at(164, rate_shadow);
      submit(job);
      submit(random_job(0, 1));

      // LAST early on each port
      job = random_job(1, 1);
      job.ref_last_at(20, rate_shadow);
      submit(job);
      job = random_job(0, 2);
      job.cur_last_at(5, rate_shadow);
      submit(job);
      submit(random_job(2, 0));

      // no LAST on the last current beat, LAST two beats later
      job = random_job(0, 1);
      job.cur_last_at(job.cur_beats.size() + 1, rate_shadow);
      submit(job);
      submit(random_job(1, 0));

      // both ports wrong in one job, either way round
      job = random_job(1, 0);
      job.ref_last_at(3, rate_shadow);
      job.cur_last_at(job.cur_beats.size() + 2, rate_shadow);
      submit(job);
      job = random_job(0, 0);
      job.ref_last_at(job.ref_beats.size() + 3, rate_shadow);
      job.cur_last_at(0, rate_shadow);
      submit(job);
      submit(random_job(0, 0));

      // LAST on the first beat
      job = random_job(0, 0);
      job.ref_last_at(0, rate_shadow);
      submit(job);
      submit(unsupported_job());
      submit(random_job(1, 1));
      wait_results();
    endtask

    // ========================================================================
    // Run: apb
    // ========================================================================

    task run_apb();
      bit [11:0]   unmapped [7] = '{12'h00C, 12'h010, 12'h03C, 12'h080, 12'h100, 12'h7FC, 12'hFFC};
      logic [31:0] data;
      logic        error;
      tb_job       job;
      int          values [CANDIDATES];

      // reset values and read-only registers
      for (int i = 0; i < CANDIDATES; i++) expect_read(rate_address(i), 32'h0, 1'b0, 3'(i));
      expect_read(ADDR_CONFIG, config_shadow, 1'b0, 3'b110);
      expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
      expect_write(ADDR_CONFIG, 32'h0, 1'b1);
      expect_read(ADDR_STATUS, 32'h1);
      expect_read(ADDR_CONFIG, config_shadow);

      // unmapped addresses
      foreach (unmapped[i]) begin
        expect_read(unmapped[i], 32'h0, 1'b1);
        expect_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      end
      check_reset_values();

      // unprivileged writes change nothing
      expect_write(ADDR_CTRL, 32'h1, 1'b1, 4'hF, 3'b110);
      expect_write(rate_address(5), 32'h123, 1'b1, 4'hF, 3'b010);
      expect_read(ADDR_CTRL, 32'h0);
      expect_read(rate_address(5), 32'h0);

      // fields and byte strobes
      expect_write(rate_address(5), 32'hFFFF_FFFF, 1'b0);
      expect_read(rate_address(5), 32'hFFF);
      expect_write(rate_address(5), 32'hABCD_E123, 1'b0, 4'b0001);
      expect_read(rate_address(5), 32'hF23);
      expect_write(rate_address(5), 32'h0000_0A00, 1'b0, 4'b0010);
      expect_read(rate_address(5), 32'hA23);
      expect_write(rate_address(5), 32'h0000_0000, 1'b0, 4'b1100);
      expect_read(rate_address(5), 32'hA23);
      expect_write(rate_address(5), 32'h0000_0000, 1'b0, 4'b0000);
      expect_read(rate_address(5), 32'hA23);
      expect_write(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0);
      expect_read(ADDR_CTRL, 32'h0);
      expect_write(ADDR_CTRL, 32'h0000_0001, 1'b0, 4'b1110);
      expect_read(ADDR_CTRL, 32'h0);
      for (int i = 0; i < CANDIDATES; i++) begin
        values[i] = random_range(0, 4095);
        expect_write(rate_address(i), 32'(values[i]) | 32'hABCD_0000, 1'b0);
        rate_shadow[i] = values[i];
      end
      for (int i = 0; i < CANDIDATES; i++) expect_read(rate_address(i), 32'(values[i]), 1'b0, 3'(i));

      // a descriptor waits while the unit is disabled
      job = random_job(0, 0);
      submit(job);
      wait_cycles(150);
      if (job.descriptor_cycle >= 0) fail("descriptor accepted while disabled");
      expect_read(ADDR_STATUS, 32'h1);

      // enable, then STATUS with two jobs and then one held
      res_allowance = 0;
      expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 1'b0);
      expect_read(ADDR_CTRL, 32'h1);
      submit(random_job(0, 0));
      while (res_valid_seen !== 1'b1) next_clk_fall();
      wait_cycles(20);
      expect_read(ADDR_STATUS, 32'h4);

      // RATE writes refused while enabled and while busy
      expect_write(rate_address(3), 32'h555, 1'b1);
      expect_read(rate_address(3), 32'(values[3]));
      expect_write(ADDR_CTRL, 32'h0, 1'b0);
      expect_write(rate_address(4), 32'h777, 1'b1);
      expect_read(rate_address(4), 32'(values[4]));
      expect_read(ADDR_STATUS, 32'h4);
      res_allowance = 1;
      while (res_allowance != 0) next_clk_rise();
      wait_cycles(20);
      expect_read(ADDR_STATUS, 32'h2);
      expect_write(rate_address(4), 32'h777, 1'b1);
      res_allowance = -1;
      wait_results();
      wait_idle();

      // a write while idle and disabled lands
      expect_write(rate_address(4), 32'h777, 1'b0);
      rate_shadow[4] = 'h777;
      expect_read(rate_address(4), 32'h777);

      // a running job keeps the table it started with
      enable_unit();
      job = random_job(2, 1);
      submit(job);
      while (job.descriptor_cycle < 0) next_clk_rise();
      for (int i = 0; i < CANDIDATES; i++) expect_write(rate_address(i), 32'h0, 1'b1);
      expect_write(ADDR_CTRL, 32'h0, 1'b0);
      for (int i = 0; i < 4; i++) expect_write(rate_address(i), 32'hFFF, 1'b1);
      wait_results();
      for (int i = 0; i < CANDIDATES; i++) expect_read(rate_address(i), 32'(rate_shadow[i]));

      // enable again and run one more job
      enable_unit();
      submit(random_job(1, 0));
      wait_results();
      apb_read(ADDR_STATUS, data, error);
      if (error) fail("STATUS read failed");
    endtask

    // ========================================================================
    // Reset runs
    // ========================================================================

    // Jobs in every stage of their life at the moment of the reset
    task start_traffic();
      if (enable_shadow) begin
        disable_unit();
        wait_idle();
      end
      random_rates(4095);
      enable_unit();
      for (int n = 0; n < 4; n++) submit(random_job(random_range(0, 2), random_range(0, 2)));
    endtask

    // After a core reset: a descriptor and an access in the first cycle
    // after the reset ends, the enable sequence, then a job that must be
    // correct
    task recover_from_core_reset(bit apb_too);
      logic [31:0] data;
      logic        error;
      tb_job       job;

      // queued once the ports have been flushed, so that valid is already
      // high when the logic leaves reset
      while (!rst_n_level || core_falls_seen != core_falls) next_clk_rise();
      job = random_job(random_range(0, 1), random_range(0, 1));
      submit(job);
      wait_core_out_of_reset();
      if (apb_too) wait_apb_out_of_reset();
      apb_read(ADDR_CTRL, data, error);
      if (!error && data !== 32'h0) fail($sformatf("CTRL %h after core reset", data));
      wait_cycles(40);
      if (job.descriptor_cycle >= 0) fail("descriptor accepted before the unit was enabled again");
      read_retry(ADDR_STATUS, data);
      if (data !== 32'h1) fail($sformatf("STATUS %h after core reset", data));
      read_retry(ADDR_CTRL, data);
      if (data !== 32'h0) fail($sformatf("CTRL %h after core reset", data));
      expect_read(rate_address(random_range(0, 15)), 32'h0);
      enable_unit();
      wait_results();
    endtask

    task core_reset_in_traffic(realtime length, int delay);
      start_traffic();
      wait_cycles(delay);
      to_clk_offset();
      pulse_reset(1'b1, 1'b0, length);
      recover_from_core_reset(1'b0);
    endtask

    task apb_reset_in_traffic(realtime length);
      logic [31:0] data;
      logic        error;
      bit          aborted;

      start_traffic();
      wait_cycles(200);

      // cut off a RATE read in its access phase, jobs run on
      fork
        apb_access(1'b0, rate_address(2), 32'h0, 4'h0, PRIVILEGED, data, error, aborted);
        begin
          next_pclk_rise();
          next_pclk_rise();
          #(0.25);
          pulse_reset(1'b0, 1'b1, length);
        end
      join
      if (!aborted && (error || data !== 32'(rate_shadow[2]))) begin
        fail($sformatf("RATE read cut by APB reset returned %h pslverr %b", data, error));
      end
      wait_apb_out_of_reset();
      expect_read(ADDR_CTRL, 32'h1);
      for (int i = 0; i < CANDIDATES; i++) expect_read(rate_address(i), 32'(rate_shadow[i]));
      submit(random_job(0, 0));
      wait_results();
    endtask

    // One access, with a reset asserted position clk cycles after its setup
    // phase begins (before it for a negative position)
    task reset_during_access(bit core, bit apb, int position);
      logic [31:0] data;
      logic [31:0] after;
      logic        error;
      bit          aborted;
      bit          write;
      bit [11:0]   address;
      int          index;
      int          stored;
      int          value;
      realtime     finished;
      realtime     reset_start;

      write   = (position % 3) != 0;
      index   = (position + 16) % CANDIDATES;
      address = (!write && position % 2 != 0) ? ADDR_CONFIG : rate_address(index);
      stored  = random_range(1, 4095);
      value   = random_range(1, 4095);

      wait_core_out_of_reset();
      wait_apb_out_of_reset();
      write_rate_retry(index, stored);

      // Positions count from the falling edge half a pclk period ahead,
      // where an access queued now has its setup phase
      fork
        begin
          if (position < 0) #(PCLK_PERIOD / 2.0 - position * period_ns);
          apb_access(write, address, 32'(value), 4'hF, PRIVILEGED, data, error, aborted);
          finished = $realtime;
        end
        begin
          #(PCLK_PERIOD / 2.0);
          if (position > 0) #(position * period_ns);
          #(0.2);
          reset_start = $realtime;
          pulse_reset(core, apb, RESET_MINIMUM);
        end
      join

      // a read never returns wrong data without pslverr
      if (!write && !aborted && !error) begin
        if (address == ADDR_CONFIG && data !== config_shadow) begin
          fail($sformatf("CONFIG read met a reset at position %0d: %h", position, data));
        end
        if (address != ADDR_CONFIG && data !== 32'(stored) && !(core && data === 32'h0)) begin
          fail($sformatf("RATE[%0d] read met a reset at position %0d: %h, held %h", index, position, data, stored));
        end
      end

      // a write lands or not, and never later
      wait_core_out_of_reset();
      wait_apb_out_of_reset();
      read_retry(rate_address(index), after);
      if (write && after !== 32'(value) && after !== (core ? 32'h0 : 32'(stored))) begin
        fail($sformatf("RATE[%0d] write met a reset at position %0d: reads %h, wrote %h over %h",
                       index, position, after, value, stored));
      end
      if (write && core && !aborted && finished < reset_start && after !== 32'h0) begin
        fail($sformatf("RATE[%0d] reads %h after a core reset that followed its write, position %0d",
                       index, after, position));
      end
      if (!write && after !== (core ? 32'h0 : 32'(stored))) begin
        fail($sformatf("RATE[%0d] reads %h after a read met a reset at position %0d, held %h",
                       index, after, position, stored));
      end
      wait_cycles(60);
      expect_read(rate_address(index), after);
      rate_shadow[index] = int'(after);
    endtask

    task sweep_access(bit core, bit apb);
      for (int position = apb ? 0 : -3; position <= 32; position++) begin
        reset_during_access(core, apb, position);
      end
    endtask

    // Core reset at each step of a small job's fill, decode and evaluation
    task sweep_job(int first, int last, int step);
      for (int delay = first; delay <= last; delay += step) begin
        enable_unit();
        submit(random_job(0, 0));
        wait_cycles(delay);
        to_clk_offset();
        pulse_reset(1'b1, 1'b0, RESET_MINIMUM);
        recover_from_core_reset(1'b0);
      end
    endtask

    task run_reset_core();
      core_reset_in_traffic(RESET_MINIMUM, 300);
      core_reset_in_traffic(0.2, 700);
      core_reset_in_traffic(RESET_MINIMUM, 40);

      // the result port stalled, then reset from the cycle before its
      // transfer to two cycles after it
      for (int offset = -1; offset <= 2; offset++) begin
        enable_unit();
        submit(random_job(0, 0));
        res_allowance = 0;
        while (res_valid_seen !== 1'b1) next_clk_fall();
        res_allowance = 1;
        repeat (offset + 1) next_clk_rise();
        #(0.111);
        pulse_reset(1'b1, 1'b0, RESET_MINIMUM);
        res_allowance = -1;
        recover_from_core_reset(1'b0);
      end

      sweep_job(0, 60, 1);
      disable_unit();
      wait_idle();
      sweep_access(1'b1, 1'b0);
    endtask

    task run_reset_apb();
      apb_reset_in_traffic(RESET_MINIMUM);
      apb_reset_in_traffic(0.3);
      disable_unit();
      wait_idle();
      sweep_access(1'b0, 1'b1);
    endtask

    task run_reset_both();
      // together at the minimum length, then a short pulse
      start_traffic();
      wait_cycles(250);
      to_clk_offset();
      pulse_reset(1'b1, 1'b1, RESET_MINIMUM);
      recover_from_core_reset(1'b1);
      start_traffic();
      wait_cycles(500);
      to_clk_offset();
      pulse_reset(1'b1, 1'b1, 0.2);
      recover_from_core_reset(1'b1);

      // overlapping, released in the other order
      start_traffic();
      wait_cycles(350);
      to_clk_offset();
      rst_n_level = 1'b0;
      #(5.0);
      presetn_level = 1'b0;
      #(RESET_MINIMUM - 3.0);
      rst_n_level = 1'b1;
      core_reset_effects();
      #(7.0);
      presetn_level = 1'b1;
      recover_from_core_reset(1'b1);

      disable_unit();
      wait_idle();
      sweep_access(1'b1, 1'b1);

      // scan mode with the chains held, where both resets bypass their
      // synchronizers and the unit must still work after them
      scan_mode_level = 1'b1;
      to_clk_offset();
      pulse_reset(1'b1, 1'b1, RESET_MINIMUM);
      recover_from_core_reset(1'b1);
      disable_unit();
      wait_idle();
      scan_mode_level = 1'b0;
    endtask

    // ========================================================================
    // Run: random
    // ========================================================================

    task run_random();
      tb_job job;
      int    batch_jobs;

      for (int batch = 0; batch < 4; batch++) begin
        if (batch > 0) begin
          disable_unit();
          wait_idle();
        end
        random_rates(random_range(0, 1) ? 255 : 4095);
        enable_unit();
        job_gap    = random_range(0, 60);
        ref_gap    = random_range(0, 60);
        cur_gap    = random_range(0, 60);
        res_stall  = random_range(0, 80);
        apb_idle   = random_range(0, 3);
        batch_jobs = random_range(4, 7);
        for (int n = 0; n < batch_jobs; n++) begin
          case (random_range(0, 19))
            0: job = unsupported_job();
            1: begin
              job = random_job(random_range(0, 2), random_range(0, 1));
              if (random_range(0, 1)) job.ref_last_at(random_range(0, job.ref_beats.size() + 2), rate_shadow);
              else job.cur_last_at(random_range(0, job.cur_beats.size() + 2), rate_shadow);
            end
            default: begin
              job = random_job(random_range(0, 2), random_range(0, 2));
              job.hold_descriptor = random_range(0, 3) == 0;
            end
          endcase
          submit(job);
        end
        wait_results();
      end
    endtask

    // ========================================================================
    // Run: licoff
    // ========================================================================

    // Result of the model with the job's LICOFF the other way round. The
    // model is evaluated again afterwards, so that its candidates match the
    // job as submitted.
    function bit [63:0] flipped_result(lic_job model);
      bit [63:0] result;
      model.licoff = !model.licoff;
      result       = model.evaluate(rate_shadow);
      model.licoff = !model.licoff;
      void'(model.evaluate(rate_shadow));
      return result;
    endfunction

    // Steered job far from a = 64 and b = 0
    function tb_job licoff_job(int wcode, int hcode, bit licoff);
      light_t lights [4] = '{'{24, 420}, '{110, -400}, '{16, 40}, '{96, -120}};
      light_t light;
      lic_job model;

      model        = new_model(wcode, hcode, random_range(0, 256));
      model.licoff = licoff;
      window_texture(model, random_range(300, 700), random_range(100, 300));
      light = lights[random_range(0, 3)];
      steer(model, random_range(-3, 3), random_range(-3, 3), light.scale, light.offset, 4);
      return prepared(model);
    endfunction

    // Every job's own flag must decide its result, so that a flag taken from
    // the other queue entry shows as a mismatch.
    function void submit_separated(tb_job job);
      submit(job);
      if (job.model.status == STATUS_DONE) begin
        if (job.expected == flipped_result(job.model)) begin
          fail($sformatf("stimulus: LICOFF does not change the result of %s", job.text()));
        end
        if (job.model.licoff && (job.expected[42:36] != 7'd64 || job.expected[35:26] != 10'd0)) begin
          fail($sformatf("model: %s expects %s", job.text(), result_text(job.expected)));
        end
      end
    endfunction

    task run_licoff();
      bit    order [8] = '{1, 0, 0, 1, 1, 1, 0, 0};
      bit    stalled [6] = '{0, 1, 1, 0, 1, 0};
      tb_job job;
      tb_job first;
      int    flagged;

      random_rates(1023);
      enable_unit();
      expect_read(ADDR_CONFIG, 32'h0000_0204);

      // Back to back. The entries alternate, so this order gives each entry
      // both flags and puts every pair of flags next to each other.
      for (int n = 0; n < 8; n++) submit_separated(licoff_job(n % 2, (n / 2) % 2, order[n]));
      wait_results();

      // error results with the flag set, between evaluated jobs
      job = unsupported_job();
      job.model.licoff = 1'b1;
      job.prepare(rate_shadow);
      submit_separated(job);
      submit_separated(licoff_job(1, 0, 1'b1));
      job = licoff_job(0, 0, 1'b1);
      job.ref_last_at(7, rate_shadow);
      submit_separated(job);
      submit_separated(licoff_job(0, 1, 1'b0));
      job = licoff_job(1, 0, 1'b1);
      job.cur_last_at(job.cur_beats.size() + 1, rate_shadow);
      submit_separated(job);
      job = licoff_job(0, 0, 1'b0);
      job.cur_last_at(2, rate_shadow);
      submit_separated(job);
      submit_separated(licoff_job(2, 2, 1'b1));
      submit_separated(licoff_job(0, 0, 1'b0));
      wait_results();

      // a stalled result port and gaps on the fills
      job_gap   = 30;
      ref_gap   = 20;
      cur_gap   = 20;
      res_stall = 70;
      for (int n = 0; n < 6; n++) submit_separated(licoff_job(0, n % 3 == 2, stalled[n]));
      wait_results();
      job_gap   = 0;
      ref_gap   = 0;
      cur_gap   = 0;
      res_stall = 0;

      // Core reset while both entries hold jobs with one flag, then jobs
      // with the other flag in both entries
      for (int point = 0; point < 2; point++) begin
        first = licoff_job(1, 0, point == 0);
        submit_separated(first);
        submit_separated(licoff_job(0, 1, point == 0));
        while (first.ref_done_cycle < 0 || first.cur_done_cycle < 0) next_clk_rise();
        wait_cycles(150 + 200 * point);
        to_clk_offset();
        pulse_reset(1'b1, 1'b0, RESET_MINIMUM);
        recover_from_core_reset(1'b0);
        for (int n = 0; n < 3; n++) submit_separated(licoff_job(n % 2, 0, (point == 0) == (n == 2)));
        wait_results();
      end

      flagged = 0;
      foreach (finished[n]) flagged += finished[n].model.licoff;
      $display("licoff: %0d results checked, %0d of them with LICOFF set", finished.size(), flagged);
    endtask

    // ========================================================================
    // Run: power_on, short, for the four-state simulation
    // ========================================================================

    task run_power_on();
      random_rates(4095);
      enable_unit();
      submit(random_job(0, 0));
      submit(random_job(1, 0));
      wait_results();
    endtask

    // ========================================================================
    // Entry
    // ========================================================================

    task run(string name);
      power_on_reset();
      read_config();
      check_reset_values();
      case (name)
        "workload":     run_workload();
        "sizes":        run_sizes();
        "backpressure": run_backpressure();
        "lic_params":   run_lic_params();
        "framing":      run_framing();
        "apb":          run_apb();
        "reset_core":   run_reset_core();
        "reset_apb":    run_reset_apb();
        "reset_both":   run_reset_both();
        "random":       run_random();
        "power_on":     run_power_on();
        "licoff":       run_licoff();
        default:        fail({"unknown run ", name});
      endcase
      wait_cycles(20);
      if (expected_queue.size() != 0) fail($sformatf("%0d results missing", expected_queue.size()));
    endtask

  endclass

endpackage
