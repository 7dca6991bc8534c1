--- a/rtl/bic_ahb.sv
+++ b/rtl/bic_ahb.sv
@@ -24,6 +24,7 @@
   input  logic          fab_commit_pending,
   input  logic          fab_busy,
   input  logic          fab_pix_reset,
+  input  logic          fab_reset_state,
   input  logic          fab_active_valid,
   input  logic [3:0]    fab_error,
   input  logic          fab_clear_busy,
@@ -38,7 +39,8 @@
   output logic [11:0]   fab_width,
   output logic [11:0]   fab_height,
   output logic [1385:0] fab_pwl,
-  output logic [255:0]  fab_range
+  output logic [255:0]  fab_range,
+  output logic [29:0]   fab_peak
 );
 
   localparam int KNOTS = 33;
@@ -67,6 +69,7 @@
   logic                 sel_status;
   logic                 sel_error;
   logic                 sel_position;
+  logic                 sel_peak;
   logic                 sel_pwl;
   logic                 sel_range;
   logic [1:0]           channel;
@@ -87,6 +90,7 @@
   logic                 dp_error;
   logic                 dp_pwl;
   logic                 dp_range;
+  logic                 dp_peak;
   logic [1:0]           dp_channel;
   logic [5:0]           dp_index;
 
@@ -97,12 +101,18 @@
   logic                 commit_now;
   logic                 clear_now;
   logic                 table_write;
+  logic                 peak_load;
+  logic                 peak_commit_load;
   logic                 table_clk;
 
   logic [KNOT_BITS-1:0] pwl   [3][KNOTS];
   logic [7:0]           range [RANGE_ENTRIES];
+  logic [29:0]          peak;
+  logic [29:0]          peak_commit;
 
   logic [31:0]          read_value;
+  (* keep *) logic [31:0] read_base;
+  logic [29:0]          peak_view;
   logic [3:0]           error_view;
   logic                 forward;
 
