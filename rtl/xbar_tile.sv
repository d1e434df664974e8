// Output column tile of the crossbar
//
// The tile stores cells from the eight row buses that are addressed to its output in one
// crosspoint queue per input, grants the eligible head with the earliest deadline once per cell
// time and streams the granted cell out of its egress port. The reset, the time base and the tile
// number are registered at the tile's pins and used from those registers.
module xbar_tile
  import xbar_pkg::PORTS;
  import xbar_pkg::DATA_WIDTH;
  import xbar_pkg::SIDE_WIDTH;
  import xbar_pkg::TAG_WIDTH;
  import xbar_pkg::TIME_WIDTH;
#(
  parameter int QUEUE_DEPTH = xbar_pkg::QUEUE_DEPTH
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  tile_id,
  input  logic [TIME_WIDTH-1:0]       time_now,
  input  logic [PORTS-1:0]            row_valid,
  input  logic [PORTS-1:0]            row_first,
  input  logic [PORTS*DATA_WIDTH-1:0] row_data,
  input  logic [PORTS*SIDE_WIDTH-1:0] row_side,
  output logic [PORTS-1:0]            credit_out,
  output logic                        eg_valid,
  input  logic                        eg_ready,
  output logic [DATA_WIDTH-1:0]       eg_data,
  output logic                        eg_last,
  output logic [TAG_WIDTH-1:0]        eg_tag,
  input  logic                        chain_in_valid,
  input  logic [7:0]                  chain_in_data,
  output logic                        chain_out_valid,
  output logic [7:0]                  chain_out_data,
  input  logic                        scan_en,
  // Scan ports are connected by scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        scan_out
);

  // Pin registers
  logic                  tile_rst_n;
  logic [2:0]            tile_number;
  logic [TIME_WIDTH-1:0] now;

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
    tile_number <= tile_id;
    now <= time_now;
  end

  assign scan_out = 1'b0;

  // Crosspoint queues
  logic [PORTS-1:0]                 grant;
  logic [PORTS-1:0]                 head_ready;
  logic [PORTS-1:0]                 head_eligible;
  logic [PORTS-1:0]                 head_overdue;
  logic [PORTS-1:0][TIME_WIDTH-1:0] head_deadline;
  logic [PORTS-1:0][DATA_WIDTH-1:0] read_data;
  logic [PORTS-1:0][TAG_WIDTH-1:0]  read_tag;

  for (genvar p = 0; p < PORTS; p++) begin : g_input
    xbar_xpq #(
      .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_xpq (
      .clk          (clk),
      .rst_n        (tile_rst_n),
      .scan_en      (scan_en),
      .tile_id      (tile_number),
      .time_now     (now),
      .row_valid    (row_valid[p]),
      .row_first    (row_first[p]),
      .row_data     (row_data[p*DATA_WIDTH +: DATA_WIDTH]),
      .row_side     (row_side[p*SIDE_WIDTH +: SIDE_WIDTH]),
      .grant        (grant[p]),
      .head_ready   (head_ready[p]),
      .head_eligible(head_eligible[p]),
      .head_overdue (head_overdue[p]),
      .head_deadline(head_deadline[p]),
      .read_data    (read_data[p]),
      .read_tag     (read_tag[p])
    );
  end

  // Selector
  logic grant_enable;
  logic egress_room;
  logic grant_valid;
  logic overdue_grant;

  xbar_select u_select (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .head_ready   (head_ready),
    .head_eligible(head_eligible),
    .head_overdue (head_overdue),
    .head_deadline(head_deadline),
    .grant_enable (grant_enable),
    .egress_room  (egress_room),
    .grant        (grant),
    .grant_valid  (grant_valid),
    .overdue_grant(overdue_grant)
  );

  // Credits leave from the grant register itself.
  assign credit_out = grant;

  // Egress port
  logic cell_sent;

  xbar_egress u_egress (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .grant_valid(grant_valid),
    .read_data  (read_data),
    .read_tag   (read_tag),
    .room       (egress_room),
    .cell_sent  (cell_sent),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_last    (eg_last),
    .eg_tag     (eg_tag)
  );

  // Register chain
  xbar_chain_node u_chain_node (
    .clk            (clk),
    .rst_n          (tile_rst_n),
    .tile_id        (tile_number),
    .chain_in_valid (chain_in_valid),
    .chain_in_data  (chain_in_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_data (chain_out_data),
    .cell_sent      (cell_sent),
    .overdue_grant  (overdue_grant),
    .grant_enable   (grant_enable)
  );

endmodule
