--- a/tb/lic_tb_pkg.sv
+++ b/tb/lic_tb_pkg.sv
@@ -262,7 +262,10 @@
     endfunction
 
     function string text();
-      return $sformatf("job %0d (%0dx%0d tag %0d)", number, model.width, model.height, model.tag);
+      string flag;
+      flag = "";
+      if (model.licoff) flag = " LICOFF";
+      return $sformatf("job %0d (%0dx%0d tag %0d%s)", number, model.width, model.height, model.tag, flag);
     endfunction
 
   endclass
--- a/tb/lic_tb_runs_pkg.sv
+++ b/tb/lic_tb_runs_pkg.sv
@@ -13,7 +13,7 @@
   localparam bit [11:0] ADDR_STATUS  = 12'h004;
   localparam bit [11:0] ADDR_CONFIG  = 12'h008;
   localparam bit [11:0] ADDR_RATE    = 12'h040;
-  localparam bit [7:0]  VERSION      = 8'd1;
+  localparam bit [7:0]  VERSION      = 8'd2;
   localparam bit [7:0]  SAMPLES_PER_CYCLE = 8'd4;
   localparam bit [2:0]  PRIVILEGED   = 3'b001;
 
@@ -223,7 +223,7 @@
       #(0.111);
     endtask
 
-    // CONFIG must hold version 1 and the specification's 4 samples per
+    // CONFIG must hold version 2 and the specification's 4 samples per
     // cycle. The value read is then expected at every later read, and sets
     // the cycle allowances.
     task read_config();
@@ -291,7 +291,7 @@
       model.mvy      = random_range(-2048, 2047);
       model.lambda   = (lambda < 0) ? random_range(0, 65535) : lambda;
       model.tag      = (jobs_submitted + 1) % 256;
-      model.reserved = random_range(0, 4095);
+      model.reserved = random_range(0, 2047);
       return model;
     endfunction
 
@@ -1147,6 +1147,118 @@
     endtask
 
     // ========================================================================
+    // Run: licoff
+    // ========================================================================
+
+    // Result of the model with the job's LICOFF the other way round. The
+    // model is evaluated again afterwards, so that its candidates match the
+    // job as submitted.
+    function bit [63:0] flipped_result(lic_job model);
+      bit [63:0] result;
+      model.licoff = !model.licoff;
+      result       = model.evaluate(rate_shadow);
+      model.licoff = !model.licoff;
+      void'(model.evaluate(rate_shadow));
+      return result;
+    endfunction
+
+    // Steered job far from a = 64 and b = 0
+    function tb_job licoff_job(int wcode, int hcode, bit licoff);
+      light_t lights [4] = '{'{24, 420}, '{110, -400}, '{16, 40}, '{96, -120}};
+      light_t light;
+      lic_job model;
+
+      model        = new_model(wcode, hcode, random_range(0, 256));
+      model.licoff = licoff;
+      window_texture(model, random_range(300, 700), random_range(100, 300));
+      light = lights[random_range(0, 3)];
+      steer(model, random_range(-3, 3), random_range(-3, 3), light.scale, light.offset, 4);
+      return prepared(model);
+    endfunction
+
+    // Every job's own flag must decide its result, so that a flag taken from
+    // the other queue entry shows as a mismatch.
+    function void submit_separated(tb_job job);
+      submit(job);
+      if (job.model.status == STATUS_DONE) begin
+        if (job.expected == flipped_result(job.model)) begin
+          fail($sformatf("stimulus: LICOFF does not change the result of %s", job.text()));
+        end
+        if (job.model.licoff && (job.expected[42:36] != 7'd64 || job.expected[35:26] != 10'd0)) begin
+          fail($sformatf("model: %s expects %s", job.text(), result_text(job.expected)));
+        end
+      end
+    endfunction
+
+    task run_licoff();
+      bit    order [8] = '{1, 0, 0, 1, 1, 1, 0, 0};
+      bit    stalled [6] = '{0, 1, 1, 0, 1, 0};
+      tb_job job;
+      tb_job first;
+      int    flagged;
+
+      random_rates(1023);
+      enable_unit();
+      expect_read(ADDR_CONFIG, 32'h0000_0204);
+
+      // Back to back. The entries alternate, so this order gives each entry
+      // both flags and puts every pair of flags next to each other.
+      for (int n = 0; n < 8; n++) submit_separated(licoff_job(n % 2, (n / 2) % 2, order[n]));
+      wait_results();
+
+      // error results with the flag set, between evaluated jobs
+      job = unsupported_job();
+      job.model.licoff = 1'b1;
+      job.prepare(rate_shadow);
+      submit_separated(job);
+      submit_separated(licoff_job(1, 0, 1'b1));
+      job = licoff_job(0, 0, 1'b1);
+      job.ref_last_at(7, rate_shadow);
+      submit_separated(job);
+      submit_separated(licoff_job(0, 1, 1'b0));
+      job = licoff_job(1, 0, 1'b1);
+      job.cur_last_at(job.cur_beats.size() + 1, rate_shadow);
+      submit_separated(job);
+      job = licoff_job(0, 0, 1'b0);
+      job.cur_last_at(2, rate_shadow);
+      submit_separated(job);
+      submit_separated(licoff_job(2, 2, 1'b1));
+      submit_separated(licoff_job(0, 0, 1'b0));
+      wait_results();
+
+      // a stalled result port and gaps on the fills
+      job_gap   = 30;
+      ref_gap   = 20;
+      cur_gap   = 20;
+      res_stall = 70;
+      for (int n = 0; n < 6; n++) submit_separated(licoff_job(0, n % 3 == 2, stalled[n]));
+      wait_results();
+      job_gap   = 0;
+      ref_gap   = 0;
+      cur_gap   = 0;
+      res_stall = 0;
+
+      // Core reset while both entries hold jobs with one flag, then jobs
+      // with the other flag in both entries
+      for (int point = 0; point < 2; point++) begin
+        first = licoff_job(1, 0, point == 0);
+        submit_separated(first);
+        submit_separated(licoff_job(0, 1, point == 0));
+        while (first.ref_done_cycle < 0 || first.cur_done_cycle < 0) next_clk_rise();
+        wait_cycles(150 + 200 * point);
+        to_clk_offset();
+        pulse_reset(1'b1, 1'b0, RESET_MINIMUM);
+        recover_from_core_reset(1'b0);
+        for (int n = 0; n < 3; n++) submit_separated(licoff_job(n % 2, 0, (point == 0) == (n == 2)));
+        wait_results();
+      end
+
+      flagged = 0;
+      foreach (finished[n]) flagged += finished[n].model.licoff;
+      $display("licoff: %0d results checked, %0d of them with LICOFF set", finished.size(), flagged);
+    endtask
+
+    // ========================================================================
     // Run: power_on, short, for the four-state simulation
     // ========================================================================
 
@@ -1178,6 +1290,7 @@
         "reset_both":   run_reset_both();
         "random":       run_random();
         "power_on":     run_power_on();
+        "licoff":       run_licoff();
         default:        fail({"unknown run ", name});
       endcase
       wait_cycles(20);
