// Row bus rules at the inputs of each xbar_tile
module xbar_row_sva #(
  parameter int INPUTS = 8
) (
  input logic clk,
  input logic rst_n,
  input logic [INPUTS-1:0] row_valid,
  input logic [INPUTS-1:0] row_first,
  input logic [24*INPUTS-1:0] row_side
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


  localparam int ROW_START = 0;
  localparam int ROW_CONTIG = 1;
  localparam int ROW_SIDE = 2;
  localparam int ROW_SPARE = 3;
  localparam int RULES = 4;

  longint unsigned tried [RULES][INPUTS];
  longint unsigned failed [RULES][INPUTS];

  initial begin
    foreach (tried[r, p]) begin
      tried[r][p] = 0;
      failed[r][p] = 0;
    end
    enroll(KIND_ROW);
  end

  for (genvar p = 0; p < INPUTS; p++) begin : g_input
    wire valid = row_valid[p];
    wire first = row_first[p];
    wire [23:0] side = row_side[24*p +: 24];

    // Beats of the current cell already seen, 0 between cells
    logic [1:0] seen;

    initial seen = '0;

    always @(posedge clk) begin
      if (running && valid && seen == 2'd0) begin
        tried[ROW_START][p] <= tried[ROW_START][p] + 1;
        a_start: assert (first)
          else begin
            failed[ROW_START][p] <= failed[ROW_START][p] + 1;
            fail();
            $error("ROW_START: row bus %0d carries a beat outside a cell", p);
          end
      end

      // A row bus never pauses inside a cell
      if (running && seen != 2'd0) begin
        tried[ROW_CONTIG][p] <= tried[ROW_CONTIG][p] + 1;
        a_contig: assert (valid && !first)
          else begin
            failed[ROW_CONTIG][p] <= failed[ROW_CONTIG][p] + 1;
            fail();
            $error("ROW_CONTIG: row bus %0d beat %0d has row_valid %0d row_first %0d", p, seen, valid, first);
          end
      end

      if (running && valid && !first && seen >= 2'd2) begin
        tried[ROW_SIDE][p] <= tried[ROW_SIDE][p] + 1;
        a_side: assert (side == '0)
          else begin
            failed[ROW_SIDE][p] <= failed[ROW_SIDE][p] + 1;
            fail();
            $error("ROW_SIDE: row bus %0d beat %0d has row_side %h", p, seen, side);
          end
      end

      if (running && valid && first) begin
        tried[ROW_SPARE][p] <= tried[ROW_SPARE][p] + 1;
        a_spare: assert (side[23:21] == '0)
          else begin
            failed[ROW_SPARE][p] <= failed[ROW_SPARE][p] + 1;
            fail();
            $error("ROW_SPARE: row bus %0d beat 0 has row_side[23:21] %0d", p, side[23:21]);
          end
      end

      // History
      if (!rst_n)
        seen <= '0;
      else if (valid && (first || seen != 2'd0))
        seen <= first ? 2'd1 : seen + 2'd1;
      else
        seen <= '0;
    end
  end

  function automatic string rule_name(int rule);
    case (rule)
      ROW_START: return "ROW_START";
      ROW_CONTIG: return "ROW_CONTIG";
      ROW_SIDE: return "ROW_SIDE";
      default: return "ROW_SPARE";
    endcase
  endfunction

  final begin
    for (int r = 0; r < RULES; r++) begin
      longint unsigned sum;
      longint unsigned bad;
      string detail;
      sum = 0;
      bad = 0;
      detail = " per input";
      for (int p = 0; p < INPUTS; p++) begin
        sum += tried[r][p];
        bad += failed[r][p];
        detail = {detail, $sformatf(" %0d", tried[r][p])};
      end
      $info("SVA %s tried %0d failed %0d%s", rule_name(r), sum, bad, detail);
      tally(KIND_ROW, rule_name(r), sum);
    end
    close(KIND_ROW);
  end

endmodule

bind xbar_tile xbar_row_sva u_row_sva (
  .clk(clk),
  .rst_n(rst_n),
  .row_valid(row_valid),
  .row_first(row_first),
  .row_side(row_side)
);
