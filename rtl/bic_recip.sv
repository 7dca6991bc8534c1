// Weight sum reciprocal
module bic_recip #(
  parameter int TAPS = 9
) (
  input  logic                  clk,
  input  logic                  p5_live,
  input  logic                  p6_live,
  input  logic                  p7_live,
  input  logic [TAPS-1:0][11:0] p5_tap_weight,
  output logic [11:0]           p8_reciprocal,
  output logic [3:0]            p8_exponent
);

  // Reciprocal of 2048 + 16 * k, scaled by 2^22 and rounded half up
  function automatic logic [11:0] table_entry(input int k);
    return 12'((4194304 + 1024 + 8 * k) / (2048 + 16 * k));
  endfunction

  logic [128:0][11:0] reciprocal_table;
  logic [127:0][4:0]  step_table;

  for (genvar k = 0; k <= 128; k++) begin : g_entry
    assign reciprocal_table[k] = table_entry(k);
  end

  for (genvar k = 0; k < 128; k++) begin : g_step
    assign step_table[k] = 5'(table_entry(k) - table_entry(k + 1));
  end

  logic [11:0] p5_weight_sum;
  logic [11:0] p6_weight_sum;
  logic [3:0]  p6_exponent;
  logic [10:0] p6_mantissa;
  logic [11:0] p7_base;
  logic [4:0]  p7_step;
  logic [3:0]  p7_fraction;
  logic [3:0]  p7_exponent;
  logic [8:0]  p7_correction;

  // Add the tap weights
  // The sum is at most 4,080, because the spatial weights add up to 1,024.
  logic [TAPS-1:0][11:0] p5_partial;

  assign p5_partial[0] = p5_tap_weight[0];

  for (genvar t = 1; t < TAPS; t++) begin : g_tap
    assign p5_partial[t] = p5_partial[t - 1] + p5_tap_weight[t];
  end

  assign p5_weight_sum = p5_partial[TAPS - 1];

  always_ff @(posedge clk) begin
    if (p5_live) begin
      p6_weight_sum <= p5_weight_sum;
    end
  end

  // Find the leading one and normalize
  // A zero sum leaves exponent 0 and mantissa 0, which reads a reciprocal of 2,048.
  always_comb begin
    p6_exponent = '0;
    for (int i = 0; i < 12; i++) begin
      if (p6_weight_sum[i]) begin
        p6_exponent = 4'(i);
      end
    end
  end

  assign p6_mantissa = 11'(p6_weight_sum << (4'd11 - p6_exponent));

  always_ff @(posedge clk) begin
    if (p6_live) begin
      p7_base <= reciprocal_table[p6_mantissa[10:4]];
      p7_step <= step_table[p6_mantissa[10:4]];
      p7_fraction <= p6_mantissa[3:0];
      p7_exponent <= p6_exponent;
    end
  end

  // Interpolate between neighbouring entries
  assign p7_correction = (p7_step * p7_fraction + 9'd8) >> 4;

  always_ff @(posedge clk) begin
    if (p7_live) begin
      p8_reciprocal <= p7_base - {3'd0, p7_correction};
      p8_exponent <= p7_exponent;
    end
  end

endmodule
