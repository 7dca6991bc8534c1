// Weighted gain sums
module bic_gain_sum #(
  parameter int TAPS = 9
) (
  input  logic                       clk,
  input  logic                       p5_live,
  input  logic                       p6_live,
  input  logic                       p7_live,
  input  logic [TAPS-1:0][11:0]      p5_tap_weight,
  input  logic [TAPS-1:0][2:0][9:0]  p5_tap_gain,
  output logic [2:0][21:0]           p8_sum
);

  localparam int ROWS = (TAPS == 9) ? 3 : 2;
  localparam int COLS = (TAPS == 4) ? 2 : 3;
  localparam int CENTRE = ((ROWS == 3) ? COLS : 0) + ((COLS == 3) ? 1 : 0);

  logic                        p5_weights_zero;
  logic [TAPS-1:0][2:0][21:0]  p6_product;
  logic [ROWS-1:0][2:0][21:0]  p6_row_sum;
  logic [ROWS-1:0][2:0][21:0]  p7_row_sum;
  logic [2:0][21:0]            p7_sum;

  assign p5_weights_zero = (p5_tap_weight == '0);

  // Multiply each tap weight by its gains
  // When every tap weight is zero, the centre tap carries its own gains in place of its products. The weight
  // sum is then zero, which gives a reciprocal of 2,048 with exponent 0, so normalization returns them unchanged.
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    for (genvar ch = 0; ch < 3; ch++) begin : g_channel
      logic [21:0] p5_product;
      logic [21:0] p5_term;
      logic [21:0] p6_term;

      assign p5_product = p5_tap_weight[t] * p5_tap_gain[t][ch];

      if (t == CENTRE) begin : g_centre
        assign p5_term = p5_weights_zero ? {12'd0, p5_tap_gain[t][ch]} : p5_product;
      end else begin : g_outer
        assign p5_term = p5_product;
      end

      always_ff @(posedge clk) begin
        if (p5_live) begin
          p6_term <= p5_term;
        end
      end

      assign p6_product[t][ch] = p6_term;
    end
  end

  // Sum the products of each row
  // No partial sum exceeds 22 bits, because the whole sum is at most 4,080 times 1,023.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar ch = 0; ch < 3; ch++) begin : g_channel
      logic [COLS-1:0][21:0] partial;

      assign partial[0] = p6_product[r * COLS][ch];

      for (genvar c = 1; c < COLS; c++) begin : g_col
        assign partial[c] = partial[c - 1] + p6_product[r * COLS + c][ch];
      end

      assign p6_row_sum[r][ch] = partial[COLS - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (p6_live) begin
      p7_row_sum <= p6_row_sum;
    end
  end

  // Sum the rows
  for (genvar ch = 0; ch < 3; ch++) begin : g_sum
    logic [ROWS-1:0][21:0] partial;

    assign partial[0] = p7_row_sum[0][ch];

    for (genvar r = 1; r < ROWS; r++) begin : g_row
      assign partial[r] = partial[r - 1] + p7_row_sum[r][ch];
    end

    assign p7_sum[ch] = partial[ROWS - 1];
  end

  always_ff @(posedge clk) begin
    if (p7_live) begin
      p8_sum <= p7_sum;
    end
  end

endmodule
