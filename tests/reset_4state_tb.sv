// Four-state reset check of xbar_top: no control output is unknown after reset
module reset_4state_tb;

  timeunit 1ns;
  timeprecision 100fs;

  // Reset lengths and limits of the specification
  // An output takes its reset value within four cycles of its clock after the reset is first
  // sampled, so the check starts at cycle 5 of each domain (core cycle 9 for cfg_clk outputs).
  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 16;
  localparam int RESET_SETTLE = 4;
  localparam int CORE_CHECK_START = 1 + RESET_SETTLE;
  localparam int CFG_CHECK_START = 1 + 2 * RESET_SETTLE;
  localparam int READY_LIMIT = 600;
  localparam int RUN_AFTER_READY = 300;
  localparam int WATCHDOG_CYCLES = 2000;

  // Clocks
  // Both clocks come from one process, so every cfg_clk rising edge falls in the same time
  // step as a clk rising edge.
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #0.5555;
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.5555;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ports at their idle values
  logic         rst_n;
  logic         cfg_rst_n;
  logic [7:0]   in_valid = '0;
  logic [7:0]   in_ready;
  logic [511:0] in_data = '0;
  logic [7:0]   in_last = '0;
  logic [191:0] in_tag = '0;
  logic [23:0]  in_dest = '0;
  logic [7:0]   eg_valid;
  logic [7:0]   eg_ready = '1;
  logic [511:0] eg_data;
  logic [7:0]   eg_last;
  logic [191:0] eg_tag;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [15:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  xbar_top dut (.*);

  // Resets
  // Both resets are first sampled low at clk edge 1 and end together at clk edge 33, which is
  // 32 clk cycles and 16 cfg_clk cycles. With +no_reset neither is ever asserted.
  bit skip_reset;
  int release_cycle;

  initial begin
    skip_reset = $test$plusargs("no_reset");
    rst_n = skip_reset;
    cfg_rst_n = skip_reset;
    release_cycle = skip_reset ? 1 : CORE_RESET_CYCLES + 1;
    if (!skip_reset) begin
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          rst_n <= 1'b1;
        end
        begin
          repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
          cfg_rst_n <= 1'b1;
        end
      join
    end
  end

  // SRAM contents at power-up
  // Every word of every state RAM must start unknown, so the initialization is what makes the
  // flow state known.
  int ram_words_known = 0;

  for (genvar p = 0; p < 8; p++) begin : g_ram
    initial begin
      #0.1;
      for (int w = 0; w < 256; w++) begin
        if (dut.g_shaper[p].u_state_ram.u_ram.mem[w] !== 64'bx) begin
          ram_words_known++;
        end
      end
    end
  end

  // Control outputs
  localparam int CONTROLS = 9;

  string control_name [CONTROLS] = '{"in_ready", "eg_valid", "eg_last", "axi_awready", "axi_wready",
                                     "axi_arready", "axi_bvalid", "axi_rvalid", "scan_out"};
  bit    control_cfg [CONTROLS] = '{0, 0, 0, 1, 1, 1, 1, 1, 0};
  int    control_width [CONTROLS] = '{8, 8, 8, 1, 1, 1, 1, 1, 8};
  int    control_known [CONTROLS];
  int    control_bad [CONTROLS];
  int    control_bad_count [CONTROLS];
  string control_bad_value [CONTROLS];
  int    control_nonzero [CONTROLS];

  function automatic logic [7:0] control_value(int i);
    case (i)
      0: return in_ready;
      1: return eg_valid;
      2: return eg_last;
      3: return {7'b0, axi_awready};
      4: return {7'b0, axi_wready};
      5: return {7'b0, axi_arready};
      6: return {7'b0, axi_bvalid};
      7: return {7'b0, axi_rvalid};
      default: return scan_out;
    endcase
  endfunction

  // Data outputs, checked only while their valid is 1
  localparam int DATAS = 5;

  string data_name [DATAS] = '{"eg_data", "eg_tag", "axi_bresp", "axi_rdata", "axi_rresp"};
  int    data_known [DATAS];
  int    data_valid_cycles [DATAS];
  int    data_bad [DATAS];

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      control_known[i] = -1;
      control_bad[i] = -1;
      control_bad_count[i] = 0;
      control_nonzero[i] = -1;
    end
    for (int i = 0; i < DATAS; i++) begin
      data_known[i] = -1;
      data_valid_cycles[i] = 0;
      data_bad[i] = -1;
    end
  end

  // Per-cycle check, sampled at the falling edge of clk
  int ready_cycle = -1;
  bit ready_late = 1'b0;
  bit ended = 1'b0;

  always @(negedge clk) begin
    logic [7:0] value;
    int start;
    bit known;
    string text;

    if (cycle >= 1 && !ended) begin
      for (int i = 0; i < CONTROLS; i++) begin
        value = control_value(i);
        start = control_cfg[i] ? CFG_CHECK_START : CORE_CHECK_START;
        known = !$isunknown(value);
        if (known && control_known[i] < 0) begin
          control_known[i] = cycle;
        end
        if (cycle >= start && !known) begin
          control_bad_count[i]++;
          if (control_bad[i] < 0) begin
            control_bad[i] = cycle;
            text = $sformatf("%b", value);
            control_bad_value[i] = text.substr(8 - control_width[i], 7);
          end
        end
        if (cycle >= start && cycle < release_cycle && value !== 8'h00 && control_nonzero[i] < 0) begin
          control_nonzero[i] = cycle;
        end
      end

      for (int k = 0; k < 8; k++) begin
        if (eg_valid[k] === 1'b1) begin
          data_valid_cycles[0]++;
          data_valid_cycles[1]++;
          if ($isunknown(eg_data[64*k +: 64]) && data_bad[0] < 0) begin
            data_bad[0] = cycle;
          end
          if ($isunknown(eg_tag[24*k +: 24]) && data_bad[1] < 0) begin
            data_bad[1] = cycle;
          end
        end
      end
      if (axi_bvalid === 1'b1) begin
        data_valid_cycles[2]++;
        if ($isunknown(axi_bresp) && data_bad[2] < 0) begin
          data_bad[2] = cycle;
        end
      end
      if (axi_rvalid === 1'b1) begin
        data_valid_cycles[3]++;
        data_valid_cycles[4]++;
        if ($isunknown(axi_rdata) && data_bad[3] < 0) begin
          data_bad[3] = cycle;
        end
        if ($isunknown(axi_rresp) && data_bad[4] < 0) begin
          data_bad[4] = cycle;
        end
      end
      if (!$isunknown(eg_data) && data_known[0] < 0) data_known[0] = cycle;
      if (!$isunknown(eg_tag) && data_known[1] < 0) data_known[1] = cycle;
      if (!$isunknown(axi_bresp) && data_known[2] < 0) data_known[2] = cycle;
      if (!$isunknown(axi_rdata) && data_known[3] < 0) data_known[3] = cycle;
      if (!$isunknown(axi_rresp) && data_known[4] < 0) data_known[4] = cycle;

      // End of run
      // The run ends a fixed time after every port is ready, or when the ports miss their limit.
      if (ready_cycle < 0 && in_ready === 8'hff && cycle >= release_cycle) begin
        ready_cycle = cycle;
      end
      if (ready_cycle < 0 && cycle >= release_cycle + READY_LIMIT) begin
        ready_late = 1'b1;
        ended = 1'b1;
        report();
      end else if (ready_cycle >= 0 && cycle >= ready_cycle + RUN_AFTER_READY) begin
        ended = 1'b1;
        report();
      end
    end
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FOUR-STATE FAIL watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Report
  function automatic string cycle_text(int value);
    if (value < 0) begin
      return "never";
    end
    return $sformatf("%0d", value);
  endfunction

  task automatic report();
    int failures;
    string reasons;

    failures = 0;
    reasons = "";
    if (skip_reset) begin
      $display("reset: skipped (+no_reset)");
    end else begin
      $display("reset: released at cycle %0d", release_cycle);
    end

    if (ram_words_known != 0) begin
      failures++;
      reasons = {reasons, " sram_initialized"};
    end
    $display("state RAM words known at power-up: %0d of 2048", ram_words_known);

    for (int i = 0; i < CONTROLS; i++) begin
      if (control_bad[i] >= 0) begin
        failures++;
        reasons = {reasons, " ", control_name[i]};
        $display("control %-12s known from cycle %-5s UNKNOWN in %0d cycles, first at cycle %0d (%s)",
                 control_name[i], cycle_text(control_known[i]), control_bad_count[i], control_bad[i],
                 control_bad_value[i]);
      end else begin
        $display("control %-12s known from cycle %-5s checked from cycle %0d", control_name[i],
                 cycle_text(control_known[i]), control_cfg[i] ? CFG_CHECK_START : CORE_CHECK_START);
      end
      if (control_nonzero[i] >= 0) begin
        failures++;
        reasons = {reasons, " ", control_name[i], "_reset_value"};
        $display("control %-12s not 0 in reset at cycle %0d", control_name[i], control_nonzero[i]);
      end
    end

    for (int i = 0; i < DATAS; i++) begin
      if (data_bad[i] >= 0) begin
        failures++;
        reasons = {reasons, " ", data_name[i]};
      end
      if (data_valid_cycles[i] == 0) begin
        $display("data    %-12s known from cycle %-5s not checked, its valid was never 1", data_name[i],
                 cycle_text(data_known[i]));
      end else begin
        $display("data    %-12s known from cycle %-5s valid in %0d cycles, unknown with valid at cycle %s",
                 data_name[i], cycle_text(data_known[i]), data_valid_cycles[i], cycle_text(data_bad[i]));
      end
    end

    if (ready_late) begin
      failures++;
      reasons = {reasons, " in_ready_never_rose"};
      $display("in_ready did not rise on every port within %0d cycles of the reset", READY_LIMIT);
    end else begin
      $display("in_ready high on every port at cycle %0d, %0d cycles after the reset", ready_cycle,
               ready_cycle - release_cycle);
    end
    $display("run ended at cycle %0d", cycle);

    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL%s", reasons);
    end
    $finish;
  endtask

endmodule
