// Gain stream ingest

module bic_ingest (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            gain_valid,
  output logic            gain_ready,
  // Beat bits 62:38 and the geometry's low four bits carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]     gain_data,

  input  logic            commit_arrived,
  input  logic            commit_enable,
  input  logic [11:0]     fab_width,
  input  logic [11:0]     fab_height,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            sof_take,
  output logic            ingest_take,

  input  logic [7:0]      limit_row,
  input  logic            limit_all,

  output logic [3:0]      write_bank,
  output logic [7:0]      write_addr,
  output logic [37:0]     write_word,
  output logic [3:0][3:0] bank_tag,
  output logic [3:0]      bank_complete,

  output logic            newest_valid,
  output logic            newest_pulse,
  output logic [7:0]      newest_row,
  output logic [7:0]      newest_nbx,
  output logic [6:0]      newest_nby,

  output logic            gain_frame_error
);

  localparam logic [1:0] DISCARD = 2'd0;
  localparam logic [1:0] EXPECT = 2'd1;
  localparam logic [1:0] COUNT = 2'd2;

  logic        open;
  logic        enabled;
  logic        pending;
  logic [1:0]  mode;
  logic [7:0]  column;
  logic [6:0]  row;
  logic [7:0]  row_count;
  logic [7:0]  nbx;
  logic [6:0]  nby;

  logic        held;
  logic        held_first;
  logic        held_last;
  logic [7:0]  held_row;
  logic [7:0]  held_column;
  logic [37:0] held_word;

  logic        accept;
  logic        first_bit;
  logic        take;
  logic        counting;
  logic        start;
  logic        normal;
  logic        row_end;
  logic        frame_end;
  logic        bad_start;
  logic        bad_first;
  logic [7:0]  next_row;
  logic        next_fits;
  logic        held_fits;
  logic        write_now;
  logic        need_row;
  logic        ready_idle;
  logic        ready_normal;
  logic        ready_first;
  logic        ready_next;

  // Decode the beat on the port
  assign accept = gain_valid & gain_ready;
  assign first_bit = gain_data[63];
  assign take = first_bit & pending & commit_enable;
  assign counting = enabled | take;
  assign start = accept & first_bit & counting;
  assign normal = accept & !first_bit & enabled & (mode == COUNT);
  assign row_end = (column == nbx - 8'd1);
  assign frame_end = row_end & ({1'b0, row} == {1'b0, nby} - 8'd1);
  assign bad_start = accept & first_bit & enabled & (mode == COUNT);
  assign bad_first = accept & !first_bit & enabled & (mode == EXPECT);
  assign next_row = row_count + 8'd1;

  // Row limit, compared in the wrapping row count
  assign next_fits = limit_all | ((limit_row - next_row) < 8'd128);
  assign held_fits = limit_all | ((limit_row - held_row) < 8'd128);
  assign write_now = held & held_fits;

  // Count rows and columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      enabled <= 1'b0;
      pending <= 1'b0;
      mode <= DISCARD;
      column <= '0;
      row <= '0;
      row_count <= '0;
      newest_valid <= 1'b0;
      newest_row <= '0;
      newest_pulse <= 1'b0;
      ingest_take <= 1'b0;
      gain_frame_error <= 1'b0;
    end else begin
      newest_pulse <= start;
      ingest_take <= start & take;
      gain_frame_error <= bad_start | bad_first;

      if (commit_arrived) begin
        open <= 1'b1;
        pending <= 1'b1;
      end

      if (start) begin
        row_count <= next_row;
        column <= 8'd1;
        row <= '0;
        mode <= COUNT;
        newest_valid <= 1'b1;
        newest_row <= next_row;
        if (take) begin
          enabled <= 1'b1;
          pending <= 1'b0;
        end
      end else if (normal) begin
        if (column == 8'd0)
          row_count <= next_row;
        if (row_end) begin
          column <= '0;
          if (frame_end)
            mode <= EXPECT;
          else
            row <= row + 7'd1;
        end else begin
          column <= column + 8'd1;
        end
      end else if (bad_first) begin
        mode <= DISCARD;
      end

      // An ENABLE of 0 taken at a start of frame drops the gain frames
      if (sof_take) begin
        enabled <= 1'b0;
        pending <= 1'b0;
        mode <= DISCARD;
        newest_valid <= 1'b0;
      end
    end
  end

  // Take the ingest copy of the geometry
  always_ff @(posedge clk) begin
    if (start & take) begin
      nbx <= fab_width[11:4];
      nby <= fab_height[10:4];
    end
  end

  assign newest_nbx = nbx;
  assign newest_nby = nby;

  // Hold the beat for its bank write
  always_ff @(posedge clk) begin
    if (!rst_n)
      held <= 1'b0;
    else
      held <= start | normal | (held & !held_fits);
  end

  always_ff @(posedge clk) begin
    if (start | normal) begin
      held_word <= gain_data[37:0];
      if (start) begin
        held_row <= next_row;
        held_column <= '0;
        held_first <= 1'b1;
        held_last <= 1'b0;
      end else begin
        held_row <= (column == 8'd0) ? next_row : row_count;
        held_column <= column;
        held_first <= (column == 8'd0);
        held_last <= row_end;
      end
    end
  end

  assign write_bank = {4{write_now}} & (4'b0001 << held_row[1:0]);
  assign write_addr = held_column;
  assign write_word = held_word;

  // Track the row held by each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_tag <= '0;
      bank_complete <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (write_bank[b]) begin
          if (held_first) begin
            bank_tag[b] <= held_row[3:0];
            bank_complete[b] <= 1'b0;
          end
          if (held_last)
            bank_complete[b] <= 1'b1;
        end
      end
    end
  end

  // Predict whether the next beat is admitted
  assign need_row = enabled & (((mode == COUNT) & (column == 8'd0)) | (mode == EXPECT));
  assign ready_idle = !(held & !held_fits) & (!need_row | next_fits);
  assign ready_normal = !(enabled & (mode == COUNT)) | !row_end | next_fits;
  assign ready_first = !counting | next_fits;
  assign ready_next = accept ? (first_bit ? ready_first : ready_normal) : ready_idle;

  always_ff @(posedge clk) begin
    if (!rst_n)
      gain_ready <= 1'b0;
    else
      gain_ready <= (open | commit_arrived) & !sof_take & ready_next;
  end

  // A beat is never taken while the held one waits
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(accept & held & !held_fits));
  end

endmodule
