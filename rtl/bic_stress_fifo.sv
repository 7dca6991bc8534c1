// Stress beat FIFO

module bic_stress_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [6:0]  push_row,
  input  logic [7:0]  push_column,
  input  logic [21:0] push_red,
  input  logic [21:0] push_green,
  input  logic [21:0] push_blue,
  output logic        two_free,
  output logic        stress_valid,
  input  logic        stress_ready,
  output logic [63:0] stress_data
);

  localparam int SLOTS = 8;
  localparam int PLACES = 16;

  // A slot holds one block, so two beats. The beat count, not the slot
  // count, decides whether a block enters: with two places free at most
  // seven slots are taken, so eight slots always suffice.
  logic [6:0]  slot_row    [SLOTS];
  logic [7:0]  slot_column [SLOTS];
  logic [21:0] slot_red    [SLOTS];
  logic [21:0] slot_green  [SLOTS];
  logic [21:0] slot_blue   [SLOTS];

  logic [4:0] count;
  logic [2:0] write_slot;
  logic [2:0] read_slot;
  logic       second_beat;

  logic        accept;
  logic [2:0]  next_slot;
  logic [63:0] first_beat_now;
  logic [63:0] second_beat_now;
  logic [63:0] first_beat_next;
  logic [63:0] current_beat;
  logic [63:0] advanced_beat;
  logic        load_output;
  logic        valid_next;
  logic [63:0] data_next;

  assign accept = stress_valid & stress_ready;
  assign two_free = (count <= 5'(PLACES - 2));

  // Store a block
  always_ff @(posedge clk) begin
    if (push) begin
      slot_row[write_slot]    <= push_row;
      slot_column[write_slot] <= push_column;
      slot_red[write_slot]    <= push_red;
      slot_green[write_slot]  <= push_green;
      slot_blue[write_slot]   <= push_blue;
    end
  end

  // Count places and move pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      write_slot  <= '0;
      read_slot   <= '0;
      second_beat <= 1'b0;
    end else begin
      if (push || accept)
        count <= count + (push ? 5'd2 : 5'd0) - (accept ? 5'd1 : 5'd0);
      if (push)
        write_slot <= write_slot + 3'd1;
      if (accept) begin
        second_beat <= !second_beat;
        if (second_beat)
          read_slot <= read_slot + 3'd1;
      end
    end
  end

  // Form beats from slots
  assign next_slot = read_slot + 3'd1;

  assign first_beat_now = {1'b1,
                           (slot_row[read_slot] == 7'd0) && (slot_column[read_slot] == 8'd0),
                           slot_row[read_slot],
                           slot_column[read_slot],
                           3'b000,
                           slot_green[read_slot],
                           slot_red[read_slot]};

  assign second_beat_now = {42'd0, slot_blue[read_slot]};

  assign first_beat_next = {1'b1,
                            (slot_row[next_slot] == 7'd0) && (slot_column[next_slot] == 8'd0),
                            slot_row[next_slot],
                            slot_column[next_slot],
                            3'b000,
                            slot_green[next_slot],
                            slot_red[next_slot]};

  assign current_beat  = second_beat ? second_beat_now : first_beat_now;
  assign advanced_beat = second_beat ? first_beat_next : second_beat_now;

  // Select the port beat; stress_ready only steers the final choice
  always_comb begin
    load_output = 1'b0;
    valid_next  = stress_valid;
    data_next   = current_beat;
    if (accept) begin
      load_output = 1'b1;
      valid_next  = (count >= 5'd2);
      data_next   = advanced_beat;
    end else if (!stress_valid) begin
      load_output = 1'b1;
      valid_next  = (count != 5'd0);
      data_next   = current_beat;
    end
  end

  // Drive the port
  always_ff @(posedge clk) begin
    if (!rst_n)
      stress_valid <= 1'b0;
    else if (load_output)
      stress_valid <= valid_next;
  end

  always_ff @(posedge clk) begin
    if (load_output && valid_next)
      stress_data <= data_next;
  end

endmodule
