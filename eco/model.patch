--- a/model/bic_model.sv
+++ b/model/bic_model.sv
@@ -40,6 +40,8 @@
     int line_count;
   } position_t;
 
+  localparam int PEAK_RESET = 1023;
+
   // Configuration copy
   class bic_config;
     int width;
@@ -48,6 +50,11 @@
     bit stress_en;
     int pwl[3][33];
     int range_weight[32];
+    int peak[3];
+
+    function new();
+      reset_peak();
+    endfunction
 
     function bic_config copy();
       bic_config other = new();
@@ -57,8 +64,25 @@
       other.stress_en = stress_en;
       other.pwl = pwl;
       other.range_weight = range_weight;
+      other.peak = peak;
       return other;
     endfunction
+
+    // Fabric-domain reset of PEAK
+    function void reset_peak();
+      foreach (peak[c]) peak[c] = PEAK_RESET;
+    endfunction
+
+    // PEAK as a register word, red in 29:20 and blue in 9:0
+    function logic [31:0] peak_word();
+      return {2'b00, 10'(peak[0]), 10'(peak[1]), 10'(peak[2])};
+    endfunction
+
+    function void write_peak(logic [31:0] data);
+      peak[0] = int'(data[29:20]);
+      peak[1] = int'(data[19:10]);
+      peak[2] = int'(data[9:0]);
+    endfunction
   endclass
 
   // Stress weight of one code
@@ -240,6 +264,7 @@
     pixel_out_t expected_pixels[$];
     int pixels_compensated;
     int pixels_in;
+    int codes_limited;
     bit flag[4];
     longint flag_cycle[4];
     string flag_names[4];
@@ -254,6 +279,7 @@
       frame_config = new();
       pixels_compensated = 0;
       pixels_in = 0;
+      codes_limited = 0;
       stress_beats_checked = 0;
       commits_completed = 0;
       reset(0);
@@ -658,9 +684,15 @@
           code[0] = data[29:20];
           code[1] = data[19:10];
           code[2] = data[9:0];
-          out.data[29:20] = 10'(apply_gain(code[0], gain[0]));
-          out.data[19:10] = 10'(apply_gain(code[1], gain[1]));
-          out.data[9:0] = 10'(apply_gain(code[2], gain[2]));
+          for (int c = 0; c < 3; c++) begin
+            int value;
+            value = apply_gain(code[c], gain[c]);
+            if (value > frame_config.peak[c]) begin
+              value = frame_config.peak[c];
+              codes_limited++;
+            end
+            out.data[29 - 10 * c -: 10] = 10'(value);
+          end
           out.compensated = 1;
           pixels_compensated++;
         end
