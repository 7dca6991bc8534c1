--- a/tb/francolin_bic_tb.sv
+++ b/tb/francolin_bic_tb.sv
@@ -13,6 +13,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h010;
   localparam logic [11:0] ADDR_ERROR = 12'h014;
   localparam logic [11:0] ADDR_POSITION = 12'h018;
+  localparam logic [11:0] ADDR_PEAK = 12'h01c;
   localparam logic [11:0] ADDR_PWL_R = 12'h200;
   localparam logic [11:0] ADDR_PWL_G = 12'h300;
   localparam logic [11:0] ADDR_PWL_B = 12'h400;
@@ -807,6 +808,7 @@
     if (addr == ADDR_CTRL) return {30'd0, shadow.stress_en, shadow.enable};
     if (addr == ADDR_WIDTH) return 32'(shadow.width);
     if (addr == ADDR_HEIGHT) return 32'(shadow.height);
+    if (addr == ADDR_PEAK) return shadow.peak_word();
     if (addr >= ADDR_PWL_R && addr < ADDR_PWL_R + 132) return 32'(shadow.pwl[0][(addr - ADDR_PWL_R) >> 2]);
     if (addr >= ADDR_PWL_G && addr < ADDR_PWL_G + 132) return 32'(shadow.pwl[1][(addr - ADDR_PWL_G) >> 2]);
     if (addr >= ADDR_PWL_B && addr < ADDR_PWL_B + 132) return 32'(shadow.pwl[2][(addr - ADDR_PWL_B) >> 2]);
@@ -840,6 +842,7 @@
     end
     if (addr == ADDR_WIDTH) shadow.width = frame_size(data, 3072);
     if (addr == ADDR_HEIGHT) shadow.height = frame_size(data, 1920);
+    if (addr == ADDR_PEAK) shadow.write_peak(data);
     if (addr >= ADDR_PWL_R && addr < ADDR_PWL_R + 132) shadow.pwl[0][(addr - ADDR_PWL_R) >> 2] = int'(data[13:0]);
     if (addr >= ADDR_PWL_G && addr < ADDR_PWL_G + 132) shadow.pwl[1][(addr - ADDR_PWL_G) >> 2] = int'(data[13:0]);
     if (addr >= ADDR_PWL_B && addr < ADDR_PWL_B + 132) shadow.pwl[2][(addr - ADDR_PWL_B) >> 2] = int'(data[13:0]);
@@ -1035,6 +1038,12 @@
     @(cycle_event);
   endtask
 
+  // Follow each fabric reset in PEAK, the one shadow that it sets. A commit already written keeps the
+  // PEAK that it copied.
+  always @(posedge fab_clk) begin
+    if (fab_rst_n === 1'b0 && shadow != null) shadow.reset_peak();
+  end
+
   task automatic fab_reset(int length = FAB_RESET_CYCLES);
     fab_in_reset = 1;
     while (ahb_busy) @(posedge fab_clk);
@@ -1709,7 +1718,7 @@
     check_shadows();
 
     // unmapped, misaligned and narrow transfers
-    bad_addrs = '{12'h01c, 12'h020, 12'h100, 12'h1fc, 12'h284, 12'h384, 12'h484, 12'h580, 12'h600, 12'hffc, 12'h002,
+    bad_addrs = '{12'h024, 12'h020, 12'h100, 12'h1fc, 12'h284, 12'h384, 12'h484, 12'h580, 12'h600, 12'hffc, 12'h002,
                   12'h205, 12'h503};
     foreach (bad_addrs[k]) begin
       write(bad_addrs[k], $urandom, EXPECT_ERROR);
@@ -2609,6 +2618,206 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Peak codes
+  // ------------------------------------------------------------------
+
+  // PEAK word with bits 31:30 set, which must read 0
+  function automatic logic [31:0] peak_value(int red, int green, int blue);
+    return {2'b11, 10'(red), 10'(green), 10'(blue)};
+  endfunction
+
+  task automatic check_peak(string where);
+    logic [31:0] data;
+    ahb_read(ADDR_PEAK, data);
+    if (data !== shadow.peak_word()) fail($sformatf("%s: PEAK reads %h, expected %h", where, data, shadow.peak_word()));
+  endtask
+
+  // Write PEAK and read it in the next transfer
+  task automatic write_peak(logic [31:0] value, int expect_kind, string where, output bit refused);
+    ahb_lock();
+    queue_transfer(1, ADDR_PEAK, value);
+    queue_transfer(0, ADDR_PEAK, 0);
+    ahb_execute();
+    check_response(0, expect_kind, where);
+    check_response(1, EXPECT_OK, "PEAK read after a PEAK write");
+    refused = transfer_error[0];
+    if (transfer_rdata[1] !== shadow.peak_word())
+      fail($sformatf("%s: the read right after it returns %h, expected %h", where, transfer_rdata[1], shadow.peak_word()));
+    ahb_unlock();
+  endtask
+
+  // Give the pixels around a queued start of frame codes near the top, so that a peak code below them limits them
+  function automatic void brighten(int index, int span);
+    for (int k = index - span; k < index + span; k++) begin
+      if (k >= 0 && k < pixel_queue.size())
+        for (int c = 0; c < 3; c++) pixel_queue[k].data[c * 10 +: 10] = 10'(896 + $urandom_range(127));
+    end
+  endfunction
+
+  // Check a PEAK stream written over a commit: refused while the commit is pending, taken once it has completed
+  function automatic void check_peak_stream(real take_ns, output int first_taken);
+    first_taken = -1;
+    for (int k = 0; k < transfer_count; k++) begin
+      if (transfer_live[k]) begin
+        check_response(k, EXPECT_ERROR, "PEAK write while COMMIT_PENDING");
+      end else if (first_taken < 0 && transfer_address_ns[k] > take_ns + 5.0 * fab_period_ns + 0.5) begin
+        check_response(k, EXPECT_OK, "PEAK write after COMMIT_PENDING fell");
+      end
+      if (first_taken < 0 && !transfer_error[k]) first_taken = k;
+    end
+  endfunction
+
+  task automatic test_peak();
+    bic_config cfg;
+    logic [31:0] data;
+    logic [3:0] status;
+    bit refused;
+    bit write_error;
+    int first_taken;
+    int expected;
+    longint start;
+    power_on();
+    stress_ready_percent = 90;
+
+    // reset value, then PEAK beside the other shadows
+    check_peak("after both resets");
+    cfg = make_config(64, 64, 1, 1, 0);
+    write_shadows(cfg);
+    write_peak(peak_value(517, 1023, 0), EXPECT_OK, "PEAK write", refused);
+    check_shadows();
+    check_peak("after the other shadows");
+
+    // COMMIT with a PEAK write in its data phase
+    ahb_lock();
+    queue_transfer(1, ADDR_COMMIT, 32'h1);
+    queue_transfer(1, ADDR_PEAK, peak_value(5, 6, 7));
+    queue_transfer(0, ADDR_PEAK, 0);
+    ahb_execute();
+    check_response(0, EXPECT_OK, "COMMIT");
+    check_response(1, EXPECT_ERROR, "PEAK write in the data phase of a COMMIT");
+    if (transfer_rdata[2] !== shadow.peak_word()) fail($sformatf("PEAK reads %h after a refused write", transfer_rdata[2]));
+    ahb_unlock();
+
+    // frames 0 and 1 back to back, while PEAK is written until a write is taken
+    queue_gain_frame(64, 64, model.request_cycle + 8);
+    queue_frame(64, 64, PATTERN_FULL, 100, model.request_cycle + 40);
+    queue_frame(64, 64, PATTERN_FULL);
+    write_stream(ADDR_PEAK, peak_value(9, 10, 11), peak_value(1023, 200, 700), 1, 64);
+    check_peak_stream(take_time_ns, first_taken);
+    check_peak("after the PEAK stream");
+    wait_commit_done();
+    queue_gain_frame(64, 64);
+    $display("peak: %0d PEAK writes refused over a commit, the next taken once COMMIT_PENDING fell", first_taken);
+
+    // Commit late in frame 1, after the start beat of frame 2's gain frame, so that frame 2 keeps the old PEAK
+    // and frame 3, straight after it, takes the PEAK written after the last commit
+    queue_gain_frame(64, 64);
+    queue_frame(64, 64, PATTERN_FULL);
+    while (model.frame_count < 2 || gain_queue.size() > 14) @(cycle_event);
+    wait_cycles(20);
+    commit_ok();
+    wait_cycles(8);
+    queue_gain_frame(64, 64);
+    queue_frame(64, 64, PATTERN_FULL);
+    brighten(pixel_queue.size() - 4096, 12);
+    wait_commit_done();
+    if (model.frame_count != 4) fail($sformatf("the commit was taken by frame %0d, expected frame 3", model.frame_count - 1));
+    $display("peak: frame 3 took the new PEAK at cycle %0d, straight after frame 2", model.pipeline_take_cycle);
+
+    // frame 4 with rows 2 and 3 late, so that it passes unchanged from line 16 on
+    start = model.pipeline_take_cycle + 4096 + 30;
+    queue_gain_rows(4, 0, 1);
+    queue_gain_rows(4, 2, 3, start + 1100);
+    queue_frame(64, 64, PATTERN_FULL, 100, start);
+    drain(20000);
+    wait_gains_sent(1000);
+    expect_compensated(4 * 4096 + 1024, "frames 0 to 4");
+    expect_flags(4'b0001, "frame 4 with rows 2 and 3 late");
+    clear_flags();
+    $display("peak: frames 0 to 4 checked, lines 16 to 63 of frame 4 passed unchanged");
+
+    // pixel reset alone in frame 5, with the rest of its lines passing unchanged after it
+    queue_gain_frame(64, 64);
+    wait_rows_in(8);
+    queue_lines(64, 0, 39, PATTERN_80);
+    while (model.frame_y < 24) @(cycle_event);
+    gain_flush_request = 1;
+    pix_reset();
+    write_peak(peak_value(0, 640, 1023), EXPECT_ANY, "PEAK write in the first fabric cycle after a pixel reset", refused);
+    $display("peak: PEAK write in the first fabric cycle after a pixel reset %s", refused ? "refused" : "taken");
+    wait_pix_reset_seen(4'b0000);
+    if (refused) write_peak(peak_value(0, 640, 1023), EXPECT_OK, "PEAK write after PIX_RESET fell", refused);
+    wait_pixels_sent();
+
+    // frame 6 on that PEAK, with each fabric reset alone in it
+    commit_ok();
+    wait_cycles(8);
+    queue_gain_frame(64, 64);
+    wait_rows_in(8);
+    expected = model.pixels_compensated + 4096;
+    queue_frame(64, 64, PATTERN_FULL);
+    wait_commit_done();
+    while (model.frame_y < 20) @(cycle_event);
+    fab_reset_then_access(FAB_RESET_CYCLES, ADDR_PEAK, peak_value(1022, 1, 300), write_error, data);
+    if (write_error) fail("PEAK write in the first cycle after a fabric reset refused");
+    if (data !== shadow.peak_word()) fail($sformatf("PEAK reads %h right after its write after a fabric reset", data));
+    while (model.frame_y < 40) @(cycle_event);
+    fab_reset_then_read(ADDR_PEAK, data);
+    if (data !== 32'h3fff_ffff) fail($sformatf("PEAK reads %h in the first transfer after a fabric reset", data));
+    read_status(status);
+    if (status != 4'b0010) fail($sformatf("STATUS reads %b after a fabric reset, expected 0010", status));
+    drain(20000);
+    wait_gains_sent(100);
+    expect_compensated(expected, "frame 6 across two fabric resets");
+    $display("peak: frame 6 kept its PEAK across two fabric resets");
+
+    // commit received before a fabric reset: PEAK writes refused while BUSY, and the commit keeps the PEAK
+    // written before it
+    write_peak(peak_value(700, 350, 900), EXPECT_OK, "PEAK write", refused);
+    commit_ok();
+    wait_cycles(12);
+    fab_reset_then_access(FAB_RESET_CYCLES, ADDR_PEAK, peak_value(64, 128, 256), write_error, data);
+    if (!write_error) fail("PEAK write taken while BUSY");
+    if (data !== 32'h3fff_ffff) fail($sformatf("PEAK reads %h after a refused write, expected its reset value", data));
+    read_status(status);
+    if (status != 4'b1010) fail($sformatf("STATUS reads %b with a commit across a fabric reset, expected 1010", status));
+    queue_gain_frame(64, 64, cycle + 4);
+    queue_frame(64, 64, PATTERN_RANDOM, 80, cycle + 40);
+    expected = model.pixels_compensated + 4096;
+    start = fab_cycle;
+    do begin
+      read_status(status);
+      if (fab_cycle - start > 2000) fail("BUSY did not fall after the commit completed");
+    end while (status[3]);
+    write_peak(peak_value(800, 0, 1023), EXPECT_OK, "PEAK write once BUSY fell", refused);
+    drain(20000);
+    wait_gains_sent(100);
+    expect_compensated(expected, "frame 7 after the commit across a fabric reset");
+    $display("peak: PEAK write refused while BUSY, frame 7 on the PEAK written before its commit");
+
+    // long pixel reset: PEAK writes refused and PEAK kept
+    pix_reset_at = cycle + 4;
+    pix_reset_at_length = 60;
+    wait_fab(9);
+    write_peak(peak_value(1, 2, 3), EXPECT_ERROR, "PEAK write while PIX_RESET", refused);
+    wait_pix_reset_seen(4'b0000);
+    check_peak("after a long pixel reset");
+
+    // ENABLE 0 under a low PEAK: every pixel passes unchanged
+    write(ADDR_CTRL, 32'h2);
+    write_peak(peak_value(0, 300, 1), EXPECT_OK, "PEAK write", refused);
+    commit_ok();
+    expected = model.pixels_compensated;
+    queue_frame(64, 64, PATTERN_RANDOM, 80, cycle + 20);
+    wait_commit_done();
+    drain(20000);
+    expect_compensated(expected, "frame 8 with ENABLE 0");
+    expect_flags(4'b0000, "peak");
+    $display("peak: %0d pixels, %0d compensated, %0d of their codes limited, %0d stress beats checked", model.pixels_in,
+             model.pixels_compensated, model.codes_limited, model.stress_beats_checked);
+  endtask
+
+  // ------------------------------------------------------------------
   // Main
   // ------------------------------------------------------------------
 
@@ -2659,6 +2868,10 @@
         watchdog_ns = 100000.0;
         test_gain_reset();
       end
+      "peak": begin
+        watchdog_ns = 150000.0;
+        test_peak();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("ports: gain_ready checked high in %0d cycles", ready_checks);
