// AHB-Lite register slave

module bic_ahb (
  input  logic          fab_clk,
  input  logic          fab_rst_n,
  input  logic          test_enable,

  // bus
  // Only htrans[1] and the register bits of hwdata are decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          hready,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,

  // status
  input  logic          fab_commit_pending,
  input  logic          fab_busy,
  input  logic          fab_pix_reset,
  input  logic          fab_active_valid,
  input  logic [3:0]    fab_error,
  input  logic          fab_clear_busy,
  input  logic [26:0]   fab_position,
  output logic          fab_commit_request,
  output logic          fab_clear_request,
  output logic [3:0]    fab_clear_mask,

  // shadows
  output logic          fab_enable,
  output logic          fab_stress_en,
  output logic [11:0]   fab_width,
  output logic [11:0]   fab_height,
  output logic [1385:0] fab_pwl,
  output logic [255:0]  fab_range
);

  localparam int KNOTS = 33;
  localparam int KNOT_BITS = 14;
  localparam int RANGE_ENTRIES = 32;
  localparam logic [11:0] WIDTH_MIN = 12'd64;
  localparam logic [11:0] WIDTH_MAX = 12'd3072;
  localparam logic [11:0] HEIGHT_MIN = 12'd64;
  localparam logic [11:0] HEIGHT_MAX = 12'd1920;

  typedef enum logic [1:0] {
    RESP_OKAY,
    RESP_ERROR1,
    RESP_ERROR2
  } resp_state_t;

  resp_state_t resp_state;
  resp_state_t resp_next;

  logic                 take;
  logic [9:0]           word;
  logic                 sel_ctrl;
  logic                 sel_width;
  logic                 sel_height;
  logic                 sel_commit;
  logic                 sel_status;
  logic                 sel_error;
  logic                 sel_position;
  logic                 sel_pwl;
  logic                 sel_range;
  logic [1:0]           channel;
  logic                 mapped;
  logic                 sel_shadow;
  logic                 refused;
  logic                 bad_transfer;
  logic                 take_error;
  logic                 take_write;
  logic                 take_read;

  logic                 dp_write;
  logic                 dp_size;
  logic [9:0]           dp_word;
  logic                 dp_ctrl;
  logic                 dp_height;
  logic                 dp_commit;
  logic                 dp_error;
  logic                 dp_pwl;
  logic                 dp_range;
  logic [1:0]           dp_channel;
  logic [5:0]           dp_index;

  logic [11:0]          size_value;
  logic [11:0]          size_min;
  logic [11:0]          size_max;
  logic [11:0]          size_clamped;
  logic                 commit_now;
  logic                 clear_now;
  logic                 table_write;
  logic                 table_clk;

  logic [KNOT_BITS-1:0] pwl   [3][KNOTS];
  logic [7:0]           range [RANGE_ENTRIES];

  logic [31:0]          read_value;
  logic [3:0]           error_view;
  logic                 forward;

  // Decode the address phase
  assign take = hsel & hready & htrans[1];
  assign word = haddr[11:2];

  assign sel_ctrl     = (word == 10'd0);
  assign sel_width    = (word == 10'd1);
  assign sel_height   = (word == 10'd2);
  assign sel_commit   = (word == 10'd3);
  assign sel_status   = (word == 10'd4);
  assign sel_error    = (word == 10'd5);
  assign sel_position = (word == 10'd6);
  assign sel_pwl      = (haddr[11:8] >= 4'd2) && (haddr[11:8] <= 4'd4) && (haddr[7:2] <= 6'd32);
  assign sel_range    = (haddr[11:8] == 4'd5) && !haddr[7];
  assign channel      = 2'(haddr[11:8] - 4'd2);

  assign mapped = sel_ctrl | sel_width | sel_height | sel_commit | sel_status | sel_error
                | sel_position | sel_pwl | sel_range;
  assign sel_shadow = sel_ctrl | sel_width | sel_height | sel_commit | sel_pwl | sel_range;

  // Refuse shadow writes while a commit is pending, including one whose
  // data phase is in this cycle, or while the pixel side is unavailable.
  // ERROR writes are refused during a clear or while PIX_RESET reads 1, and
  // one whose data phase meets PIX_RESET is dropped, since the reset clears
  // the flags anyway. A clear started then would end on PIX_RESET and leave
  // its acknowledge to the next clear.
  assign commit_now = dp_write & dp_commit & hwdata[0];
  assign clear_now  = dp_write & dp_error & !fab_pix_reset;

  assign refused = hwrite && ((sel_shadow && (fab_commit_pending || commit_now || fab_pix_reset || fab_busy))
                           || (sel_error && (fab_clear_busy || clear_now || fab_pix_reset)));

  assign bad_transfer = !mapped || (hsize != 3'b010) || (haddr[1:0] != 2'b00);
  assign take_error = take & (bad_transfer | refused);
  assign take_write = take & !take_error & hwrite;
  assign take_read  = take & !take_error & !hwrite;

  // Hold the data phase
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      dp_write <= 1'b0;
    end else begin
      dp_write <= take_write;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (take_write) begin
      dp_word    <= word;
      dp_ctrl    <= sel_ctrl;
      dp_size    <= sel_width | sel_height;
      dp_height  <= sel_height;
      dp_commit  <= sel_commit;
      dp_error   <= sel_error;
      dp_pwl     <= sel_pwl;
      dp_range   <= sel_range;
      dp_channel <= channel;
      dp_index   <= haddr[7:2];
    end
  end

  // Clamp a frame size to its range, in whole blocks
  assign size_value = {hwdata[11:4], 4'd0};
  assign size_min = dp_height ? HEIGHT_MIN : WIDTH_MIN;
  assign size_max = dp_height ? HEIGHT_MAX : WIDTH_MAX;
  assign size_clamped = (size_value < size_min) ? size_min
                      : (size_value > size_max) ? size_max
                      : size_value;

  // Sequence the response
  always_comb begin
    resp_next = RESP_OKAY;
    if (resp_state == RESP_ERROR1)
      resp_next = RESP_ERROR2;
    else if (take_error)
      resp_next = RESP_ERROR1;
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      resp_state <= RESP_OKAY;
      hreadyout  <= 1'b1;
      hresp      <= 1'b0;
    end else begin
      resp_state <= resp_next;
      hreadyout  <= (resp_next == RESP_OKAY) || (resp_next == RESP_ERROR2);
      hresp      <= (resp_next == RESP_ERROR1) || (resp_next == RESP_ERROR2);
    end
  end

  // Write control registers
  always_ff @(posedge fab_clk) begin
    if (dp_write && dp_ctrl) begin
      fab_enable    <= hwdata[0];
      fab_stress_en <= hwdata[1];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (dp_write && dp_size && !dp_height)
      fab_width <= size_clamped;
  end

  always_ff @(posedge fab_clk) begin
    if (dp_write && dp_size && dp_height)
      fab_height <= size_clamped;
  end

  assign fab_commit_request = commit_now;
  assign fab_clear_request  = clear_now;
  assign fab_clear_mask     = hwdata[3:0];

  // Write tables behind their own gate
  assign table_write = dp_write & (dp_pwl | dp_range);

  clock_gate u_table_gate (
    .clk         (fab_clk),
    .enable      (table_write),
    .test_enable (test_enable),
    .gclk        (table_clk)
  );

  always_ff @(posedge table_clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < KNOTS; k++) begin
        if (dp_write && dp_pwl && (dp_channel == 2'(c)) && (dp_index == 6'(k)))
          pwl[c][k] <= hwdata[KNOT_BITS-1:0];
      end
    end
  end

  always_ff @(posedge table_clk) begin
    for (int k = 0; k < RANGE_ENTRIES; k++) begin
      if (dp_write && dp_range && (dp_index == 6'(k)))
        range[k] <= hwdata[7:0];
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < KNOTS; k++)
        fab_pwl[(c * KNOTS + k) * KNOT_BITS +: KNOT_BITS] = pwl[c][k];
    end
    for (int k = 0; k < RANGE_ENTRIES; k++)
      fab_range[k * 8 +: 8] = range[k];
  end

  // Select read data; a write in its data phase is forwarded to a read
  // of the same address, which is taken in the same cycle
  assign error_view = fab_error & ~(clear_now ? hwdata[3:0] : 4'b0000);
  assign forward = dp_write && (dp_word == word);

  always_comb begin
    read_value = '0;
    if (sel_ctrl)
      read_value = forward ? {30'd0, hwdata[1:0]} : {30'd0, fab_stress_en, fab_enable};
    else if (sel_width)
      read_value = forward ? {20'd0, size_clamped} : {20'd0, fab_width};
    else if (sel_height)
      read_value = forward ? {20'd0, size_clamped} : {20'd0, fab_height};
    else if (sel_status)
      read_value = {28'd0, fab_busy, fab_pix_reset, fab_active_valid, fab_commit_pending | commit_now};
    else if (sel_error)
      read_value = {28'd0, error_view};
    else if (sel_position)
      read_value = {fab_position[26:11], 5'd0, fab_position[10:0]};
    else if (sel_pwl)
      read_value = forward ? {18'd0, hwdata[KNOT_BITS-1:0]} : {18'd0, pwl[channel][haddr[7:2]]};
    else if (sel_range)
      read_value = forward ? {24'd0, hwdata[7:0]} : {24'd0, range[haddr[6:2]]};
  end

  always_ff @(posedge fab_clk) begin
    if (take_read)
      hrdata <= read_value;
  end

endmodule
