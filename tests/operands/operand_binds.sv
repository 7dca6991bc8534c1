// Operand checks on every multiplier

module operand_checks_upsample #(
  parameter int ROWS = 3,
  parameter int COLS = 3
) (
  input logic       clk,
  input logic       rst_n,
  input logic [9:2] stage_valid
);

  // Spatial weight product, P3, and tap weight product, P4
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLS; c++) begin : g_col
      operand_hold #(.WIDTH(18), .NAME("P4 spatial and range weight")) u_p4 (
        .clk   (clk),
        .rst_n (rst_n),
        .valid (stage_valid[4]),
        .value ({u_range_weight.g_row[r].g_col[c].p4_spatial_weight, u_range_weight.g_row[r].g_col[c].p4_range_weight})
      );
    end
  end

  operand_hold #(.WIDTH(8), .NAME("P3 block offsets")) u_p3 (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (stage_valid[3]),
    .value ({u_range_weight.p3_ox, u_range_weight.p3_oy})
  );

  // Gain products, P5
  operand_hold #(.WIDTH(512), .NAME("P5 tap weight and gain")) u_p5 (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (stage_valid[5]),
    .value (512'({u_gain_sum.p5_tap_weight, u_gain_sum.p5_tap_gain}))
  );

  // Reciprocal interpolation, P7
  operand_hold #(.WIDTH(9), .NAME("P7 reciprocal step and fraction")) u_p7 (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (stage_valid[7]),
    .value ({u_recip.p7_step, u_recip.p7_fraction})
  );

  // Normalize multiplies, P8
  operand_hold #(.WIDTH(66 + 12), .NAME("P8 channel sums and reciprocal")) u_p8 (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (stage_valid[8]),
    .value ({u_normalize.p8_sum, u_normalize.p8_reciprocal})
  );

  // Code times gain, P10
  operand_hold #(.WIDTH(60), .NAME("P10 code and gain")) u_p10 (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (u_apply.p10_valid),
    .value ({u_apply.p10_code, u_apply.p10_gain})
  );

endmodule

module operand_checks_stress (
  input logic clk,
  input logic rst_n,
  input logic s2_valid
);

  // PWL interpolation, P2
  operand_hold #(.WIDTH(128), .NAME("stress P2 knots and fraction")) u_p2 (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (s2_valid),
    .value (128'({s2_low, s2_high, s2_fraction}))
  );

endmodule

bind bic_upsample operand_checks_upsample #(.ROWS(ROWS), .COLS(COLS)) u_operand_checks (.clk(clk), .rst_n(rst_n), .stage_valid(stage_valid));
bind bic_stress operand_checks_stress u_operand_checks (.clk(clk), .rst_n(rst_n), .s2_valid(s2_valid));
