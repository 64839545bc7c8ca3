--- a/model/lic_model_pkg.sv
+++ b/model/lic_model_pkg.sv
@@ -58,7 +58,8 @@
   // ==========================================================================
 
   function automatic bit [63:0] make_descriptor(int wcode, int hcode, int mvx, int mvy,
-                                                int lambda, int tag, int reserved = 0);
+                                                int lambda, int tag, bit licoff = 0,
+                                                int reserved = 0);
     bit [63:0] descriptor;
     descriptor[1:0]   = 2'(wcode);
     descriptor[3:2]   = 2'(hcode);
@@ -66,7 +67,8 @@
     descriptor[27:16] = 12'(mvy);
     descriptor[43:28] = 16'(lambda);
     descriptor[51:44] = 8'(tag);
-    descriptor[63:52] = 12'(reserved);
+    descriptor[52]    = licoff;
+    descriptor[63:53] = 11'(reserved);
     return descriptor;
   endfunction
 
@@ -127,6 +129,7 @@
     int        mvy;
     int        lambda;
     int        tag;
+    bit        licoff;
     int        reserved;
 
     // Window sample (x, y) is window[y + 5][x + 5]
@@ -154,6 +157,7 @@
       mvy      = 0;
       lambda   = 0;
       tag      = 0;
+      licoff   = 0;
       reserved = 0;
       status   = STATUS_DONE;
       for (int r = 0; r < window_height(); r++) begin
@@ -178,7 +182,7 @@
     endfunction
 
     function bit [63:0] descriptor();
-      return make_descriptor(wcode, hcode, mvx, mvy, lambda, tag, reserved);
+      return make_descriptor(wcode, hcode, mvx, mvy, lambda, tag, licoff, reserved);
     endfunction
 
     function int window_width();
@@ -319,7 +323,7 @@
       candidate.den = count * candidate.sxx - candidate.sx * candidate.sx;
 
       candidate.numerator = 0;
-      if (candidate.den == 0) begin
+      if (licoff || candidate.den == 0) begin
         scale = 64;
       end else begin
         bits = 0;
@@ -334,6 +338,9 @@
       difference       = candidate.sy - ((scale * candidate.sx) >>> 6);
       candidate.scale  = int'(scale);
       candidate.offset = int'(clip(-512, 511, (difference * recip(int'(count / 8)) + 65536) >>> 17));
+
+      // LICOFF leaves the prediction uncompensated
+      if (licoff) candidate.offset = 0;
     endfunction
 
     // ------------------------------------------------------------------------
