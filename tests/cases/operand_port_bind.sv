// Operand check bound to a port that toggles without a valid pixel

module operand_checks_port (
  input logic        clk,
  input logic        rst_n,
  input logic        valid,
  input logic [29:0] data
);

  operand_hold #(.WIDTH(30), .NAME("pixel input port")) u_port (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (valid),
    .value (data)
  );

endmodule

bind francolin_bic operand_checks_port u_port_check (.clk(pix_clk), .rst_n(pix_rst_n), .valid(pix_in_valid), .data(pix_in_data));
