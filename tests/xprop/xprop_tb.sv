// Reset X-propagation driver

`timescale 1ns/1ps

module xprop_tb;

  localparam int PIX_RESET_CYCLES = 12;
  localparam int FAB_RESET_CYCLES = 4;
  localparam int PIX_CHECK_CYCLES = 500;
  localparam int FAB_CHECK_CYCLES = 200;
  localparam int REPORT_LIMIT = 5;

  logic        pix_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;

  logic        pix_in_valid;
  logic [29:0] pix_in_data;
  logic [7:0]  pix_in_guide;
  logic        pix_in_sof;
  logic        pix_in_eol;
  logic        pix_out_valid;
  logic [29:0] pix_out_data;
  logic        pix_out_sof;
  logic        pix_out_eol;

  logic        gain_valid;
  logic        gain_ready;
  logic [63:0] gain_data;
  logic        stress_valid;
  logic        stress_ready;
  logic [63:0] stress_data;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  francolin_bic dut (.*);

  // Run both clocks, out of phase
  always #0.47 pix_clk = ~pix_clk;
  initial begin
    #0.3;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // Pick zero or random inputs
  function automatic integer plusarg_seed();
    integer value = 1;
    void'($value$plusargs("seed=%d", value));
    return value;
  endfunction

  bit     random_inputs = $test$plusargs("random");
  integer seed = plusarg_seed();
  initial begin
    if (random_inputs)
      $display("XPROP: random inputs, seed %0d", seed);
    else
      $display("XPROP: zero inputs");
  end

  function automatic logic [63:0] draw();
    return random_inputs ? {$random(seed), $random(seed)} : 64'd0;
  endfunction

  // Drive the pix_clk inputs between edges
  always begin
    pix_in_valid = draw();
    pix_in_data  = draw();
    pix_in_guide = draw();
    pix_in_sof   = draw();
    pix_in_eol   = draw();
    gain_valid   = draw();
    gain_data    = draw();
    stress_ready = draw();
    scan_in      = draw();
    @(negedge pix_clk);
  end

  // Issue reads only, so that no unwritten shadow is committed, and keep hready high as an idle bus does
  always begin
    hsel   = draw();
    haddr  = draw();
    htrans = draw();
    hwrite = 1'b0;
    hsize  = draw();
    hburst = draw();
    hprot  = draw();
    hwdata = draw();
    hready = 1'b1;
    @(negedge fab_clk);
  end

  // Hold each reset for its minimum length, then release it on its own clock
  bit pix_released;
  bit fab_released;
  initial begin
    repeat (PIX_RESET_CYCLES) @(posedge pix_clk);
    #0.1 pix_rst_n = 1'b1;
    pix_released = 1'b1;
    $display("XPROP: pix_rst_n released at %0.3f ns", $realtime);
  end
  initial begin
    repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
    #0.1 fab_rst_n = 1'b1;
    fab_released = 1'b1;
    $display("XPROP: fab_rst_n released at %0.3f ns", $realtime);
  end

  // Check control outputs at each edge once both resets have acted
  int unknowns;
  int pix_checked;
  int fab_checked;
  int valid_cycles;
  int error_cycles;

  function automatic void check(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("XPROP: %s is %b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  always @(posedge pix_clk) begin
    if (pix_released && fab_released && pix_checked < PIX_CHECK_CYCLES) begin
      check("pix_out_valid", pix_out_valid);
      check("pix_out_sof", pix_out_sof);
      check("pix_out_eol", pix_out_eol);
      check("gain_ready", gain_ready);
      check("stress_valid", stress_valid);
      valid_cycles += (pix_out_valid === 1'b1);
      pix_checked++;
    end
  end

  always @(posedge fab_clk) begin
    if (pix_released && fab_released && fab_checked < FAB_CHECK_CYCLES) begin
      check("hreadyout", hreadyout);
      check("hresp", hresp);
      error_cycles += (hresp === 1'b1);
      fab_checked++;
    end
  end

  // Report the result
  initial begin
    wait (pix_checked == PIX_CHECK_CYCLES && fab_checked == FAB_CHECK_CYCLES);
    $display("XPROP: checked %0d pix_clk and %0d fab_clk cycles", pix_checked, fab_checked);
    $display("XPROP: pix_out_valid high in %0d, hresp high in %0d", valid_cycles, error_cycles);
    if (unknowns == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL: %0d unknown control values", unknowns);
    $finish;
  end

  initial begin
    #2000;
    $display("XPROP FAIL: time-out");
    $finish;
  end

endmodule
