// Error clear check

module status_clear_check #(
  parameter int MIN_PIX_RESET = 12,
  parameter int MIN_FAB_RESET = 4,
  parameter int HANDSHAKE_LIMIT = 24,
  parameter bit WRITE_IN_PIX_RESET = 0,
  parameter bit THROUGH_SLAVE = 0,
  parameter bit CHECK_RULE = 1,
  parameter bit CHECK_POSITION = 1,
  parameter bit CHECK_KEPT = 1,
  parameter bit CHECK_VIEW = 1
) (
  input logic       pix_step,
  input logic       fab_step,
  input logic       rst_n,
  input logic       fab_rst_n,
  input logic [3:0] events,
  input logic       free_clear_request,
  input logic [3:0] free_clear_mask,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [3:0]  hwdata,
  input logic [6:0] sync_late
);

  // Clocks with a free phase
  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic pix_rise;
  logic fab_rise;

  always @($global_clock) begin
    pix_clk <= pix_clk ^ pix_step;
    fab_clk <= fab_clk ^ fab_step;
  end

  // A register clocked by pix_clk samples the values of the step in which pix_rise is high
  assign pix_rise = !pix_clk && pix_step;
  assign fab_rise = !fab_clk && fab_step;

  // Pixel reset as seen by the fabric side
  logic       pix_in_reset;
  logic [1:0] pix_reset_sync;
  logic       fab_pix_reset;

  always @(posedge pix_clk) begin
    pix_in_reset <= !rst_n;
  end

  always @(posedge fab_clk) begin
    pix_reset_sync <= {pix_reset_sync[0], pix_in_reset};
  end

  assign fab_pix_reset = pix_reset_sync[1];

  logic       fab_clear_busy;
  logic [3:0] fab_error;
  logic       fab_clear_request;
  logic [3:0] fab_clear_mask;
  logic [3:0] flags;
  logic       clearing;
  logic [3:0] clear_mask;
  logic       clear_waiting;
  logic [6:0] sync_d;

  status_clear_probe u_probe (
    .clk               (pix_clk),
    .rst_n             (rst_n),
    .events            (events),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .fab_pix_reset     (fab_pix_reset),
    .fab_clear_request (fab_clear_request),
    .fab_clear_mask    (fab_clear_mask),
    .fab_clear_busy    (fab_clear_busy),
    .fab_error         (fab_error),
    .flags             (flags),
    .clearing          (clearing),
    .clear_mask        (clear_mask),
    .clear_waiting     (clear_waiting),
    .sync_late         (sync_late),
    .sync_d            (sync_d)
  );

  // Take ERROR writes from the inputs, or from the AHB slave as its refusals allow
  logic       hready;
  logic       slave_clear_request;
  logic [3:0] slave_clear_mask;

  bic_ahb u_ahb (
    .fab_clk            (fab_clk),
    .fab_rst_n          (fab_rst_n),
    .test_enable        (1'b0),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             ({28'd0, hwdata}),
    .hready             (hready),
    .hrdata             (),
    .hreadyout          (hready),
    .hresp              (),
    .fab_commit_pending (1'b0),
    .fab_busy           (1'b0),
    .fab_pix_reset      (fab_pix_reset),
    .fab_active_valid   (1'b0),
    .fab_error          (fab_error),
    .fab_clear_busy     (fab_clear_busy),
    .fab_position       (27'd0),
    .fab_commit_request (),
    .fab_clear_request  (slave_clear_request),
    .fab_clear_mask     (slave_clear_mask),
    .fab_enable         (),
    .fab_stress_en      (),
    .fab_width          (),
    .fab_height         (),
    .fab_pwl            (),
    .fab_range          ()
  );

  assign fab_clear_request = THROUGH_SLAVE ? slave_clear_request : free_clear_request;
  assign fab_clear_mask    = THROUGH_SLAVE ? slave_clear_mask : free_clear_mask;

  // Let a first stage miss only a change made in the step before its edge, as a near edge would
  logic [6:0] sync_d_before;

  always @($global_clock) begin
    sync_d_before <= sync_d;
  end

  always @* begin
    assume ((sync_late & ~(sync_d ^ sync_d_before)) == 7'd0);
  end

  // Keep two or three pix_clk edges in every fab_clk period, as 941 ps against 2.5 ns
  logic [2:0] pix_in_period = '0;
  logic       fab_running = 1'b0;
  logic [2:0] period_edges;

  assign period_edges = pix_in_period + pix_rise;

  always @($global_clock) begin
    if (fab_rise) begin
      pix_in_period <= '0;
      fab_running   <= 1'b1;
    end else if (pix_rise) begin
      pix_in_period <= period_edges;
    end
  end

  always @* begin
    assume (period_edges <= 3'd3);
    if (fab_rise && fab_running)
      assume (period_edges >= 3'd2);
  end

  // Start both domains in reset and keep every reset to its minimum length
  logic       pix_seen_reset = 1'b0;
  logic       fab_seen_reset = 1'b0;
  logic [4:0] pix_reset_edges = '0;
  logic [4:0] fab_reset_edges = '0;

  always @($global_clock) begin
    if (pix_rise) begin
      if (!rst_n) begin
        pix_seen_reset <= 1'b1;
        if (pix_reset_edges != 5'd31)
          pix_reset_edges <= pix_reset_edges + 5'd1;
      end else begin
        pix_reset_edges <= '0;
      end
    end
    if (fab_rise) begin
      if (!fab_rst_n) begin
        fab_seen_reset <= 1'b1;
        if (fab_reset_edges != 5'd31)
          fab_reset_edges <= fab_reset_edges + 5'd1;
      end else begin
        fab_reset_edges <= '0;
      end
    end
  end

  always @* begin
    if (pix_rise && !pix_seen_reset)
      assume (!rst_n);
    if (fab_rise && !fab_seen_reset)
      assume (!fab_rst_n);
    if (pix_rise && rst_n && pix_reset_edges != '0)
      assume (pix_reset_edges >= MIN_PIX_RESET);
    if (fab_rise && fab_rst_n && fab_reset_edges != '0)
      assume (fab_reset_edges >= MIN_FAB_RESET);
  end

  // Take an ERROR write with no clear in flight, and its address phase out of reset. The slave
  // must keep to this by itself, and a data phase that meets a fabric reset is not a write.
  logic write_taken;
  logic fab_edge_reset = 1'b1;

  assign write_taken = fab_rise && fab_clear_request && (fab_rst_n || !THROUGH_SLAVE);

  always @($global_clock) begin
    if (fab_rise)
      fab_edge_reset <= !fab_rst_n;
  end

  always @* begin
    if (write_taken && !THROUGH_SLAVE)
      assume (fab_rst_n && !fab_edge_reset && !fab_clear_busy);
    if (write_taken && THROUGH_SLAVE)
      assert (!fab_edge_reset && !fab_clear_busy);
  end

  // Leave out writes taken while PIX_RESET reads 1, whose handshake ends on PIX_RESET alone
  always @* begin
    if (write_taken && !WRITE_IN_PIX_RESET)
      assume (!fab_pix_reset);
  end

  // Record each pix_clk edge beside the flags
  logic [3:0][3:0] history;
  logic [3:0] window;
  logic [3:0] written_mask;
  logic       edge_valid = 1'b0;
  logic       edge_reset;
  logic       edge_clearing;
  logic [3:0] edge_flags;
  logic [3:0] edge_events;
  logic [3:0] edge_window;
  logic [3:0] edge_before_window;
  logic [3:0] edge_only_oldest;
  logic [3:0] edge_mask;

  assign window = events | history[0] | history[1] | history[2];

  always @($global_clock) begin
    if (write_taken)
      written_mask <= fab_clear_mask;
    if (pix_rise) begin
      history[0]         <= rst_n ? events : 4'b0000;
      history[1]         <= history[0];
      history[2]         <= history[1];
      history[3]         <= history[2];
      edge_valid         <= pix_seen_reset || !rst_n;
      edge_reset         <= !rst_n;
      edge_clearing      <= clearing;
      edge_flags         <= flags;
      edge_events        <= events;
      edge_window        <= window;
      edge_before_window <= history[3] & ~window;
      edge_only_oldest   <= history[2] & ~(events | history[0] | history[1]);
      edge_mask          <= written_mask;
    end
  end

  // Flag register at each pix_clk edge
  logic checked;

  assign checked = edge_valid && !edge_reset;

  always @* begin
    if (edge_valid && edge_reset)
      assert (flags == 4'b0000);

    if (checked && edge_clearing)
      assert ((flags & edge_mask & ~edge_window) == 4'b0000);

    if (checked && edge_clearing)
      assert ((flags & edge_window) == edge_window);

    if (checked)
      assert ((edge_flags & ~flags & ~(edge_clearing ? edge_mask : 4'b0000)) == 4'b0000);

    if (checked)
      assert ((flags & edge_events) == edge_events);

    if (checked)
      assert ((flags & ~edge_flags & ~edge_events) == 4'b0000);
  end

  // Follow each ERROR write through its handshake
  logic [3:0] late_events = '0;
  logic [3:0] kept_events = '0;
  logic [3:0] quiet = '0;
  logic [3:0] late_mask;
  logic       before_clear = 1'b0;
  logic       cleared = 1'b0;
  logic       clean = 1'b0;
  logic [2:0] edges_after_write;
  logic [3:0] edges_since_clear = '0;
  logic [4:0] edges_out_of_reset = '0;
  logic       clear_edge;

  assign clear_edge = pix_rise && rst_n && clearing;

  always @($global_clock) begin
    if (write_taken) begin
      late_events       <= '0;
      kept_events       <= '0;
      quiet             <= '0;
      late_mask         <= fab_clear_mask;
      before_clear      <= 1'b1;
      cleared           <= 1'b0;
      clean             <= 1'b1;
      edges_after_write <= '0;
    end else begin
      if (pix_rise && !rst_n) begin
        late_events  <= '0;
        kept_events  <= '0;
        before_clear <= 1'b0;
        clean        <= 1'b0;
      end else if (pix_rise) begin
        late_events <= late_events | events;
        if (before_clear)
          kept_events <= kept_events | events;
        if (clearing)
          before_clear <= 1'b0;
        if (clearing)
          cleared <= 1'b1;
        quiet <= clearing ? ~window : quiet & ~events;
        if (edges_after_write != 3'd7)
          edges_after_write <= edges_after_write + 3'd1;
      end
      if (fab_rise && !fab_rst_n)
        clean <= 1'b0;
    end
    if (pix_rise)
      edges_since_clear <= clear_edge ? 4'd1 : edges_since_clear + (edges_since_clear != 4'd15);
    if (pix_rise)
      edges_out_of_reset <= !rst_n ? 5'd0 : edges_out_of_reset + (edges_out_of_reset != 5'd31);
  end

  // Clear edge position and spacing
  always @* begin
    if (CHECK_POSITION && clear_edge && before_clear && clean)
      assert (edges_after_write + 3'd1 == 3'd3 || edges_after_write + 3'd1 == 3'd4);

    if (CHECK_POSITION && clear_edge && edges_since_clear != '0)
      assert (edges_since_clear >= 4'd11);
  end

  // No event after the write is lost
  always @* begin
    if (CHECK_RULE && edge_valid)
      assert ((flags & late_events) == late_events);
  end

  // Fabric view once the handshake completes
  logic       busy_before = 1'b0;
  logic [5:0] busy_edges = '0;
  logic       completed;

  always @($global_clock) begin
    if (fab_rise) begin
      busy_before <= fab_clear_busy;
      busy_edges  <= fab_clear_busy ? busy_edges + (busy_edges != 6'd63) : 6'd0;
    end
  end

  assign completed = busy_before && !fab_clear_busy && !fab_edge_reset && clean;

  always @* begin
    if (CHECK_VIEW && completed)
      assert (cleared);

    if (CHECK_KEPT && completed)
      assert ((fab_error & kept_events) == kept_events);

    if (CHECK_VIEW && completed)
      assert ((fab_error & late_mask & quiet) == 4'b0000);

    if (fab_clear_busy)
      assert ((fab_error & clear_mask) == 4'b0000);

    if (fab_seen_reset)
      assert (busy_edges <= HANDSHAKE_LIMIT);

    if (CHECK_POSITION && fab_seen_reset)
      assert (!clear_waiting);
  end

  // Corner cases reached
  always @* begin
    cover (clear_edge && before_clear && clean && edges_after_write == 3'd2);
    cover (clear_edge && before_clear && clean && edges_after_write == 3'd3);
    cover (checked && edge_clearing && (edge_only_oldest & edge_mask & flags) != 4'b0000);
    cover (checked && edge_clearing && (edge_before_window & edge_mask & ~flags) != 4'b0000);
    cover (completed && (kept_events & late_mask & fab_error) != 4'b0000);
    cover (completed && (late_mask & quiet) != 4'b0000);
    cover (clear_edge && edges_out_of_reset <= 5'd12);
  end

endmodule
