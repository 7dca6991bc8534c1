// Column buffer, mean window and gain window

module bic_window (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      p1_comp,
  input  logic [11:0]               p1_x,
  input  logic [8:0]                p1_nbx,

  input  logic [3:0][63:0]          bank_data,
  input  logic                      load_left,
  input  logic                      load_right,
  input  logic [2:0][1:0]           load_select,

  output logic                      take,
  output logic [2:0][2:0][7:0]      p2_mean,
  output logic [2:0][2:0][2:0][9:0] p5_gain
);

  logic [2:0][37:0] left;
  logic [2:0][37:0] right;
  logic [2:0][37:0] column;

  logic             step;
  logic             step_start;
  logic             step_next;
  logic             step_last;
  logic [4:2][2:0]  stage_step;

  // Select each window row from its bank
  for (genvar i = 0; i < 3; i++) begin : g_column
    wire [63:0] bank_word = bank_data[load_select[i]];
    assign column[i] = bank_word[37:0];
  end

  // Column buffer
  always_ff @(posedge clk) begin
    if (load_left)
      left <= column;
    if (load_right)
      right <= column;
  end

  // Classify the first pixel of each block column in P1
  assign step = p1_comp & (p1_x[3:0] == 4'd0);
  assign step_last = ({1'b0, p1_x[11:4]} == p1_nbx - 9'd1);
  assign step_start = step & (p1_x[11:4] == 8'd0);
  assign step_next = step & (p1_x[11:4] != 8'd0) & !step_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_step <= '0;
    else
      stage_step <= {stage_step[3], stage_step[2], {step_start, step_next, step & (p1_x[11:4] != 8'd0) & step_last}};
  end

  assign take = stage_step[4][2] | stage_step[4][1];

  // Mean window, used in P2
  for (genvar i = 0; i < 3; i++) begin : g_row
    always_ff @(posedge clk) begin
      if (step_start) begin
        p2_mean[i][0] <= left[i][37:30];
        p2_mean[i][1] <= left[i][37:30];
        p2_mean[i][2] <= right[i][37:30];
      end else if (step) begin
        p2_mean[i][0] <= p2_mean[i][1];
        p2_mean[i][1] <= p2_mean[i][2];
        if (!step_last)
          p2_mean[i][2] <= right[i][37:30];
      end
    end
  end

  // Gain window, used in P5
  for (genvar i = 0; i < 3; i++) begin : g_row_gain
    always_ff @(posedge clk) begin
      if (stage_step[4][2]) begin
        p5_gain[i][0] <= left[i][29:0];
        p5_gain[i][1] <= left[i][29:0];
        p5_gain[i][2] <= right[i][29:0];
      end else if (stage_step[4][1] | stage_step[4][0]) begin
        p5_gain[i][0] <= p5_gain[i][1];
        p5_gain[i][1] <= p5_gain[i][2];
        if (stage_step[4][1])
          p5_gain[i][2] <= right[i][29:0];
      end
    end
  end

endmodule
