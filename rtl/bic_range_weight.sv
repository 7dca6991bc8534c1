// Range and spatial tap weights
module bic_range_weight #(
  parameter int TAPS = 9
) (
  input  logic                  clk,
  input  logic                  p2_live,
  input  logic                  p3_live,
  input  logic                  p4_live,
  input  logic [7:0]            p2_guide,
  input  logic [3:0]            p2_ox,
  input  logic [3:0]            p2_oy,
  input  logic [TAPS-1:0][7:0]  p2_mean,
  input  logic [31:0][7:0]      range_table,
  output logic [TAPS-1:0][11:0] p5_tap_weight
);

  localparam int ROWS = (TAPS == 9) ? 3 : 2;
  localparam int COLS = (TAPS == 4) ? 2 : 3;

  logic [3:0]            p3_ox;
  logic [3:0]            p3_oy;
  logic [ROWS-1:0][4:0]  p3_row_weight;
  logic [COLS-1:0][4:0]  p3_col_weight;

  always_ff @(posedge clk) begin
    if (p2_live) begin
      p3_ox <= p2_ox;
      p3_oy <= p2_oy;
    end
  end

  // Look up per-axis spatial weights
  bic_axis_weight #(
    .COUNT (ROWS)
  ) u_row_weight (
    .offset (p3_oy),
    .weight (p3_row_weight)
  );

  bic_axis_weight #(
    .COUNT (COLS)
  ) u_col_weight (
    .offset (p3_ox),
    .weight (p3_col_weight)
  );

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLS; c++) begin : g_col
      localparam int TAP = r * COLS + c;

      logic [7:0]  p2_difference;
      logic [4:0]  p3_range_index;
      logic [7:0]  p4_range_weight;
      logic [9:0]  p4_spatial_weight;
      logic [17:0] p4_product;
      logic [11:0] p5_weight;

      // Index the range table by the guide distance
      // The distance is at most 255, so the index never exceeds 31.
      assign p2_difference = (p2_guide >= p2_mean[TAP]) ? p2_guide - p2_mean[TAP] : p2_mean[TAP] - p2_guide;

      always_ff @(posedge clk) begin
        if (p2_live) begin
          p3_range_index <= 5'(p2_difference >> 3);
        end
      end

      // Read the range weight and form the spatial weight
      always_ff @(posedge clk) begin
        if (p3_live) begin
          p4_range_weight <= range_table[p3_range_index];
          p4_spatial_weight <= p3_row_weight[r] * p3_col_weight[c];
        end
      end

      // Scale the spatial weight by the range weight
      assign p4_product = p4_spatial_weight * p4_range_weight;

      always_ff @(posedge clk) begin
        if (p4_live) begin
          p5_weight <= 12'(p4_product >> 6);
        end
      end

      assign p5_tap_weight[TAP] = p5_weight;
    end
  end

endmodule
