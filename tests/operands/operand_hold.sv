// Operand hold checker

module operand_hold #(
  parameter int WIDTH = 1,
  parameter string NAME = "operand"
) (
  input logic             clk,
  input logic             rst_n,
  input logic             valid,
  input logic [WIDTH-1:0] value
);

  logic [WIDTH-1:0] last;
  logic             armed;

  // Compare each cycle without a valid pixel against the cycle before
  always @(posedge clk) begin
    if (armed && !valid && value !== last)
      $error("OPERAND FAIL: %s changed in a cycle without a valid pixel", NAME);
    last <= value;
    armed <= rst_n;
  end

endmodule
