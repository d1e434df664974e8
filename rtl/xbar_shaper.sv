// Ingress shaper of one port
// The first beat of each cell looks its flow up in the state RAM, and a four-cycle
// read-modify-write stamps the eligibility time and deadline and writes the flow state back.
// Cells wait in one of two cell buffers, filled and launched in turn, until all four beats are
// held and the destination has a credit, then go onto the row bus in four consecutive cycles.
// A background engine uses the RAM cycles that cells leave free for configuration accesses,
// the sweep of stale finish times and the rewrite of every word after reset.
module xbar_shaper
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_reset,
  input  logic                   scan_en,
  input  logic [TIME_WIDTH-1:0]  time_now,
  input  logic                   shape_en,
  input  logic [TOK_WIDTH-1:0]   token_depth,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [DATA_WIDTH-1:0]  in_data,
  input  logic [7:0]             in_flow,
  input  logic [2:0]             in_dest,

  output logic                   row_valid,
  output logic                   row_first,
  output logic [DATA_WIDTH-1:0]  row_data,
  output logic [SIDE_WIDTH-1:0]  row_side,
  input  logic [PORTS-1:0]       credit_in,

  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [7:0]             cfg_flow,
  input  logic [15:0]            cfg_incr,
  output logic                   cfg_done,
  output logic [15:0]            cfg_rdata,
  output logic                   init_done,

  output logic                   ram_ce,
  output logic                   ram_we,
  output logic [7:0]             ram_addr,
  output logic [63:0]            ram_wdata,
  // Bits [63:39] of the state word are always written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            ram_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_FULL = CREDIT_WIDTH'(QUEUE_DEPTH);
  localparam logic [TIME_WIDTH-1:0] LAG_LIMIT = TIME_WIDTH'(SWEEP_LAG_LIMIT);
  localparam int SWEEP_COUNT_WIDTH = $clog2(SWEEP_INTERVAL);

  typedef enum logic [2:0] {
    ENGINE_INIT,
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_CAPTURE,
    ENGINE_WRITE
  } engine_state_t;

  typedef enum logic [1:0] {
    OP_READ,
    OP_WRITE,
    OP_SWEEP
  } engine_op_t;

  // Time seen by the shaper
  logic [TIME_WIDTH-1:0] now;

  always_ff @(posedge clk) begin
    now <= time_now;
  end

  // Ingress register
  // Port inputs land in flops without logic in front. A beat counts only if in_ready was high
  // in the cycle that it was offered, which ready_last remembers.
  logic                  ingress_valid;
  logic [DATA_WIDTH-1:0] ingress_data;
  logic [7:0]            ingress_flow;
  logic [2:0]            ingress_dest;
  logic                  ready_last;

  always_ff @(posedge clk) begin
    ingress_valid <= in_valid;
    ingress_data <= in_data;
    ingress_flow <= in_flow;
    ingress_dest <= in_dest;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= in_ready;
    end
  end

  // Beat position
  // Cells are framed by counting four beats, so every cell on the row bus has four beats and
  // first beats arrive at least four cycles apart, which the RAM schedule depends on.
  logic       rx_buffer;
  logic [1:0] rx_index;
  logic       ingress_beat;
  logic       ingress_first;
  logic       ingress_final;

  assign ingress_beat = ingress_valid & ready_last;
  assign ingress_first = ingress_beat & (rx_index == 2'd0);
  assign ingress_final = ingress_beat & (rx_index == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_index <= 2'd0;
      rx_buffer <= 1'b0;
    end else if (ingress_beat) begin
      rx_index <= rx_index + 2'd1;
      if (ingress_final) begin
        rx_buffer <= ~rx_buffer;
      end
    end
  end

  // Stage 1 register
  logic       s1_valid;
  logic [7:0] s1_flow;
  logic       s1_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= ingress_first;
    end
  end

  always_ff @(posedge clk) begin
    if (ingress_first) begin
      s1_flow <= ingress_flow;
      s1_buffer <= rx_buffer;
    end
  end

  // Lag of the last finish time
  // The flow restarts at the current time when fin - now <= 0 as a signed 16-bit number. The
  // zero case is an equality compare, which runs beside the subtractor's carry chain.
  logic [TIME_WIDTH-1:0] read_fin;
  logic [TIME_WIDTH-1:0] read_lag;
  logic                  read_idle;

  assign read_fin = ram_rdata[STATE_FIN_LSB+4 +: TIME_WIDTH];
  assign read_lag = read_fin - now;
  assign read_idle = read_lag[TIME_WIDTH-1] | (read_fin == now);

  // Stage 2 stamp
  logic                  s2_valid;
  logic [7:0]            s2_flow;
  logic                  s2_buffer;
  logic [15:0]           s2_incr;
  logic [FIN_WIDTH-1:0]  s2_finish;
  logic [TOK_WIDTH-1:0]  s2_tokens;
  logic                  s2_idle;
  logic [TIME_WIDTH-1:0] s2_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_flow <= s1_flow;
      s2_buffer <= s1_buffer;
      s2_incr <= ram_rdata[STATE_INCR_LSB +: 16];
      s2_finish <= ram_rdata[STATE_FIN_LSB +: FIN_WIDTH];
      s2_tokens <= ram_rdata[STATE_TOK_LSB +: TOK_WIDTH];
      s2_idle <= read_idle;
      s2_now <= now;
    end
  end

  logic [FIN_WIDTH-1:0]  start_time;
  logic [TOK_WIDTH-1:0]  start_tokens;
  logic [TIME_WIDTH-1:0] stamp_eligible;
  logic [TOK_WIDTH-1:0]  stamp_tokens;
  logic [FIN_WIDTH-1:0]  stamp_finish;

  // An unshaped cell restarts its flow at now, so no lead built without shaping outlasts it
  always_comb begin
    if (s2_idle | !shape_en) begin
      start_time = {s2_now, 4'b0000};
      start_tokens = token_depth;
    end else begin
      start_time = s2_finish;
      start_tokens = s2_tokens;
    end

    if (!shape_en) begin
      stamp_eligible = s2_now;
      stamp_tokens = start_tokens;
    end else if (start_tokens != '0) begin
      stamp_eligible = s2_now;
      stamp_tokens = start_tokens - TOK_WIDTH'(1);
    end else begin
      stamp_eligible = start_time[FIN_WIDTH-1:4];
      stamp_tokens = '0;
    end

    stamp_finish = start_time + {4'b0000, s2_incr};
  end

  // Stage 3 write-back
  logic                 s3_valid;
  logic [7:0]           s3_flow;
  logic [15:0]          s3_incr;
  logic [FIN_WIDTH-1:0] s3_finish;
  logic [TOK_WIDTH-1:0] s3_tokens;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_flow <= s2_flow;
      s3_incr <= s2_incr;
      s3_finish <= stamp_finish;
      s3_tokens <= stamp_tokens;
    end
  end

  // Cell buffers
  // Each beat slot and each stamp is written once per cell, so they sit behind clock gates
  // and take their data without a multiplexer.
  logic [3:0][DATA_WIDTH-1:0] buffer_beat [2];
  logic [1:0][2:0]                 buffer_dest;
  logic [1:0][7:0]                 buffer_flow;
  logic [1:0][TIME_WIDTH-1:0]      buffer_eligible_time;
  logic [1:0][TIME_WIDTH-1:0]      buffer_deadline;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar i = 0; i < 4; i++) begin : g_beat
      logic                  write_en;
      logic                  beat_clk;
      logic [DATA_WIDTH-1:0] beat_store;

      assign write_en = ingress_beat & (rx_buffer == 1'(b)) & (rx_index == 2'(i));

      xbar_icg u_icg (
        .clk(clk),
        .en(write_en),
        .test_en(scan_en),
        .gclk(beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_store <= ingress_data;
      end

      assign buffer_beat[b][i] = beat_store;

      // Destination and flow with beat 0
      if (i == 0) begin : g_head
        logic [2:0] dest_store;
        logic [7:0] flow_store;

        always_ff @(posedge beat_clk) begin
          dest_store <= ingress_dest;
          flow_store <= ingress_flow;
        end

        assign buffer_dest[b] = dest_store;
        assign buffer_flow[b] = flow_store;
      end
    end

    // Stamp from stage 2
    logic                  stamp_en;
    logic                  stamp_clk;
    logic [TIME_WIDTH-1:0] eligible_store;
    logic [TIME_WIDTH-1:0] deadline_store;

    assign stamp_en = s2_valid & (s2_buffer == 1'(b));

    xbar_icg u_stamp_icg (
      .clk(clk),
      .en(stamp_en),
      .test_en(scan_en),
      .gclk(stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      eligible_store <= stamp_eligible;
      deadline_store <= stamp_finish[FIN_WIDTH-1:4];
    end

    assign buffer_eligible_time[b] = eligible_store;
    assign buffer_deadline[b] = deadline_store;
  end

  // Launch decision
  logic                                launching;
  logic [1:0]                          launch_beat;
  logic                                launch_buffer;
  logic                                tx_buffer;
  logic [1:0]                          buffer_full;
  logic [1:0]                          buffer_stamped;
  logic [1:0]                          buffer_eligible;
  logic [1:0]                          buffer_overdue;
  logic [PORTS-1:0][CREDIT_WIDTH-1:0]  credit_count;
  logic [PORTS-1:0]                    credit_pulse;
  logic [PORTS-1:0]                    credit_ready;
  logic [2:0]                          head_dest;
  logic                                launch_start;

  // A credit that arrived in the last cycle counts at once, to close the loop in 8 cycles
  for (genvar k = 0; k < PORTS; k++) begin : g_credit_ready
    assign credit_ready[k] = (credit_count[k] != '0) | credit_pulse[k];
  end

  assign head_dest = buffer_dest[tx_buffer];
  assign launch_start = !launching & buffer_full[tx_buffer] & buffer_stamped[tx_buffer] & credit_ready[head_dest];

  // Launch sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launching <= 1'b0;
      launch_beat <= 2'd0;
      tx_buffer <= 1'b0;
    end else if (launch_start) begin
      launching <= 1'b1;
      launch_beat <= 2'd1;
      tx_buffer <= ~tx_buffer;
    end else if (launching) begin
      launch_beat <= launch_beat + 2'd1;
      if (launch_beat == 2'd3) begin
        launching <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch_start) begin
      launch_buffer <= tx_buffer;
    end
  end

  // Row bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
    end else begin
      row_valid <= launch_start | launching;
      row_first <= launch_start;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_start) begin
      row_data <= buffer_beat[tx_buffer][0];
      row_side <= {3'b000, buffer_overdue[tx_buffer], buffer_eligible[tx_buffer], buffer_eligible_time[tx_buffer], head_dest};
    end else if (launching) begin
      row_data <= buffer_beat[launch_buffer][launch_beat];
      if (launch_beat == 2'd1) begin
        row_side <= {buffer_flow[launch_buffer], buffer_deadline[launch_buffer]};
      end else begin
        row_side <= '0;
      end
    end
  end

  // Buffer state and sticky bits
  // A held stamp can fall out of the modulo range while it waits for a credit, so the
  // eligible and overdue bits are kept sticky while the comparison is still in range.
  for (genvar b = 0; b < 2; b++) begin : g_buffer_state
    logic [TIME_WIDTH-1:0] eligible_gap;
    logic [TIME_WIDTH-1:0] deadline_gap;
    logic                  eligible_now;
    logic                  overdue_now;
    logic                  launch_this;

    assign eligible_gap = buffer_eligible_time[b] - now;
    assign deadline_gap = buffer_deadline[b] - now;
    assign eligible_now = eligible_gap[TIME_WIDTH-1] | (buffer_eligible_time[b] == now);
    assign overdue_now = deadline_gap[TIME_WIDTH-1];
    assign launch_this = launch_start & (tx_buffer == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_full[b] <= 1'b0;
        buffer_stamped[b] <= 1'b0;
        buffer_eligible[b] <= 1'b0;
        buffer_overdue[b] <= 1'b0;
      end else begin
        if (ingress_final & (rx_buffer == 1'(b))) begin
          buffer_full[b] <= 1'b1;
        end else if (launch_this) begin
          buffer_full[b] <= 1'b0;
        end

        if (s2_valid & (s2_buffer == 1'(b))) begin
          buffer_stamped[b] <= 1'b1;
          buffer_eligible[b] <= 1'b0;
          buffer_overdue[b] <= 1'b0;
        end else if (launch_this) begin
          buffer_stamped[b] <= 1'b0;
        end else if (buffer_stamped[b]) begin
          buffer_eligible[b] <= buffer_eligible[b] | eligible_now;
          buffer_overdue[b] <= buffer_overdue[b] | overdue_now;
        end
      end
    end
  end

  // Credits per output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= credit_in;
    end
  end

  for (genvar k = 0; k < PORTS; k++) begin : g_credit
    logic taken;

    assign taken = launch_start & (head_dest == 3'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[k] <= CREDIT_FULL;
      end else if (taken & !credit_pulse[k]) begin
        credit_count[k] <= credit_count[k] - CREDIT_WIDTH'(1);
      end else if (!taken & credit_pulse[k]) begin
        credit_count[k] <= credit_count[k] + CREDIT_WIDTH'(1);
      end
    end
  end

  // Ingress flow control
  // Beats are counted against the eight beat slots, and a buffer is given back when its
  // launch starts, since a new beat k is written only after the old beat k has left. in_ready
  // for the next cycle assumes that a beat is taken in this one whenever in_ready is high.
  logic [3:0] occupancy;
  logic [3:0] occupancy_next;

  always_comb begin
    occupancy_next = occupancy;
    if (ingress_beat) begin
      occupancy_next = occupancy_next + 4'd1;
    end
    if (launch_start) begin
      occupancy_next = occupancy_next - 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 4'd0;
      in_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      in_ready <= init_done & ((occupancy_next + {3'b000, in_ready}) < 4'd8);
    end
  end

  // Configuration request register
  // The request fields are the same at every shaper, so each shaper's register is kept apart in
  // synthesis to stand beside its engine. A served request is not taken again until
  // request_valid has fallen, because the response reaches xbar_cfg through a register.
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_flow;
  logic [15:0] request_incr;
  logic        request_served;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_flow <= cfg_flow;
    request_incr <= cfg_incr;
  end

  // Background engine
  engine_state_t        engine_state;
  engine_op_t           op_kind;
  logic [7:0]           op_flow;
  logic [15:0]          op_incr;
  logic [FIN_WIDTH-1:0] op_finish;
  logic [TOK_WIDTH-1:0] op_tokens;
  logic                 op_touched;
  logic [7:0]           init_addr;
  logic                 init_phase;
  logic                 init_last;
  logic                 init_start;
  logic                 init_defaults;
  logic                 init_cfg_began;
  logic                 cfg_reset_q;
  logic                 defaults_pending;
  logic [SWEEP_COUNT_WIDTH-1:0] sweep_count;
  logic                 sweep_pending;
  logic [7:0]           sweep_flow;

  // Flows in the read-modify-write
  logic slot_free;
  logic early_match;
  logic late_match;
  logic any_match;
  logic sweep_in_flight;
  logic op_busy;
  logic merge_now;

  assign slot_free = !ingress_first & !s3_valid;
  assign early_match = (ingress_first & (ingress_flow == op_flow)) | (s1_valid & (s1_flow == op_flow)) | (s2_valid & (s2_flow == op_flow));
  assign late_match = s3_valid & (s3_flow == op_flow);
  assign any_match = early_match | late_match;
  assign sweep_in_flight = (ingress_first & (ingress_flow == sweep_flow)) | (s1_valid & (s1_flow == sweep_flow)) | (s2_valid & (s2_flow == sweep_flow)) | (s3_valid & (s3_flow == sweep_flow));
  assign op_busy = (engine_state == ENGINE_READ) | (engine_state == ENGINE_CAPTURE) | (engine_state == ENGINE_WRITE);

  // A rate write to a flow in flight lands in that cell's write-back, because the cell's
  // write would otherwise overwrite it with the old rate.
  assign merge_now = op_busy & (op_kind == OP_WRITE) & late_match;

  // Sweep test
  logic [TIME_WIDTH-1:0] sweep_gap;
  logic                  sweep_clamp;
  logic                  sweep_drop;
  logic [TIME_WIDTH-1:0] clamp_time;

  assign sweep_gap = op_finish[FIN_WIDTH-1:4] - now;
  assign sweep_clamp = sweep_gap[TIME_WIDTH-1] & !sweep_gap[TIME_WIDTH-2];
  assign sweep_drop = op_touched | any_match;
  assign clamp_time = now - LAG_LIMIT;

  // Engine access
  logic        engine_access;
  logic        engine_write;
  logic [7:0]  engine_addr;
  logic [63:0] engine_wdata;
  logic [15:0] init_incr;

  assign init_incr = init_defaults ? DEFAULT_INCR : ram_rdata[STATE_INCR_LSB +: 16];

  always_comb begin
    engine_access = 1'b0;
    engine_write = 1'b0;
    engine_addr = op_flow;
    engine_wdata = {25'b0, op_tokens, op_finish, op_incr};
    case (engine_state)
      ENGINE_INIT: begin
        engine_access = 1'b1;
        engine_write = init_phase;
        engine_addr = init_addr;
        engine_wdata = {25'b0, token_depth, now, 4'b0000, init_incr};
      end
      ENGINE_READ: begin
        engine_access = slot_free;
      end
      ENGINE_WRITE: begin
        engine_write = 1'b1;
        if (op_kind == OP_SWEEP) begin
          engine_access = slot_free & !sweep_drop & sweep_clamp;
          engine_wdata = {25'b0, token_depth, clamp_time, 4'b0000, op_incr};
        end else begin
          engine_access = slot_free & !early_match;
        end
      end
      default: begin
        engine_access = 1'b0;
      end
    endcase
  end

  // RAM port
  // Cells own the read in their cycle 0 and the write in their cycle 3, and the engine takes
  // whatever is left.
  logic [15:0] write_back_incr;

  assign write_back_incr = merge_now ? op_incr : s3_incr;

  always_comb begin
    if (ingress_first) begin
      ram_ce = 1'b1;
      ram_we = 1'b0;
      ram_addr = ingress_flow;
    end else if (s3_valid) begin
      ram_ce = 1'b1;
      ram_we = 1'b1;
      ram_addr = s3_flow;
    end else begin
      ram_ce = engine_access;
      ram_we = engine_write;
      ram_addr = engine_addr;
    end

    if (s3_valid) begin
      ram_wdata = {25'b0, s3_tokens, s3_finish, write_back_incr};
    end else begin
      ram_wdata = engine_wdata;
    end
  end

  // Engine sequence
  assign init_last = init_phase & (init_addr == 8'(FLOWS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_INIT;
      init_addr <= 8'h00;
      init_phase <= 1'b0;
      init_done <= 1'b0;
      cfg_done <= 1'b0;
      request_served <= 1'b0;
      sweep_flow <= 8'h00;
      op_kind <= OP_READ;
    end else begin
      cfg_done <= 1'b0;
      if (!request_valid) begin
        request_served <= 1'b0;
      end
      case (engine_state)
        ENGINE_INIT: begin
          init_phase <= ~init_phase;
          if (init_phase) begin
            init_addr <= init_addr + 8'h01;
          end
          if (init_last) begin
            init_done <= 1'b1;
            engine_state <= ENGINE_IDLE;
          end
        end

        ENGINE_IDLE: begin
          if (sweep_pending) begin
            sweep_flow <= sweep_flow + 8'h01;
            if (!sweep_in_flight) begin
              op_kind <= OP_SWEEP;
              op_flow <= sweep_flow;
              engine_state <= ENGINE_READ;
            end
          end else if (request_valid & !request_served) begin
            op_kind <= engine_op_t'(request_write ? OP_WRITE : OP_READ);
            op_flow <= request_flow;
            op_incr <= request_incr;
            engine_state <= ENGINE_READ;
          end
        end

        ENGINE_READ: begin
          if (merge_now) begin
            cfg_done <= 1'b1;
            request_served <= 1'b1;
            engine_state <= ENGINE_IDLE;
          end else if (slot_free) begin
            engine_state <= ENGINE_CAPTURE;
          end
        end

        ENGINE_CAPTURE: begin
          op_finish <= ram_rdata[STATE_FIN_LSB +: FIN_WIDTH];
          op_tokens <= ram_rdata[STATE_TOK_LSB +: TOK_WIDTH];
          if (op_kind == OP_SWEEP) begin
            op_incr <= ram_rdata[STATE_INCR_LSB +: 16];
            engine_state <= ENGINE_WRITE;
          end else if (op_kind == OP_READ) begin
            cfg_rdata <= ram_rdata[STATE_INCR_LSB +: 16];
            cfg_done <= 1'b1;
            request_served <= 1'b1;
            engine_state <= ENGINE_IDLE;
          end else if (merge_now) begin
            cfg_done <= 1'b1;
            request_served <= 1'b1;
            engine_state <= ENGINE_IDLE;
          end else begin
            engine_state <= ENGINE_WRITE;
          end
        end

        ENGINE_WRITE: begin
          if (op_kind == OP_SWEEP) begin
            if (sweep_drop | !sweep_clamp | slot_free) begin
              engine_state <= ENGINE_IDLE;
            end
          end else if (merge_now | engine_access) begin
            cfg_done <= 1'b1;
            request_served <= 1'b1;
            engine_state <= ENGINE_IDLE;
          end
        end

        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // Sweep drop tracking
  // A sweep write is dropped when a cell of the same flow was in its read-modify-write at
  // any time between the sweep's read and its write.
  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_IDLE) begin
      op_touched <= 1'b0;
    end else begin
      op_touched <= op_touched | any_match;
    end
  end

  // Sweep timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_pending <= 1'b0;
    end else begin
      sweep_count <= sweep_count + SWEEP_COUNT_WIDTH'(1);
      if (sweep_count == '1) begin
        sweep_pending <= 1'b1;
      end else if (engine_state == ENGINE_IDLE) begin
        sweep_pending <= 1'b0;
      end
    end
  end

  // Default rates
  // defaults_pending survives a core reset and is set while the registered copy of the
  // configuration reset is asserted. An initialization samples it in its first cycle
  // (init_defaults) and uses that choice for all 256 words. At its end it clears the flag if
  // the sampled value was 1 and no configuration reset began during it (init_cfg_began), so a
  // configuration reset that rises during an initialization leaves the flag set for the next
  // one, and one that is still asserted at the end sets it again.
  assign init_start = (engine_state == ENGINE_INIT) & !init_phase & (init_addr == 8'h00);

  always_ff @(posedge clk) begin
    cfg_reset_q <= cfg_reset;
    if (init_start) begin
      init_defaults <= defaults_pending;
      init_cfg_began <= cfg_reset & !cfg_reset_q;
    end else if (cfg_reset & !cfg_reset_q) begin
      init_cfg_began <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      defaults_pending <= 1'b1;
    end else if ((engine_state == ENGINE_INIT) & init_last & init_defaults & !init_cfg_began) begin
      defaults_pending <= 1'b0;
    end
  end

endmodule
