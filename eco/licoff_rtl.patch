--- a/rtl/lic_derive.sv
+++ b/rtl/lic_derive.sv
@@ -18,6 +18,7 @@
   input  logic [25:0]        sum_xy,
   input  logic [6:0]         sum_nt,
   input  cand_ctx_t          sum_ctx,
+  input  logic [1:0]         slot_licoff,
 
   // Scale and offset
   output logic               param_valid,
@@ -79,6 +80,11 @@
     end
   end
 
+  // A LICOFF job takes DEN = 0 (scale 64) and reciprocal index 0 (offset 0)
+  logic licoff;
+
+  assign licoff = slot_licoff[param_ctx.slot];
+
   spaced_sums: assert property (@(posedge clk) disable iff ((rst_early | rst) !== 1'b0) !sum_valid || !busy);
 
   // ==========================================================================
@@ -151,7 +157,7 @@
     num_3      <= num;
     den_3      <= den[31:0];
     shift_3    <= (den_length > 6'd6) ? 5'(den_length - 6'd6) : 5'd0;
-    den_zero_3 <= (den_length == 6'd0);
+    den_zero_3 <= (den_length == 6'd0) | licoff;
   end
 
   logic [5:0]         den_shifted;
@@ -244,7 +250,7 @@
 
   always_ff @(posedge gclk) begin
     deviation_9 <= signed'({2'b00, held_sy}) - signed'({1'b0, scaled_sx_8});
-    recip_9     <= recip_rom[{2'b00, nt_eighth}][13:0];
+    recip_9     <= recip_rom[licoff ? 6'd0 : {2'b00, nt_eighth}][13:0];
     scale_9     <= scale_8;
   end
 
--- a/rtl/lic_job_queue.sv
+++ b/rtl/lic_job_queue.sv
@@ -21,6 +21,7 @@
 
   // Slot state
   output lic_pkg::slot_info_t [1:0] slot_info,
+  output logic [1:0]              slot_licoff,
   input  logic                    job_take,
   input  logic                    job_take_slot,
   input  logic                    head_release,
@@ -59,6 +60,7 @@
   logic [1:0]      hcode [2];
   logic [15:0]     lambda [2];
   logic [7:0]      tag [2];
+  logic [1:0]      licoff;
 
   // Fill state, indexed by port and then by slot
   logic [1:0][1:0] fill_done;
@@ -112,12 +114,14 @@
         lambda[s]      <= '0;
         tag[s]         <= '0;
         unsupported[s] <= 1'b0;
+        licoff[s]      <= 1'b0;
       end else if (load[s]) begin
         wcode[s]       <= job_data[1:0];
         hcode[s]       <= job_data[3:2];
         lambda[s]      <= job_data[43:28];
         tag[s]         <= job_data[51:44];
         unsupported[s] <= (job_data[1:0] == SIZE_UNSUPPORTED) | (job_data[3:2] == SIZE_UNSUPPORTED);
+        licoff[s]      <= job_data[52];
       end
     end
 
@@ -141,6 +145,7 @@
       slot_info[s].hcode  = hcode[s];
       slot_info[s].lambda = lambda[s];
       slot_info[s].tag    = tag[s];
+      slot_licoff[s]      = licoff[s];
       if (unsupported[s]) begin
         slot_info[s].status = STATUS_UNSUPPORTED;
       end else if (fill_failed[PORT_REF][s]) begin
--- a/rtl/lic_pkg.sv
+++ b/rtl/lic_pkg.sv
@@ -21,7 +21,7 @@
   localparam int DERIVE_BUDGET           = 14;
   localparam int DELAY_DEPTH             = DERIVE_BUDGET + ACC_DEPTH;
 
-  localparam logic [7:0] VERSION         = 8'd1;
+  localparam logic [7:0] VERSION         = 8'd2;
 
   // ==========================================================================
   // Formats
--- a/rtl/lic_refine.sv
+++ b/rtl/lic_refine.sv
@@ -185,6 +185,8 @@
   logic             cur_fill_end;
   logic             cur_fill_error;
 
+  logic [1:0]       slot_licoff;
+
   lic_job_queue u_job_queue (
     .clk              (clk),
     .rst_early        (rst_early),
@@ -196,6 +198,7 @@
     .idle             (idle),
     .jobs             (jobs),
     .slot_info        (slot_info),
+    .slot_licoff      (slot_licoff),
     .job_take         (job_take),
     .job_take_slot    (job_take_slot),
     .head_release     (head_release),
@@ -570,6 +573,7 @@
     .sum_xy       (sum_xy),
     .sum_nt       (sum_nt),
     .sum_ctx      (sum_ctx),
+    .slot_licoff  (slot_licoff),
     .param_valid  (param_valid),
     .param_scale  (param_scale),
     .param_offset (param_offset),
