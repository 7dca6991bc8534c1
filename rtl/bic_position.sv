// Pixel position and frame checks

module bic_position (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_in_valid,
  input  logic [29:0] pix_in_data,
  input  logic [7:0]  pix_in_guide,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,

  input  logic        take_p0,
  input  logic [11:0] fab_width,
  input  logic [11:0] fab_height,
  input  logic        new_enable,
  input  logic        new_stress_en,
  input  logic        active_valid,

  output logic        p0_sof_valid,
  output logic        p0_line_first,

  output logic        p1_valid,
  output logic        p1_sof,
  output logic        p1_eol,
  output logic [29:0] p1_code,
  output logic [7:0]  p1_guide,
  output logic [11:0] p1_x,
  output logic [10:0] p1_y,
  output logic [3:0]  p1_ox,
  output logic [3:0]  p1_oy,
  output logic [7:0]  p1_bx,
  output logic [6:0]  p1_by,
  output logic        p1_good,
  output logic        p1_enable,
  output logic        p1_stress_en,
  output logic [8:0]  p1_nbx,
  output logic [7:0]  p1_nby,
  output logic        p1_take,
  output logic        geometry_error,
  output logic [15:0] frame_count,
  output logic [10:0] line_count
);

  logic        p0_valid;
  logic [29:0] p0_data;
  logic [7:0]  p0_guide;
  logic        p0_sof;
  logic        p0_eol;

  logic [11:0] width;
  logic [11:0] height;
  logic        enable;
  logic        stress_en;
  logic        frame_copy;
  logic        started;

  logic        line_first;
  logic [11:0] x_next;
  logic [10:0] y_next;
  logic        copy_next;
  logic        complete;
  logic        width_end;
  logic        check;
  logic        early_sof;
  logic        shape_error;
  logic        after_end;
  logic        good_next;

  // Input port registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      p0_valid <= 1'b0;
    else
      p0_valid <= pix_in_valid;
  end

  always_ff @(posedge clk) begin
    if (pix_in_valid) begin
      p0_data <= pix_in_data;
      p0_guide <= pix_in_guide;
      p0_sof <= pix_in_sof;
      p0_eol <= pix_in_eol;
    end
  end

  assign p0_sof_valid = p0_valid & p0_sof;

  // Position of the pixel in P0
  assign line_first = p0_sof | p1_eol;
  assign p0_line_first = p0_valid & line_first;
  assign x_next = line_first ? 12'd0 : p1_x + 12'd1;
  assign y_next = p0_sof ? 11'd0 : line_count;

  // Frame checks against the frame's own geometry
  assign copy_next = p0_sof ? (take_p0 | active_valid) : frame_copy;
  assign complete = {1'b0, line_count} >= height;
  assign width_end = !p0_sof & (x_next == width - 12'd1);
  assign check = p0_sof ? copy_next : (started & frame_copy);
  assign early_sof = p0_sof & started & frame_copy & !complete;
  assign shape_error = (p0_eol & !width_end) | (!p0_eol & width_end);
  assign after_end = !p0_sof & complete;
  assign good_next = (p0_sof | p1_good) & check & !shape_error & !after_end & !early_sof;

  // P1 stage, control part
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_x <= '0;
      p1_y <= '0;
      p1_eol <= 1'b0;
      p1_good <= 1'b0;
      line_count <= '0;
      frame_count <= '0;
      started <= 1'b0;
      frame_copy <= 1'b0;
      geometry_error <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
      geometry_error <= p0_valid & (early_sof | (check & (after_end | ((p0_sof | p1_good) & shape_error))));
      if (p0_valid) begin
        p1_x <= x_next;
        p1_y <= y_next;
        p1_eol <= p0_eol;
        p1_good <= good_next;
        line_count <= y_next + {10'd0, p0_eol};
        frame_count <= frame_count + {15'd0, p0_sof};
        started <= started | p0_sof;
        frame_copy <= copy_next;
      end
    end
  end

  // P1 stage, data part
  always_ff @(posedge clk) begin
    if (p0_valid) begin
      p1_code <= p0_data;
      p1_guide <= p0_guide;
      p1_sof <= p0_sof;
      p1_take <= p0_sof & take_p0;
    end
  end

  // Take the pipeline copy with the start-of-frame pixel
  always_ff @(posedge clk) begin
    if (p0_valid & p0_sof & take_p0) begin
      width <= fab_width;
      height <= fab_height;
      enable <= new_enable;
      stress_en <= new_stress_en;
    end
  end

  assign p1_ox = p1_x[3:0];
  assign p1_bx = p1_x[11:4];
  assign p1_oy = p1_y[3:0];
  assign p1_by = p1_y[10:4];
  assign p1_enable = frame_copy & enable;
  assign p1_stress_en = frame_copy & stress_en & p1_good;
  assign p1_nbx = {1'b0, width[11:4]};
  assign p1_nby = height[11:4];

endmodule
