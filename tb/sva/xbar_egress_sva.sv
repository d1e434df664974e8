// Egress valid/ready rules at the xbar_top and xbar_tile egress ports
module xbar_egress_sva #(
  parameter int PORTS = 1,
  parameter int RESET_LATENCY = 4,
  parameter int KIND = xbar_sva_pkg::KIND_TILE_EGRESS
) (
  input logic clk,
  input logic rst_n,
  input logic [PORTS-1:0] eg_valid,
  input logic [PORTS-1:0] eg_ready,
  input logic [64*PORTS-1:0] eg_data,
  input logic [PORTS-1:0] eg_last,
  input logic [24*PORTS-1:0] eg_tag
);
  import xbar_sva_pkg::*;

  // Rules are judged only once a reset has acted, because a random start can show rst_n high
  // with the logic behind it in an arbitrary state. The reset copies in xbar_reset are not reset
  // themselves, so a random start can also show rst_n low for one edge and high for the next
  // before the port's reset arrives. A reset therefore counts once it is low on two edges in a row.
  logic reset_seen;
  logic low_before;
  initial begin
    reset_seen = 1'b0;
    low_before = 1'b0;
  end
  always @(posedge clk) begin
    if (!rst_n && low_before)
      reset_seen <= 1'b1;
    low_before <= !rst_n;
  end
  wire running = rst_n && reset_seen;


  localparam int EG_HOLD = 0;
  localparam int EG_STABLE = 1;
  localparam int EG_CELL = 2;
  localparam int EG_TAG = 3;
  localparam int EG_GAPLESS = 4;
  localparam int EG_RESET = 5;
  localparam int RULES = 6;

  longint unsigned tried [RULES][PORTS];
  longint unsigned failed [RULES][PORTS];
  int unsigned reset_cycles;

  initial begin
    reset_cycles = 0;
    foreach (tried[r, p]) begin
      tried[r][p] = 0;
      failed[r][p] = 0;
    end
    enroll(KIND);
  end

  // Reset depth
  always @(posedge clk) begin
    if (rst_n)
      reset_cycles <= 0;
    else if (reset_cycles < RESET_LATENCY)
      reset_cycles <= reset_cycles + 1;
  end

  wire in_reset = !rst_n && reset_cycles >= RESET_LATENCY;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    wire valid = eg_valid[p];
    wire ready = eg_ready[p];
    wire last = eg_last[p];
    wire [23:0] tag = eg_tag[24*p +: 24];
    wire [88:0] payload = {eg_data[64*p +: 64], eg_last[p], eg_tag[24*p +: 24]};
    logic waiting;
    logic in_cell;
    logic [88:0] payload_last;
    logic [1:0] beat;
    logic [23:0] cell_tag;

    initial begin
      waiting = 1'b0;
      in_cell = 1'b0;
      beat = '0;
      cell_tag = '0;
    end

    always @(posedge clk) begin
      // Stream rules, judged in the cycle after a beat waited
      if (running && waiting) begin
        tried[EG_HOLD][p] <= tried[EG_HOLD][p] + 1;
        tried[EG_STABLE][p] <= tried[EG_STABLE][p] + 1;
        a_hold: assert (valid)
          else begin
            failed[EG_HOLD][p] <= failed[EG_HOLD][p] + 1;
            fail();
            $error("EG_HOLD: output %0d dropped eg_valid without a handshake", p);
          end
        a_stable: assert (!valid || payload == payload_last)
          else begin
            failed[EG_STABLE][p] <= failed[EG_STABLE][p] + 1;
            fail();
            $error("EG_STABLE: output %0d changed eg_data, eg_last or eg_tag while waiting", p);
          end
      end

      if (running && valid && ready) begin
        tried[EG_CELL][p] <= tried[EG_CELL][p] + 1;
        a_cell: assert (last == (beat == 2'd3))
          else begin
            failed[EG_CELL][p] <= failed[EG_CELL][p] + 1;
            fail();
            $error("EG_CELL: output %0d beat %0d of a cell has eg_last %0d", p, beat, last);
          end
      end

      if (running && valid && ready && beat != 2'd0) begin
        tried[EG_TAG][p] <= tried[EG_TAG][p] + 1;
        a_tag: assert (tag == cell_tag)
          else begin
            failed[EG_TAG][p] <= failed[EG_TAG][p] + 1;
            fail();
            $error("EG_TAG: output %0d beat %0d carries eg_tag %h, beat 0 carried %h", p, beat, tag, cell_tag);
          end
      end

      // A cell's beats follow back to back after a beat that was taken
      if (running && in_cell) begin
        tried[EG_GAPLESS][p] <= tried[EG_GAPLESS][p] + 1;
        a_gapless: assert (valid)
          else begin
            failed[EG_GAPLESS][p] <= failed[EG_GAPLESS][p] + 1;
            fail();
            $error("EG_GAPLESS: output %0d left a gap inside a cell", p);
          end
      end

      // Judged during reset
      if (in_reset) begin
        tried[EG_RESET][p] <= tried[EG_RESET][p] + 1;
        a_reset: assert (!valid)
          else begin
            failed[EG_RESET][p] <= failed[EG_RESET][p] + 1;
            fail();
            $error("EG_RESET: output %0d has eg_valid high in reset", p);
          end
      end

      // History
      waiting <= rst_n && valid && !ready;
      in_cell <= rst_n && valid && ready && !last;
      payload_last <= payload;
      if (!rst_n) begin
        beat <= '0;
      end else if (valid && ready) begin
        beat <= last ? 2'd0 : beat + 2'd1;
        if (beat == 2'd0)
          cell_tag <= tag;
      end
    end
  end

  function automatic string rule_name(int rule);
    case (rule)
      EG_HOLD: return "EG_HOLD";
      EG_STABLE: return "EG_STABLE";
      EG_CELL: return "EG_CELL";
      EG_TAG: return "EG_TAG";
      EG_GAPLESS: return "EG_GAPLESS";
      default: return "EG_RESET";
    endcase
  endfunction

  final begin
    for (int r = 0; r < RULES; r++) begin
      longint unsigned sum;
      longint unsigned bad;
      string detail;
      sum = 0;
      bad = 0;
      detail = PORTS > 1 ? " per output" : "";
      for (int p = 0; p < PORTS; p++) begin
        sum += tried[r][p];
        bad += failed[r][p];
        if (PORTS > 1)
          detail = {detail, $sformatf(" %0d", tried[r][p])};
      end
      $info("SVA %s tried %0d failed %0d%s", rule_name(r), sum, bad, detail);
      tally(KIND, rule_name(r), sum);
    end
    close(KIND);
  end

endmodule

bind xbar_tile xbar_egress_sva #(
  .PORTS(1),
  .RESET_LATENCY(4),
  .KIND(xbar_sva_pkg::KIND_TILE_EGRESS)
) u_egress_sva (
  .clk(clk),
  .rst_n(rst_n),
  .eg_valid(eg_valid),
  .eg_ready(eg_ready),
  .eg_data(eg_data),
  .eg_last(eg_last),
  .eg_tag(eg_tag)
);
