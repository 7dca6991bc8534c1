// Gain normalization
module bic_normalize (
  input  logic             clk,
  input  logic             p8_live,
  input  logic [2:0][21:0] p8_sum,
  input  logic [11:0]      p8_reciprocal,
  input  logic [3:0]       p8_exponent,
  output logic [2:0][9:0]  p9_gain
);

  logic [3:0] p9_exponent;

  always_ff @(posedge clk) begin
    if (p8_live) begin
      p9_exponent <= p8_exponent;
    end
  end

  for (genvar ch = 0; ch < 3; ch++) begin : g_channel
    logic [28:0] p8_low;
    logic [27:0] p8_high;
    logic [28:0] p9_low;
    logic [27:0] p9_high;
    logic [33:0] p9_product;
    logic [22:0] p9_quotient;

    // Split the multiply at bit 6 of the reciprocal, with the rounding half added to the low part
    assign p8_low = p8_sum[ch] * p8_reciprocal[5:0] + (29'd1 << (5'd10 + {1'b0, p8_exponent}));
    assign p8_high = p8_sum[ch] * p8_reciprocal[11:6];

    always_ff @(posedge clk) begin
      if (p8_live) begin
        p9_low <= p8_low;
        p9_high <= p8_high;
      end
    end

    // Join the halves, scale and saturate
    assign p9_product = {p9_high, 6'd0} + {5'd0, p9_low};
    assign p9_quotient = 23'(p9_product >> (5'd11 + {1'b0, p9_exponent}));
    assign p9_gain[ch] = (p9_quotient[22:10] != '0) ? 10'd1023 : p9_quotient[9:0];
  end

endmodule
