// Spatial weights of one axis
module bic_axis_weight #(
  parameter int COUNT = 3
) (
  input  logic [3:0]             offset,
  output logic [COUNT-1:0][4:0]  weight
);

  logic [3:0] distance;

  // Take |2 * offset - 15|, always odd
  assign distance = {offset[2:0] ^ {3{~offset[3]}}, 1'b1};

  // Weigh the outer entries by the distance and the centre by the rest of 32
  if (COUNT == 3) begin : g_three
    assign weight[0] = offset[3] ? 5'd0 : {1'b0, distance};
    assign weight[1] = 5'(6'd32 - {2'b0, distance});
    assign weight[2] = offset[3] ? {1'b0, distance} : 5'd0;
  end else begin : g_two
    assign weight[0] = 5'(6'd32 - {2'b0, distance});
    assign weight[1] = {1'b0, distance};
  end

endmodule
