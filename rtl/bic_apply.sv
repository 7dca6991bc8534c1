// Gain apply and output
module bic_apply (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            p9_valid,
  input  logic            p9_comp,
  input  logic [29:0]     p9_code,
  input  logic            p9_sof,
  input  logic            p9_eol,
  input  logic [2:0][9:0] p9_gain,
  output logic            pix_out_valid,
  output logic [29:0]     pix_out_data,
  output logic            pix_out_sof,
  output logic            pix_out_eol
);

  logic             p10_valid;
  logic [29:0]      p10_code;
  logic [2:0][9:0]  p10_gain;
  logic             p10_sof;
  logic             p10_eol;
  logic             p11_valid;
  logic             p11_sof;
  logic             p11_eol;
  logic [29:0]      p11_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p10_valid <= 1'b0;
      p11_valid <= 1'b0;
      pix_out_valid <= 1'b0;
    end else begin
      p10_valid <= p9_valid;
      p11_valid <= p10_valid;
      pix_out_valid <= p11_valid;
    end
  end

  // Take unity gain for a pixel that passes unchanged
  always_ff @(posedge clk) begin
    if (p9_valid) begin
      p10_code <= p9_code;
      p10_gain <= p9_comp ? p9_gain : {3{10'd512}};
      p10_sof <= p9_sof;
      p10_eol <= p9_eol;
    end
  end

  for (genvar ch = 0; ch < 3; ch++) begin : g_channel
    logic [19:0] p10_product;
    logic [19:0] p11_term;
    logic [10:0] p11_rounded;

    // Multiply the code by its gain, red in the top bits of the code
    assign p10_product = p10_code[29 - 10 * ch -: 10] * p10_gain[ch];

    always_ff @(posedge clk) begin
      if (p10_valid) begin
        p11_term <= p10_product;
      end
    end

    // Round half up and saturate
    assign p11_rounded = 11'((p11_term + 20'd256) >> 9);
    assign p11_data[29 - 10 * ch -: 10] = p11_rounded[10] ? 10'd1023 : p11_rounded[9:0];
  end

  // Hold the output between pixels
  // The markers are reset so that no one-bit output is unknown before the first pixel.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
    end else if (p11_valid) begin
      pix_out_sof <= p11_sof;
      pix_out_eol <= p11_eol;
    end
  end

  always_ff @(posedge clk) begin
    if (p11_valid) begin
      pix_out_data <= p11_data;
    end
  end

  always_ff @(posedge clk) begin
    if (p10_valid) begin
      p11_sof <= p10_sof;
      p11_eol <= p10_eol;
    end
  end

endmodule
