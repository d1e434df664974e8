// Top level of Acrylic-XBAR with eight ingress shapers and their state RAMs, the configuration
// block, the time base, reset distribution and eight output-column tiles. Row bus p runs from
// shaper p to every tile, tile k returns credits to every shaper, and the register chain runs
// from the configuration block through tiles 0 to 7 and back.
module xbar_top
  import xbar_pkg::*;
(
  input  logic                              clk,
  input  logic                              cfg_clk,
  input  logic                              rst_n,
  input  logic                              cfg_rst_n,

  input  logic [PORTS-1:0]                  in_valid,
  output logic [PORTS-1:0]                  in_ready,
  input  logic [PORTS*DATA_WIDTH-1:0]       in_data,
  // Cells are framed by counting beats, and the deadline field of the tag is replaced
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORTS-1:0]                  in_last,
  input  logic [PORTS*TAG_WIDTH-1:0]        in_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [PORTS*3-1:0]                in_dest,

  output logic [PORTS-1:0]                  eg_valid,
  input  logic [PORTS-1:0]                  eg_ready,
  output logic [PORTS*DATA_WIDTH-1:0]       eg_data,
  output logic [PORTS-1:0]                  eg_last,
  output logic [PORTS*TAG_WIDTH-1:0]        eg_tag,

  input  logic                              axi_awvalid,
  output logic                              axi_awready,
  input  logic [15:0]                       axi_awaddr,
  input  logic                              axi_wvalid,
  output logic                              axi_wready,
  input  logic [31:0]                       axi_wdata,
  input  logic [3:0]                        axi_wstrb,
  output logic                              axi_bvalid,
  input  logic                              axi_bready,
  output logic [1:0]                        axi_bresp,
  input  logic                              axi_arvalid,
  output logic                              axi_arready,
  input  logic [15:0]                       axi_araddr,
  output logic                              axi_rvalid,
  input  logic                              axi_rready,
  output logic [31:0]                       axi_rdata,
  output logic [1:0]                        axi_rresp,

  input  logic                              scan_en,
  input  logic [PORTS-1:0]                  scan_in,
  output logic [PORTS-1:0]                  scan_out
);

  // Scan chains are stitched at insertion
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORTS-1:0] tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = '0;

  // Resets
  logic [PORTS-1:0] tile_rst_n;
  logic [PORTS-1:0] shaper_rst_n;
  logic             timebase_rst_n;
  logic             cfg_core_rst_n;
  logic             cfg_domain_rst_n;
  logic [PORTS-1:0] cfg_reset_core;
  logic             core_reset_cfg;

  xbar_reset u_reset (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .tile_rst_n(tile_rst_n),
    .shaper_rst_n(shaper_rst_n),
    .timebase_rst_n(timebase_rst_n),
    .cfg_core_rst_n(cfg_core_rst_n),
    .cfg_domain_rst_n(cfg_domain_rst_n),
    .cfg_reset_core(cfg_reset_core),
    .core_reset_cfg(core_reset_cfg)
  );

  // Time base
  logic [PORTS-1:0][TIME_WIDTH-1:0] tile_time;
  logic [PORTS-1:0][TIME_WIDTH-1:0] shaper_time;

  xbar_timebase u_timebase (
    .clk(clk),
    .rst_n(timebase_rst_n),
    .tile_time(tile_time),
    .shaper_time(shaper_time)
  );

  // Configuration
  logic [PORTS-1:0]                shape_en;
  logic [PORTS-1:0][TOK_WIDTH-1:0] token_depth;
  logic [PORTS-1:0]                ram_req_valid;
  logic                            ram_req_write;
  logic [7:0]                      ram_req_flow;
  logic [15:0]                     ram_req_incr;
  logic [PORTS-1:0]                ram_req_done;
  logic [PORTS-1:0][15:0]          ram_req_rdata;
  logic [PORTS-1:0]                init_done;
  logic [PORTS:0]                  chain_valid;
  logic [PORTS:0][7:0]             chain_data;

  xbar_cfg u_cfg (
    .clk(clk),
    .core_rst_n(cfg_core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_domain_rst_n),
    .core_in_reset(core_reset_cfg),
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
    .shape_en(shape_en),
    .token_depth(token_depth),
    .ram_req_valid(ram_req_valid),
    .ram_req_write(ram_req_write),
    .ram_req_flow(ram_req_flow),
    .ram_req_incr(ram_req_incr),
    .ram_req_done(ram_req_done),
    .ram_req_rdata(ram_req_rdata),
    .init_done(init_done),
    .chain_out_valid(chain_valid[0]),
    .chain_out_data(chain_data[0]),
    .chain_in_valid(chain_valid[PORTS]),
    .chain_in_data(chain_data[PORTS])
  );

  // Row buses and credits
  logic [PORTS-1:0]                  row_valid;
  logic [PORTS-1:0]                  row_first;
  logic [PORTS*DATA_WIDTH-1:0]       row_data;
  logic [PORTS*SIDE_WIDTH-1:0]       row_side;
  logic [PORTS-1:0][PORTS-1:0]       tile_credit;
  logic [PORTS-1:0][PORTS-1:0]       shaper_credit;

  for (genvar p = 0; p < PORTS; p++) begin : g_credit_p
    for (genvar k = 0; k < PORTS; k++) begin : g_credit_k
      assign shaper_credit[p][k] = tile_credit[k][p];
    end
  end

  // Shapers and state RAMs
  for (genvar p = 0; p < PORTS; p++) begin : g_shaper
    logic        ram_ce;
    logic        ram_we;
    logic [7:0]  ram_addr;
    logic [63:0] ram_wdata;
    logic [63:0] ram_rdata;

    xbar_shaper u_shaper (
      .clk(clk),
      .rst_n(shaper_rst_n[p]),
      .cfg_reset(cfg_reset_core[p]),
      .scan_en(scan_en),
      .time_now(shaper_time[p]),
      .shape_en(shape_en[p]),
      .token_depth(token_depth[p]),
      .in_valid(in_valid[p]),
      .in_ready(in_ready[p]),
      .in_data(in_data[p*DATA_WIDTH +: DATA_WIDTH]),
      .in_flow(in_tag[p*TAG_WIDTH+16 +: 8]),
      .in_dest(in_dest[p*3 +: 3]),
      .row_valid(row_valid[p]),
      .row_first(row_first[p]),
      .row_data(row_data[p*DATA_WIDTH +: DATA_WIDTH]),
      .row_side(row_side[p*SIDE_WIDTH +: SIDE_WIDTH]),
      .credit_in(shaper_credit[p]),
      .cfg_valid(ram_req_valid[p]),
      .cfg_write(ram_req_write),
      .cfg_flow(ram_req_flow),
      .cfg_incr(ram_req_incr),
      .cfg_done(ram_req_done[p]),
      .cfg_rdata(ram_req_rdata[p]),
      .init_done(init_done[p]),
      .ram_ce(ram_ce),
      .ram_we(ram_we),
      .ram_addr(ram_addr),
      .ram_wdata(ram_wdata),
      .ram_rdata(ram_rdata)
    );

    xbar_state_ram u_state_ram (
      .clk(clk),
      .ce(ram_ce),
      .we(ram_we),
      .addr(ram_addr),
      .wdata(ram_wdata),
      .rdata(ram_rdata)
    );
  end

  // Tiles
  xbar_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .tile_id(3'd0),
    .time_now(tile_time[0]),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_data(row_data),
    .row_side(row_side),
    .credit_out(tile_credit[0]),
    .eg_valid(eg_valid[0]),
    .eg_ready(eg_ready[0]),
    .eg_data(eg_data[0*DATA_WIDTH +: DATA_WIDTH]),
    .eg_last(eg_last[0]),
    .eg_tag(eg_tag[0*TAG_WIDTH +: TAG_WIDTH]),
    .chain_in_valid(chain_valid[0]),
    .chain_in_data(chain_data[0]),
    .chain_out_valid(chain_valid[1]),
    .chain_out_data(chain_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[0]),
    .scan_out(tile_scan_out[0])
  );

  xbar_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .tile_id(3'd1),
    .time_now(tile_time[1]),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_data(row_data),
    .row_side(row_side),
    .credit_out(tile_credit[1]),
    .eg_valid(eg_valid[1]),
    .eg_ready(eg_ready[1]),
    .eg_data(eg_data[1*DATA_WIDTH +: DATA_WIDTH]),
    .eg_last(eg_last[1]),
    .eg_tag(eg_tag[1*TAG_WIDTH +: TAG_WIDTH]),
    .chain_in_valid(chain_valid[1]),
    .chain_in_data(chain_data[1]),
    .chain_out_valid(chain_valid[2]),
    .chain_out_data(chain_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .scan_out(tile_scan_out[1])
  );

  xbar_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .tile_id(3'd2),
    .time_now(tile_time[2]),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_data(row_data),
    .row_side(row_side),
    .credit_out(tile_credit[2]),
    .eg_valid(eg_valid[2]),
    .eg_ready(eg_ready[2]),
    .eg_data(eg_data[2*DATA_WIDTH +: DATA_WIDTH]),
    .eg_last(eg_last[2]),
    .eg_tag(eg_tag[2*TAG_WIDTH +: TAG_WIDTH]),
    .chain_in_valid(chain_valid[2]),
    .chain_in_data(chain_data[2]),
    .chain_out_valid(chain_valid[3]),
    .chain_out_data(chain_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(tile_scan_out[2])
  );

  xbar_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .tile_id(3'd3),
    .time_now(tile_time[3]),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_data(row_data),
    .row_side(row_side),
    .credit_out(tile_credit[3]),
    .eg_valid(eg_valid[3]),
    .eg_ready(eg_ready[3]),
    .eg_data(eg_data[3*DATA_WIDTH +: DATA_WIDTH]),
    .eg_last(eg_last[3]),
    .eg_tag(eg_tag[3*TAG_WIDTH +: TAG_WIDTH]),
    .chain_in_valid(chain_valid[3]),
    .chain_in_data(chain_data[3]),
    .chain_out_valid(chain_valid[4]),
    .chain_out_data(chain_data[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(tile_scan_out[3])
  );

  xbar_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .tile_id(3'd4),
    .time_now(tile_time[4]),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_data(row_data),
    .row_side(row_side),
    .credit_out(tile_credit[4]),
    .eg_valid(eg_valid[4]),
    .eg_ready(eg_ready[4]),
    .eg_data(eg_data[4*DATA_WIDTH +: DATA_WIDTH]),
    .eg_last(eg_last[4]),
    .eg_tag(eg_tag[4*TAG_WIDTH +: TAG_WIDTH]),
    .chain_in_valid(chain_valid[4]),
    .chain_in_data(chain_data[4]),
    .chain_out_valid(chain_valid[5]),
    .chain_out_data(chain_data[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[4]),
    .scan_out(tile_scan_out[4])
  );

  xbar_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .tile_id(3'd5),
    .time_now(tile_time[5]),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_data(row_data),
    .row_side(row_side),
    .credit_out(tile_credit[5]),
    .eg_valid(eg_valid[5]),
    .eg_ready(eg_ready[5]),
    .eg_data(eg_data[5*DATA_WIDTH +: DATA_WIDTH]),
    .eg_last(eg_last[5]),
    .eg_tag(eg_tag[5*TAG_WIDTH +: TAG_WIDTH]),
    .chain_in_valid(chain_valid[5]),
    .chain_in_data(chain_data[5]),
    .chain_out_valid(chain_valid[6]),
    .chain_out_data(chain_data[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[5]),
    .scan_out(tile_scan_out[5])
  );

  xbar_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .tile_id(3'd6),
    .time_now(tile_time[6]),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_data(row_data),
    .row_side(row_side),
    .credit_out(tile_credit[6]),
    .eg_valid(eg_valid[6]),
    .eg_ready(eg_ready[6]),
    .eg_data(eg_data[6*DATA_WIDTH +: DATA_WIDTH]),
    .eg_last(eg_last[6]),
    .eg_tag(eg_tag[6*TAG_WIDTH +: TAG_WIDTH]),
    .chain_in_valid(chain_valid[6]),
    .chain_in_data(chain_data[6]),
    .chain_out_valid(chain_valid[7]),
    .chain_out_data(chain_data[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[6]),
    .scan_out(tile_scan_out[6])
  );

  xbar_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .tile_id(3'd7),
    .time_now(tile_time[7]),
    .row_valid(row_valid),
    .row_first(row_first),
    .row_data(row_data),
    .row_side(row_side),
    .credit_out(tile_credit[7]),
    .eg_valid(eg_valid[7]),
    .eg_ready(eg_ready[7]),
    .eg_data(eg_data[7*DATA_WIDTH +: DATA_WIDTH]),
    .eg_last(eg_last[7]),
    .eg_tag(eg_tag[7*TAG_WIDTH +: TAG_WIDTH]),
    .chain_in_valid(chain_valid[7]),
    .chain_in_data(chain_data[7]),
    .chain_out_valid(chain_valid[8]),
    .chain_out_data(chain_data[8]),
    .scan_en(scan_en),
    .scan_in(scan_in[7]),
    .scan_out(tile_scan_out[7])
  );

endmodule