@@ -117,13 +127,14 @@
   assign sel_status   = (word == 10'd4);
   assign sel_error    = (word == 10'd5);
   assign sel_position = (word == 10'd6);
+  assign sel_peak     = (word == 10'd7);
   assign sel_pwl      = (haddr[11:8] >= 4'd2) && (haddr[11:8] <= 4'd4) && (haddr[7:2] <= 6'd32);
   assign sel_range    = (haddr[11:8] == 4'd5) && !haddr[7];
   assign channel      = 2'(haddr[11:8] - 4'd2);
 
   assign mapped = sel_ctrl | sel_width | sel_height | sel_commit | sel_status | sel_error
-                | sel_position | sel_pwl | sel_range;
-  assign sel_shadow = sel_ctrl | sel_width | sel_height | sel_commit | sel_pwl | sel_range;
+                | sel_position | sel_peak | sel_pwl | sel_range;
+  assign sel_shadow = sel_ctrl | sel_width | sel_height | sel_commit | sel_peak | sel_pwl | sel_range;
 
   // Refuse shadow writes while a commit is pending, including one whose
   // data phase is in this cycle, or while the pixel side is unavailable.
@@ -161,6 +172,7 @@
       dp_error   <= sel_error;
       dp_pwl     <= sel_pwl;
       dp_range   <= sel_range;
+      dp_peak    <= sel_peak;
       dp_channel <= channel;
       dp_index   <= haddr[7:2];
     end
@@ -217,8 +229,11 @@
   assign fab_clear_request  = clear_now;
   assign fab_clear_mask     = hwdata[3:0];
 
-  // Write tables behind their own gate
-  assign table_write = dp_write & (dp_pwl | dp_range);
+  // Write tables and PEAK behind their own gate
+  // The gate also opens during a fabric reset, which sets PEAK. It takes the commit unit's register
+  // of the reset, since the reset is asserted asynchronously and the gate holds the tables, which no
+  // reset restores. A COMMIT write opens it to take the committed copy of PEAK.
+  assign table_write = fab_reset_state | (dp_write & (dp_pwl | dp_range | dp_peak | dp_commit));
 
   clock_gate u_table_gate (
     .clk         (fab_clk),
@@ -243,6 +258,25 @@
     end
   end
 
+  // Set each peak code to 1023 on a fabric reset
+  assign peak_load = fab_reset_state | (dp_write & dp_peak);
+
+  always_ff @(posedge table_clk) begin
+    if (peak_load)
+      peak <= fab_reset_state ? {3{10'd1023}} : hwdata[29:0];
+  end
+
+  // Keep the peak codes of the last COMMIT write for the pixel domain. A fabric reset sets PEAK but
+  // leaves this copy, which a commit received before the reset still needs.
+  assign peak_commit_load = dp_write & dp_commit;
+
+  always_ff @(posedge table_clk) begin
+    if (peak_commit_load)
+      peak_commit <= peak;
+  end
+
+  assign fab_peak = peak_commit;
+
   always_comb begin
     for (int c = 0; c < 3; c++) begin
       for (int k = 0; k < KNOTS; k++)
@@ -258,25 +292,30 @@
   assign forward = dp_write && (dp_word == word);
 
   always_comb begin
-    read_value = '0;
+    read_base = '0;
     if (sel_ctrl)
-      read_value = forward ? {30'd0, hwdata[1:0]} : {30'd0, fab_stress_en, fab_enable};
+      read_base = forward ? {30'd0, hwdata[1:0]} : {30'd0, fab_stress_en, fab_enable};
     else if (sel_width)
-      read_value = forward ? {20'd0, size_clamped} : {20'd0, fab_width};
+      read_base = forward ? {20'd0, size_clamped} : {20'd0, fab_width};
     else if (sel_height)
-      read_value = forward ? {20'd0, size_clamped} : {20'd0, fab_height};
+      read_base = forward ? {20'd0, size_clamped} : {20'd0, fab_height};
     else if (sel_status)
-      read_value = {28'd0, fab_busy, fab_pix_reset, fab_active_valid, fab_commit_pending | commit_now};
+      read_base = {28'd0, fab_busy, fab_pix_reset, fab_active_valid, fab_commit_pending | commit_now};
     else if (sel_error)
-      read_value = {28'd0, error_view};
+      read_base = {28'd0, error_view};
     else if (sel_position)
-      read_value = {fab_position[26:11], 5'd0, fab_position[10:0]};
+      read_base = {fab_position[26:11], 5'd0, fab_position[10:0]};
     else if (sel_pwl)
-      read_value = forward ? {18'd0, hwdata[KNOT_BITS-1:0]} : {18'd0, pwl[channel][haddr[7:2]]};
+      read_base = forward ? {18'd0, hwdata[KNOT_BITS-1:0]} : {18'd0, pwl[channel][haddr[7:2]]};
     else if (sel_range)
-      read_value = forward ? {24'd0, hwdata[7:0]} : {24'd0, range[haddr[6:2]]};
+      read_base = forward ? {24'd0, hwdata[7:0]} : {24'd0, range[haddr[6:2]]};
   end
 
+  // PEAK reads through its own term, so that the read data of the other registers keeps
+  // its own net, which the ECO takes from the routed database.
+  assign peak_view = forward ? hwdata[29:0] : peak;
+  assign read_value = read_base | {2'd0, sel_peak ? peak_view : 30'd0};
+
   always_ff @(posedge fab_clk) begin
     if (take_read)
       hrdata <= read_value;
--- a/rtl/bic_apply.sv
+++ b/rtl/bic_apply.sv
@@ -4,6 +4,8 @@
   input  logic            rst_n,
   input  logic            p9_valid,
   input  logic            p9_comp,
+  input  logic            p9_take,
+  input  logic [29:0]     peak_taken,
   input  logic [29:0]     p9_code,
   input  logic            p9_sof,
   input  logic            p9_eol,
@@ -19,10 +21,15 @@
   logic [2:0][9:0]  p10_gain;
   logic             p10_sof;
   logic             p10_eol;
+  logic             p10_comp;
+  logic             p10_take;
+  logic             p11_comp;
+  logic [29:0]      peak_active;
   logic             p11_valid;
   logic             p11_sof;
   logic             p11_eol;
-  logic [29:0]      p11_data;
+  (* keep *) logic [29:0] p11_data;
+  logic [29:0]      p11_limited;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -43,6 +50,15 @@
       p10_gain <= p9_comp ? p9_gain : {3{10'd512}};
       p10_sof <= p9_sof;
       p10_eol <= p9_eol;
+      p10_comp <= p9_comp;
+      p10_take <= p9_take;
+    end
+  end
+
+  // Switch to the committed peak codes with the start-of-frame pixel that took the commit
+  always_ff @(posedge clk) begin
+    if (p10_valid && p10_take) begin
+      peak_active <= peak_taken;
     end
   end
 
@@ -63,6 +79,14 @@
     // Round half up and saturate
     assign p11_rounded = 11'((p11_term + 20'd256) >> 9);
     assign p11_data[29 - 10 * ch -: 10] = p11_rounded[10] ? 10'd1023 : p11_rounded[9:0];
+
+    // Limit a compensated code to its channel's peak
+    // The comparison reads the product term, so that it runs beside the rounding: the rounded code
+    // exceeds the peak p exactly when the term is at least 512 * p + 256.
+    logic p11_over;
+
+    assign p11_over = p11_comp && (p11_term[19:8] >= {1'b0, peak_active[29 - 10 * ch -: 10], 1'b1});
+    assign p11_limited[29 - 10 * ch -: 10] = p11_over ? peak_active[29 - 10 * ch -: 10] : p11_data[29 - 10 * ch -: 10];
   end
 
   // Hold the output between pixels
@@ -79,7 +103,7 @@
 
   always_ff @(posedge clk) begin
     if (p11_valid) begin
-      pix_out_data <= p11_data;
+      pix_out_data <= p11_limited;
     end
   end
 
@@ -87,6 +111,7 @@
     if (p10_valid) begin
       p11_sof <= p10_sof;
       p11_eol <= p10_eol;
+      p11_comp <= p10_comp;
     end
   end
 
--- a/rtl/bic_commit.sv
+++ b/rtl/bic_commit.sv
@@ -19,7 +19,8 @@
   output logic fab_commit_pending,
   output logic fab_busy,
   output logic fab_active_valid,
-  output logic fab_pix_reset
+  output logic fab_pix_reset,
+  output logic fab_reset_state
 );
 
   typedef enum logic [2:0] {
@@ -141,6 +142,8 @@
       fab_in_reset <= 1'b0;
   end
 
+  assign fab_reset_state = fab_in_reset;
+
   // These synchronizers are not reset with the fabric domain, so that the
   // first transfer after a fabric reset already sees the pixel side.
   sync_2ff u_pix_reset_sync (
--- a/rtl/bic_upsample.sv
+++ b/rtl/bic_upsample.sv
@@ -17,6 +17,7 @@
   input  logic [2:0][2:0][7:0]       p2_mean,
   input  logic [2:0][2:0][2:0][9:0]  p5_gain,
   input  logic [31:0][7:0]           fab_range,
+  input  logic [29:0]                fab_peak,
   output logic                       pix_out_valid,
   output logic [29:0]                pix_out_data,
   output logic                       pix_out_sof,
@@ -37,6 +38,8 @@
   logic [3:0]        p2_ox;
   logic [3:0]        p2_oy;
   logic [31:0][7:0]  range_table;
+  logic [9:3]        stage_take;
+  logic [29:0]       peak_taken;
 
   logic              reset_seen;
   logic              pipe_busy;
@@ -108,9 +111,25 @@
   assign stage_live[8:3] = stage_valid[8:3] & stage_comp[8:3];
 
   // Take the range table with the start-of-frame pixel that took the commit
+  // The peak codes are taken here too and switch when that pixel reaches the apply stage.
   always_ff @(posedge pipe_clk) begin
     if (stage_valid[2] && p2_take) begin
       range_table <= fab_range;
+      peak_taken <= fab_peak;
+    end
+  end
+
+  always_ff @(posedge pipe_clk) begin
+    if (stage_valid[2]) begin
+      stage_take[3] <= p2_take;
+    end
+  end
+
+  for (genvar k = 4; k <= 9; k++) begin : g_take
+    always_ff @(posedge pipe_clk) begin
+      if (stage_valid[k - 1]) begin
+        stage_take[k] <= stage_take[k - 1];
+      end
     end
   end
 
@@ -238,6 +257,8 @@
     .rst_n         (rst_n),
     .p9_valid      (stage_valid[9]),
     .p9_comp       (stage_comp[9]),
+    .p9_take       (stage_take[9]),
+    .peak_taken    (peak_taken),
     .p9_code       (stage_code[9]),
     .p9_sof        (stage_sof[9]),
     .p9_eol        (stage_eol[9]),
--- a/rtl/francolin_bic.sv
+++ b/rtl/francolin_bic.sv
@@ -104,6 +104,8 @@
   logic [11:0]               fab_height;
   logic [1385:0]             fab_pwl;
   logic [255:0]              fab_range;
+  logic [29:0]               fab_peak;
+  logic                      fab_reset_state;
   logic                      fab_commit_request;
   logic                      fab_commit_pending;
   logic                      fab_busy;
@@ -208,6 +210,7 @@
     .p2_mean       (p2_mean),
     .p5_gain       (p5_gain),
     .fab_range     (fab_range),
+    .fab_peak      (fab_peak),
     .pix_out_valid (pix_out_valid),
     .pix_out_data  (pix_out_data),
     .pix_out_sof   (pix_out_sof),
@@ -251,7 +254,8 @@
     .fab_commit_pending (fab_commit_pending),
     .fab_busy           (fab_busy),
     .fab_active_valid   (fab_active_valid),
-    .fab_pix_reset      (fab_pix_reset)
+    .fab_pix_reset      (fab_pix_reset),
+    .fab_reset_state    (fab_reset_state)
   );
 
   // Error flags and position
@@ -292,6 +296,7 @@
     .fab_commit_pending (fab_commit_pending),
     .fab_busy           (fab_busy),
     .fab_pix_reset      (fab_pix_reset),
+    .fab_reset_state    (fab_reset_state),
     .fab_active_valid   (fab_active_valid),
     .fab_error          (fab_error),
     .fab_clear_busy     (fab_clear_busy),
@@ -304,7 +309,8 @@
     .fab_width          (fab_width),
     .fab_height         (fab_height),
     .fab_pwl            (fab_pwl),
-    .fab_range          (fab_range)
+    .fab_range          (fab_range),
+    .fab_peak           (fab_peak)
   );
 
 endmodule
