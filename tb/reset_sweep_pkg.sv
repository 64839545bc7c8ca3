// ----------------------------------------------------------------------------
// reset_sweep_pkg.sv   Core reset at every clock edge of a job's life
// ----------------------------------------------------------------------------
//
// Runs for the top-level testbench, which builds its runs from this class in
// place of lic_runs (tb/reset_sweep.mk). Run reset_sweep submits a job, pulses
// rst_n a given number of clk edges after the descriptor is queued, and
// repeats for every edge from the descriptor to the job's result. After each
// reset the first job must give the result of the reference model.
//
// State that a reset leaves behind in the evaluation pipeline reaches the
// ports only through a later job's costs. The job after each reset is
// therefore one whose best candidate is candidate 0 where the textures allow
// it, the first candidate that the pipeline evaluates, so that a cost left
// over from the job under reset changes its result.
//
// Plusargs: +pulse_ns=<rst_n low time>, default the minimum of the interface
// (4 pclk periods); the clk period is the testbench's +period_ns.

`timescale 1ns/1ps

package lic_reset_sweep_pkg;

  import lic_model_pkg::*;
  import lic_tb_pkg::*;
  import lic_tb_runs_pkg::*;

  class lic_sweep_runs extends lic_runs;

    int cases   = 0;
    int steered = 0;

    // The job after a reset, queued once the ports have been flushed so that
    // its descriptor is offered as the core leaves reset, as in the
    // testbench's own recovery. The reset cleared the rates, so the job is
    // prepared after it.
    task recover_first_job();
      tb_job job;

      while (!rst_n_level || core_falls_seen != core_falls) next_clk_rise();
      job = steered_job(0, 0, 2 * NEIGHBOUR_X[0], 2 * NEIGHBOUR_Y[0], random_range(32, 100),
                        random_range(-150, 150), random_range(0, 10));
      if (job.model.best == 0) steered++;
      submit(job);
      wait_core_out_of_reset();
      enable_unit();
      wait_results();
    endtask

    // Life of a job of the swept size in clk cycles, from its descriptor
    // being queued to its result, with every port at full rate
    task measure_life(int wcode, int hcode, output int life);
      tb_job  job;
      longint start;

      enable_unit();
      job   = random_job(wcode, hcode);
      start = cycle;
      submit(job);
      wait_results();
      life = int'(job.result_cycle - start);
    endtask

    task run_reset_sweep();
      realtime pulse;
      int      life;
      int      errors_before;
      int      wcode;
      int      hcode;

      pulse = RESET_MINIMUM;
      wcode = 0;
      hcode = 0;
      void'($value$plusargs("pulse_ns=%f", pulse));
      void'($value$plusargs("wcode=%d", wcode));
      void'($value$plusargs("hcode=%d", hcode));
      measure_life(wcode, hcode, life);
      $display("sweep: jobs of %0dx%0d, rst_n low %0.3f ns at a clk period of %0.3f ns, every edge from 0 to %0d cycles",
               8 << wcode, 8 << hcode, pulse, period_ns, life + 2);

      // The unit is enabled, by the measurement and then by each recovery
      for (int delay = 0; delay <= life + 2; delay++) begin
        errors_before = errors;
        submit(random_job(wcode, hcode));
        wait_cycles(delay);
        to_clk_offset();
        pulse_reset(1'b1, 1'b0, pulse);
        recover_first_job();
        cases++;
        if (errors != errors_before) $display("sweep: case with the reset %0d cycles after the descriptor failed", delay);
      end

      $display("sweep: %0d cases, each with its first job after reset checked, %0d of them best at candidate 0",
               cases, steered);
      if (10 * steered < 9 * cases) fail("sweep: under 90% of the first jobs after reset best at candidate 0");
    endtask

    task run(string name);
      if (name != "reset_sweep") begin
        super.run(name);
        return;
      end
      power_on_reset();
      read_config();
      check_reset_values();
      run_reset_sweep();
      wait_cycles(20);
      if (expected_queue.size() != 0) fail($sformatf("%0d results missing", expected_queue.size()));
    endtask

  endclass

endpackage
