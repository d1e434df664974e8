// AXI4-Lite rules at the xbar_top configuration port
module xbar_axi_sva #(
  parameter int CFG_RESET_LATENCY = 4,
  parameter int CORE_RESET_LATENCY = 8
) (
  input logic clk,
  input logic rst_n,
  input logic cfg_clk,
  input logic cfg_rst_n,
  input logic axi_awvalid,
  input logic axi_awready,
  input logic [15:0] axi_awaddr,
  input logic axi_wvalid,
  input logic axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0] axi_wstrb,
  input logic axi_bvalid,
  input logic axi_bready,
  input logic [1:0] axi_bresp,
  input logic axi_arvalid,
  input logic axi_arready,
  input logic [15:0] axi_araddr,
  input logic axi_rvalid,
  input logic axi_rready,
  input logic [31:0] axi_rdata,
  input logic [1:0] axi_rresp
);
  import xbar_sva_pkg::*;

  localparam int AXI_AW_HOLD = 0;
  localparam int AXI_AW_STABLE = 1;
  localparam int AXI_W_HOLD = 2;
  localparam int AXI_W_STABLE = 3;
  localparam int AXI_AR_HOLD = 4;
  localparam int AXI_AR_STABLE = 5;
  localparam int AXI_B_HOLD = 6;
  localparam int AXI_B_STABLE = 7;
  localparam int AXI_R_HOLD = 8;
  localparam int AXI_R_STABLE = 9;
  localparam int AXI_WRITE_PAIR = 10;
  localparam int AXI_ONE = 11;
  localparam int AXI_B_ORDER = 12;
  localparam int AXI_R_ORDER = 13;
  localparam int AXI_BRESP = 14;
  localparam int AXI_RRESP = 15;
  localparam int AXI_RESET = 16;
  localparam int AXI_CORE_HOLD = 17;
  localparam int AXI_READY_REGISTERED = 18;
  localparam int AXI_LATENCY = 19;
  localparam int RULES = 20;

  // An access that was accepted is answered within this many cfg_clk cycles
  localparam int RESPONSE_LIMIT = 64;

  localparam logic [1:0] RESP_EXOKAY = 2'b01;

  longint unsigned tried [RULES];
  longint unsigned failed [RULES];

  int unsigned cfg_reset_cycles;
  int unsigned core_reset_cycles;
  int unsigned core_run_cycles;
  logic core_reset_seen;
  logic aw_done;
  logic w_done;
  logic ar_done;

  initial begin
    cfg_reset_cycles = 0;
    core_reset_cycles = 0;
    core_run_cycles = 0;
    core_reset_seen = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    foreach (tried[r]) begin
      tried[r] = 0;
      failed[r] = 0;
    end
    enroll(KIND_AXI);
  end

  // Channels that waited in the previous cycle, with their payloads
  logic aw_waiting;
  logic w_waiting;
  logic ar_waiting;
  logic b_waiting;
  logic r_waiting;
  logic [15:0] last_awaddr;
  logic [35:0] last_w;
  logic [15:0] last_araddr;
  logic [1:0] last_bresp;
  logic [33:0] last_r;
  logic last_write_valid;
  logic last_read_valid;
  int response_wait;

  initial begin
    last_write_valid = 1'b0;
    last_read_valid = 1'b0;
    response_wait = 0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_waiting = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
  end

  wire aw_handshake = axi_awvalid && axi_awready;
  wire w_handshake = axi_wvalid && axi_wready;
  wire b_handshake = axi_bvalid && axi_bready;
  wire ar_handshake = axi_arvalid && axi_arready;
  wire r_handshake = axi_rvalid && axi_rready;

  // Core addresses: tile registers over the chain and the RATE words in the SRAMs
  function automatic logic core_address(logic [15:0] address);
    return (address >= xbar_pkg::ADDR_TILE_BASE && address < xbar_pkg::ADDR_TILE_BASE + 16'h0080)
           || (address >= xbar_pkg::ADDR_RATE_BASE && address < xbar_pkg::ADDR_RATE_BASE + 16'h2000);
  endfunction

  // Core window, on the core clock
  // Core addresses must be held off from CORE_RESET_LATENCY cycles into a core reset until
  // the shortest possible initialization after it has ended. The latency covers the four
  // stages of reset distribution and the copy that the configuration domain registers.
  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
      core_run_cycles <= 0;
      if (core_reset_cycles < CORE_RESET_LATENCY)
        core_reset_cycles <= core_reset_cycles + 1;
    end else begin
      core_reset_cycles <= 0;
      if (core_run_cycles <= INIT_MIN_CYCLES)
        core_run_cycles <= core_run_cycles + 1;
    end
  end

  wire core_closed = !rst_n ? core_reset_cycles >= CORE_RESET_LATENCY
                            : core_reset_seen && core_run_cycles <= INIT_MIN_CYCLES;

  // Configuration reset depth
  always @(posedge cfg_clk) begin
    if (cfg_rst_n)
      cfg_reset_cycles <= 0;
    else if (cfg_reset_cycles < CFG_RESET_LATENCY)
      cfg_reset_cycles <= cfg_reset_cycles + 1;
  end

  wire cfg_in_reset = !cfg_rst_n && cfg_reset_cycles >= CFG_RESET_LATENCY;

  // A response taken in this cycle frees the slave for a new address in the same cycle
  wire busy = ((aw_done || w_done) && !b_handshake) || (ar_done && !r_handshake);
  wire response_due = (aw_done && w_done && !axi_bvalid) || (ar_done && !axi_rvalid);
  wire core_handshake = (aw_handshake && core_address(axi_awaddr)) || (ar_handshake && core_address(axi_araddr));

  always @(posedge cfg_clk) begin
    // Master rules
    if (cfg_rst_n && aw_waiting) begin
      tried[AXI_AW_HOLD] <= tried[AXI_AW_HOLD] + 1;
      tried[AXI_AW_STABLE] <= tried[AXI_AW_STABLE] + 1;
      a_aw_hold: assert (axi_awvalid)
        else begin
          failed[AXI_AW_HOLD] <= failed[AXI_AW_HOLD] + 1;
          fail();
          $error("AXI_AW_HOLD: AWVALID fell without a handshake");
        end
      a_aw_stable: assert (!axi_awvalid || axi_awaddr == last_awaddr)
        else begin
          failed[AXI_AW_STABLE] <= failed[AXI_AW_STABLE] + 1;
          fail();
          $error("AXI_AW_STABLE: AWADDR changed while waiting");
        end
    end

    if (cfg_rst_n && w_waiting) begin
      tried[AXI_W_HOLD] <= tried[AXI_W_HOLD] + 1;
      tried[AXI_W_STABLE] <= tried[AXI_W_STABLE] + 1;
      a_w_hold: assert (axi_wvalid)
        else begin
          failed[AXI_W_HOLD] <= failed[AXI_W_HOLD] + 1;
          fail();
          $error("AXI_W_HOLD: WVALID fell without a handshake");
        end
      a_w_stable: assert (!axi_wvalid || {axi_wdata, axi_wstrb} == last_w)
        else begin
          failed[AXI_W_STABLE] <= failed[AXI_W_STABLE] + 1;
          fail();
          $error("AXI_W_STABLE: WDATA or WSTRB changed while waiting");
        end
    end

    if (cfg_rst_n && ar_waiting) begin
      tried[AXI_AR_HOLD] <= tried[AXI_AR_HOLD] + 1;
      tried[AXI_AR_STABLE] <= tried[AXI_AR_STABLE] + 1;
      a_ar_hold: assert (axi_arvalid)
        else begin
          failed[AXI_AR_HOLD] <= failed[AXI_AR_HOLD] + 1;
          fail();
          $error("AXI_AR_HOLD: ARVALID fell without a handshake");
        end
      a_ar_stable: assert (!axi_arvalid || axi_araddr == last_araddr)
        else begin
          failed[AXI_AR_STABLE] <= failed[AXI_AR_STABLE] + 1;
          fail();
          $error("AXI_AR_STABLE: ARADDR changed while waiting");
        end
    end

    // Slave rules
    if (cfg_rst_n && b_waiting) begin
      tried[AXI_B_HOLD] <= tried[AXI_B_HOLD] + 1;
      tried[AXI_B_STABLE] <= tried[AXI_B_STABLE] + 1;
      a_b_hold: assert (axi_bvalid)
        else begin
          failed[AXI_B_HOLD] <= failed[AXI_B_HOLD] + 1;
          fail();
          $error("AXI_B_HOLD: BVALID fell without a handshake");
        end
      a_b_stable: assert (!axi_bvalid || axi_bresp == last_bresp)
        else begin
          failed[AXI_B_STABLE] <= failed[AXI_B_STABLE] + 1;
          fail();
          $error("AXI_B_STABLE: BRESP changed while waiting");
        end
    end

    if (cfg_rst_n && r_waiting) begin
      tried[AXI_R_HOLD] <= tried[AXI_R_HOLD] + 1;
      tried[AXI_R_STABLE] <= tried[AXI_R_STABLE] + 1;
      a_r_hold: assert (axi_rvalid)
        else begin
          failed[AXI_R_HOLD] <= failed[AXI_R_HOLD] + 1;
          fail();
          $error("AXI_R_HOLD: RVALID fell without a handshake");
        end
      a_r_stable: assert (!axi_rvalid || {axi_rdata, axi_rresp} == last_r)
        else begin
          failed[AXI_R_STABLE] <= failed[AXI_R_STABLE] + 1;
          fail();
          $error("AXI_R_STABLE: RDATA or RRESP changed while waiting");
        end
    end

    if (cfg_rst_n && (axi_awready || axi_wready)) begin
      tried[AXI_WRITE_PAIR] <= tried[AXI_WRITE_PAIR] + 1;
      a_write_pair: assert (aw_handshake && w_handshake)
        else begin
          failed[AXI_WRITE_PAIR] <= failed[AXI_WRITE_PAIR] + 1;
          fail();
          $error("AXI_WRITE_PAIR: AWREADY %0d and WREADY %0d with AWVALID %0d and WVALID %0d",
                 axi_awready, axi_wready, axi_awvalid, axi_wvalid);
        end
    end

    if (cfg_rst_n && (aw_handshake || ar_handshake)) begin
      tried[AXI_ONE] <= tried[AXI_ONE] + 1;
      a_one: assert (!busy && !(aw_handshake && ar_handshake))
        else begin
          failed[AXI_ONE] <= failed[AXI_ONE] + 1;
          fail();
          $error("AXI_ONE: an address was accepted while another access was in progress");
        end
    end

    if (cfg_rst_n && axi_bvalid) begin
      tried[AXI_B_ORDER] <= tried[AXI_B_ORDER] + 1;
      tried[AXI_BRESP] <= tried[AXI_BRESP] + 1;
      a_b_order: assert (aw_done && w_done)
        else begin
          failed[AXI_B_ORDER] <= failed[AXI_B_ORDER] + 1;
          fail();
          $error("AXI_B_ORDER: BVALID before both AW and W handshakes");
        end
      a_bresp: assert (axi_bresp != RESP_EXOKAY)
        else begin
          failed[AXI_BRESP] <= failed[AXI_BRESP] + 1;
          fail();
          $error("AXI_BRESP: BRESP is EXOKAY");
        end
    end

    // Error responses carry zero read data
    if (cfg_rst_n && axi_rvalid) begin
      tried[AXI_R_ORDER] <= tried[AXI_R_ORDER] + 1;
      tried[AXI_RRESP] <= tried[AXI_RRESP] + 1;
      a_r_order: assert (ar_done)
        else begin
          failed[AXI_R_ORDER] <= failed[AXI_R_ORDER] + 1;
          fail();
          $error("AXI_R_ORDER: RVALID before an AR handshake");
        end
      a_rresp: assert (axi_rresp != RESP_EXOKAY && (axi_rresp == xbar_pkg::RESP_OKAY || axi_rdata == '0))
        else begin
          failed[AXI_RRESP] <= failed[AXI_RRESP] + 1;
          fail();
          $error("AXI_RRESP: RRESP %0d with RDATA %h", axi_rresp, axi_rdata);
        end
    end

    // Ready signals come from registers, so a ready follows a cycle in which its valid was 1
    if (cfg_rst_n && (axi_awready || axi_wready || axi_arready)) begin
      tried[AXI_READY_REGISTERED] <= tried[AXI_READY_REGISTERED] + 1;
      a_ready_registered: assert ((!axi_awready && !axi_wready || last_write_valid) && (!axi_arready || last_read_valid))
        else begin
          failed[AXI_READY_REGISTERED] <= failed[AXI_READY_REGISTERED] + 1;
          fail();
          $error("AXI_READY_REGISTERED: a ready rose in the first cycle of its valid");
        end
    end

    if (cfg_rst_n && response_due) begin
      tried[AXI_LATENCY] <= tried[AXI_LATENCY] + 1;
      a_latency: assert (response_wait < RESPONSE_LIMIT)
        else begin
          failed[AXI_LATENCY] <= failed[AXI_LATENCY] + 1;
          fail();
          $error("AXI_LATENCY: no response %0d cycles after the address handshake", response_wait);
        end
    end

    // Judged during reset
    if (cfg_in_reset) begin
      tried[AXI_RESET] <= tried[AXI_RESET] + 1;
      a_reset: assert (!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid)
        else begin
          failed[AXI_RESET] <= failed[AXI_RESET] + 1;
          fail();
          $error("AXI_RESET: a ready or response valid is high in configuration reset");
        end
    end

    if (cfg_rst_n && core_handshake) begin
      tried[AXI_CORE_HOLD] <= tried[AXI_CORE_HOLD] + 1;
      a_core_hold: assert (!core_closed)
        else begin
          failed[AXI_CORE_HOLD] <= failed[AXI_CORE_HOLD] + 1;
          fail();
          $error("AXI_CORE_HOLD: a core address was accepted in core reset or initialization");
        end
    end

    // History
    last_write_valid <= cfg_rst_n && axi_awvalid && axi_wvalid;
    last_read_valid <= cfg_rst_n && axi_arvalid;
    response_wait <= cfg_rst_n && response_due ? response_wait + 1 : 0;
    aw_waiting <= cfg_rst_n && axi_awvalid && !axi_awready;
    w_waiting <= cfg_rst_n && axi_wvalid && !axi_wready;
    ar_waiting <= cfg_rst_n && axi_arvalid && !axi_arready;
    b_waiting <= cfg_rst_n && axi_bvalid && !axi_bready;
    r_waiting <= cfg_rst_n && axi_rvalid && !axi_rready;
    last_awaddr <= axi_awaddr;
    last_w <= {axi_wdata, axi_wstrb};
    last_araddr <= axi_araddr;
    last_bresp <= axi_bresp;
    last_r <= {axi_rdata, axi_rresp};
    if (!cfg_rst_n) begin
      aw_done <= 1'b0;
      w_done <= 1'b0;
      ar_done <= 1'b0;
    end else begin
      if (aw_handshake)
        aw_done <= 1'b1;
      else if (b_handshake)
        aw_done <= 1'b0;
      if (w_handshake)
        w_done <= 1'b1;
      else if (b_handshake)
        w_done <= 1'b0;
      if (ar_handshake)
        ar_done <= 1'b1;
      else if (r_handshake)
        ar_done <= 1'b0;
    end
  end

  function automatic string rule_name(int rule);
    case (rule)
      AXI_AW_HOLD: return "AXI_AW_HOLD";
      AXI_AW_STABLE: return "AXI_AW_STABLE";
      AXI_W_HOLD: return "AXI_W_HOLD";
      AXI_W_STABLE: return "AXI_W_STABLE";
      AXI_AR_HOLD: return "AXI_AR_HOLD";
      AXI_AR_STABLE: return "AXI_AR_STABLE";
      AXI_B_HOLD: return "AXI_B_HOLD";
      AXI_B_STABLE: return "AXI_B_STABLE";
      AXI_R_HOLD: return "AXI_R_HOLD";
      AXI_R_STABLE: return "AXI_R_STABLE";
      AXI_WRITE_PAIR: return "AXI_WRITE_PAIR";
      AXI_ONE: return "AXI_ONE";
      AXI_B_ORDER: return "AXI_B_ORDER";
      AXI_R_ORDER: return "AXI_R_ORDER";
      AXI_BRESP: return "AXI_BRESP";
      AXI_RRESP: return "AXI_RRESP";
      AXI_RESET: return "AXI_RESET";
      AXI_CORE_HOLD: return "AXI_CORE_HOLD";
      AXI_READY_REGISTERED: return "AXI_READY_REGISTERED";
      default: return "AXI_LATENCY";
    endcase
  endfunction

  final begin
    for (int r = 0; r < RULES; r++) begin
      $info("SVA %s tried %0d failed %0d", rule_name(r), tried[r], failed[r]);
      tally(KIND_AXI, rule_name(r), tried[r]);
    end
    close(KIND_AXI);
  end

endmodule

bind xbar_top xbar_axi_sva u_axi_sva (
  .clk(clk),
  .rst_n(rst_n),
  .cfg_clk(cfg_clk),
  .cfg_rst_n(cfg_rst_n),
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
  .axi_rresp(axi_rresp)
);
