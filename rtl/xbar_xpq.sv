// Crosspoint queue of one input
//
// The queue registers its row bus at the pins and writes a cell addressed to this tile into the
// slot at the tail, each beat in the cycle after the pin register holds it. Every stored cell
// updates its sticky eligible and overdue bits each cycle, so a head that waits long keeps its
// rank after its stamps have left the modulo range. The head is offered to the selector one cycle
// after its deadline is written. A grant reads the head slot's four beats in four consecutive
// cycles, starting in the cycle of the grant, and frees the slot at once.
module xbar_xpq
  import xbar_pkg::BEATS;
  import xbar_pkg::DATA_WIDTH;
  import xbar_pkg::SIDE_WIDTH;
  import xbar_pkg::TAG_WIDTH;
  import xbar_pkg::TIME_WIDTH;
  import xbar_pkg::SIDE_DEST_LSB;
  import xbar_pkg::SIDE_ELIG_TIME_LSB;
  import xbar_pkg::SIDE_ELIGIBLE_BIT;
  import xbar_pkg::SIDE_OVERDUE_BIT;
  import xbar_pkg::SIDE_DEADLINE_LSB;
  import xbar_pkg::SIDE_FLOW_LSB;
#(
  parameter int QUEUE_DEPTH = xbar_pkg::QUEUE_DEPTH
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            tile_id,
  input  logic [TIME_WIDTH-1:0] time_now,
  input  logic                  row_valid,
  input  logic                  row_first,
  input  logic [DATA_WIDTH-1:0] row_data,
  input  logic [SIDE_WIDTH-1:0] row_side,
  input  logic                  grant,
  output logic                  head_ready,
  output logic                  head_eligible,
  output logic                  head_overdue,
  output logic [TIME_WIDTH-1:0] head_deadline,
  output logic [DATA_WIDTH-1:0] read_data,
  output logic [TAG_WIDTH-1:0]  read_tag
);

  localparam int SLOT_WIDTH = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int BEAT_WIDTH = $clog2(BEATS);
  localparam int FLOW_WIDTH = TAG_WIDTH - TIME_WIDTH;
  localparam logic [SLOT_WIDTH-1:0] LAST_SLOT = SLOT_WIDTH'(QUEUE_DEPTH - 1);
  localparam logic [BEAT_WIDTH-1:0] LAST_BEAT = BEAT_WIDTH'(BEATS - 1);

  // Pin register
  logic                  pin_valid;
  logic                  pin_first;
  logic [DATA_WIDTH-1:0] pin_data;
  logic [SIDE_WIDTH-1:0] pin_side;

  always_ff @(posedge clk) begin
    pin_valid <= row_valid;
    pin_first <= row_first;
    pin_data <= row_data;
    pin_side <= row_side;
  end

  // Destination match and receive state
  logic                  start;
  logic [SLOT_WIDTH-1:0] tail;
  logic                  receiving;
  logic [SLOT_WIDTH-1:0] receive_slot;
  logic [BEAT_WIDTH-1:0] receive_beat;

  assign start = pin_valid & pin_first & (pin_side[SIDE_DEST_LSB +: 3] == tile_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      receiving <= 1'b0;
      receive_slot <= '0;
      receive_beat <= '0;
    end else if (start) begin
      tail <= (tail == LAST_SLOT) ? '0 : tail + 1'b1;
      receiving <= 1'b1;
      receive_slot <= tail;
      receive_beat <= BEAT_WIDTH'(1);
    end else if (receiving & pin_valid) begin
      receiving <= (receive_beat != LAST_BEAT);
      receive_beat <= receive_beat + 1'b1;
    end
  end

  // Slot write enables
  logic [BEATS-1:0] write_enable [QUEUE_DEPTH];

  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      write_enable[s][0] = start & (tail == SLOT_WIDTH'(s));
      for (int k = 1; k < BEATS; k++) begin
        write_enable[s][k] = receiving & pin_valid & (receive_slot == SLOT_WIDTH'(s)) & (receive_beat == BEAT_WIDTH'(k));
      end
    end
  end

  // Slot storage
  logic [BEATS-1:0][DATA_WIDTH-1:0] slot_data          [QUEUE_DEPTH];
  logic [TIME_WIDTH-1:0]            slot_eligible_time [QUEUE_DEPTH];
  logic [TIME_WIDTH-1:0]            slot_deadline      [QUEUE_DEPTH];
  logic [FLOW_WIDTH-1:0]            slot_flow          [QUEUE_DEPTH];

  for (genvar s = 0; s < QUEUE_DEPTH; s++) begin : g_slot
    logic [BEATS-1:0]      beat_clk;
    logic [TIME_WIDTH-1:0] eligible_time;
    logic [TIME_WIDTH-1:0] deadline;
    logic [FLOW_WIDTH-1:0] flow;

    for (genvar k = 0; k < BEATS; k++) begin : g_beat
      logic [DATA_WIDTH-1:0] data;

      xbar_icg u_icg (
        .clk    (clk),
        .en     (write_enable[s][k]),
        .test_en(scan_en),
        .gclk   (beat_clk[k])
      );

      always_ff @(posedge beat_clk[k]) begin
        data <= pin_data;
      end

      assign slot_data[s][k] = data;
    end

    always_ff @(posedge beat_clk[0]) begin
      eligible_time <= pin_side[SIDE_ELIG_TIME_LSB +: TIME_WIDTH];
    end

    always_ff @(posedge beat_clk[1]) begin
      deadline <= pin_side[SIDE_DEADLINE_LSB +: TIME_WIDTH];
      flow <= pin_side[SIDE_FLOW_LSB +: FLOW_WIDTH];
    end

    assign slot_eligible_time[s] = eligible_time;
    assign slot_deadline[s] = deadline;
    assign slot_flow[s] = flow;
  end

  // Slot state
  logic [SLOT_WIDTH-1:0]  head;
  logic [QUEUE_DEPTH-1:0] slot_full;
  logic [QUEUE_DEPTH-1:0] slot_deadline_known;
  logic [QUEUE_DEPTH-1:0] slot_ready;
  logic [QUEUE_DEPTH-1:0] slot_eligible;
  logic [QUEUE_DEPTH-1:0] slot_overdue;

  // Stamp comparisons against the time base
  logic [TIME_WIDTH-1:0] eligible_wait [QUEUE_DEPTH];
  logic [TIME_WIDTH-1:0] slot_slack    [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]                 eligible_now;
  logic [QUEUE_DEPTH-1:0]                 overdue_now;

  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      eligible_wait[s] = slot_eligible_time[s] - time_now;
      slot_slack[s] = slot_deadline[s] - time_now;
      eligible_now[s] = eligible_wait[s][TIME_WIDTH-1] | (eligible_wait[s] == '0);
      overdue_now[s] = slot_deadline_known[s] & slot_slack[s][TIME_WIDTH-1];
    end
  end

  // Slot state update and head pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      slot_full <= '0;
      slot_deadline_known <= '0;
      slot_ready <= '0;
      slot_eligible <= '0;
      slot_overdue <= '0;
    end else begin
      if (grant) begin
        head <= (head == LAST_SLOT) ? '0 : head + 1'b1;
      end

      for (int s = 0; s < QUEUE_DEPTH; s++) begin
        if (write_enable[s][0]) begin
          slot_full[s] <= 1'b1;
          slot_deadline_known[s] <= 1'b0;
          slot_ready[s] <= 1'b0;
          slot_eligible[s] <= pin_side[SIDE_ELIGIBLE_BIT];
          slot_overdue[s] <= pin_side[SIDE_OVERDUE_BIT];
        end else if (grant & (head == SLOT_WIDTH'(s))) begin
          slot_full[s] <= 1'b0;
          slot_deadline_known[s] <= 1'b0;
          slot_ready[s] <= 1'b0;
        end else begin
          slot_deadline_known[s] <= slot_deadline_known[s] | write_enable[s][1];
          slot_ready[s] <= slot_full[s] & slot_deadline_known[s];
          slot_eligible[s] <= slot_eligible[s] | eligible_now[s];
          slot_overdue[s] <= slot_overdue[s] | overdue_now[s];
        end
      end
    end
  end

  // Head offered to the selector
  // The live comparison joins the sticky bit so that a deadline passed in this very cycle counts.
  assign head_ready = slot_ready[head];
  assign head_eligible = slot_eligible[head];
  assign head_overdue = slot_overdue[head] | overdue_now[head];
  assign head_deadline = slot_deadline[head];

  // Read state for beats 1 to 3
  logic                  reading;
  logic [SLOT_WIDTH-1:0] read_slot;
  logic [BEAT_WIDTH-1:0] read_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_slot <= '0;
      read_beat <= '0;
    end else if (grant) begin
      reading <= 1'b1;
      read_slot <= head;
      read_beat <= BEAT_WIDTH'(1);
    end else if (reading) begin
      reading <= (read_beat != LAST_BEAT);
      read_beat <= read_beat + 1'b1;
    end
  end

  // Read port
  // The output is zero while this queue is not being read, so the egress can OR all eight.
  logic [BEATS-1:0] read_select [QUEUE_DEPTH];

  always_comb begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      read_select[s][0] = grant & (head == SLOT_WIDTH'(s));
      for (int k = 1; k < BEATS; k++) begin
        read_select[s][k] = reading & (read_slot == SLOT_WIDTH'(s)) & (read_beat == BEAT_WIDTH'(k));
      end
    end
  end

  always_comb begin
    read_data = '0;
    read_tag = '0;
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      read_tag = read_tag | ({TAG_WIDTH{read_select[s][0]}} & {slot_flow[s], slot_deadline[s]});
      for (int k = 0; k < BEATS; k++) begin
        read_data = read_data | ({DATA_WIDTH{read_select[s][k]}} & slot_data[s][k]);
      end
    end
  end

endmodule
