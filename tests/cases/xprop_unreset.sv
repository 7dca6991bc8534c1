// Top with an unreset output valid

module francolin_bic (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_in_valid,
  input  logic [29:0] pix_in_data,
  input  logic [7:0]  pix_in_guide,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  output logic        pix_out_valid,
  output logic [29:0] pix_out_data,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  input  logic        gain_valid,
  output logic        gain_ready,
  input  logic [63:0] gain_data,
  output logic        stress_valid,
  input  logic        stress_ready,
  output logic [63:0] stress_data,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Pass pixels through, with the valid flop left out of the reset
  always_ff @(posedge pix_clk) begin
    if (pix_in_valid)
      pix_out_valid <= ~pix_out_valid;
    pix_out_data <= pix_in_data;
  end

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      pix_out_sof  <= 1'b0;
      pix_out_eol  <= 1'b0;
      gain_ready   <= 1'b0;
      stress_valid <= 1'b0;
    end else begin
      pix_out_sof  <= pix_in_sof;
      pix_out_eol  <= pix_in_eol;
      gain_ready   <= 1'b0;
      stress_valid <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end
  end

  assign stress_data = '0;
  assign hrdata = '0;
  assign scan_out = '0;

endmodule
