// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int MAX_CHAINS = 8;
  localparam int MAX_SHIFTS = 8192;
  localparam int COMPARED_BITS = 256;
  localparam real PERIOD_NS = 5.0;

  logic pix_clk;
  logic fab_clk;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  francolin_bic dut (
    .pix_clk(pix_clk),
    .pix_rst_n(1'b1),
    .pix_in_valid(1'b0),
    .pix_in_data(30'd0),
    .pix_in_guide(8'd0),
    .pix_in_sof(1'b0),
    .pix_in_eol(1'b0),
    .pix_out_valid(),
    .pix_out_data(),
    .pix_out_sof(),
    .pix_out_eol(),
    .gain_valid(1'b0),
    .gain_ready(),
    .gain_data(64'd0),
    .stress_valid(),
    .stress_ready(1'b0),
    .stress_data(),
    .fab_clk(fab_clk),
    .fab_rst_n(1'b1),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hburst(3'd0),
    .hprot(4'd0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hrdata(),
    .hreadyout(),
    .hresp(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chains as traced in the netlist
  int chain_count;
  int chain_clock [MAX_CHAINS];
  int chain_length [MAX_CHAINS];
  int chain_invert [MAX_CHAINS];
  initial begin
    chain_count = 0;
    `include "chains.svh"
  end

  // Both clocks at the shift rate, fab_clk a third of a period behind
  initial begin
    pix_clk = 1'b0;
    #(PERIOD_NS / 2.0);
    forever #(PERIOD_NS / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #(PERIOD_NS / 2.0 + PERIOD_NS / 3.0);
    forever #(PERIOD_NS / 2.0) fab_clk = ~fab_clk;
  end

  logic [MAX_SHIFTS-1:0] pattern [MAX_CHAINS];
  int mismatches [MAX_CHAINS];
  int unknowns [MAX_CHAINS];
  int first_error [MAX_CHAINS];
  int compared [MAX_CHAINS];
  bit [31:0] state [MAX_CHAINS];
  bit domain_done [2];

  // Return the next bit of a chain's own xorshift sequence
  function automatic logic next_bit(int chain);
    bit [31:0] x;
    x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  // Shift every chain of one clock past its longest chain, sampling and driving at the falling edge
  task automatic shift_domain(int domain);
    int longest;
    int shifts;
    longest = 0;
    for (int chain = 0; chain < chain_count; chain++)
      if (chain_clock[chain] == domain && chain_length[chain] > longest) longest = chain_length[chain];
    shifts = longest + COMPARED_BITS;
    if (shifts > MAX_SHIFTS) begin
      $display("SCAN FAIL: %0d shifts needed, the bench holds %0d", shifts, MAX_SHIFTS);
      $finish;
    end
    $display("SCAN: shifting %0d cycles on %s", shifts, domain ? "fab_clk" : "pix_clk");
    for (int n = 0; n < shifts; n++) begin
      if (domain) @(negedge fab_clk);
      else @(negedge pix_clk);
      for (int chain = 0; chain < chain_count; chain++) begin
        logic expected;
        if (chain_clock[chain] != domain) continue;
        if (n >= chain_length[chain]) begin
          expected = pattern[chain][n - chain_length[chain]] ^ chain_invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            if (unknowns[chain] + mismatches[chain] == 0) first_error[chain] = n;
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            if (unknowns[chain] + mismatches[chain] == 0) first_error[chain] = n;
            mismatches[chain]++;
          end
        end
        pattern[chain][n] = next_bit(chain);
        scan_in[chain] = pattern[chain][n];
      end
    end
    domain_done[domain] = 1;
  endtask

  initial begin
    int failed;
    scan_in = 8'd0;
    #1;
    if (chain_count == 0 || chain_count > MAX_CHAINS) begin
      $display("SCAN FAIL: %0d chains given to the bench", chain_count);
      $finish;
    end
    for (int chain = 0; chain < chain_count; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      compared[chain] = 0;
    end

    // Shift both clock domains at once
    fork
      shift_domain(0);
      shift_domain(1);
    join

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      string clock;
      clock = chain_clock[chain] ? "fab_clk" : "pix_clk";
      if (mismatches[chain] + unknowns[chain] == 0 && compared[chain] >= COMPARED_BITS) begin
        $display("SCAN: chain %0d on %s, %0d flops, %0d bits compared: pass", chain, clock, chain_length[chain],
                 compared[chain]);
      end else begin
        $display("SCAN FAIL: chain %0d on %s, %0d flops: %0d mismatches and %0d unknown of %0d bits, the first at shift %0d",
                 chain, clock, chain_length[chain], mismatches[chain], unknowns[chain], compared[chain], first_error[chain]);
        failed++;
      end
    end
    if (failed == 0) $display("SCAN BENCH PASS");
    $finish;
  end

endmodule
