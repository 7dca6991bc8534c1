// Window fetch and deadline

module bic_fetch (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 p0_sof_valid,
  input  logic                 p0_line_first,
  input  logic                 p1_valid,
  input  logic                 p1_sof,
  input  logic [11:0]          p1_x,
  input  logic                 p1_good,
  input  logic                 p1_enable,
  input  logic [8:0]           p1_nbx,
  input  logic [7:0]           p1_nby,

  input  logic [3:0][3:0]      bank_tag,
  input  logic [3:0]           bank_complete,
  input  logic                 newest_valid,
  input  logic                 newest_pulse,
  input  logic [7:0]           newest_row,
  input  logic [7:0]           newest_nbx,
  input  logic [6:0]           newest_nby,
  output logic [7:0]           limit_row,
  output logic                 limit_all,

  input  logic                 take,
  output logic [3:0]           read_bank,
  output logic [7:0]           read_addr,
  output logic                 load_left,
  output logic                 load_right,
  output logic [2:0][1:0]      load_select,

  output logic                 p1_comp,
  output logic                 p2_comp,
  output logic                 gain_underrun
);

  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] READ1 = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] RUN = 2'd3;

  logic [1:0]       phase;
  logic [10:0]      line;
  logic             attached;
  logic             bound;
  logic [1:0]       bind_age;
  logic [7:0]       base;
  logic [7:0]       nbx;
  logic [6:0]       nby;
  logic             cut_valid;
  logic [7:0]       cut_row;
  logic             newest_bound;
  logic [7:0]       next_column;
  logic             frame_ok;
  logic             hit;
  logic             consume;
  logic [1:0]       newest_age;
  logic             rebind_hold;

  logic [1:0]       phase_next;
  logic [10:0]      line_next;
  logic             attached_next;
  logic             bound_next;
  logic [7:0]       base_next;
  logic [7:0]       nbx_next;
  logic [6:0]       nby_next;
  logic             cut_valid_next;
  logic [7:0]       cut_row_next;
  logic             newest_bound_next;
  logic [7:0]       next_column_next;
  logic             frame_ok_next;
  logic             binding;
  logic             bind_done;
  logic             newer;
  logic             rebind;
  logic             dropped;
  logic [7:0]       limit_next;
  logic             limit_update;
  logic [7:0]       limit_rise;
  logic             detach;
  logic             underrun;

  logic [2:0][1:0]  row_bank;
  logic [2:0][3:0]  row_tag;
  logic [2:0]       row_avail;
  logic [2:0]       row_ok;
  logic             rows_ready;
  logic             read_now;
  logic [7:0]       read_column;
  logic             newest_free;
  logic             line_first;
  logic             geometry_match;
  logic [10:0]      last_line;

  logic [6:0]       block_row;
  logic [2:0][7:0]  frame_row;
  logic [2:0][7:0]  count_row;

  // Rows of the current line in the banks
  for (genvar i = 0; i < 3; i++) begin : g_row_ok
    assign row_ok[i] = row_avail[i] & bank_complete[row_bank[i]] & (bank_tag[row_bank[i]] == row_tag[i]);
  end

  assign rows_ready = bound & (&row_ok);
  assign newest_free = newest_valid & (!newest_bound | newest_pulse);
  assign last_line = {nby, 4'd0} - 11'd1;
  assign line_first = p1_valid & (p1_x == 12'd0);
  assign geometry_match = ({1'b0, nbx} == p1_nbx) & ({1'b0, nby} == p1_nby);

  // A newer gain frame replaces the binding once it is old enough to meet a deadline
  assign newer = bound & !attached & newest_valid & !newest_bound & !newest_pulse;
  assign dropped = bound & !attached & !newest_valid;

  // Next state of the fetch side
  always_comb begin
    phase_next = phase;
    line_next = line;
    attached_next = attached;
    bound_next = bound;
    base_next = base;
    nbx_next = nbx;
    nby_next = nby;
    cut_valid_next = cut_valid;
    cut_row_next = cut_row;
    newest_bound_next = newest_bound & !newest_pulse;
    next_column_next = next_column;
    frame_ok_next = frame_ok;
    read_now = 1'b0;
    read_column = 8'd0;
    binding = 1'b0;
    bind_done = 1'b0;
    rebind = 1'b0;
    detach = 1'b0;
    underrun = 1'b0;

    // Mark where a newer gain frame cuts the bound one
    if (newest_pulse & bound & !cut_valid) begin
      cut_valid_next = 1'b1;
      cut_row_next = newest_row - base;
    end

    // Fetch columns
    case (phase)
      WAIT: begin
        if (rows_ready) begin
          read_now = 1'b1;
          phase_next = READ1;
        end else if (!bound & !attached & newest_free) begin
          binding = 1'b1;
        end
      end
      READ1: begin
        read_now = 1'b1;
        read_column = 8'd1;
        phase_next = READY;
      end
      RUN: begin
        if (take) begin
          if (next_column != nbx) begin
            read_now = 1'b1;
            read_column = next_column;
            next_column_next = next_column + 8'd1;
          end else if (line == last_line) begin
            detach = 1'b1;
          end else begin
            line_next = line + 11'd1;
            phase_next = WAIT;
          end
        end
      end
      default: begin
      end
    endcase

    // Decide each line at its first pixel in P1
    if (p1_valid) begin
      if (p1_sof) begin
        frame_ok_next = hit & geometry_match & p1_enable & p1_good;
        underrun = p1_enable & p1_good & !frame_ok_next;
        if (frame_ok_next) begin
          phase_next = RUN;
          next_column_next = 8'd2;
          attached_next = 1'b1;
        end else if (attached | (consume & p1_enable & p1_good)) begin
          detach = 1'b1;
        end
      end else if (line_first & frame_ok) begin
        frame_ok_next = hit & p1_good;
        underrun = p1_enable & p1_good & !hit;
        if (frame_ok_next) begin
          phase_next = RUN;
          next_column_next = 8'd2;
        end else if (attached) begin
          detach = 1'b1;
        end
      end else if (!p1_good) begin
        frame_ok_next = 1'b0;
        if (frame_ok & attached)
          detach = 1'b1;
      end
    end

    // Return to line 0 of the next frame
    if (dropped)
      detach = 1'b1;

    if (detach) begin
      phase_next = WAIT;
      line_next = '0;
      attached_next = 1'b0;
      bound_next = 1'b0;
    end

    // Bind the newest gain frame
    rebind = newer & (newest_age == 2'd3) & !rebind_hold & !detach;
    bind_done = (binding | rebind) & !detach;
    if (bind_done) begin
      phase_next = WAIT;
      bound_next = 1'b1;
      base_next = newest_row;
      nbx_next = newest_nbx;
      nby_next = newest_nby;
      cut_valid_next = 1'b0;
      newest_bound_next = 1'b1;
    end
  end

  assign p1_comp = p1_valid & frame_ok_next;

  // Fetch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= WAIT;
      line <= '0;
      attached <= 1'b0;
      bound <= 1'b0;
      bind_age <= '0;
      newest_age <= '0;
      rebind_hold <= 1'b0;
      base <= '0;
      cut_valid <= 1'b0;
      cut_row <= '0;
      newest_bound <= 1'b0;
      next_column <= '0;
      frame_ok <= 1'b0;
      gain_underrun <= 1'b0;
    end else begin
      phase <= phase_next;
      line <= line_next;
      attached <= attached_next;
      bound <= bound_next;
      base <= base_next;
      cut_valid <= cut_valid_next;
      cut_row <= cut_row_next;
      newest_bound <= newest_bound_next;
      next_column <= next_column_next;
      frame_ok <= frame_ok_next;
      gain_underrun <= underrun;
      if (binding & !detach)
        bind_age <= '0;
      else if (rebind)
        bind_age <= 2'd3;
      else if (bind_age != 2'd3)
        bind_age <= bind_age + 2'd1;
      if (newest_pulse)
        newest_age <= 2'd1;
      else if (newest_age != 2'd3)
        newest_age <= newest_age + 2'd1;
      rebind_hold <= p0_sof_valid & newer & (newest_age != 2'd3);
    end
  end

  // Geometry of the bound gain frame
  always_ff @(posedge clk) begin
    if (bind_done) begin
      nbx <= nbx_next;
      nby <= nby_next;
    end
  end

  // Check the line's fetch at its first pixel in P0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
      consume <= 1'b0;
    end else if (p0_line_first) begin
      if (p0_sof_valid) begin
        hit <= (phase == READY) & !attached & bound & bind_age[1] & !rebind;
        consume <= !attached & (rebind | (bound & bind_age[1]));
      end else begin
        hit <= (phase == READY) & attached;
        consume <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      p2_comp <= 1'b0;
    else if (p1_valid)
      p2_comp <= p1_comp;
  end

  // Rows of the next line, from the next state
  assign block_row = line_next[10:4];
  assign frame_row[0] = {1'b0, (block_row == 7'd0) ? block_row : block_row - 7'd1};
  assign frame_row[1] = {1'b0, block_row};
  assign frame_row[2] = {1'b0, (block_row == nby_next - 7'd1) ? block_row : block_row + 7'd1};

  for (genvar i = 0; i < 3; i++) begin : g_row
    assign count_row[i] = base_next + frame_row[i];

    always_ff @(posedge clk) begin
      row_bank[i] <= count_row[i][1:0];
      row_tag[i] <= count_row[i][3:0];
      row_avail[i] <= !cut_valid_next | (frame_row[i] < cut_row_next);
    end
  end

  // Row limit for ingest; a bound gain frame gets only rows 0 and 1 until its frame starts
  always_comb begin
    limit_update = 1'b0;
    limit_next = newest_row + 8'd1;
    if (bound_next) begin
      limit_update = 1'b1;
      limit_next = attached_next ? base_next + {1'b0, line_next[10:4]} + 8'd2 : base_next + 8'd1;
    end else if (newest_valid & !newest_bound_next) begin
      limit_update = 1'b1;
    end
  end

  assign limit_rise = limit_next - limit_row;

  // Admit every row while nothing is bound and the newest gain frame is used
  // up, so that the rest of a missed gain frame drains. Otherwise the limit
  // only rises, which the ingest ready prediction relies on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_row <= '0;
      limit_all <= 1'b1;
    end else if (!limit_update) begin
      limit_all <= 1'b1;
    end else if (limit_all | ((limit_rise != 8'd0) & !limit_rise[7])) begin
      limit_row <= limit_next;
      limit_all <= 1'b0;
    end
  end

  // Bank reads, captured by the window a cycle later
  for (genvar b = 0; b < 4; b++) begin : g_read
    assign read_bank[b] = read_now & ((row_bank[0] == b) | (row_bank[1] == b) | (row_bank[2] == b));
  end

  assign read_addr = read_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_left <= 1'b0;
      load_right <= 1'b0;
    end else begin
      load_left <= read_now & (phase == WAIT);
      load_right <= read_now & (phase != WAIT);
    end
  end

  always_ff @(posedge clk) begin
    if (read_now)
      load_select <= row_bank;
  end

endmodule
