// francolin-bic reference model

package bic_model_pkg;

  localparam int FIFO_PLACES = 16;
  localparam int LATENCY = 13;
  localparam int OFFER_DELAY = 6;
  localparam int DEADLINE = 3;
  localparam int UNLIMITED = 32'h7fff_ffff;
  localparam int SETTLE_CYCLES = 8;

  typedef enum int {
    FLAG_GAIN_UNDERRUN = 0,
    FLAG_STRESS_OVERFLOW = 1,
    FLAG_GAIN_FRAME = 2,
    FLAG_GEOMETRY = 3
  } flag_e;

  typedef struct {
    longint cycle;
    logic [29:0] data;
    logic sof;
    logic eol;
    bit compensated;
    int x;
    int y;
  } pixel_out_t;

  typedef struct {
    longint cycle;
    logic [63:0] beat0;
    logic [63:0] beat1;
    int bx;
    int by;
  } stress_offer_t;

  typedef struct {
    longint cycle;
    int frame_count;
    int line_count;
  } position_t;

  // Configuration copy
  class bic_config;
    int width;
    int height;
    bit enable;
    bit stress_en;
    int pwl[3][33];
    int range_weight[32];

    function bic_config copy();
      bic_config other = new();
      other.width = width;
      other.height = height;
      other.enable = enable;
      other.stress_en = stress_en;
      other.pwl = pwl;
      other.range_weight = range_weight;
      return other;
    endfunction
  endclass

  // Stress weight of one code
  function automatic int stress_weight(input int knots[33], input int code);
    int i;
    int f;
    i = code >> 5;
    f = code & 31;
    return (knots[i] * (32 - f) + knots[i + 1] * f + 16) >> 5;
  endfunction

  // Spatial weight of one axis, in 32nds
  function automatic int axis_weight(input int offset, input int tap);
    int u;
    u = 2 * offset - 15;
    if (tap < 0) return (u < 0) ? -u : 0;
    if (tap > 0) return (u > 0) ? u : 0;
    return 32 - ((u < 0) ? -u : u);
  endfunction

  // Reciprocal table entry
  function automatic longint recip_entry(input int k);
    return ((64'd1 << 22) + 1024 + 8 * k) / (2048 + 16 * k);
  endfunction

  // Interpolated reciprocal of the normalized weight sum
  function automatic longint recip(input int n);
    int k;
    int f;
    longint tk;
    longint tk1;
    k = (n >> 4) & 127;
    f = n & 15;
    tk = recip_entry(k);
    tk1 = recip_entry(k + 1);
    return tk - (((tk - tk1) * f + 8) >> 4);
  endfunction

  // Gains of one pixel from its window
  function automatic void pixel_gain(input int gains[3][3][3], input int means[3][3], input int guide,
                                     input int ox, input int oy, input int range_weight[32],
                                     output int gain[3]);
    longint sum[3];
    longint weight_sum;
    int e;
    longint normalized;
    longint reciprocal;
    weight_sum = 0;
    for (int c = 0; c < 3; c++) sum[c] = 0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        int sw;
        int diff;
        int ri;
        int tw;
        sw = axis_weight(oy, i - 1) * axis_weight(ox, j - 1);
        diff = guide - means[i][j];
        if (diff < 0) diff = -diff;
        ri = diff >> 3;
        if (ri > 31) ri = 31;
        tw = (sw * range_weight[ri]) >> 6;
        weight_sum += tw;
        for (int c = 0; c < 3; c++) sum[c] += longint'(tw) * gains[i][j][c];
      end
    end
    if (weight_sum == 0) begin
      for (int c = 0; c < 3; c++) gain[c] = gains[1][1][c];
      return;
    end
    e = 0;
    for (int b = 0; b < 12; b++) if (weight_sum[b]) e = b;
    normalized = weight_sum << (11 - e);
    reciprocal = recip(int'(normalized));
    for (int c = 0; c < 3; c++) begin
      longint g;
      g = (sum[c] * reciprocal + (64'd1 << (10 + e))) >> (11 + e);
      gain[c] = (g > 1023) ? 1023 : int'(g);
    end
  endfunction

  // Code times gain
  function automatic int apply_gain(input int code, input int gain);
    int value;
    value = (code * gain + 256) >> 9;
    return (value > 1023) ? 1023 : value;
  endfunction

  // One gain frame as ingest numbers it
  class gain_frame;
    int id;
    int v0;
    int nbx;
    int nby;
    longint start_cycle;
    bit bound;
    bit used_early;
    bit used_late;
    logic [37:0] entry[];
    longint row_done[];

    function new(int id, int v0, int nbx, int nby, longint start_cycle);
      this.id = id;
      this.v0 = v0;
      this.nbx = nbx;
      this.nby = nby;
      this.start_cycle = start_cycle;
      bound = 0;
      used_early = 0;
      used_late = 0;
      entry = new[nbx * nby];
      row_done = new[nby];
      foreach (row_done[r]) row_done[r] = -1;
    endfunction
  endclass

  // Pixel-domain behaviour at the ports
  class bic_model;
    bit active_valid;
    bic_config active;

    // commit request and its two takes
    bit request_live;
    bic_config request;
    longint request_cycle;
    bit ingest_took;
    longint ingest_take_cycle;
    longint pipeline_take_cycle;
    int commits_completed;

    // gain ingest
    typedef enum int {INGEST_CLOSED, INGEST_WAIT, INGEST_EXPECT_START, INGEST_IN_FRAME} ingest_e;
    ingest_e ingest_state;
    bit ingest_enable;
    int ingest_nbx;
    int ingest_nby;
    int ingest_row;
    int ingest_column;
    int next_row_number;
    int gain_frame_ids;
    gain_frame current_gain;
    gain_frame gain_frames[$];
    int beats_accepted;
    int beats_discarded;
    bit opened_by_request;
    longint settle_until;

    // row limit, read as early and as late as the rules allow
    gain_frame served_early;
    gain_frame served_late;
    int served_row_early;
    int served_row_late;

    // pixel frame
    bit frame_seen;
    bit frame_checked;
    bit frame_good;
    bit frame_complete;
    bit last_was_eol;
    int frame_x;
    int frame_y;
    bic_config frame_config;
    bit frame_served;
    gain_frame frame_gain;
    int frame_count;
    int line_count;
    position_t positions[$];

    // stress
    longint line_sum[192][3];
    longint block_sum[192][3];
    stress_offer_t offers[$];
    logic [63:0] expected_stress[$];
    int fifo_used;
    int blocks_dropped;
    int blocks_entered;
    int stress_beats_checked;

    // outputs
    pixel_out_t expected_pixels[$];
    int pixels_compensated;
    int pixels_in;
    bit flag[4];
    longint flag_cycle[4];
    string flag_names[4];

    function new();
      flag_names[0] = "GAIN_UNDERRUN";
      flag_names[1] = "STRESS_OVERFLOW";
      flag_names[2] = "GAIN_FRAME";
      flag_names[3] = "GEOMETRY";
      active = new();
      request = new();
      frame_config = new();
      pixels_compensated = 0;
      pixels_in = 0;
      stress_beats_checked = 0;
      commits_completed = 0;
      reset(0);
    endfunction

    function void set_flag(flag_e f, longint cycle);
      if (!flag[f]) flag_cycle[f] = cycle;
      flag[f] = 1;
    endfunction

    function bit [3:0] flags();
      return {flag[3], flag[2], flag[1], flag[0]};
    endfunction

    function void clear_flags(bit [3:0] mask);
      for (int f = 0; f < 4; f++) if (mask[f]) flag[f] = 0;
    endfunction

    // Pixel-domain reset
    function void reset(longint cycle);
      active_valid = 0;
      request_live = 0;
      ingest_took = 0;
      pipeline_take_cycle = -1;
      ingest_take_cycle = -1;
      ingest_state = INGEST_CLOSED;
      ingest_enable = 0;
      ingest_row = 0;
      ingest_column = 0;
      next_row_number = 0;
      current_gain = null;
      gain_frames.delete();
      served_early = null;
      served_late = null;
      served_row_early = 0;
      served_row_late = 0;
      opened_by_request = 0;
      settle_until = cycle + SETTLE_CYCLES;
      frame_seen = 0;
      frame_checked = 0;
      frame_good = 0;
      frame_complete = 0;
      last_was_eol = 0;
      frame_served = 0;
      frame_gain = null;
      frame_count = 0;
      line_count = 0;
      positions.delete();
      positions.push_back('{cycle, 0, 0});
      offers.delete();
      expected_stress.delete();
      fifo_used = 0;
      blocks_dropped = 0;
      blocks_entered = 0;
      while (expected_pixels.size() > 0 && expected_pixels[$].cycle > cycle) void'(expected_pixels.pop_back());
      for (int f = 0; f < 4; f++) flag[f] = 0;
    endfunction

    // Commit request reaching the pixel domain
    function void commit_request(longint cycle, bic_config cfg);
      request = cfg.copy();
      request_live = 1;
      request_cycle = cycle;
      ingest_took = 0;
      opened_by_request = (ingest_state == INGEST_CLOSED);
      if (ingest_state == INGEST_CLOSED) ingest_state = INGEST_WAIT;
      settle_until = cycle + SETTLE_CYCLES;
    endfunction

    // Request lost to a fabric reset before it crossed
    function void commit_drop();
      request_live = 0;
      ingest_took = 0;
      if (opened_by_request) ingest_state = INGEST_CLOSED;
    endfunction

    // Newest gain frame started no later than a cycle
    function gain_frame newest_at(longint cycle);
      for (int k = gain_frames.size() - 1; k >= 0; k--) begin
        if (gain_frames[k].start_cycle <= cycle) return gain_frames[k];
      end
      return null;
    endfunction

    function void start_gain_frame(longint cycle);
      gain_frame g;
      g = new(gain_frame_ids, next_row_number, ingest_nbx, ingest_nby, cycle);
      gain_frame_ids++;
      gain_frames.push_back(g);
      if (gain_frames.size() > 8) void'(gain_frames.pop_front());
      current_gain = g;
      ingest_row = 0;
      ingest_column = 0;
      ingest_state = INGEST_IN_FRAME;
    endfunction

    // Highest row that ingest may write
    function int row_limit(bit late);
      gain_frame served;
      gain_frame newest;
      served = late ? served_late : served_early;
      if (served != null) return served.v0 + (late ? served_row_late : served_row_early) + 2;
      if (gain_frames.size() == 0) return -1;
      newest = gain_frames[$];
      if (newest.bound && (late ? newest.used_late : newest.used_early)) return UNLIMITED;
      return newest.v0 + 1;
    endfunction

    // Whether the next beat is surely admitted
    function bit next_admitted();
      case (ingest_state)
        INGEST_WAIT: return 1;
        INGEST_IN_FRAME: return current_gain.v0 + ingest_row <= row_limit(1);
        default: return 0;
      endcase
    endfunction

    // Whether the next beat is surely refused by the row limit
    function bit next_refused();
      if (ingest_state != INGEST_IN_FRAME) return 0;
      return current_gain.v0 + ingest_row > row_limit(0);
    endfunction

    // Next row and limit, for messages
    function string limit_text();
      return $sformatf("row %0d, row %0d at most, %s", current_gain.v0 + ingest_row, row_limit(0),
                       (served_early != null) ? "frame served" : "no frame served");
    endfunction

    // End the service of the bound gain frame
    function void stop_serving(bit late_too);
      if (served_early != null) served_early.used_early = 1;
      served_early = null;
      if (!late_too) return;
      if (served_late != null) served_late.used_late = 1;
      served_late = null;
    endfunction

    // Accepted gain beat; returns an error text or ""
    function string gain_beat(longint cycle, logic [63:0] data, output string late_message);
      bit first;
      int row_number;
      int limit;
      int limit_before;
      beats_accepted++;
      late_message = "";
      if (ingest_state == INGEST_CLOSED)
        return $sformatf("gain beat accepted in cycle %0d while ingest is closed (no commit request since reset)", cycle);
      if (opened_by_request && cycle < request_cycle + 2)
        return $sformatf("gain beat accepted in cycle %0d, before the commit request of cycle %0d can have crossed",
                         cycle, request_cycle);
      first = data[63];
      limit_before = row_limit(0);

      // take the ingest copy
      if (first && request_live && request.enable && !ingest_took) begin
        ingest_took = 1;
        ingest_take_cycle = cycle;
        ingest_enable = 1;
        ingest_nbx = request.width / 16;
        ingest_nby = request.height / 16;
      end

      if (!ingest_enable) begin
        beats_discarded++;
        return "";
      end

      case (ingest_state)
        INGEST_WAIT: begin
          if (!first) begin
            beats_discarded++;
            return "";
          end
          start_gain_frame(cycle);
        end
        INGEST_EXPECT_START: begin
          if (!first) begin
            set_flag(FLAG_GAIN_FRAME, cycle);
            ingest_state = INGEST_WAIT;
            beats_discarded++;
            return "";
          end
          start_gain_frame(cycle);
        end
        default: begin
          if (first) begin
            set_flag(FLAG_GAIN_FRAME, cycle);
            if (ingest_column > 0) next_row_number++;
            start_gain_frame(cycle);
          end
        end
      endcase

      // A start beat may be taken beyond the limit and held
      row_number = current_gain.v0 + ingest_row;
      limit = row_limit(0);

      // Allow the limit a few cycles to move to a start beat that was held beyond it
      if (first && row_number > limit_before) settle_until = cycle + SETTLE_CYCLES;
      if (!first && row_number > limit)
        late_message = $sformatf("gain beat of row %0d accepted in cycle %0d beyond the row limit (row %0d at most, %s)",
                                 row_number, cycle, limit,
                                 (served_early != null) ? "frame served" : "no frame served");
      current_gain.entry[ingest_row * current_gain.nbx + ingest_column] = data[37:0];
      ingest_column++;
      if (ingest_column == current_gain.nbx) begin
        current_gain.row_done[ingest_row] = cycle;
        ingest_column = 0;
        ingest_row++;
        next_row_number++;
        if (ingest_row == current_gain.nby) ingest_state = INGEST_EXPECT_START;
      end
      return "";
    endfunction

    // Line start check of the fetch side
    function void fetch_line(longint cycle, int y);
      int by;
      int nby;
      by = y >> 4;
      nby = frame_config.height / 16;
      for (int i = -1; i <= 1; i++) begin
        int r;
        r = by + i;
        if (r < 0) r = 0;
        if (r > nby - 1) r = nby - 1;
        if (frame_gain.row_done[r] < 0 || frame_gain.row_done[r] > cycle - DEADLINE) begin
          frame_served = 0;
          set_flag(FLAG_GAIN_UNDERRUN, cycle);
          stop_serving(1);
          return;
        end
      end
    endfunction

    // Move the row limit with the lines of a served frame
    function void advance_rows(int y);
      int nby;
      nby = frame_config.height / 16;
      if (served_late != null && y % 16 == 0) served_row_late = y / 16;
      if (served_early == null || (y + 1) % 16 != 0) return;
      if ((y + 1) / 16 >= nby) stop_serving(0);
      else served_row_early = (y + 1) / 16;
    endfunction

    // Binding at line 0
    function void bind_frame(longint cycle);
      gain_frame g;
      frame_served = 0;
      frame_gain = null;
      g = newest_at(cycle - DEADLINE);
      if (g == null || g.bound) begin
        set_flag(FLAG_GAIN_UNDERRUN, cycle);
        return;
      end
      g.bound = 1;
      frame_gain = g;
      if (g.nbx != frame_config.width / 16 || g.nby != frame_config.height / 16) begin
        g.used_early = 1;
        g.used_late = 1;
        set_flag(FLAG_GAIN_UNDERRUN, cycle);
        return;
      end
      frame_served = 1;
      served_early = g;
      served_late = g;
      served_row_early = 0;
      served_row_late = 0;
    endfunction

    // Window gains of one pixel
    function void window_gain(int x, int y, int guide, output int gain[3]);
      int gains[3][3][3];
      int means[3][3];
      int bx;
      int by;
      int nbx;
      int nby;
      bx = x >> 4;
      by = y >> 4;
      nbx = frame_gain.nbx;
      nby = frame_gain.nby;
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          int r;
          int c;
          logic [37:0] e;
          r = by + i - 1;
          c = bx + j - 1;
          if (r < 0) r = 0;
          if (r > nby - 1) r = nby - 1;
          if (c < 0) c = 0;
          if (c > nbx - 1) c = nbx - 1;
          e = frame_gain.entry[r * nbx + c];
          gains[i][j][0] = e[9:0];
          gains[i][j][1] = e[19:10];
          gains[i][j][2] = e[29:20];
          means[i][j] = e[37:30];
        end
      end
      pixel_gain(gains, means, guide, x & 15, y & 15, frame_config.range_weight, gain);
    endfunction

    // Geometry error at a pixel
    function void geometry_error(longint cycle);
      set_flag(FLAG_GEOMETRY, cycle);
      frame_good = 0;
      frame_served = 0;
      stop_serving(0);
      served_late = null;
    endfunction

    // Valid input pixel
    function void pixel(longint cycle, logic [29:0] data, logic [7:0] guide, logic sof, logic eol);
      pixel_out_t out;
      bit counted;
      pixels_in++;
      out.cycle = cycle + LATENCY;
      out.data = data;
      out.sof = sof;
      out.eol = eol;
      out.compensated = 0;
      out.x = -1;
      out.y = -1;
      counted = 1;

      if (sof) begin
        bit bad_start;

        // take the pipeline copy
        if (request_live && (!request.enable || ingest_took)) begin
          active = request.copy();
          active_valid = 1;
          request_live = 0;
          pipeline_take_cycle = cycle;
          settle_until = cycle + SETTLE_CYCLES;
          commits_completed++;
          if (!request.enable) begin
            ingest_enable = 0;
            ingest_state = INGEST_WAIT;
          end
        end

        bad_start = frame_seen && frame_checked && !frame_complete;
        stop_serving(1);
        frame_seen = 1;
        frame_checked = active_valid;
        frame_config = active;
        frame_x = 0;
        frame_y = 0;
        frame_complete = 0;
        frame_good = 1;
        frame_served = 0;
        frame_gain = null;
        frame_count = (frame_count + 1) & 16'hffff;
        line_count = 0;
        if (bad_start) geometry_error(cycle);
        if (frame_checked && frame_good && frame_config.enable) bind_frame(cycle);
      end else if (!frame_seen) begin
        counted = 0;
      end else begin
        if (last_was_eol) begin
          frame_x = 0;
          frame_y++;
        end else begin
          frame_x++;
        end
        if (frame_checked && frame_complete) geometry_error(cycle);
      end

      if (counted) begin
        last_was_eol = eol;
        if (eol) begin
          line_count = (line_count + 1) & 11'h7ff;
        end
        positions.push_back('{cycle, frame_count, line_count});
        if (positions.size() > 512) void'(positions.pop_front());
      end

      if (counted && frame_checked) begin
        int width;
        width = frame_config.width;
        if (frame_good && eol && frame_x != width - 1) geometry_error(cycle);
        if (frame_good && !eol && frame_x == width - 1) geometry_error(cycle);
        if (eol && !frame_complete && frame_y + 1 == frame_config.height) begin
          frame_complete = 1;
          stop_serving(1);
        end

        // fetch deadline of each line
        if (frame_served && frame_good && frame_x == 0) begin
          advance_rows(frame_y);
          fetch_line(cycle, frame_y);
        end

        // compensate
        if (frame_good && frame_served && frame_config.enable) begin
          int gain[3];
          int code[3];
          window_gain(frame_x, frame_y, int'(guide), gain);
          code[0] = data[29:20];
          code[1] = data[19:10];
          code[2] = data[9:0];
          out.data[29:20] = 10'(apply_gain(code[0], gain[0]));
          out.data[19:10] = 10'(apply_gain(code[1], gain[1]));
          out.data[9:0] = 10'(apply_gain(code[2], gain[2]));
          out.compensated = 1;
          pixels_compensated++;
        end
        out.x = frame_x;
        out.y = frame_y;

        // accumulate stress
        if (frame_good && frame_config.stress_en) accumulate(cycle, data);
      end
      expected_pixels.push_back(out);
    endfunction

    // Stress sums of one pixel
    function void accumulate(longint cycle, logic [29:0] data);
      int bx;
      int ox;
      int oy;
      int by;
      bx = frame_x >> 4;
      by = frame_y >> 4;
      ox = frame_x & 15;
      oy = frame_y & 15;
      if (ox == 0) for (int c = 0; c < 3; c++) line_sum[bx][c] = 0;
      line_sum[bx][0] += stress_weight(frame_config.pwl[0], int'(data[29:20]));
      line_sum[bx][1] += stress_weight(frame_config.pwl[1], int'(data[19:10]));
      line_sum[bx][2] += stress_weight(frame_config.pwl[2], int'(data[9:0]));
      if (ox != 15) return;
      for (int c = 0; c < 3; c++) begin
        if (oy == 0) block_sum[bx][c] = line_sum[bx][c];
        else block_sum[bx][c] += line_sum[bx][c];
      end
      if (oy == 15) begin
        stress_offer_t offer;
        offer.cycle = cycle + OFFER_DELAY;
        offer.bx = bx;
        offer.by = by;
        offer.beat0 = '0;
        offer.beat0[63] = 1'b1;
        offer.beat0[62] = (bx == 0 && by == 0);
        offer.beat0[61:55] = 7'(by);
        offer.beat0[54:47] = 8'(bx);
        offer.beat0[43:22] = 22'(block_sum[bx][1]);
        offer.beat0[21:0] = 22'(block_sum[bx][0]);
        offer.beat1 = '0;
        offer.beat1[21:0] = 22'(block_sum[bx][2]);
        offers.push_back(offer);
      end
    endfunction

    // Stress offers due in a cycle, before that cycle's acceptance
    function void stress_cycle(longint cycle);
      while (offers.size() > 0 && offers[0].cycle <= cycle) begin
        stress_offer_t offer;
        offer = offers.pop_front();
        if (FIFO_PLACES - fifo_used >= 2) begin
          fifo_used += 2;
          blocks_entered++;
          expected_stress.push_back(offer.beat0);
          expected_stress.push_back(offer.beat1);
        end else begin
          blocks_dropped++;
          set_flag(FLAG_STRESS_OVERFLOW, offer.cycle);
        end
      end
    endfunction

    // Accepted stress beat; returns an error text or ""
    function string stress_beat(longint cycle, logic [63:0] data);
      logic [63:0] expected;
      if (expected_stress.size() == 0)
        return $sformatf("stress beat %h accepted in cycle %0d with none expected", data, cycle);
      expected = expected_stress.pop_front();
      fifo_used--;
      stress_beats_checked++;
      if (data !== expected)
        return $sformatf("stress beat in cycle %0d is %h, expected %h (block row %0d column %0d)", cycle, data,
                         expected, expected[61:55], expected[54:47]);
      return "";
    endfunction

    // Position pair seen at some cycle no earlier than a bound
    function bit position_seen(int frames, int lines, longint since);
      for (int k = positions.size() - 1; k >= 0; k--) begin
        if (positions[k].frame_count == frames && positions[k].line_count == lines) return 1;
        if (positions[k].cycle < since) return 0;
      end
      return 0;
    endfunction
  endclass

endpackage
