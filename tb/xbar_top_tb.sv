// Self-checking top-level testbench of Acrylic-XBAR
module xbar_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import xbar_model_pkg::*;
  import xbar_bench_pkg::*;

  // Latency figures of the specification: beat 0 of a cell accepted in cycle a is on
  // the row pins in a + 6, in the tile's pin register in a + 7 and on eg_data in a + 13.
  // A tile takes at most 9 cycles from its pin register to its egress pins.
  localparam int SHAPER_TO_ROW = 6;
  localparam int TOP_LATENCY = 13;
  localparam int TILE_LATENCY_LIMIT = 9;
  localparam int AXI_RESPONSE_LIMIT = 2 * 64;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 16;
  localparam int INIT_MIN_CYCLES = 512;
  localparam int INIT_MAX_CYCLES = 540;
  localparam int RESET_SETTLE = 8;

  // Reset pipelines of the RTL. The shapers' copy of cfg_rst_n changes four clk edges after
  // the first cfg_clk edge that samples the port (a second cfg_clk register, then two clk
  // registers). A shaper's initialization starts one edge after the first clk edge that
  // samples rst_n high, because its reset passes two registers.
  localparam int CFG_COPY_DELAY = 4;
  localparam int INIT_START_DELAY = 1;
  localparam int INIT_CYCLES = 512;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // Clocks
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  longint cycle = 0;
  real period_ns = 1.111;

  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Ports
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [7:0] in_valid = '0;
  logic [7:0] in_ready;
  logic [511:0] in_data = '0;
  logic [7:0] in_last = '0;
  logic [191:0] in_tag = '0;
  logic [23:0] in_dest = '0;
  logic [7:0] eg_valid;
  logic [7:0] eg_ready = '0;
  logic [511:0] eg_data;
  logic [7:0] eg_last;
  logic [191:0] eg_tag;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [15:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [15:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  xbar_top dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_tag(in_tag),
    .in_dest(in_dest),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .eg_data(eg_data),
    .eg_last(eg_last),
    .eg_tag(eg_tag),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reporting
  int errors = 0;
  string test_name = "workload";
  longint watchdog_cycles = 400000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Reset state
  int core_reset_left = 48;
  bit core_reset_active = 1'b1;
  int core_reset_cycles = 0;
  longint core_release_edge = -1;
  bit init_done = 1'b0;
  longint init_done_edge = -1;
  bit [7:0] ready_seen = '0;
  int epoch = 0;
  bit monitor_on = 1'b0;

  int cfg_reset_left = 20;
  bit cfg_reset_active = 1'b1;
  int cfg_reset_cycles = 0;
  longint cfg_assert_edge = -1;
  longint cfg_release_edge = -1;
  int cfg_reset_count = 0;

  // Time base origin: now = floor((edge - origin) / 4) for a first beat accepted at edge
  bit origin_known = 1'b0;
  longint origin = 0;
  longint origin_low = -NEVER;
  longint origin_high = NEVER;

  function automatic longint floor_div4(longint value);
    if (value >= 0)
      return value / 4;
    return -((-value + 3) / 4);
  endfunction

  function automatic longint now_at(longint at_edge);
    return floor_div4(at_edge - origin);
  endfunction

  // Model state
  flow_t flows [PORTS][FLOWS];
  logic [15:0] rate_config [PORTS][FLOWS];
  bit flow_used [PORTS][FLOWS];
  rate_change_t rate_changes [PORTS][FLOWS][$];
  logic [2:0] model_depth = DEFAULT_DEPTH;
  bit model_shape_en = DEFAULT_SHAPE_EN;
  bit defaults_pending = 1'b1;
  bit init_uses_defaults = 1'b1;
  bit cfg_reset_during_init = 1'b0;
  bit defaults_clear_due = 1'b0;
  longint init_start_edge = NEVER;

  // Port state of the configuration reset at the last ticks, newest in bit 0
  bit [CFG_COPY_DELAY + 3:0] cfg_reset_trail = '1;

  // Scoreboard
  cell_c source_q [PORTS][$];
  cell_c expect_q [PORTS][PORTS][$];
  cell_c stamp_q [PORTS][$];
  int next_cell_id = 0;
  longint accepted_total = 0;
  longint sent_total = 0;
  longint lost_total = 0;
  longint sent_since_reset [PORTS];
  longint checked_total = 0;

  // Throughput window, by the edge of the first beat
  longint window_start = NEVER;
  longint window_end = NEVER;
  longint window_accepted [PORTS];
  longint window_sent [PORTS];

  // Overdue round-robin check and drain watch per output
  bit order_check [PORTS];
  int order_last [PORTS];
  longint order_checked = 0;
  longint overdue_sent [PORTS];
  bit drain_watch [PORTS];

  // Slack allowed between eligibility and egress for cells sent alone
  localparam int ELIGIBLE_SLACK = 24;

  // A prompt cell is alone at its output and must show on eg_data within this many
  // edges of the edge at which time_now reaches its eligibility time: time distribution,
  // the selector's two stages, the grant and the egress read and output registers. A
  // cell that waits one cell time too long then always fails.
  localparam int ELIGIBLE_DELAY = 8;
  longint prompt_checked = 0;
  longint prompt_future = 0;
  longint prompt_worst = -NEVER;

  // Deadline order under contention
  bit edf_check [PORTS];
  longint edf_checked = 0;
  longint edf_ties = 0;
  longint edf_overdue_checked = 0;
  longint edf_overdue_sure [PORTS];
  longint edf_overdue_unsure [PORTS];

  // Ingress generators
  typedef enum int {DEST_SPREAD, DEST_FIXED, DEST_RANDOM} dest_rule_t;
  bit gen_on [PORTS];
  dest_rule_t gen_rule [PORTS];
  int gen_dest [PORTS];
  int gen_index [PORTS];
  int gen_gap_pct [PORTS];
  int gen_flow_low [PORTS];
  int gen_flow_high [PORTS];
  longint gen_limit [PORTS];

  // Ingress drivers
  cell_c current [PORTS];
  int beat_index [PORTS];
  int gap_left [PORTS];

  // Egress sinks
  typedef enum int {EG_ALWAYS, EG_RANDOM, EG_HOLD} eg_mode_t;
  eg_mode_t eg_mode [PORTS];
  int eg_ready_pct [PORTS];
  int rx_beat [PORTS];
  logic [63:0] rx_data [PORTS][BEATS];
  logic [23:0] rx_tag [PORTS];
  longint rx_first_edge [PORTS];
  longint rx_valid_edge [PORTS];
  bit [7:0] eg_hs_previous = '0;
  bit [7:0] eg_stall_previous = '0;
  logic [63:0] eg_data_previous [PORTS];
  logic [23:0] eg_tag_previous [PORTS];
  logic [7:0] eg_last_previous = '0;

  event clk_tick_ev;
  event cfg_tick_ev;

  // Model operations
  function automatic void model_core_init();
    for (int port = 0; port < PORTS; port++) begin
      for (int flow = 0; flow < FLOWS; flow++) begin
        if (init_uses_defaults)
          rate_config[port][flow] = DEFAULT_INCR;
        flows[port][flow].incr = rate_config[port][flow];
        init_flow(flows[port][flow], 0, model_depth, init_uses_defaults);
        flow_used[port][flow] = 1'b0;
        while (rate_changes[port][flow].size() > 0 && rate_changes[port][flow][0].end_edge != NEVER)
          void'(rate_changes[port][flow].pop_front());
      end
    end
  endfunction

  // Stamps as unwrapped times, from the now at which the cell was stamped
  function automatic longint unwrap(cell_c c, logic [15:0] stamp);
    return c.now_abs + longint'($signed(16'(stamp - c.now_abs[15:0])));
  endfunction

  function automatic void check_cell(cell_c c);
    logic [23:0] expected;
    longint now_depart;
    expected = {c.flow, c.stamp.deadline};
    checked_total++;
    if ($signed(16'(c.tag_out[15:0] - c.now_abs[15:0])) < 0)
      fail($sformatf("%s: deadline %0d is not within 2^15 cell times ahead of now %0d", c.describe(),
                     c.tag_out[15:0], c.now_abs));
    if (c.tag_out !== expected)
      fail($sformatf("%s: eg_tag %h, model %h (E %0d, now %0d)", c.describe(), c.tag_out, expected,
                     c.stamp.eligible, c.now_abs));
    now_depart = now_at(c.depart_edge);
    if (unwrap(c, c.stamp.eligible) > now_depart)
      fail($sformatf("%s left at now %0d before its eligibility time %0d", c.describe(), now_depart,
                     c.stamp.eligible));
    if (c.alone) begin
      longint eligible_edge;
      longint ready_edge;
      eligible_edge = origin + 4 * unwrap(c, c.stamp.eligible);
      ready_edge = c.first_edge + SHAPER_TO_ROW + TILE_LATENCY_LIMIT;
      if (eligible_edge + TILE_LATENCY_LIMIT > ready_edge)
        ready_edge = eligible_edge + TILE_LATENCY_LIMIT;
      if (c.valid_edge > ready_edge + ELIGIBLE_SLACK)
        fail($sformatf("%s eligible at edge %0d but shown only at edge %0d", c.describe(), eligible_edge,
                       c.valid_edge));
    end
    if (c.prompt) begin
      longint eligible_edge;
      longint ready_edge;
      eligible_edge = origin + 4 * unwrap(c, c.stamp.eligible);
      ready_edge = c.first_edge + SHAPER_TO_ROW + TILE_LATENCY_LIMIT;
      prompt_checked++;
      if (eligible_edge + ELIGIBLE_DELAY > ready_edge) begin
        ready_edge = eligible_edge + ELIGIBLE_DELAY;
        prompt_future++;
        if (c.valid_edge - eligible_edge > prompt_worst)
          prompt_worst = c.valid_edge - eligible_edge;
      end
      if (c.valid_edge > ready_edge)
        fail($sformatf("%s eligible at edge %0d (E %0d) but shown only at edge %0d, %0d allowed", c.describe(),
                       eligible_edge, c.stamp.eligible, c.valid_edge, ready_edge));
    end
  endfunction

  function automatic void stamp_pending(int port);
    while (stamp_q[port].size() > 0) begin
      cell_c c;
      flow_t trial;
      stamp_t trial_stamp;
      c = stamp_q[port][0];
      if (c.epoch != epoch) begin
        void'(stamp_q[port].pop_front());
        continue;
      end
      if (!origin_known)
        return;
      c.now_abs = now_at(c.first_edge);
      while (rate_changes[port][c.flow].size() > 0) begin
        rate_change_t change;
        change = rate_changes[port][c.flow][0];
        if (c.first_edge > change.end_edge) begin
          flows[port][c.flow].incr = change.value;
          void'(rate_changes[port][c.flow].pop_front());
          continue;
        end
        if (c.first_edge > change.start_edge) begin
          if (!c.observed)
            return;
          trial = flows[port][c.flow];
          trial.incr = change.value;
          void'(stamp_cell(trial, c.now_abs, model_depth, model_shape_en, trial_stamp));
          if (c.tag_out[15:0] == trial_stamp.deadline) begin
            flows[port][c.flow].incr = change.value;
            void'(rate_changes[port][c.flow].pop_front());
            continue;
          end
        end
        break;
      end
      if (!stamp_cell(flows[port][c.flow], c.now_abs, model_depth, model_shape_en, c.stamp))
        fail($sformatf("%s: flow state out of the model's range", c.describe()));
      c.stamped = 1'b1;
      void'(stamp_q[port].pop_front());
      if (c.observed)
        check_cell(c);
    end
  endfunction

  // The first cell of a flow after a core reset restarts at now, so D - incr gives now
  function automatic void calibration_observe(cell_c c);
    longint value;
    if (origin_known || !c.fresh || c.epoch != epoch || rate_changes[c.port][c.flow].size() != 0)
      return;
    value = longint'(16'(c.tag_out[15:0] - 16'(flows[c.port][c.flow].incr[15:4])));
    if (c.first_edge - 4 * value - 3 > origin_low)
      origin_low = c.first_edge - 4 * value - 3;
    if (c.first_edge - 4 * value < origin_high)
      origin_high = c.first_edge - 4 * value;
    if (origin_low > origin_high) begin
      fail($sformatf("time base: %s implies now %0d, which no origin fits", c.describe(), value));
      origin_high = origin_low;
    end
    if (origin_low == origin_high) begin
      origin_known = 1'b1;
      origin = origin_low;
      $display("cycle %0d: time base origin at edge %0d, %0d edges after the core reset ended", cycle,
               origin, origin - core_release_edge);
      for (int port = 0; port < PORTS; port++)
        stamp_pending(port);
    end
  endfunction

  function automatic int pending_for_output(int output_index);
    int count;
    count = 0;
    for (int port = 0; port < PORTS; port++)
      count += expect_q[port][output_index].size();
    return count;
  endfunction

  function automatic bit surely_overdue(cell_c c, longint grant_now);
    if (!c.stamped)
      return 1'b0;
    return unwrap(c, c.stamp.deadline) < grant_now - 1;
  endfunction

  // Overdue heads leave in round-robin order; checked where every head is surely overdue
  function automatic void order_observe(int output_index, cell_c c);
    head_t heads [PORTS];
    bit all_sure;
    longint grant_now;
    int expected;
    grant_now = now_at(c.depart_edge - 16);
    all_sure = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      heads[port].valid = expect_q[port][output_index].size() > 0;
      heads[port].eligible = 1'b1;
      heads[port].overdue = 1'b1;
      heads[port].deadline = '0;
      if (heads[port].valid && !surely_overdue(expect_q[port][output_index][0], grant_now))
        all_sure = 1'b0;
    end
    if (all_sure && order_last[output_index] >= 0) begin
      expected = select_head(heads, '0, order_last[output_index]);
      order_checked++;
      if (expected != c.port)
        fail($sformatf("output %0d: %s left, but overdue round-robin after input %0d gives input %0d",
                       output_index, c.describe(), order_last[output_index], expected));
    end
    order_last[output_index] = surely_overdue(c, grant_now) ? c.port : -1;
    if (surely_overdue(c, grant_now))
      overdue_sent[output_index]++;
  endfunction

  // State of a head at its grant: 0 eligible and not overdue, 1 eligible and overdue,
  // -1 unknown. The grant lies at most 16 edges before the departure while the output
  // is ready, and anywhere before it while the output is held, so a head is surely not
  // overdue only by the departure's now.
  function automatic int head_state(cell_c c, longint depart_now, longint grant_now);
    longint deadline;
    if (!c.stamped || unwrap(c, c.stamp.eligible) > c.now_abs)
      return -1;
    deadline = unwrap(c, c.stamp.deadline);
    if (deadline >= depart_now + 2)
      return 0;
    if (deadline < grant_now - 1)
      return 1;
    return -1;
  endfunction

  // Every departure must be the head that the selection rule picks among the queue
  // heads left at that output, whenever the state of every head is certain
  function automatic void edf_observe(int output_index, cell_c c);
    head_t heads [PORTS];
    longint depart_now;
    longint grant_now;
    int state;
    int expected;
    int own_state;
    bit known;
    bit any_overdue;
    int equal;
    depart_now = now_at(c.depart_edge);
    grant_now = now_at(c.depart_edge - 16);
    known = 1'b1;
    any_overdue = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      heads[port].valid = expect_q[port][output_index].size() > 0;
      heads[port].eligible = 1'b1;
      heads[port].overdue = 1'b0;
      heads[port].deadline = '0;
      if (heads[port].valid) begin
        state = head_state(expect_q[port][output_index][0], depart_now, grant_now);
        if (state < 0)
          known = 1'b0;
        heads[port].overdue = state == 1;
        any_overdue |= state == 1;
        heads[port].deadline = expect_q[port][output_index][0].stamp.deadline;
      end
    end
    own_state = head_state(c, depart_now, grant_now);
    if (known && (!any_overdue || order_last[output_index] >= 0)) begin
      expected = select_head(heads, 16'(depart_now), order_last[output_index]);
      edf_checked++;
      if (any_overdue)
        edf_overdue_checked++;
      equal = 0;
      for (int port = 0; port < PORTS; port++)
        if (heads[port].valid && !heads[port].overdue && expected >= 0 && port != expected
            && heads[port].deadline == heads[expected].deadline)
          equal++;
      if (!any_overdue && equal > 0)
        edf_ties++;
      if (expected != c.port) begin
        string rule;
        rule = any_overdue ? "overdue round-robin" : "earliest deadline";
        fail($sformatf("output %0d: %s left with deadline %0d at now %0d, but the %s rule gives input %0d",
                       output_index, c.describe(), c.stamp.deadline, depart_now, rule, expected));
      end
    end
    if (own_state == 1) begin
      order_last[output_index] = c.port;
      edf_overdue_sure[output_index]++;
    end else if (own_state < 0) begin
      order_last[output_index] = -1;
      edf_overdue_unsure[output_index]++;
    end
  endfunction

  function automatic void complete_cell(int output_index);
    cell_c c;
    int found_port;
    int found_position;
    found_port = -1;
    found_position = -1;
    for (int port = 0; port < PORTS && found_port < 0; port++) begin
      for (int position = 0; position < expect_q[port][output_index].size(); position++) begin
        cell_c candidate;
        bit same;
        candidate = expect_q[port][output_index][position];
        same = 1'b1;
        for (int beat = 0; beat < BEATS; beat++)
          if (candidate.data[beat] !== rx_data[output_index][beat])
            same = 1'b0;
        if (same) begin
          found_port = port;
          found_position = position;
          break;
        end
      end
    end

    if (found_port < 0) begin
      fail($sformatf("output %0d: unexpected cell, beat 0 %h, tag %h, first beat at edge %0d", output_index,
                     rx_data[output_index][0], rx_tag[output_index], rx_first_edge[output_index]));
      return;
    end

    c = expect_q[found_port][output_index][found_position];
    if (found_position != 0)
      fail($sformatf("output %0d: %s overtook %0d earlier cells of its input", output_index, c.describe(),
                     found_position));
    c.observed = 1'b1;
    c.tag_out = rx_tag[output_index];
    c.depart_edge = rx_first_edge[output_index];
    c.valid_edge = rx_valid_edge[output_index];
    if (order_check[output_index])
      order_observe(output_index, c);
    else if (edf_check[output_index])
      edf_observe(output_index, c);
    else
      order_last[output_index] = -1;
    expect_q[found_port][output_index].delete(found_position);
    sent_total++;
    sent_since_reset[output_index]++;
    if (c.depart_edge >= window_start && c.depart_edge < window_end)
      window_sent[output_index]++;
    if (c.stamped)
      check_cell(c);
    else begin
      calibration_observe(c);
      stamp_pending(c.port);
    end
  endfunction

  function automatic void accept_cell(cell_c c);
    c.fresh = !flow_used[c.port][c.flow];
    flow_used[c.port][c.flow] = 1'b1;
    expect_q[c.port][c.dest].push_back(c);
    stamp_q[c.port].push_back(c);
    accepted_total++;
    if (c.first_edge >= window_start && c.first_edge < window_end)
      window_accepted[c.port]++;
    stamp_pending(c.port);
  endfunction

  function automatic cell_c make_cell(int port, int dest, int flow);
    cell_c c;
    c = new(next_cell_id, port, dest, 8'(flow));
    next_cell_id++;
    return c;
  endfunction

  function automatic void generate_cell(int port);
    cell_c c;
    int dest;
    int flow;
    case (gen_rule[port])
      DEST_SPREAD: dest = (port + gen_index[port]) % PORTS;
      DEST_FIXED: dest = gen_dest[port];
      default: dest = $urandom_range(PORTS - 1);
    endcase
    flow = $urandom_range(gen_flow_high[port], gen_flow_low[port]);
    c = make_cell(port, dest, flow);
    for (int beat = 0; beat < BEATS; beat++)
      if ($urandom_range(99) < gen_gap_pct[port])
        c.gap[beat] = $urandom_range(4, 1);
    source_q[port].push_back(c);
    gen_index[port]++;
    if (gen_limit[port] > 0) begin
      gen_limit[port]--;
      if (gen_limit[port] == 0)
        gen_on[port] = 1'b0;
    end
  endfunction

  // Core reset events
  function automatic void core_reset_begin();
    for (int port = 0; port < PORTS; port++) begin
      for (int output_index = 0; output_index < PORTS; output_index++) begin
        lost_total += expect_q[port][output_index].size();
        expect_q[port][output_index].delete();
      end
      stamp_q[port].delete();
      source_q[port].delete();
      gen_on[port] = 1'b0;
      current[port] = null;
      rx_beat[port] = 0;
      rx_valid_edge[port] = -1;
      sent_since_reset[port] = 0;
      overdue_sent[port] = 0;
      order_last[port] = -1;
    end
    epoch++;
    origin_known = 1'b0;
    origin_low = -NEVER;
    origin_high = NEVER;
    init_done = 1'b0;
    init_start_edge = NEVER;
    ready_seen = '0;
    eg_hs_previous = '0;
    eg_stall_previous = '0;
  endfunction

  function automatic void core_reset_end();
    core_release_edge = cycle + 1;
    init_start_edge = core_release_edge + INIT_START_DELAY;
    monitor_on = 1'b1;
  endfunction

  // Clock-domain tick: drivers, monitors and resets, at the falling edge of clk
  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end

    // Core reset
    if (core_reset_left > 0) begin
      if (!core_reset_active) begin
        core_reset_active = 1'b1;
        core_reset_cycles = 0;
        core_reset_begin();
      end
      rst_n = 1'b0;
      core_reset_left--;
      core_reset_cycles++;
    end else if (core_reset_active) begin
      rst_n = 1'b1;
      core_reset_active = 1'b0;
      core_reset_end();
    end

    if (core_reset_active && core_reset_cycles > RESET_SETTLE) begin
      if (in_ready !== 8'h00)
        fail($sformatf("in_ready %b during the core reset", in_ready));
      if (eg_valid !== 8'h00)
        fail($sformatf("eg_valid %b during the core reset", eg_valid));
    end

    // Initialization done, seen as in_ready rising at every port
    if (!core_reset_active && !init_done && monitor_on) begin
      for (int port = 0; port < PORTS; port++)
        if (in_ready[port] && !ready_seen[port]) begin
          ready_seen[port] = 1'b1;
          if (cycle - core_release_edge < INIT_MIN_CYCLES || cycle - core_release_edge > INIT_MAX_CYCLES)
            fail($sformatf("in_ready[%0d] rose %0d cycles after the core reset ended", port,
                           cycle - core_release_edge));
        end
      if (ready_seen == 8'hff) begin
        init_done = 1'b1;
        init_done_edge = cycle;
      end
    end

    // Ingress
    for (int port = 0; port < PORTS; port++) begin
      cell_c c;
      if (core_reset_active) begin
        in_valid[port] = 1'b0;
        in_last[port] = 1'b0;
        continue;
      end
      if (current[port] == null) begin
        if (source_q[port].size() == 0 && gen_on[port])
          generate_cell(port);
        if (source_q[port].size() > 0 && source_q[port][0].not_before <= cycle + 1) begin
          current[port] = source_q[port].pop_front();
          beat_index[port] = 0;
          gap_left[port] = current[port].gap[0];
        end
      end
      c = current[port];
      if (c != null && gap_left[port] == 0) begin
        in_valid[port] = 1'b1;
        in_data[64 * port +: 64] = c.data[beat_index[port]];
        in_last[port] = beat_index[port] == BEATS - 1;
        if (beat_index[port] == 0) begin
          in_tag[24 * port +: 24] = {c.flow, c.deadline_in};
          in_dest[3 * port +: 3] = 3'(c.dest);
        end else begin
          in_tag[24 * port +: 24] = 24'($urandom);
          in_dest[3 * port +: 3] = 3'($urandom);
        end
        if (in_ready[port]) begin
          if (beat_index[port] == 0) begin
            c.first_edge = cycle + 1;
            c.epoch = epoch;
          end
          beat_index[port]++;
          if (beat_index[port] == BEATS) begin
            accept_cell(c);
            current[port] = null;
          end else begin
            gap_left[port] = c.gap[beat_index[port]];
          end
        end
      end else begin
        in_valid[port] = 1'b0;
        in_last[port] = 1'($urandom);
        in_data[64 * port +: 64] = {$urandom, $urandom};
        if (c != null)
          gap_left[port]--;
      end
    end

    // Egress
    for (int output_index = 0; output_index < PORTS; output_index++) begin
      bit ready;
      case (eg_mode[output_index])
        EG_ALWAYS: ready = 1'b1;
        EG_RANDOM: ready = $urandom_range(99) < eg_ready_pct[output_index];
        default: ready = 1'b0;
      endcase
      eg_ready[output_index] = ready;
      if (core_reset_active || !monitor_on)
        continue;

      // Stream rules
      if (eg_stall_previous[output_index]) begin
        if (!eg_valid[output_index])
          fail($sformatf("output %0d: eg_valid fell without a handshake", output_index));
        else if (eg_data[64 * output_index +: 64] !== eg_data_previous[output_index]
                 || eg_tag[24 * output_index +: 24] !== eg_tag_previous[output_index]
                 || eg_last[output_index] !== eg_last_previous[output_index])
          fail($sformatf("output %0d: beat changed while stalled", output_index));
      end
      if (eg_hs_previous[output_index] && rx_beat[output_index] != 0 && !eg_valid[output_index])
        fail($sformatf("output %0d: gap inside a cell while eg_ready was high", output_index));
      if (drain_watch[output_index] && ready && !eg_valid[output_index] && pending_for_output(output_index) > 0)
        fail($sformatf("output %0d idle while %0d cells wait for it", output_index,
                       pending_for_output(output_index)));

      if (eg_valid[output_index] && rx_beat[output_index] == 0 && rx_valid_edge[output_index] < 0)
        rx_valid_edge[output_index] = cycle;
      eg_hs_previous[output_index] = eg_valid[output_index] && ready;
      eg_stall_previous[output_index] = eg_valid[output_index] && !ready;
      eg_data_previous[output_index] = eg_data[64 * output_index +: 64];
      eg_tag_previous[output_index] = eg_tag[24 * output_index +: 24];
      eg_last_previous[output_index] = eg_last[output_index];

      if (eg_valid[output_index] && ready) begin
        int beat;
        beat = rx_beat[output_index];
        if (beat == 0) begin
          rx_tag[output_index] = eg_tag[24 * output_index +: 24];
          rx_first_edge[output_index] = cycle + 1;
        end else if (eg_tag[24 * output_index +: 24] !== rx_tag[output_index]) begin
          fail($sformatf("output %0d: eg_tag changed inside a cell", output_index));
        end
        if (eg_last[output_index] !== (beat == BEATS - 1))
          fail($sformatf("output %0d: eg_last %b on beat %0d", output_index, eg_last[output_index], beat));
        rx_data[output_index][beat] = eg_data[64 * output_index +: 64];
        rx_beat[output_index]++;
        if (rx_beat[output_index] == BEATS) begin
          complete_cell(output_index);
          rx_beat[output_index] = 0;
          rx_valid_edge[output_index] = -1;
        end
      end
    end

    // Configuration reset, on the half cycle after each cfg_clk rising edge
    if (cfg_clk) begin
      if (cfg_reset_left > 0) begin
        if (!cfg_reset_active) begin
          cfg_reset_active = 1'b1;
          cfg_reset_cycles = 0;
        end
        cfg_rst_n = 1'b0;
        cfg_reset_left--;
        cfg_reset_cycles++;
        if (cfg_reset_cycles == 1)
          cfg_assert_edge = cycle + 2;
        model_depth = DEFAULT_DEPTH;
        model_shape_en = DEFAULT_SHAPE_EN;
      end else if (cfg_reset_active) begin
        cfg_rst_n = 1'b1;
        cfg_reset_active = 1'b0;
        cfg_release_edge = cycle + 2;
        cfg_reset_count++;
      end
      if (cfg_reset_active && cfg_reset_cycles > 4) begin
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
          fail("AXI4-Lite ready or response valid during the configuration reset");
      end
      -> cfg_tick_ev;
    end

    // defaults_pending in this cycle, from the shapers' copy of the configuration reset
    cfg_reset_trail = {cfg_reset_trail[CFG_COPY_DELAY + 2:0], cfg_reset_active};
    if (cfg_reset_trail[CFG_COPY_DELAY + 3])
      defaults_pending = 1'b1;
    else if (defaults_clear_due)
      defaults_pending = 1'b0;
    defaults_clear_due = 1'b0;

    // Rate choice sampled in the first cycle of the initialization, flag cleared after the last
    if (cycle >= init_start_edge && cycle < init_start_edge + INIT_CYCLES) begin
      bit copy_began;
      copy_began = cfg_reset_trail[CFG_COPY_DELAY + 2] && !cfg_reset_trail[CFG_COPY_DELAY + 3];
      if (cycle == init_start_edge) begin
        init_uses_defaults = defaults_pending;
        cfg_reset_during_init = copy_began;
        model_core_init();
      end else begin
        cfg_reset_during_init |= copy_began;
      end
      if (cycle == init_start_edge + INIT_CYCLES - 1) begin
        defaults_clear_due = init_uses_defaults && !cfg_reset_during_init && !cfg_reset_trail[CFG_COPY_DELAY + 2];
        init_start_edge = NEVER;
      end
    end
    -> clk_tick_ev;
  end

  // Program helpers
  task automatic wait_cycles(int count);
    repeat (count) @(clk_tick_ev);
  endtask

  task automatic wait_init(int limit = 2000);
    int waited;
    waited = 0;
    while (!(init_done && !core_reset_active) && waited < limit) begin
      @(clk_tick_ev);
      waited++;
    end
    if (!init_done)
      fail("initialization never finished");
  endtask

  function automatic bit quiet();
    for (int port = 0; port < PORTS; port++) begin
      if (source_q[port].size() != 0 || current[port] != null || gen_on[port])
        return 1'b0;
      for (int output_index = 0; output_index < PORTS; output_index++)
        if (expect_q[port][output_index].size() != 0)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_drain(int limit = 20000);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(clk_tick_ev);
      waited++;
    end
    if (!quiet()) begin
      fail($sformatf("traffic did not drain within %0d cycles", limit));
      for (int port = 0; port < PORTS; port++)
        for (int output_index = 0; output_index < PORTS; output_index++)
          if (expect_q[port][output_index].size() != 0)
            $display("  input %0d output %0d: %0d cells waiting, oldest %s", port, output_index,
                     expect_q[port][output_index].size(), expect_q[port][output_index][0].describe());
    end
  endtask

  task automatic send_cell(cell_c c);
    source_q[c.port].push_back(c);
  endtask

  task automatic wait_observed(cell_c c, int limit = 5000);
    int waited;
    waited = 0;
    while (!c.observed && waited < limit) begin
      @(clk_tick_ev);
      waited++;
    end
    if (!c.observed)
      fail($sformatf("%s never left", c.describe()));
  endtask

  task automatic generators_off();
    for (int port = 0; port < PORTS; port++)
      gen_on[port] = 1'b0;
  endtask

  task automatic generator_start(int port, dest_rule_t rule, int dest, int flow_low, int flow_high,
                                 int gap_pct = 0, longint limit = 0);
    gen_rule[port] = rule;
    gen_dest[port] = dest;
    gen_flow_low[port] = flow_low;
    gen_flow_high[port] = flow_high;
    gen_gap_pct[port] = gap_pct;
    gen_limit[port] = limit;
    gen_index[port] = 0;
    gen_on[port] = 1'b1;
  endtask

  task automatic egress_all(eg_mode_t mode, int pct = 100);
    for (int output_index = 0; output_index < PORTS; output_index++) begin
      eg_mode[output_index] = mode;
      eg_ready_pct[output_index] = pct;
    end
  endtask

  // AXI4-Lite master, driven on the half cycle after each cfg_clk rising edge
  bit axi_slow_ready = 1'b0;
  longint axi_write_valid_edge;
  longint axi_write_address_edge;
  longint axi_write_response_edge;
  longint axi_read_address_edge;
  longint axi_read_response_edge;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed, input int rate_port = -1,
                           input int rate_flow = -1, input int write_delay = 0);
    bit address_done;
    bit data_done;
    bit address_hs;
    bit data_hs;
    bit response_hs;
    int delay;
    int hold;
    completed = 1'b0;
    response = 2'bxx;
    @(cfg_tick_ev);
    if (cfg_reset_active)
      return;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = write_delay == 0;
    axi_write_valid_edge = cycle + 2;
    delay = write_delay;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      address_hs = axi_awvalid && axi_awready;
      data_hs = axi_wvalid && axi_wready;
      if (address_hs) begin
        axi_write_address_edge = cycle + 2;
        if (rate_port >= 0 && rate_changes[rate_port][rate_flow].size() > 0)
          rate_changes[rate_port][rate_flow][$].start_edge = cycle + 2;
      end
      @(cfg_tick_ev);
      if (cfg_reset_active) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
      if (address_hs) begin
        axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_hs) begin
        axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (!data_done && !axi_wvalid) begin
        if (delay > 0)
          delay--;
        if (delay == 0)
          axi_wvalid = 1'b1;
      end
    end
    axi_bready = !axi_slow_ready;
    hold = 2;
    forever begin
      response_hs = axi_bvalid && axi_bready;
      if (response_hs) begin
        response = axi_bresp;
        axi_write_response_edge = cycle + 2;
      end
      @(cfg_tick_ev);
      if (cfg_reset_active) begin
        axi_bready = 1'b0;
        return;
      end
      if (response_hs) begin
        axi_bready = 1'b0;
        if (axi_write_response_edge - axi_write_address_edge > AXI_RESPONSE_LIMIT)
          fail($sformatf("write of %h answered %0d cycles after its address", address,
                         axi_write_response_edge - axi_write_address_edge));
        break;
      end
      if (axi_slow_ready && axi_bvalid) begin
        if (hold > 0)
          hold--;
        else
          axi_bready = 1'b1;
      end
    end
    completed = 1'b1;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    bit address_hs;
    bit response_hs;
    int hold;
    completed = 1'b0;
    response = 2'bxx;
    data = 'x;
    @(cfg_tick_ev);
    if (cfg_reset_active)
      return;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    forever begin
      address_hs = axi_arvalid && axi_arready;
      if (address_hs)
        axi_read_address_edge = cycle + 2;
      @(cfg_tick_ev);
      if (cfg_reset_active) begin
        axi_arvalid = 1'b0;
        return;
      end
      if (address_hs) begin
        axi_arvalid = 1'b0;
        break;
      end
    end
    axi_rready = !axi_slow_ready;
    hold = 2;
    forever begin
      response_hs = axi_rvalid && axi_rready;
      if (response_hs) begin
        data = axi_rdata;
        response = axi_rresp;
        axi_read_response_edge = cycle + 2;
      end
      @(cfg_tick_ev);
      if (cfg_reset_active) begin
        axi_rready = 1'b0;
        return;
      end
      if (response_hs) begin
        axi_rready = 1'b0;
        if (axi_read_response_edge - axi_read_address_edge > AXI_RESPONSE_LIMIT)
          fail($sformatf("read of %h answered %0d cycles after its address", address,
                         axi_read_response_edge - axi_read_address_edge));
        break;
      end
      if (axi_slow_ready && axi_rvalid) begin
        if (hold > 0)
          hold--;
        else
          axi_rready = 1'b1;
      end
    end
    completed = 1'b1;
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected,
                            input logic [1:0] expected_response = RESP_OKAY, input logic [31:0] mask = '1);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (!completed)
      fail($sformatf("read of %h did not complete", address));
    else if (response !== expected_response || (data & mask) !== (expected & mask))
      fail($sformatf("read of %h gave %h %b, expected %h %b", address, data, response, expected,
                     expected_response));
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data,
                             input logic [1:0] expected_response = RESP_OKAY, input logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    bit completed;
    axi_write(address, data, strobe, response, completed);
    if (!completed)
      fail($sformatf("write of %h did not complete", address));
    else if (response !== expected_response)
      fail($sformatf("write of %h to %h gave %b, expected %b", data, address, response, expected_response));
  endtask

  // Rate writes open a window in which a cell of the flow may use either increment
  task automatic rate_write(int port, int flow, logic [15:0] value, logic [3:0] strobe = 4'hf);
    logic [1:0] expected;
    logic [1:0] response;
    bit completed;
    rate_change_t change;
    expected = (strobe[1:0] == 2'b11 && incr_legal(value)) ? RESP_OKAY : RESP_SLVERR;
    if (expected == RESP_OKAY) begin
      change.start_edge = cycle;
      change.end_edge = NEVER;
      change.value = value;
      rate_changes[port][flow].push_back(change);
    end
    axi_write(rate_address(port, flow), {16'($urandom), value}, strobe, response, completed, port, flow);
    if (!completed) begin
      fail($sformatf("rate write to port %0d flow %0d did not complete", port, flow));
      return;
    end
    if (response !== expected)
      fail($sformatf("rate write %h to port %0d flow %0d gave %b, expected %b", value, port, flow, response,
                     expected));
    if (expected == RESP_OKAY) begin
      rate_config[port][flow] = value;
      if (rate_changes[port][flow].size() > 0 && rate_changes[port][flow][$].value == value)
        rate_changes[port][flow][$].end_edge = axi_write_response_edge;
      stamp_pending(port);
    end
  endtask

  task automatic rate_read(int port, int flow);
    read_check(rate_address(port, flow), {16'h0000, rate_config[port][flow]});
  endtask

  task automatic ctrl_write(bit shape_en, logic [2:0] depth);
    if (!quiet())
      fail("bench: CTRL written with traffic in flight");
    write_check(ADDR_CTRL, {25'b0, depth, 3'b0, shape_en});
    model_shape_en = shape_en;
    model_depth = depth;
    wait_cycles(40);
  endtask

  task automatic tile_read(int tile, int register, logic [31:0] expected);
    read_check(tile_address(tile, register), expected);
  endtask

  // Core reset of a given length; the first calibration cell waits on port 0 so that
  // it is offered in the first cycle after the reset
  task automatic core_reset(int length = CORE_RESET_CYCLES, bit calibrate_after = 1'b1);
    cell_c first;
    core_reset_left = length;
    while (!core_reset_active)
      @(clk_tick_ev);
    first = make_cell(0, 0, 255);
    if (calibrate_after)
      send_cell(first);
    while (core_reset_active)
      @(clk_tick_ev);
    if (calibrate_after)
      calibrate(first);
  endtask

  task automatic cfg_reset(int length = CFG_RESET_CYCLES);
    cfg_reset_left = length;
    while (!cfg_reset_active)
      @(cfg_tick_ev);
    while (cfg_reset_active)
      @(cfg_tick_ev);
  endtask

  // Ports 1 to 3 follow port 0's first beat one edge apart, so the four first cells see
  // four phases of the time base and fix its origin
  task automatic calibrate(cell_c first);
    cell_c other;
    int waited;
    waited = 0;
    while (first.first_edge < 0 && waited < 3000) begin
      @(clk_tick_ev);
      waited++;
    end
    for (int port = 1; port < 4; port++) begin
      other = make_cell(port, port, 255);
      other.not_before = first.first_edge + port;
      send_cell(other);
    end
    for (int port = 4; port < PORTS; port++)
      send_cell(make_cell(port, port, 255));
    waited = 0;
    while (!origin_known && waited < 3000) begin
      @(clk_tick_ev);
      waited++;
    end
    if (!origin_known)
      fail("time base origin not found from the first cells after the reset");
    wait_drain();
  endtask

  // Every run starts here: power-up reset, calibration, a few accesses of each kind and
  // an egress stall, so that every interface rule sees its antecedent
  task automatic prologue();
    cell_c first;
    logic [1:0] response;
    bit completed;
    egress_all(EG_ALWAYS);
    for (int port = 0; port < PORTS; port++) begin
      order_last[port] = -1;
      sent_since_reset[port] = 0;
      overdue_sent[port] = 0;
      rx_valid_edge[port] = -1;
    end
    model_core_init();
    first = make_cell(0, 0, 255);
    send_cell(first);
    while (core_reset_active)
      @(clk_tick_ev);
    calibrate(first);

    read_check(ADDR_VERSION, VERSION_VALUE);
    read_check(ADDR_STATUS, 32'h0000_01ff);
    read_check(ADDR_CTRL, 32'h0000_0021);
    for (int tile = 0; tile < PORTS; tile++)
      tile_read(tile, TILE_REG_ID, 32'(tile));
    $display("FIGURE chain_read_cycles %0d", axi_read_response_edge - axi_read_address_edge);
    rate_read(7, 3);
    $display("FIGURE rate_read_cycles %0d", axi_read_response_edge - axi_read_address_edge);
    tile_read(3, TILE_REG_CTRL, 32'h1);
    axi_slow_ready = 1'b1;
    rate_write(0, 1, 16'h0020);
    rate_read(0, 1);
    rate_write(0, 1, DEFAULT_INCR);
    write_check(16'h4000, 32'h1234_5678, RESP_DECERR);
    read_check(16'h4000, 32'h0, RESP_DECERR);
    axi_write(ADDR_CTRL, 32'h0000_0021, 4'hf, response, completed, -1, -1, 3);
    if (!completed || response !== RESP_OKAY)
      fail("CTRL write with a late data beat failed");
    axi_slow_ready = 1'b0;

    egress_all(EG_HOLD);
    for (int port = 0; port < PORTS; port++) begin
      for (int dest = 1; dest < PORTS; dest++)
        send_cell(make_cell(port, dest, $urandom_range(200)));
      for (int count = 0; count < 4; count++)
        send_cell(make_cell(port, 0, $urandom_range(200)));
      source_q[port][1].gap[2] = 2;
    end
    wait_cycles(200);
    egress_all(EG_ALWAYS);
    wait_drain();
  endtask

  // Cells an output must have sent before its CELLS reads a nonzero byte 2
  localparam longint CELLS_BYTE2_TARGET = 65536;

  task automatic check_cell_counters();
    for (int tile = 0; tile < PORTS; tile++)
      tile_read(tile, TILE_REG_CELLS, 32'(sent_since_reset[tile]));
  endtask

  function automatic void window_open(longint start, longint length);
    for (int port = 0; port < PORTS; port++) begin
      window_accepted[port] = 0;
      window_sent[port] = 0;
    end
    window_start = start;
    window_end = start + length;
  endfunction

  function automatic real percent(longint count, longint cycles);
    return 100.0 * real'(count) / (real'(cycles) / 4.0);
  endfunction

  // Every port at line rate, each output receiving one cell per cell time
  task automatic measure_workload(longint length);
    longint accepted;
    longint sent;
    for (int port = 0; port < PORTS; port++)
      generator_start(port, DEST_SPREAD, 0, 20, 150);
    wait_cycles(1500);
    window_open(cycle + 2, length);
    while (cycle < window_end + 200)
      @(clk_tick_ev);
    generators_off();
    accepted = 0;
    sent = 0;
    for (int port = 0; port < PORTS; port++) begin
      accepted += window_accepted[port];
      sent += window_sent[port];
    end
    $display("FIGURE workload_window_start_ns %0d", longint'(real'(window_start) * period_ns));
    $display("FIGURE workload_window_end_ns %0d", longint'(real'(window_end) * period_ns));
    $display("FIGURE ingress_rate_pct %0.1f", percent(accepted, length * PORTS));
    $display("FIGURE egress_rate_pct %0.1f", percent(sent, length * PORTS));
    if (accepted < length / 4 * PORTS || sent < length / 4 * PORTS)
      fail($sformatf("workload below line rate: %0d cells in, %0d out, %0d each expected", accepted, sent,
                     length / 4 * PORTS));
    wait_drain();
  endtask

  task automatic measure_streams(int length, string label, bit [7:0] ports);
    int worst_in;
    int worst_out;
    window_open(cycle + 2, length);
    while (cycle < window_end + 200)
      @(clk_tick_ev);
    generators_off();
    worst_in = length;
    worst_out = length;
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port])
        continue;
      if (window_accepted[port] < worst_in)
        worst_in = window_accepted[port];
      if (window_sent[gen_dest[port]] < worst_out)
        worst_out = window_sent[gen_dest[port]];
      if (window_accepted[port] != length / 4 || window_sent[gen_dest[port]] != length / 4)
        fail($sformatf("%s: input %0d to output %0d carried %0d cells in and %0d out of %0d", label, port,
                       gen_dest[port], window_accepted[port], window_sent[gen_dest[port]], length / 4));
    end
    $display("FIGURE %s_ingress_rate_pct %0.1f", label, percent(worst_in, length));
    $display("FIGURE %s_egress_rate_pct %0.1f", label, percent(worst_out, length));
    wait_drain();
  endtask

  task automatic run_single_stream();
    generator_start(3, DEST_FIXED, 5, 0, 255);
    wait_cycles(200);
    measure_streams(2500, "single_stream", 8'b0000_1000);

    for (int port = 0; port < PORTS; port++)
      generator_start(port, DEST_FIXED, (3 * port + 1) % PORTS, 0, 255);
    wait_cycles(200);
    measure_streams(2500, "permutation", 8'hff);

    // Input 3 streams to output 0 until that output has sent 2^16 cells since the reset, so
    // that tile 0's CELLS reads a nonzero byte 2 (chain data byte 2, the third data cycle of
    // the response frame) and all 32 bits are compared below
    generator_start(3, DEST_FIXED, 0, 0, 255);
    while (sent_since_reset[0] < CELLS_BYTE2_TARGET)
      wait_cycles(100);
    generators_off();
    wait_drain();
    $display("FIGURE counter_cells_tile0 %0d", sent_since_reset[0]);
    check_cell_counters();
  endtask

  task automatic run_latency();
    int worst;
    worst = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int variant = 0; variant < 2; variant++) begin
        cell_c c;
        longint target;
        int port;
        int dest;
        int top_cycles;
        wait_drain();
        wait_cycles(20);
        port = (2 * phase + variant) % PORTS;
        dest = (port + 3 + phase) % PORTS;
        target = cycle + 4;
        while (((target - origin) % 4 + 4) % 4 != phase)
          target++;
        c = make_cell(port, dest, 16 + phase);
        c.not_before = target;
        send_cell(c);
        wait_observed(c);
        if (c.first_edge != target)
          fail($sformatf("latency cell accepted at edge %0d instead of %0d", c.first_edge, target));
        top_cycles = int'(c.valid_edge - c.first_edge + 1);
        $display("phase %0d: in %0d to out %0d, beat 0 on eg_data %0d cycles after the cycle it was accepted",
                 phase, port, dest, top_cycles);
        if (top_cycles > worst)
          worst = top_cycles;
        if (top_cycles - SHAPER_TO_ROW > TILE_LATENCY_LIMIT)
          fail($sformatf("phase %0d: %0d cycles from ingress to egress, %0d allowed", phase, top_cycles,
                         SHAPER_TO_ROW + TILE_LATENCY_LIMIT));
        if (top_cycles > TOP_LATENCY)
          fail($sformatf("phase %0d: beat 0 on eg_data in cycle a + %0d, the interface gives a + %0d", phase,
                         top_cycles, TOP_LATENCY));
        if (variant == 0)
          $display("FIGURE latency_phase%0d_cycles %0d", phase, top_cycles);
      end
    end
    $display("FIGURE latency_max_cycles %0d", worst);
    $display("FIGURE tile_latency_max_cycles %0d", worst - SHAPER_TO_ROW);
  endtask

  task automatic run_ingress_gaps();
    rate_write(1, 2, 16'h0018);
    rate_write(2, 3, 16'h0030);
    rate_write(5, 1, 16'h0040);
    rate_write(6, 0, 16'h0020);
    for (int port = 0; port < PORTS; port++)
      generator_start(port, DEST_RANDOM, 0, 0, 15, 30);
    egress_all(EG_RANDOM, 85);
    wait_cycles(3000);
    generators_off();
    wait_drain();

    ctrl_write(1'b1, 3'd0);
    for (int port = 0; port < PORTS; port++)
      generator_start(port, DEST_RANDOM, 0, 0, 7, 20);
    wait_cycles(1500);
    generators_off();
    wait_drain();

    ctrl_write(1'b0, 3'd0);
    for (int port = 0; port < PORTS; port++)
      generator_start(port, DEST_RANDOM, 0, 0, 7, 50);
    wait_cycles(1500);
    generators_off();
    wait_drain();
    ctrl_write(DEFAULT_SHAPE_EN, DEFAULT_DEPTH);
    egress_all(EG_ALWAYS);
    check_cell_counters();
  endtask

  // The workload run also holds flows idle for 150 us and 250 us, a flow at the
  // increment bound, and three outputs paused for 150 us under a two- or threefold
  // overload, because each of those needs simulated time that the workload window can share.
  task automatic run_workload();
    cell_c late;
    longint start;
    longint release_edge;
    longint pause_cycles;
    int paused [3];
    paused = '{0, 1, 6};
    pause_cycles = longint'(150000.0 / period_ns);

    // Increment bound
    rate_write(5, 17, 16'd19418);
    rate_write(5, 18, 16'd19419);
    rate_read(5, 18);
    rate_write(5, 18, 16'h0100, 4'b0001);
    rate_write(5, 18, 16'h0100, 4'b1110);
    rate_read(5, 18);
    rate_read(5, 17);

    // Uneven increments on two inputs, so that deadline order and round-robin differ
    rate_write(0, 77, 16'h0040);
    rate_write(2, 78, 16'h0020);

    // Two cells each, so the bucket is empty when the flows fall idle
    for (int count = 0; count < 2; count++) begin
      send_cell(make_cell(1, 4, 9));
      send_cell(make_cell(2, 7, 200));
    end
    start = cycle;
    for (int count = 0; count < 4; count++) begin
      late = make_cell(5, 2, 17);
      late.alone = 1'b1;
      send_cell(late);
    end
    wait_cycles(200);

    // Inputs 1 and 3 on output 0, inputs 0, 2 and 4 on output 1, inputs 5 to 7 on
    // output 6; overdue heads are served round-robin. Output 0 is held from the start,
    // so its queued cells turn overdue in the tile rather than in a launch register.
    eg_mode[0] = EG_HOLD;
    for (int port = 0; port < PORTS; port++)
      generator_start(port, DEST_FIXED, (port == 1 || port == 3) ? 0 : (port < 5) ? 1 : 6, 20, 150);
    generator_start(0, DEST_FIXED, 1, 77, 77);
    generator_start(2, DEST_FIXED, 1, 78, 78);
    foreach (paused[index])
      order_check[paused[index]] = 1'b1;
    wait_cycles(3000);
    foreach (paused[index])
      eg_mode[paused[index]] = EG_HOLD;
    wait_cycles(300);
    generators_off();
    if (in_ready !== 8'h00)
      fail($sformatf("in_ready %b with every paused output full", in_ready));
    wait_cycles(int'(pause_cycles) - 300);
    foreach (paused[index])
      if (eg_valid[paused[index]] !== 1'b1)
        fail($sformatf("paused output %0d does not offer a cell at the end of the pause", paused[index]));
    foreach (paused[index]) begin
      drain_watch[paused[index]] = 1'b1;
      eg_mode[paused[index]] = EG_ALWAYS;
    end
    release_edge = cycle;
    wait_drain();
    foreach (paused[index]) begin
      drain_watch[paused[index]] = 1'b0;
      order_check[paused[index]] = 1'b0;
    end
    $display("FIGURE pause_order_checks %0d", order_checked);
    $display("FIGURE pause_drain_cycles %0d", cycle - release_edge);
    if (order_checked < 40)
      fail($sformatf("only %0d departures checked against the overdue round-robin order", order_checked));

    // The overdue counters count at least the grants that were surely overdue
    foreach (paused[index]) begin
      logic [31:0] data;
      logic [1:0] response;
      bit completed;
      axi_read(tile_address(paused[index], TILE_REG_OVERDUE), data, response, completed);
      $display("FIGURE overdue_grants_tile%0d %0d", paused[index], data);
      if (!completed || response !== RESP_OKAY || data < overdue_sent[paused[index]]
          || data > sent_since_reset[paused[index]])
        fail($sformatf("tile %0d OVERDUE reads %0d %b, with %0d cells surely overdue of %0d sent", paused[index],
                       data, response, overdue_sent[paused[index]], sent_since_reset[paused[index]]));
    end

    // Flow 9 of port 1 has been idle for more than 150 us
    while (cycle < start + longint'(151000.0 / period_ns))
      wait_cycles(100);
    late = make_cell(1, 4, 9);
    late.alone = 1'b1;
    send_cell(late);
    wait_observed(late);
    $display("FIGURE idle_first_us %0d", longint'(real'(late.first_edge - start) * period_ns / 1000.0));
    $display("FIGURE idle_first_latency_cycles %0d", late.valid_edge - late.first_edge + 1);
    if (late.valid_edge - late.first_edge + 1 > SHAPER_TO_ROW - 1 + TILE_LATENCY_LIMIT)
      fail($sformatf("%s was not eligible at once after its flow fell idle", late.describe()));

    measure_workload(20000);

    // Light traffic on other flows while flow 200 of port 2 stays idle
    while (cycle < start + longint'(251000.0 / period_ns)) begin
      for (int port = 3; port < PORTS; port++)
        if (source_q[port].size() == 0)
          send_cell(make_cell(port, $urandom_range(PORTS - 1), $urandom_range(100, 40)));
      wait_cycles(400);
    end
    wait_drain();
    late = make_cell(2, 7, 200);
    late.alone = 1'b1;
    send_cell(late);
    wait_observed(late);
    $display("FIGURE idle_second_us %0d", longint'(real'(late.first_edge - start) * period_ns / 1000.0));
    $display("FIGURE idle_second_latency_cycles %0d", late.valid_edge - late.first_edge + 1);
    if (late.valid_edge - late.first_edge + 1 > SHAPER_TO_ROW - 1 + TILE_LATENCY_LIMIT)
      fail($sformatf("%s was not eligible at once after its flow fell idle", late.describe()));

    // Contention and shaped flows while time_now wraps. This adds 45 us to the run, so it
    // is left to the +wrap plusarg to keep the default runs within their time budget.
    if ($test$plusargs("wrap")) begin
      for (int port = 0; port < PORTS; port++)
        generator_start(port, DEST_RANDOM, 0, 20, 150);
      generator_start(0, DEST_RANDOM, 0, 77, 78);
      egress_all(EG_RANDOM, 90);
      while (now_at(cycle) < 65536 + 1000)
        wait_cycles(100);
      generators_off();
      wait_drain();
      egress_all(EG_ALWAYS);
      $display("FIGURE wrap_end_time_now %0d", now_at(cycle) % 65536);
    end
    check_cell_counters();
  endtask

  task automatic run_config_collide();
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    bit write_completed;
    bit read_completed;
    longint stop_edge;
    int sent_before;
    int sweep_base;
    logic [15:0] rates [6];
    rates = '{16'h0030, 16'h0010, 16'h0020, 16'h0040, 16'h0010, 16'h0050};

    // One flow at line rate while its rate is rewritten and read
    generator_start(4, DEST_FIXED, 2, 33, 33);
    for (int port = 0; port < PORTS; port++)
      if (port != 4)
        generator_start(port, DEST_RANDOM, 0, 30, 40);
    wait_cycles(500);
    foreach (rates[index]) begin
      rate_write(4, 33, rates[index]);
      for (int count = 0; count < 6; count++) begin
        rate_read(4, 33);
        rate_read(4, 34);
      end
      wait_cycles(300);
    end

    // A write and a read presented in the same cycle: the write goes first
    fork
      rate_write(4, 33, 16'h0020);
      begin
        axi_read(rate_address(4, 33), read_data, read_response, read_completed);
      end
    join
    if (!read_completed || read_response !== RESP_OKAY || read_data !== 32'h0000_0020)
      fail($sformatf("read beside a write to the same rate gave %h %b, expected the written 0020", read_data,
                     read_response));
    fork
      axi_write(tile_address(2, TILE_REG_CTRL), 32'h0, 4'hf, write_response, write_completed);
      axi_read(tile_address(2, TILE_REG_CTRL), read_data, read_response, read_completed);
    join
    if (!write_completed || write_response !== RESP_OKAY || !read_completed || read_data !== 32'h0)
      fail($sformatf("tile CTRL read beside a write gave %h, expected 0", read_data));

    // Grant enable off: output 2 falls silent, then resumes
    wait_cycles(40);
    stop_edge = cycle;
    sent_before = int'(sent_since_reset[2]);
    wait_cycles(800);
    if (sent_since_reset[2] != sent_before)
      fail($sformatf("output 2 sent %0d cells with its grant enable off", sent_since_reset[2] - sent_before));
    tile_read(2, TILE_REG_CTRL, 32'h0);
    write_check(tile_address(2, TILE_REG_CTRL), 32'h1);
    tile_read(2, TILE_REG_CTRL, 32'h1);
    write_check(tile_address(2, TILE_REG_ID), 32'h7);
    tile_read(2, TILE_REG_ID, 32'h2);
    rate_write(4, 33, DEFAULT_INCR);
    wait_cycles(500);
    generators_off();
    wait_drain();
    if (sent_since_reset[2] == sent_before)
      fail("output 2 never resumed after its grant enable was set");

    // Global CTRL written and read in the same cycle
    fork
      axi_write(ADDR_CTRL, 32'h0000_0031, 4'hf, write_response, write_completed);
      axi_read(ADDR_CTRL, read_data, read_response, read_completed);
    join
    if (read_data !== 32'h31)
      fail($sformatf("CTRL read beside a write gave %h, expected 31", read_data));
    model_depth = 3'd3;
    wait_cycles(40);
    for (int port = 0; port < PORTS; port++)
      generator_start(port, DEST_RANDOM, 0, 30, 40, 0, 40);
    wait_drain();
    write_check(ADDR_CTRL, 32'h0000_0001, RESP_OKAY, 4'b1110);
    read_check(ADDR_CTRL, 32'h0000_0031);
    ctrl_write(DEFAULT_SHAPE_EN, DEFAULT_DEPTH);

    // Every shaper offers one flow at line rate while its rate is rewritten. Shaping is on
    // with an empty bucket, so above one cell time the stored finish time runs ahead and
    // shows in every deadline, and a write-back that loses the new rate or puts back an old
    // finish time is seen. The credits and rare ingress gaps move the cell pipeline against
    // the write, so writes land at every cycle of it.
    ctrl_write(1'b1, 3'd0);
    for (int port = 0; port < PORTS; port++)
      generator_start(port, DEST_FIXED, (port + 5) % PORTS, 60 + port, 60 + port, 3);
    wait_cycles(100);

    // Rates differ by whole cell times, so a deadline always tells the old rate from the new
    for (int round = 0; round < 6; round++)
      for (int port = 0; port < PORTS; port++) begin
        logic [15:0] rate;
        rate = rate_config[port][60 + port] + 16'h0010 * 16'($urandom_range(2, 1));
        if (rate > 16'h0030)
          rate -= 16'h0030;
        rate_write(port, 60 + port, rate);
        rate_read(port, 60 + port);
      end
    generators_off();
    wait_drain();

    // Later cells of every flow show the last rate
    for (int port = 0; port < PORTS; port++)
      for (int count = 0; count < 3; count++)
        send_cell(make_cell(port, (port + 5) % PORTS, 60 + port));
    wait_drain();
    for (int port = 0; port < PORTS; port++)
      if (rate_changes[port][60 + port].size() != 0)
        fail($sformatf("rate write to port %0d flow %0d never decided by a cell", port, 60 + port));

    // Sweep visits to flows whose finish time runs ahead must leave them alone. The sweep
    // visits flow k about k intervals after the initialization. Three flows that it reaches
    // shortly get three cells each just before, and one more cell after the visits still
    // finds the finish time ahead. The bucket holds a token for every cell.
    sweep_base = int'((cycle - init_done_edge) / xbar_pkg::SWEEP_INTERVAL) + 16;
    ctrl_write(1'b1, 3'd7);
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 3; index++)
        rate_write(port, (sweep_base + index) % FLOWS, 16'h0800);
    if (cycle > init_done_edge + xbar_pkg::SWEEP_INTERVAL * (sweep_base - 2))
      fail("bench: the sweep reached the flows before their cells");
    while (cycle < init_done_edge + xbar_pkg::SWEEP_INTERVAL * (sweep_base - 2))
      @(clk_tick_ev);
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 3; index++)
        for (int count = 0; count < 3; count++)
          send_cell(make_cell(port, (port + 2) % PORTS, (sweep_base + index) % FLOWS));
    while (cycle < init_done_edge + xbar_pkg::SWEEP_INTERVAL * (sweep_base + 4))
      @(clk_tick_ev);
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 3; index++)
        send_cell(make_cell(port, (port + 2) % PORTS, (sweep_base + index) % FLOWS));
    wait_drain();
    ctrl_write(DEFAULT_SHAPE_EN, DEFAULT_DEPTH);
    check_cell_counters();
  endtask

  // Contention: queues filled at every output with the grants held, then drained
  logic [31:0] overdue_count [PORTS];

  task automatic read_overdue_counts();
    for (int tile = 0; tile < PORTS; tile++) begin
      logic [1:0] response;
      bit completed;
      axi_read(tile_address(tile, TILE_REG_OVERDUE), overdue_count[tile], response, completed);
      if (!completed || response !== RESP_OKAY)
        fail($sformatf("read of tile %0d OVERDUE gave %b", tile, response));
    end
  endtask

  task automatic grant_enable_all(bit enable);
    for (int tile = 0; tile < PORTS; tile++)
      write_check(tile_address(tile, TILE_REG_CTRL), {31'b0, enable});
  endtask

  // Every input sends up to QUEUE_DEPTH cells to every output, which is all its credits
  // allow. The counts vary from round to round, so that each queue's cells move across
  // its slots. The first cell of every input goes to one output on flow 100, whose state
  // is the same in every shaper, so those heads tie. With mixed set, about half of the
  // cells use flows 110 and 111 at the default rate, which become overdue while the
  // grants wait.
  task automatic fill_queues(int round, bit mixed);
    for (int port = 0; port < PORTS; port++) begin
      int dests [$];
      for (int output_index = 0; output_index < PORTS; output_index++) begin
        int cells;
        cells = (round == 0) ? QUEUE_DEPTH : $urandom_range(QUEUE_DEPTH, QUEUE_DEPTH - 1);
        for (int count = 0; count < cells; count++)
          if (!(output_index == round % PORTS && count == 0))
            dests.push_back(output_index);
      end
      dests.shuffle();
      send_cell(make_cell(port, round % PORTS, 100));
      foreach (dests[index]) begin
        int flow;
        if (mixed && $urandom_range(1) == 1)
          flow = 110 + $urandom_range(1);
        else
          flow = walk_flow($urandom_range(8));
        send_cell(make_cell(port, dests[index], flow));
      end
    end
    while (!quiet_sources())
      @(clk_tick_ev);
    wait_cycles(40);
  endtask

  function automatic bit quiet_sources();
    for (int port = 0; port < PORTS; port++)
      if (source_q[port].size() != 0 || current[port] != null)
        return 1'b0;
    return 1'b1;
  endfunction

  // Flow 0 and the flows with one address bit set, so that two flows sharing an SRAM
  // word would show in the stamps
  function automatic int walk_flow(int index);
    return (index == 0) ? 0 : 1 << (index - 1);
  endfunction

  task automatic run_contention();
    logic [31:0] overdue_before [PORTS];
    longint sure_before [PORTS];
    longint unsure_before [PORTS];
    logic [15:0] tied_rate;
    longint sent_before;

    // Large increments, far apart, so every deadline lies hundreds of cell times ahead.
    // Shaping is off, so every cell is eligible at once whatever its flow's history.
    tied_rate = 16'($urandom_range(400 * 16, 200 * 16));
    for (int port = 0; port < PORTS; port++) begin
      rate_write(port, 100, tied_rate);
      for (int index = 0; index < 9; index++)
        rate_write(port, walk_flow(index), 16'($urandom_range(600 * 16, 200 * 16)));
    end
    ctrl_write(1'b0, 3'd7);
    for (int output_index = 0; output_index < PORTS; output_index++)
      edf_check[output_index] = 1'b1;

    // Earliest deadline first, no cell overdue, so the OVERDUE counters stay still
    read_overdue_counts();
    overdue_before = overdue_count;
    sent_before = sent_total;
    for (int round = 0; round < 3; round++) begin
      egress_all(EG_HOLD);
      grant_enable_all(1'b0);
      fill_queues(round, 1'b0);
      grant_enable_all(1'b1);
      wait_cycles(60);
      egress_all(EG_ALWAYS);
      wait_drain();
    end
    read_overdue_counts();
    for (int tile = 0; tile < PORTS; tile++)
      if (overdue_count[tile] !== overdue_before[tile])
        fail($sformatf("tile %0d OVERDUE moved from %0d to %0d with no cell overdue", tile, overdue_before[tile],
                       overdue_count[tile]));
    $display("FIGURE contention_order_checks %0d", edf_checked);
    $display("FIGURE contention_tie_checks %0d", edf_ties);
    if (edf_checked < (sent_total - sent_before) * 3 / 4 || edf_ties < 3)
      fail($sformatf("only %0d departures (%0d ties) checked against the deadline order", edf_checked,
                     edf_ties));

    // Overdue and punctual heads mixed; the grants wait until the short flows are overdue
    overdue_before = overdue_count;
    sure_before = edf_overdue_sure;
    unsure_before = edf_overdue_unsure;
    for (int round = 3; round < 9; round++) begin
      grant_enable_all(1'b0);
      fill_queues(round, 1'b1);
      wait_cycles(200);
      grant_enable_all(1'b1);
      wait_drain();
    end
    read_overdue_counts();
    for (int tile = 0; tile < PORTS; tile++) begin
      longint sure;
      longint unsure;
      longint counted;
      sure = edf_overdue_sure[tile] - sure_before[tile];
      unsure = edf_overdue_unsure[tile] - unsure_before[tile];
      counted = longint'(overdue_count[tile] - overdue_before[tile]);
      if (counted < sure || counted > sure + unsure)
        fail($sformatf("tile %0d OVERDUE counted %0d grants, with %0d surely overdue and %0d uncertain", tile,
                       counted, sure, unsure));
    end
    $display("FIGURE contention_overdue_checks %0d", edf_overdue_checked);
    if (edf_overdue_checked < PORTS * 8)
      fail($sformatf("only %0d departures checked against the overdue round-robin order", edf_overdue_checked));
    for (int output_index = 0; output_index < PORTS; output_index++)
      edf_check[output_index] = 1'b0;
    ctrl_write(DEFAULT_SHAPE_EN, DEFAULT_DEPTH);
    check_cell_counters();
  endtask

  // Eligibility: with an empty bucket, back-to-back cells of one flow get eligibility
  // times one increment apart and must leave promptly at each. Every input sends to
  // every output in turn, five cells each, so every slot holds a cell that waits. The
  // last of them waits for a credit in the shaper while a cell of an idle flow, eligible
  // at once, is stamped behind it.
  task automatic run_eligibility();
    logic [15:0] rates [3];
    rates = '{16'h0053, 16'h0071, 16'h003a};
    ctrl_write(1'b1, 3'd0);
    foreach (rates[pass]) begin
      for (int port = 0; port < PORTS; port++)
        rate_write(port, 120 + pass, rates[pass]);
      for (int rotation = 0; rotation < PORTS; rotation++) begin
        for (int port = 0; port < PORTS; port++)
          for (int count = 0; count < QUEUE_DEPTH + 2; count++) begin
            cell_c c;
            c = make_cell(port, (port + rotation + pass) % PORTS, 120 + pass);
            c.prompt = 1'b1;
            send_cell(c);
          end
        for (int port = 0; port < PORTS; port++)
          send_cell(make_cell(port, (port + rotation + pass) % PORTS, 130));
        wait_drain();
      end
    end
    $display("FIGURE eligibility_prompt_checks %0d", prompt_checked);
    $display("FIGURE eligibility_waiting_cells %0d", prompt_future);
    $display("FIGURE eligibility_worst_delay_cycles %0d", prompt_worst);
    if (prompt_future < 3 * PORTS * PORTS * QUEUE_DEPTH)
      fail($sformatf("only %0d cells waited for their eligibility time", prompt_future));
    ctrl_write(DEFAULT_SHAPE_EN, DEFAULT_DEPTH);
    check_cell_counters();
  endtask

  // Core reset at a given cycle of a read, which must end with SLVERR or its own data
  task automatic reset_during_read(logic [15:0] address, logic [31:0] expected, int offset, bit configuration);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    fork
      axi_read(address, data, response, completed);
      begin
        while (!axi_arvalid)
          @(clk_tick_ev);
        wait_cycles(offset);
        if (configuration)
          cfg_reset();
        else
          core_reset(CORE_RESET_CYCLES, 1'b0);
      end
    join
    if (completed && !((response === RESP_OKAY && data === expected) || (response === RESP_SLVERR && data === 0)))
      fail($sformatf("read of %h cut by a reset at offset %0d gave %h %b", address, offset, data, response));
    if (!configuration && !completed)
      fail($sformatf("read of %h cut by a core reset at offset %0d never answered", address, offset));
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;

    // Core reset alone in mid-traffic, with a read and a write held off across it
    for (int port = 0; port < PORTS; port++)
      generator_start(port, DEST_SPREAD, 0, 0, 255);
    egress_all(EG_RANDOM, 90);
    rate_write(3, 7, 16'h0030);
    wait_cycles(1500);
    fork
      core_reset();
      begin
        while (!core_reset_active)
          @(clk_tick_ev);
        wait_cycles(10);
        axi_read(rate_address(3, 7), data, response, completed);
        if (!init_done || axi_read_address_edge < init_done_edge)
          fail("rate read accepted before the initialization finished");
        if (!completed || response !== RESP_OKAY || data !== 32'h0030)
          fail($sformatf("rate read across a core reset gave %h %b", data, response));
      end
      begin
        while (!core_reset_active)
          @(clk_tick_ev);
        while (core_reset_active)
          @(clk_tick_ev);
        rate_write(3, 8, 16'h0050);
        if (!init_done || axi_write_address_edge < init_done_edge)
          fail("rate write accepted before the initialization finished");
      end
    join
    rate_read(3, 8);
    check_cell_counters();
    for (int port = 0; port < PORTS; port++)
      generator_start(port, DEST_SPREAD, 0, 0, 255);
    wait_cycles(1500);

    // Configuration reset alone in mid-traffic
    fork
      cfg_reset();
      repeat (3) begin
        axi_read(tile_address(5, TILE_REG_ID), data, response, completed);
        if (completed && (response !== RESP_OKAY || data !== 32'h5))
          fail($sformatf("tile read beside a configuration reset gave %h %b", data, response));
      end
    join
    read_check(ADDR_VERSION, VERSION_VALUE);
    if (axi_read_address_edge > cfg_release_edge + 6)
      fail($sformatf("first read after the configuration reset accepted %0d cycles after it ended",
                     axi_read_address_edge - cfg_release_edge));
    read_check(ADDR_CTRL, 32'h21);
    rate_read(3, 8);
    rate_read(3, 7);
    wait_cycles(1000);

    // Both together in mid-traffic: the rates return to their default
    fork
      cfg_reset(CFG_RESET_CYCLES);
      begin
        while (!cfg_reset_active)
          @(clk_tick_ev);
        core_reset();
      end
      begin
        while (!cfg_reset_active)
          @(cfg_tick_ev);
        while (cfg_reset_active)
          @(cfg_tick_ev);
        read_check(ADDR_VERSION, VERSION_VALUE);
      end
    join
    for (int port = 0; port < PORTS; port++)
      generator_start(port, DEST_SPREAD, 0, 0, 255);
    rate_read(3, 8);
    rate_write(6, 44, 16'h0060);
    wait_cycles(1000);
    generators_off();
    wait_drain();
    check_cell_counters();

    // More core resets at random points of the egress streams
    for (int count = 0; count < 3; count++) begin
      for (int port = 0; port < PORTS; port++)
        generator_start(port, DEST_SPREAD, 0, 0, 255);
      egress_all(EG_RANDOM, 70);
      wait_cycles(300 + $urandom_range(40));
      core_reset();
      egress_all(EG_ALWAYS);
      for (int port = 0; port < PORTS; port++)
        generator_start(port, DEST_RANDOM, 0, 0, 255, 0, 12);
      wait_drain();
      check_cell_counters();
    end

    // A configuration reset, then a second core reset during the first initialization
    cfg_reset();
    rate_read(6, 44);
    fork
      core_reset(CORE_RESET_CYCLES, 1'b0);
      begin
        while (!core_reset_active)
          @(clk_tick_ev);
        while (core_reset_active)
          @(clk_tick_ev);
        read_check(ADDR_STATUS, 32'h0);
      end
    join
    wait_cycles(100);
    core_reset();
    rate_read(6, 44);
    rate_write(6, 45, 16'h0070);
    core_reset();
    rate_read(6, 45);

    // Resets at each cycle of a chain read and of a rate read
    egress_all(EG_ALWAYS);
    for (int offset = 0; offset < 42; offset += 3) begin
      reset_during_read(tile_address(7, TILE_REG_ID), 32'h7, offset, 1'b0);
      wait_init();
      tile_read(2, TILE_REG_ID, 32'h2);
    end
    for (int offset = 0; offset < 42; offset += 2) begin
      reset_during_read(tile_address(6, TILE_REG_ID), 32'h6, offset, 1'b1);
      tile_read(1, TILE_REG_ID, 32'h1);
    end
    for (int offset = 1; offset < 24; offset += 4) begin
      reset_during_read(rate_address(6, 45), {16'h0000, rate_config[6][45]}, offset, 1'b0);
      wait_init();
      rate_read(6, 45);
    end
    core_reset();
    for (int port = 0; port < PORTS; port++)
      generator_start(port, DEST_SPREAD, 0, 0, 255);
    wait_cycles(1000);
    generators_off();
    wait_drain();
    check_cell_counters();
  endtask

  // Core reset alone with a configuration reset alone that begins a given number of
  // cycles into the initialization
  task automatic core_reset_overlapped(int delay, int cfg_length);
    fork
      core_reset();
      begin
        while (!core_reset_active)
          @(clk_tick_ev);
        while (core_reset_active)
          @(clk_tick_ev);
        wait_cycles(delay);
        cfg_reset(cfg_length);
      end
    join
    wait_init();
  endtask

  // Core reset alone with a configuration reset whose copy in the shapers first shows in a
  // given cycle of the initialization. Cycle 0 reads word 0 and samples defaults_pending,
  // and word w is written in cycle 2w + 1. cfg_rst_n falls init_cycle - 4 cycles after rst_n
  // rises, so cycle -2 has it fall 6 cycles before and cycle 8 has it fall 4 cycles after.
  // cfg_rst_n can only change on a cfg_clk tick, so the core reset is made one cycle longer
  // where the parity needs it.
  task automatic core_reset_cfg_at(int init_cycle);
    longint start;
    longint cfg_tick;
    int length;
    @(clk_tick_ev);
    start = cycle;
    length = CORE_RESET_CYCLES;
    cfg_tick = start + length + INIT_START_DELAY + init_cycle - CFG_COPY_DELAY;
    if (((cfg_tick - start) % 2 == 1) != !cfg_clk) begin
      length++;
      cfg_tick++;
    end
    fork
      core_reset(length);
      begin
        wait_cycles(int'(cfg_tick - start - 1));
        cfg_reset();
      end
    join
    wait_init();
    if (cfg_assert_edge + CFG_COPY_DELAY != core_release_edge + INIT_START_DELAY + init_cycle)
      fail($sformatf("bench: configuration reset copy lands on cycle %0d of the initialization, not %0d",
                     cfg_assert_edge + CFG_COPY_DELAY - core_release_edge - INIT_START_DELAY, init_cycle));
  endtask

  // Rates of a few low and high flows at every shaper
  int sample_flows [5] = '{0, 1, 2, 3, 200};

  task automatic sample_rates_write(logic [15:0] base);
    for (int port = 0; port < PORTS; port++)
      foreach (sample_flows[index])
        rate_write(port, sample_flows[index], base + 16'(port * 8 + index));
  endtask

  task automatic sample_rates_read();
    for (int port = 0; port < PORTS; port++)
      foreach (sample_flows[index])
        rate_read(port, sample_flows[index]);
  endtask

  // A configuration reset during an initialization leaves the rate choice that the
  // initialization sampled, and defaults_pending stays set for the next core reset.
  // Word w is rewritten about 2w cycles into the initialization, so flow 8 is rewritten
  // before the shapers see the configuration reset and flows 150 and 250 after it.
  task automatic run_reset_init();
    int flows [3];
    logic [15:0] rates [3];
    flows = '{8, 150, 250};
    rates = '{16'h0030, 16'h0040, 16'h0050};

    // Rates kept by the initialization
    foreach (flows[index])
      rate_write(2, flows[index], rates[index]);
    core_reset_overlapped(100, CFG_RESET_CYCLES);
    foreach (flows[index]) begin
      rate_read(2, flows[index]);
      send_cell(make_cell(2, 4, flows[index]));
    end
    wait_drain();
    core_reset();
    foreach (flows[index])
      rate_read(2, flows[index]);

    // Default rates, configuration reset ending inside the initialization
    rate_write(2, 9, 16'h0060);
    cfg_reset();
    core_reset_overlapped(100, CFG_RESET_CYCLES);
    rate_read(2, 9);
    rate_write(2, 9, 16'h0060);
    core_reset();
    rate_read(2, 9);
    send_cell(make_cell(2, 4, 9));
    wait_drain();

    // Default rates, configuration reset outlasting the initialization
    rate_write(2, 10, 16'h0070);
    cfg_reset();
    core_reset_overlapped(100, 400);
    if (cfg_release_edge < init_done_edge)
      fail("bench: the configuration reset ended before the initialization");
    rate_read(2, 10);
    rate_write(2, 10, 16'h0070);
    core_reset();
    rate_read(2, 10);
    send_cell(make_cell(2, 4, 10));
    wait_drain();
    check_cell_counters();

    // Configuration reset rising in each of the first cycles of an initialization, and one
    // or two cycles before it, with defaults_pending clear. From cycle 0 on the initialization
    // keeps the rates it sampled and the flag stays set, so the next core reset alone writes
    // the default. Earlier, every word gets the default and the flag is cleared, because the
    // configuration reset ends during the initialization.
    for (int init_cycle = -2; init_cycle <= 8; init_cycle++) begin
      if (defaults_pending)
        fail("bench: defaults_pending set before the overlapped reset");
      sample_rates_write(16'h0100 + 16'((init_cycle + 2) * 64));
      core_reset_cfg_at(init_cycle);
      if (init_uses_defaults != (init_cycle < 0) || defaults_pending != (init_cycle >= 0))
        fail($sformatf("bench: cycle %0d gives defaults %0b and defaults_pending %0b", init_cycle,
                       init_uses_defaults, defaults_pending));
      sample_rates_read();
      for (int count = 0; count < 2; count++) begin
        send_cell(make_cell(2, 4, 0));
        send_cell(make_cell(2, 4, 200));
      end
      wait_drain();

      if (init_cycle < 0)
        sample_rates_write(16'h0600 + 16'((init_cycle + 2) * 64));
      core_reset();
      if (init_uses_defaults != (init_cycle >= 0))
        fail($sformatf("bench: cycle %0d, the next core reset gives defaults %0b", init_cycle, init_uses_defaults));
      sample_rates_read();
      send_cell(make_cell(2, 4, 200));
      wait_drain();
    end

    // The same with defaults_pending already set by a configuration reset alone. Every word
    // gets the default, and the flag stays set only if the second configuration reset began
    // during the initialization, even in its first cycle.
    for (int init_cycle = -1; init_cycle <= 2; init_cycle++) begin
      sample_rates_write(16'h1000 + 16'((init_cycle + 1) * 64));
      cfg_reset();
      core_reset_cfg_at(init_cycle);
      if (!init_uses_defaults || defaults_pending != (init_cycle >= 0))
        fail($sformatf("bench: cycle %0d after a configuration reset gives defaults %0b and defaults_pending %0b",
                       init_cycle, init_uses_defaults, defaults_pending));
      sample_rates_read();
      sample_rates_write(16'h1400 + 16'((init_cycle + 1) * 64));
      core_reset();
      if (init_uses_defaults != (init_cycle >= 0))
        fail($sformatf("bench: cycle %0d after a configuration reset, the next core reset gives defaults %0b",
                       init_cycle, init_uses_defaults));
      sample_rates_read();
      send_cell(make_cell(2, 4, 1));
      wait_drain();
    end
    check_cell_counters();
  endtask

  // A write whose valids fall at a configuration reset that reaches the pin a given number of
  // cfg_clk cycles after they rose. The readies rise two cycles after the valids, so with the
  // reset one or two cycles after them nothing transfers, and from three cycles on the access
  // is under way and may land.
  task automatic write_cut_by_cfg_reset(input logic [15:0] address, input logic [31:0] data, input int offset,
                                        output bit transferred);
    logic [1:0] response;
    bit completed;
    bit readies;
    axi_write_address_edge = -1;
    fork
      axi_write(address, data, 4'hf, response, completed);
      begin
        @(cfg_tick_ev);
        repeat (offset - 1)
          @(cfg_tick_ev);
        cfg_reset_left = CFG_RESET_CYCLES;
        while (!cfg_reset_active)
          @(cfg_tick_ev);
        readies = axi_awready && axi_wready;
        while (cfg_reset_active)
          @(cfg_tick_ev);
      end
    join
    if (completed)
      fail($sformatf("write of %h completed across a configuration reset", address));
    if (cfg_assert_edge - axi_write_valid_edge != 2 * offset)
      fail($sformatf("bench: configuration reset %0d cycles after the valids, not %0d",
                     (cfg_assert_edge - axi_write_valid_edge) / 2, offset));
    if (offset == 2 && !readies)
      fail("bench: the readies did not rise in the first cycle of the configuration reset");
    transferred = axi_write_address_edge >= 0;
  endtask

  // Items checked after each cut write: the rate read back and used by the next cells, and
  // the tile's grant enable read back and seen at its output
  task automatic rate_write_cut(int port, int flow, logic [15:0] value, int offset);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    bit transferred;
    logic [15:0] previous;
    rate_change_t change;
    previous = rate_config[port][flow];
    write_cut_by_cfg_reset(rate_address(port, flow), {16'($urandom), value}, offset, transferred);
    axi_read(rate_address(port, flow), data, response, completed);
    $display("rate write, configuration reset in cycle A+%0d: port %0d flow %0d reads %h, %h before", offset, port, flow,
             data, previous);
    if (!completed || response !== RESP_OKAY) begin
      fail($sformatf("rate read of port %0d flow %0d after the reset gave %b", port, flow, response));
    end else if (data === {16'h0000, value} && transferred) begin
      change.start_edge = axi_write_valid_edge;
      change.end_edge = cycle;
      change.value = value;
      rate_changes[port][flow].push_back(change);
      rate_config[port][flow] = value;
    end else if (data !== {16'h0000, previous}) begin
      fail($sformatf("port %0d flow %0d reads rate %h after a write %0s cut off %0d cycles after its valids, expected %h",
                     port, flow, data, transferred ? "accepted and" : "never accepted and", offset, previous));
    end
    for (int count = 0; count < 2; count++)
      send_cell(make_cell(port, (port + 1) % PORTS, flow));
    wait_drain();
  endtask

  task automatic tile_ctrl_write_cut(int tile, int offset);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    bit transferred;
    longint sent_before;
    generator_start((tile + 3) % PORTS, DEST_FIXED, tile, 40, 50);
    wait_cycles(200);
    write_cut_by_cfg_reset(tile_address(tile, TILE_REG_CTRL), 32'h0, offset, transferred);
    axi_read(tile_address(tile, TILE_REG_CTRL), data, response, completed);
    $display("tile CTRL write, configuration reset in cycle A+%0d: tile %0d reads %h", offset, tile, data);
    if (!completed || response !== RESP_OKAY || !(data === 32'h1 || (transferred && data === 32'h0)))
      fail($sformatf("tile %0d CTRL reads %h %b after a write of 0 %0s cut off %0d cycles after its valids", tile,
                     data, response, transferred ? "accepted and" : "never accepted and", offset));
    sent_before = sent_since_reset[tile];
    wait_cycles(400);
    if (data === 32'h1 && sent_since_reset[tile] - sent_before < 50)
      fail($sformatf("output %0d sent %0d cells in 100 cell times with its grant enable read as 1", tile,
                     sent_since_reset[tile] - sent_before));
    if (data !== 32'h1)
      write_check(tile_address(tile, TILE_REG_CTRL), 32'h1);
    generators_off();
    wait_drain();
  endtask

  // RATE and tile CTRL writes cut by a configuration reset two cycles after their valids
  // rose, in several shapers and tiles, then one and three cycles after
  task automatic run_cfg_reset_unaccepted();
    int offsets [6];
    offsets = '{2, 2, 2, 2, 1, 3};
    foreach (offsets[index]) begin
      int port;
      int flow;
      port = (3 * index + 1) % PORTS;
      flow = 60 + index;
      rate_write(port, flow, 16'h0030 + 16'(index * 16));
      rate_write_cut(port, flow, 16'h0100 + 16'(index * 16), offsets[index]);
      rate_read(port, flow);
      tile_ctrl_write_cut((5 * index + 2) % PORTS, offsets[index]);
    end
    check_cell_counters();
  endtask

  // A flow at the largest legal increment is sent far above its rate with shaping off, and
  // is then shaped. Every cell must keep its stamps in range, leave at its eligibility time
  // and never be counted overdue.
  task automatic run_stamp_shape_switch();
    cell_c shaped [$];
    cell_c first;
    cell_c last;
    logic [31:0] overdue_before;
    logic [31:0] overdue_after;
    logic [1:0] response;
    bit completed;
    longint switch_edge;
    longint limit;

    axi_read(tile_address(2, TILE_REG_OVERDUE), overdue_before, response, completed);
    rate_write(2, 199, 16'd14979);
    ctrl_write(1'b0, 3'd2);
    for (int count = 0; count < 33; count++) begin
      last = make_cell(2, 2, 199);
      if (count == 0)
        first = last;
      send_cell(last);
    end
    wait_drain();
    if (last.first_edge - first.first_edge != 4 * 32)
      fail($sformatf("33 unshaped cells took %0d cycles at the ingress, not one per cell time",
                     last.first_edge - first.first_edge));

    ctrl_write(1'b1, 3'd2);
    switch_edge = cycle;
    for (int count = 0; count < 6; count++) begin
      last = make_cell(2, 2, 199);
      last.prompt = 1'b1;
      shaped.push_back(last);
      send_cell(last);
    end

    // Two tokens, then one increment apart, from the finish time of the last unshaped cell
    limit = 4 * (6 * 14979 / 16 + 64);
    foreach (shaped[index]) begin
      wait_observed(shaped[index], int'(switch_edge + limit - cycle));
      if (shaped[index].observed && shaped[index].stamped
          && now_at(shaped[index].depart_edge) > unwrap(shaped[index], shaped[index].stamp.deadline))
        fail($sformatf("%s left after its deadline %0d", shaped[index].describe(), shaped[index].stamp.deadline));
    end
    if (last.observed)
      $display("FIGURE shape_switch_last_cycles %0d", last.valid_edge - switch_edge);

    axi_read(tile_address(2, TILE_REG_OVERDUE), overdue_after, response, completed);
    if (!completed || response !== RESP_OKAY || overdue_after !== overdue_before)
      fail($sformatf("tile 2 OVERDUE moved from %0d to %0d with no cell past its deadline", overdue_before,
                     overdue_after));
    check_cell_counters();
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case (test_name)
      "workload": watchdog_cycles = 330000;
      "single_stream": watchdog_cycles = 300000;
      "resets": watchdog_cycles = 120000;
      "reset_init": watchdog_cycles = 150000;
      default: watchdog_cycles = 60000;
    endcase

    prologue();
    case (test_name)
      "workload": run_workload();
      "single_stream": run_single_stream();
      "ingress_gaps": run_ingress_gaps();
      "resets": run_resets();
      "config_collide": run_config_collide();
      "latency": run_latency();
      "contention": run_contention();
      "eligibility": run_eligibility();
      "reset_init": run_reset_init();
      "cfg_reset_unaccepted": run_cfg_reset_unaccepted();
      "stamp_shape_switch": run_stamp_shape_switch();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drain();
    if (checked_total == 0)
      fail("no cell was checked");
    $display("cells: %0d accepted, %0d sent and checked %0d, %0d lost to core resets", accepted_total,
             sent_total, checked_total, lost_total);
    finish_run();
  end

endmodule
