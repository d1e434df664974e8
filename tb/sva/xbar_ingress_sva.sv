// Ingress valid/ready rules at the xbar_top ingress ports
module xbar_ingress_sva #(
  parameter int PORTS = 8,
  parameter int RESET_LATENCY = 4
) (
  input logic clk,
  input logic rst_n,
  input logic [PORTS-1:0] in_valid,
  input logic [PORTS-1:0] in_ready,
  input logic [64*PORTS-1:0] in_data,
  input logic [PORTS-1:0] in_last,
  input logic [24*PORTS-1:0] in_tag,
  input logic [3*PORTS-1:0] in_dest
);
  import xbar_sva_pkg::*;

  localparam int IN_HOLD = 0;
  localparam int IN_STABLE = 1;
  localparam int IN_CELL = 2;
  localparam int IN_RESET = 3;
  localparam int RULES = 4;

  longint unsigned tried [RULES][PORTS];
  longint unsigned failed [RULES][PORTS];
  int unsigned reset_cycles;
  int unsigned run_cycles;
  logic reset_seen;

  // Counters start at zero in every simulation, random starts included
  initial begin
    reset_cycles = 0;
    run_cycles = 0;
    reset_seen = 1'b0;
    foreach (tried[r, p]) begin
      tried[r][p] = 0;
      failed[r][p] = 0;
    end
    enroll(KIND_INGRESS);
  end

  // Closed window
  // in_ready must be low from RESET_LATENCY cycles into a reset until the shortest possible
  // initialization has ended. The check at edge INIT_MIN_CYCLES after the reset judges the
  // last cycle that must still be closed.
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      run_cycles <= 0;
      if (reset_cycles < RESET_LATENCY)
        reset_cycles <= reset_cycles + 1;
    end else begin
      reset_cycles <= 0;
      if (run_cycles <= INIT_MIN_CYCLES)
        run_cycles <= run_cycles + 1;
    end
  end

  wire closed = !rst_n ? reset_cycles >= RESET_LATENCY : reset_seen && run_cycles <= INIT_MIN_CYCLES;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    wire valid = in_valid[p];
    wire ready = in_ready[p];
    wire last = in_last[p];
    wire [64:0] beat_payload = {in_data[64*p +: 64], in_last[p]};
    wire [26:0] cell_payload = {in_tag[24*p +: 24], in_dest[3*p +: 3]};
    logic waiting;
    logic [64:0] beat_payload_last;
    logic [26:0] cell_payload_last;
    logic [1:0] beat;

    initial begin
      waiting = 1'b0;
      beat = '0;
    end

    always @(posedge clk) begin
      // Driver rules, judged in the cycle after a beat waited
      if (rst_n && waiting) begin
        tried[IN_HOLD][p] <= tried[IN_HOLD][p] + 1;
        tried[IN_STABLE][p] <= tried[IN_STABLE][p] + 1;
        a_hold: assert (valid)
          else begin
            failed[IN_HOLD][p] <= failed[IN_HOLD][p] + 1;
            fail();
            $error("IN_HOLD: port %0d dropped in_valid without a handshake", p);
          end
        // in_tag and in_dest are sampled with the first beat and ignored on the others
        a_stable: assert (!valid || beat_payload == beat_payload_last && (beat != 2'd0 || cell_payload == cell_payload_last))
          else begin
            failed[IN_STABLE][p] <= failed[IN_STABLE][p] + 1;
            fail();
            $error("IN_STABLE: port %0d beat %0d changed in_data, in_last, in_tag or in_dest while waiting", p, beat);
          end
      end

      if (rst_n && valid && ready) begin
        tried[IN_CELL][p] <= tried[IN_CELL][p] + 1;
        a_cell: assert (last == (beat == 2'd3))
          else begin
            failed[IN_CELL][p] <= failed[IN_CELL][p] + 1;
            fail();
            $error("IN_CELL: port %0d beat %0d of a cell has in_last %0d", p, beat, last);
          end
      end

      // Design rule, judged during reset too
      if (closed) begin
        tried[IN_RESET][p] <= tried[IN_RESET][p] + 1;
        a_reset: assert (!ready)
          else begin
            failed[IN_RESET][p] <= failed[IN_RESET][p] + 1;
            fail();
            $error("IN_RESET: port %0d has in_ready high in reset or initialization", p);
          end
      end

      // History
      waiting <= rst_n && valid && !ready;
      beat_payload_last <= beat_payload;
      cell_payload_last <= cell_payload;
      if (!rst_n)
        beat <= '0;
      else if (valid && ready)
        beat <= last ? 2'd0 : beat + 2'd1;
    end
  end

  function automatic string rule_name(int rule);
    case (rule)
      IN_HOLD: return "IN_HOLD";
      IN_STABLE: return "IN_STABLE";
      IN_CELL: return "IN_CELL";
      default: return "IN_RESET";
    endcase
  endfunction

  final begin
    for (int r = 0; r < RULES; r++) begin
      longint unsigned sum;
      longint unsigned bad;
      string detail;
      sum = 0;
      bad = 0;
      detail = " per port";
      for (int p = 0; p < PORTS; p++) begin
        sum += tried[r][p];
        bad += failed[r][p];
        detail = {detail, $sformatf(" %0d", tried[r][p])};
      end
      $info("SVA %s tried %0d failed %0d%s", rule_name(r), sum, bad, detail);
      tally(KIND_INGRESS, rule_name(r), sum);
    end
    close(KIND_INGRESS);
  end

endmodule

bind xbar_top xbar_ingress_sva u_ingress_sva (
  .clk(clk),
  .rst_n(rst_n),
  .in_valid(in_valid),
  .in_ready(in_ready),
  .in_data(in_data),
  .in_last(in_last),
  .in_tag(in_tag),
  .in_dest(in_dest)
);
