// Commit handshake between fabric and pixel domains

module bic_commit (
  // pixel domain
  input  logic clk,
  input  logic rst_n,
  input  logic p0_sof_valid,
  input  logic ingest_take,
  output logic take_p0,
  output logic commit_arrived,
  output logic sof_take,
  output logic active_valid,

  // fabric domain
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic fab_enable,
  input  logic fab_commit_request,
  output logic fab_commit_pending,
  output logic fab_busy,
  output logic fab_active_valid,
  output logic fab_pix_reset
);

  typedef enum logic [2:0] {
    ARM,
    IDLE,
    WAIT_INGEST,
    WAIT_SOF,
    DONE
  } commit_state_t;

  commit_state_t state;
  commit_state_t state_next;

  logic pix_in_reset;
  logic fab_in_reset;
  logic fab_reset_seen;
  logic request_seen;
  logic ack;
  logic busy;

  logic request;
  logic ack_seen;
  logic busy_seen;
  logic after_reset;

  // Publish pixel reset state
  always_ff @(posedge clk) begin
    if (!rst_n)
      pix_in_reset <= 1'b1;
    else
      pix_in_reset <= 1'b0;
  end

  sync_2ff u_fab_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fab_in_reset),
    .q     (fab_reset_seen)
  );

  // The request synchronizer keeps running through a pixel reset, so that
  // a request left over from before it is seen and waited out in ARM
  // rather than taken as a new one.
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // Pixel-side commit state
  always_comb begin
    state_next     = state;
    commit_arrived = 1'b0;
    take_p0        = 1'b0;
    case (state)
      ARM: begin
        if (!request_seen)
          state_next = IDLE;
      end
      IDLE: begin
        if (request_seen && !fab_reset_seen) begin
          commit_arrived = 1'b1;
          if (fab_enable && !ingest_take)
            state_next = WAIT_INGEST;
          else
            state_next = WAIT_SOF;
        end
      end
      WAIT_INGEST: begin
        if (ingest_take)
          state_next = WAIT_SOF;
      end
      WAIT_SOF: begin
        if (p0_sof_valid) begin
          take_p0    = 1'b1;
          state_next = DONE;
        end
      end
      DONE: begin
        if (!request_seen)
          state_next = IDLE;
      end
      default: begin
        state_next = ARM;
      end
    endcase
  end

  assign sof_take = take_p0 & !fab_enable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      state <= ARM;
    else
      state <= state_next;
  end

  // Raise the acknowledge a cycle after the take, so that the fabric side
  // never sees it ahead of the active-valid level.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack          <= 1'b0;
      busy         <= 1'b0;
      active_valid <= 1'b0;
    end else begin
      ack  <= (state == DONE);
      busy <= (state_next == WAIT_INGEST) || (state_next == WAIT_SOF);
      if (take_p0)
        active_valid <= 1'b1;
    end
  end

  // Publish fabric reset state
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n)
      fab_in_reset <= 1'b1;
    else
      fab_in_reset <= 1'b0;
  end

  // These synchronizers are not reset with the fabric domain, so that the
  // first transfer after a fabric reset already sees the pixel side.
  sync_2ff u_pix_reset_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (pix_in_reset),
    .q     (fab_pix_reset)
  );

  sync_2ff #(.WIDTH(2)) u_ack_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     ({busy, ack}),
    .q     ({busy_seen, ack_seen})
  );

  sync_2ff u_active_sync (
    .clk   (fab_clk),
    .rst_n (fab_rst_n),
    .d     (active_valid),
    .q     (fab_active_valid)
  );

  // Fabric-side request
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_commit_pending <= 1'b0;
      request            <= 1'b0;
    end else if (fab_pix_reset) begin
      fab_commit_pending <= 1'b0;
      request            <= 1'b0;
    end else if (fab_commit_request) begin
      fab_commit_pending <= 1'b1;
      request            <= !ack_seen;
    end else if (fab_commit_pending && !request && !ack_seen) begin
      request <= 1'b1;
    end else if (request && ack_seen) begin
      fab_commit_pending <= 1'b0;
      request            <= 1'b0;
    end
  end

  // Hold BUSY after a fabric reset while the pixel side completes
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n)
      after_reset <= 1'b1;
    else if (!busy_seen)
      after_reset <= 1'b0;
  end

  assign fab_busy = after_reset & busy_seen;

endmodule
