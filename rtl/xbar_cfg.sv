// Configuration block with the AXI4-Lite slave, the global registers and the chain master
// The slave and the global registers run on cfg_clk. An access to a tile register or a flow
// rate is handed to the core clock with a four-phase request and acknowledge, and the chain
// master or the addressed shaper carries it out there. cfg_clk is clk divided by two with
// aligned rising edges, so every crossing is an ordinary timed path and each handshake level
// holds for at least two clk cycles.
module xbar_cfg
  import xbar_pkg::*;
(
  input  logic                            clk,
  input  logic                            core_rst_n,
  input  logic                            cfg_clk,
  input  logic                            cfg_rst_n,
  input  logic                            core_in_reset,

  input  logic                            axi_awvalid,
  output logic                            axi_awready,
  // Byte addresses of 32-bit registers, so bits [1:0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                     axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            axi_wvalid,
  output logic                            axi_wready,
  input  logic [31:0]                     axi_wdata,
  // Only the two low byte lanes hold defined register bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                      axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            axi_bvalid,
  input  logic                            axi_bready,
  output logic [1:0]                      axi_bresp,
  input  logic                            axi_arvalid,
  output logic                            axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                     axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            axi_rvalid,
  input  logic                            axi_rready,
  output logic [31:0]                     axi_rdata,
  output logic [1:0]                      axi_rresp,

  output logic [PORTS-1:0]                shape_en,
  output logic [PORTS-1:0][TOK_WIDTH-1:0] token_depth,
  output logic [PORTS-1:0]                ram_req_valid,
  output logic                            ram_req_write,
  output logic [7:0]                      ram_req_flow,
  output logic [15:0]                     ram_req_incr,
  input  logic [PORTS-1:0]                ram_req_done,
  input  logic [PORTS-1:0][15:0]          ram_req_rdata,
  input  logic [PORTS-1:0]                init_done,

  output logic                            chain_out_valid,
  output logic [7:0]                      chain_out_data,
  input  logic                            chain_in_valid,
  input  logic [7:0]                      chain_in_data
);

  // First illegal increment, since INCR_BOUND_K times the increment must stay below 2^19
  localparam int INCR_LIMIT = ((1 << 19) + INCR_BOUND_K - 1) / INCR_BOUND_K;

  typedef enum logic [1:0] {
    REGION_GLOBAL,
    REGION_TILE,
    REGION_RATE,
    REGION_NONE
  } region_t;

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_DECODE,
    SLAVE_REQUEST,
    SLAVE_WAIT,
    SLAVE_WRITE_RESPONSE,
    SLAVE_READ_RESPONSE
  } slave_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_CHAIN_SEND,
    CORE_CHAIN_WAIT,
    CORE_RAM_WAIT,
    CORE_ACK
  } core_state_t;

  function automatic region_t region_of(input logic [15:2] address);
    if ((address[15:4] == 12'h000) & (address[3:2] <= ADDR_STATUS[3:2])) begin
      return REGION_GLOBAL;
    end else if (address[15:7] == ADDR_TILE_BASE[15:7]) begin
      return REGION_TILE;
    end else if (address[15:13] == ADDR_RATE_BASE[15:13]) begin
      return REGION_RATE;
    end else begin
      return REGION_NONE;
    end
  endfunction

  // AXI input registers
  logic        aw_valid_q;
  logic [15:2] aw_addr_q;
  logic        w_valid_q;
  logic [31:0] w_data_q;
  logic [1:0]  w_strb_q;
  logic        ar_valid_q;
  logic [15:2] ar_addr_q;

  always_ff @(posedge cfg_clk) begin
    aw_valid_q <= axi_awvalid;
    aw_addr_q <= axi_awaddr[15:2];
    w_valid_q <= axi_wvalid;
    w_data_q <= axi_wdata;
    w_strb_q <= axi_wstrb[1:0];
    ar_valid_q <= axi_arvalid;
    ar_addr_q <= axi_araddr[15:2];
  end

  // Core state seen from cfg_clk
  logic                 core_ack;
  logic [31:0]          core_resp_data;
  logic                 ack_q;
  logic [PORTS-1:0]     init_done_q;
  logic                 core_ready;

  always_ff @(posedge cfg_clk) begin
    ack_q <= core_ack;
    init_done_q <= init_done;
  end

  assign core_ready = !core_in_reset & (&init_done_q);

  // Acceptance
  // Core addresses wait with AWREADY and ARREADY low until the core is out of reset and every
  // shaper has rewritten its RAM. A blocked write does not hold back a read.
  slave_state_t  slave_state;
  logic          op_write;
  logic [15:2]   op_addr;
  logic [31:0]   op_data;
  logic [1:0]    op_strb;
  region_t       op_region;
  logic          write_go;
  logic          read_go;
  region_t       aw_region;
  region_t       ar_region;

  assign aw_region = region_of(aw_addr_q);
  assign ar_region = region_of(ar_addr_q);
  assign write_go = aw_valid_q & w_valid_q & (core_ready | (aw_region == REGION_GLOBAL) | (aw_region == REGION_NONE));
  assign read_go = ar_valid_q & (core_ready | (ar_region == REGION_GLOBAL) | (ar_region == REGION_NONE));
  assign op_region = region_of(op_addr);

  // Handshake in the decode cycle
  // The readies are high in SLAVE_DECODE, so an access transfers only if its valids are still
  // high at the pins then. Under the AXI4 rules a master lowers a valid before its handshake only
  // in a reset, which reaches this block two cycles late, so such an access is dropped unseen.
  logic handshake;

  assign handshake = op_write ? (axi_awvalid & axi_wvalid) : axi_arvalid;

  // Global registers
  logic                 ctrl_shape_en;
  logic [TOK_WIDTH-1:0] ctrl_depth;
  logic [31:0]          global_rdata;

  always_comb begin
    if (op_addr[3:2] == ADDR_VERSION[3:2]) begin
      global_rdata = VERSION;
    end else if (op_addr[3:2] == ADDR_CTRL[3:2]) begin
      global_rdata = {25'b0, ctrl_depth, 3'b000, ctrl_shape_en};
    end else begin
      global_rdata = {23'b0, core_ready, init_done_q};
    end
  end

  // Response selection
  logic        finish;
  logic [1:0]  finish_resp;
  logic [31:0] finish_data;
  logic        rate_error;

  assign rate_error = op_write & ((op_strb[1:0] != 2'b11) | ({16'b0, op_data[15:0]} >= 32'(INCR_LIMIT)));

  always_comb begin
    finish = 1'b0;
    finish_resp = RESP_OKAY;
    finish_data = 32'b0;
    case (slave_state)
      SLAVE_DECODE: begin
        if (handshake) begin
          case (op_region)
            REGION_GLOBAL: begin
              finish = 1'b1;
              finish_data = global_rdata;
            end
            REGION_NONE: begin
              finish = 1'b1;
              finish_resp = RESP_DECERR;
            end
            REGION_RATE: begin
              finish = rate_error | core_in_reset;
              finish_resp = RESP_SLVERR;
            end
            default: begin
              finish = core_in_reset;
              finish_resp = RESP_SLVERR;
            end
          endcase
        end
      end
      SLAVE_REQUEST: begin
        finish = core_in_reset;
        finish_resp = RESP_SLVERR;
      end
      SLAVE_WAIT: begin
        if (core_in_reset) begin
          finish = 1'b1;
          finish_resp = RESP_SLVERR;
        end else if (ack_q) begin
          finish = 1'b1;
          finish_data = core_resp_data;
        end
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // Slave sequence
  // The request to the core is raised only once the previous acknowledge has fallen, and the
  // core drops a request that fell before it finished, so an answer to an access that a
  // configuration reset cut off never completes a later access.
  logic core_req;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      slave_state <= SLAVE_IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      core_req <= 1'b0;
      ctrl_shape_en <= 1'b1;
      ctrl_depth <= TOK_WIDTH'(2);
    end else begin
      case (slave_state)
        SLAVE_IDLE: begin
          if (write_go) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            op_write <= 1'b1;
            op_addr <= aw_addr_q;
            op_data <= w_data_q;
            op_strb <= w_strb_q;
            slave_state <= SLAVE_DECODE;
          end else if (read_go) begin
            axi_arready <= 1'b1;
            op_write <= 1'b0;
            op_addr <= ar_addr_q;
            slave_state <= SLAVE_DECODE;
          end
        end

        SLAVE_DECODE: begin
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
          axi_arready <= 1'b0;
          if (!handshake) begin
            slave_state <= SLAVE_IDLE;
          end else begin
            if ((op_region == REGION_GLOBAL) & op_write & (op_addr[3:2] == ADDR_CTRL[3:2]) & op_strb[0]) begin
              ctrl_shape_en <= op_data[0];
              ctrl_depth <= op_data[6:4];
            end
            if (!finish) begin
              slave_state <= SLAVE_REQUEST;
            end
          end
        end

        SLAVE_REQUEST: begin
          if (!finish & !ack_q) begin
            core_req <= 1'b1;
            slave_state <= SLAVE_WAIT;
          end
        end

        SLAVE_WAIT: begin
          if (finish) begin
            core_req <= 1'b0;
          end
        end

        SLAVE_WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            slave_state <= SLAVE_IDLE;
          end
        end

        SLAVE_READ_RESPONSE: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            slave_state <= SLAVE_IDLE;
          end
        end

        default: begin
          slave_state <= SLAVE_IDLE;
        end
      endcase

      if (finish & op_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= finish_resp;
        slave_state <= SLAVE_WRITE_RESPONSE;
      end

      if (finish & !op_write) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= finish_resp;
        slave_state <= SLAVE_READ_RESPONSE;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      axi_rdata <= 32'b0;
    end else if (finish & !op_write) begin
      axi_rdata <= finish_data;
    end
  end

  // Shaper settings
  // One copy per shaper, kept apart in synthesis so that each one can be placed near its shaper.
  for (genvar p = 0; p < PORTS; p++) begin : g_setting
    (* keep *)
    always_ff @(posedge clk) begin
      shape_en[p] <= ctrl_shape_en;
      token_depth[p] <= ctrl_depth;
    end
  end

  // Request from cfg_clk
  logic req_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= core_req;
    end
  end

  // Chain input register
  logic       rx_valid;
  logic [7:0] rx_data;
  logic [2:0] rx_step;
  logic [7:0] rx_header;
  logic [23:0] rx_word;

  always_ff @(posedge clk) begin
    rx_data <= chain_in_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rx_valid <= 1'b0;
      rx_step <= 3'd0;
    end else begin
      rx_valid <= chain_in_valid;
      if (!rx_valid) begin
        rx_step <= 3'd0;
      end else if (rx_step != 3'd5) begin
        rx_step <= rx_step + 3'd1;
      end
    end
  end

  // Response frame
  // The last data byte is used straight from the input register.
  always_ff @(posedge clk) begin
    if (rx_valid & (rx_step == 3'd0)) begin
      rx_header <= rx_data;
    end
    if (rx_valid & (rx_step == 3'd1)) begin
      rx_word[7:0] <= rx_data;
    end
    if (rx_valid & (rx_step == 3'd2)) begin
      rx_word[15:8] <= rx_data;
    end
    if (rx_valid & (rx_step == 3'd3)) begin
      rx_word[23:16] <= rx_data;
    end
  end

  // Shaper responses
  // Each shaper's response is registered here before the select by cmd_shaper, because the
  // shaper columns stand at the two ends of the die.
  logic [PORTS-1:0]       ram_done_q;
  logic [PORTS-1:0][15:0] ram_rdata_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ram_done_q <= '0;
    end else begin
      ram_done_q <= ram_req_done;
    end
  end

  always_ff @(posedge clk) begin
    ram_rdata_q <= ram_req_rdata;
  end

  // Core sequence
  core_state_t core_state;
  logic        cmd_write;
  logic [2:0]  cmd_shaper;
  logic [2:0]  cmd_tile;
  logic [1:0]  cmd_register;
  logic [31:0] cmd_data;
  logic        sequence_bit;
  logic [2:0]  send_step;
  logic        abandoned;
  logic        response_match;
  logic        core_finish;
  logic [31:0] core_finish_data;

  assign response_match = rx_valid & (rx_step == 3'd4) & rx_header[CHAIN_RESPONSE_BIT] & (rx_header[CHAIN_WRITE_BIT] == cmd_write) & (rx_header[CHAIN_SEQUENCE_BIT] == sequence_bit) & (rx_header[CHAIN_TILE_LSB +: 3] == cmd_tile) & (rx_header[CHAIN_REG_LSB +: 2] == cmd_register);

  always_comb begin
    core_finish = 1'b0;
    core_finish_data = {rx_data, rx_word};
    case (core_state)
      CORE_CHAIN_WAIT: begin
        core_finish = response_match;
      end
      CORE_RAM_WAIT: begin
        core_finish = ram_done_q[cmd_shaper];
        core_finish_data = {16'b0, ram_rdata_q[cmd_shaper]};
      end
      default: begin
        core_finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      sequence_bit <= 1'b0;
      send_step <= 3'd0;
      abandoned <= 1'b0;
      chain_out_valid <= 1'b0;
      ram_req_valid <= '0;
    end else begin
      chain_out_valid <= 1'b0;
      if (!req_q) begin
        abandoned <= 1'b1;
      end
      case (core_state)
        CORE_IDLE: begin
          abandoned <= 1'b0;
          if (req_q) begin
            cmd_write <= op_write;
            cmd_shaper <= op_addr[12:10];
            cmd_tile <= op_addr[6:4];
            cmd_register <= op_addr[3:2];
            cmd_data <= op_data;
            if (op_addr[15:13] == ADDR_RATE_BASE[15:13]) begin
              ram_req_valid[op_addr[12:10]] <= 1'b1;
              ram_req_write <= op_write;
              ram_req_flow <= op_addr[9:2];
              ram_req_incr <= op_data[15:0];
              core_state <= CORE_RAM_WAIT;
            end else begin
              sequence_bit <= ~sequence_bit;
              send_step <= 3'd0;
              core_state <= CORE_CHAIN_SEND;
            end
          end
        end

        CORE_CHAIN_SEND: begin
          chain_out_valid <= 1'b1;
          send_step <= send_step + 3'd1;
          case (send_step)
            3'd0: chain_out_data <= {1'b0, cmd_write, sequence_bit, cmd_tile, cmd_register};
            3'd1: chain_out_data <= cmd_data[7:0];
            3'd2: chain_out_data <= cmd_data[15:8];
            3'd3: chain_out_data <= cmd_data[23:16];
            default: chain_out_data <= cmd_data[31:24];
          endcase
          if (send_step == 3'd4) begin
            core_state <= CORE_CHAIN_WAIT;
          end
        end

        CORE_ACK: begin
          if (!req_q) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          if (core_finish) begin
            ram_req_valid <= '0;
            core_resp_data <= core_finish_data;
            if (abandoned | !req_q) begin
              core_state <= CORE_IDLE;
            end else begin
              core_ack <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
      endcase
    end
  end

endmodule
