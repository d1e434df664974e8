// Reference model of the shaper stamping, flow state and tile selection
package xbar_model_pkg;

  localparam int PORTS = 8;
  localparam int FLOWS = 256;
  localparam int BEATS = 4;
  localparam int QUEUE_DEPTH = xbar_pkg::QUEUE_DEPTH;

  // Increment bound factor: every cell a flow can have waiting in eight tiles,
  // a full token bucket, the cells held in the shaper and one spare.
  localparam int INCR_FACTOR = 8 * QUEUE_DEPTH + 7 + 4;
  localparam longint INCR_LIMIT = 64'd1 << 19;

  localparam logic [15:0] DEFAULT_INCR = 16'h0010;
  localparam logic [2:0] DEFAULT_DEPTH = 3'd2;
  localparam bit DEFAULT_SHAPE_EN = 1'b1;
  localparam longint SWEEP_LAG = 64'd1 << 14;

  // Register map
  localparam logic [15:0] ADDR_VERSION = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_TILE_BASE = 16'h0100;
  localparam logic [15:0] ADDR_RATE_BASE = 16'h2000;
  localparam logic [31:0] VERSION_VALUE = 32'h5842_0001;
  localparam int TILE_REG_ID = 0;
  localparam int TILE_REG_CTRL = 1;
  localparam int TILE_REG_CELLS = 2;
  localparam int TILE_REG_OVERDUE = 3;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Flow state as the SRAM word holds it, with the finish time also kept
  // unwrapped. The unwrapped copy lets the model apply the background sweep
  // lazily: a clamp changes no stamp, it only keeps the wrapped lag in range.
  typedef struct {
    logic [15:0] incr;
    logic [19:0] fin;
    logic [2:0] tok;
    longint fin_abs;
  } flow_t;

  typedef struct {
    logic [15:0] eligible;
    logic [15:0] deadline;
  } stamp_t;

  typedef struct {
    bit valid;
    bit eligible;
    bit overdue;
    logic [15:0] deadline;
  } head_t;

  function automatic logic [15:0] rate_address(int port, int flow);
    return ADDR_RATE_BASE + 16'(port * 16'h0400) + 16'(flow * 4);
  endfunction

  function automatic logic [15:0] tile_address(int tile, int register);
    return ADDR_TILE_BASE + 16'(tile * 16'h0010) + 16'(register * 4);
  endfunction

  function automatic bit incr_legal(logic [15:0] incr);
    return longint'(INCR_FACTOR) * longint'(incr) < INCR_LIMIT;
  endfunction

  // Initialization after a core reset
  function automatic void init_flow(inout flow_t state, input longint now_abs, input logic [2:0] depth,
                                    input bit defaults);
    if (defaults)
      state.incr = DEFAULT_INCR;
    state.fin_abs = now_abs <<< 4;
    state.fin = state.fin_abs[19:0];
    state.tok = depth;
  endfunction

  // Background sweep clamp
  function automatic void sweep_clamp(inout flow_t state, input longint now_abs, input logic [2:0] depth);
    if ((state.fin_abs >>> 4) - now_abs < -SWEEP_LAG) begin
      state.fin_abs = (now_abs - SWEEP_LAG) <<< 4;
      state.fin = state.fin_abs[19:0];
      state.tok = depth;
    end
  endfunction

  // Stamping of one cell; returns 0 when the wrapped and the unwrapped lag disagree
  function automatic bit stamp_cell(inout flow_t state, input longint now_abs, input logic [2:0] depth,
                                    input bit shape_en, output stamp_t stamp);
    logic [15:0] now;
    logic [15:0] lag;
    logic [19:0] start;
    longint start_abs;
    logic [2:0] tokens;
    logic [19:0] finish;
    bit consistent;

    sweep_clamp(state, now_abs, depth);
    now = now_abs[15:0];
    lag = state.fin[19:4] - now;
    consistent = ($signed(lag) <= 0) == ((state.fin_abs >>> 4) - now_abs <= 0);

    // Restart at now
    if ($signed(lag) <= 0 || !shape_en) begin
      start = {now, 4'b0};
      start_abs = now_abs <<< 4;
      tokens = depth;
    end else begin
      start = state.fin;
      start_abs = state.fin_abs;
      tokens = state.tok;
    end

    if (!shape_en) begin
      stamp.eligible = now;
    end else if (tokens > 0) begin
      stamp.eligible = now;
      tokens = tokens - 3'd1;
    end else begin
      stamp.eligible = start[19:4];
      tokens = 3'd0;
    end

    finish = start + 20'(state.incr);
    stamp.deadline = finish[19:4];
    state.fin = finish;
    state.fin_abs = start_abs + longint'(state.incr);
    state.tok = tokens;
    return consistent;
  endfunction

  // Selector: overdue heads first, round-robin after the input of the last
  // overdue grant; then the smallest deadline minus now, ties to the lowest input
  function automatic int select_head(head_t heads[PORTS], logic [15:0] now, int last_overdue);
    int best;
    logic [15:0] best_slack;
    logic [15:0] slack;

    for (int step = 1; step <= PORTS; step++) begin
      int input_index;
      input_index = (last_overdue + step) % PORTS;
      if (heads[input_index].valid && heads[input_index].eligible && heads[input_index].overdue)
        return input_index;
    end

    best = -1;
    best_slack = '1;
    for (int input_index = 0; input_index < PORTS; input_index++) begin
      if (heads[input_index].valid && heads[input_index].eligible) begin
        slack = heads[input_index].deadline - now;
        if (best < 0 || slack < best_slack) begin
          best = input_index;
          best_slack = slack;
        end
      end
    end
    return best;
  endfunction

endpackage
