// Credit rules between each xbar_tile and the eight shapers
module xbar_credit_sva #(
  parameter int INPUTS = 8,
  parameter int QUEUE_DEPTH = xbar_pkg::QUEUE_DEPTH
) (
  input logic clk,
  input logic rst_n,
  input logic [2:0] tile_id,
  input logic [INPUTS-1:0] row_valid,
  input logic [INPUTS-1:0] row_first,
  input logic [24*INPUTS-1:0] row_side,
  input logic [INPUTS-1:0] credit_out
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


  localparam int CR_PULSE = 0;
  localparam int CR_LIMIT = 1;
  localparam int CR_ORPHAN = 2;
  localparam int RULES = 3;

  // A tile grants at most once every four cycles
  localparam int GRANT_SPACING = 4;

  longint unsigned tried [RULES][INPUTS];
  longint unsigned failed [RULES][INPUTS];
  longint unsigned spacing_tried;
  longint unsigned spacing_failed;
  int since_pulse;

  initial begin
    foreach (tried[r, p]) begin
      tried[r][p] = 0;
      failed[r][p] = 0;
    end
    spacing_tried = 0;
    spacing_failed = 0;
    since_pulse = GRANT_SPACING;
    enroll(KIND_CREDIT);
  end

  for (genvar p = 0; p < INPUTS; p++) begin : g_input
    wire credit = credit_out[p];
    wire arrival = row_valid[p] && row_first[p] && row_side[24*p +: 3] == tile_id;

    // Cells sent to this tile on row bus p and not yet credited back
    int outstanding;
    logic pulsed;

    initial begin
      outstanding = 0;
      pulsed = 1'b0;
    end

    always @(posedge clk) begin
      if (running && pulsed) begin
        tried[CR_PULSE][p] <= tried[CR_PULSE][p] + 1;
        a_pulse: assert (!credit)
          else begin
            failed[CR_PULSE][p] <= failed[CR_PULSE][p] + 1;
            fail();
            $error("CR_PULSE: tile %0d held credit_out[%0d] for more than one cycle", tile_id, p);
          end
      end

      // A credit returned in the cycle of an arrival cannot have reached the shaper before
      // the launch, so it does not count for that arrival.
      if (running && arrival) begin
        tried[CR_LIMIT][p] <= tried[CR_LIMIT][p] + 1;
        a_limit: assert (outstanding < QUEUE_DEPTH)
          else begin
            failed[CR_LIMIT][p] <= failed[CR_LIMIT][p] + 1;
            fail();
            $error("CR_LIMIT: row bus %0d sent a cell to tile %0d with %0d cells already outstanding", p, tile_id, outstanding);
          end
      end

      if (running && credit) begin
        tried[CR_ORPHAN][p] <= tried[CR_ORPHAN][p] + 1;
        a_orphan: assert (outstanding > 0)
          else begin
            failed[CR_ORPHAN][p] <= failed[CR_ORPHAN][p] + 1;
            fail();
            $error("CR_ORPHAN: tile %0d returned a credit to input %0d with no cell outstanding", tile_id, p);
          end
      end

      // History
      pulsed <= rst_n && credit;
      if (!rst_n)
        outstanding <= 0;
      else
        outstanding <= outstanding + int'(arrival) - int'(credit);
    end
  end

  // Pulses of one tile, on any of its outputs, are at least four cycles apart
  always @(posedge clk) begin
    if (running && credit_out != '0) begin
      spacing_tried <= spacing_tried + 1;
      a_spacing: assert (since_pulse >= GRANT_SPACING && $onehot(credit_out))
        else begin
          spacing_failed <= spacing_failed + 1;
          fail();
          $error("CR_SPACING: tile %0d pulsed credit_out %b, %0d cycles after its last pulse", tile_id, credit_out, since_pulse);
        end
    end
    if (!rst_n || credit_out != '0)
      since_pulse <= !rst_n ? GRANT_SPACING : 1;
    else if (since_pulse < GRANT_SPACING)
      since_pulse <= since_pulse + 1;
  end

  function automatic string rule_name(int rule);
    case (rule)
      CR_PULSE: return "CR_PULSE";
      CR_LIMIT: return "CR_LIMIT";
      default: return "CR_ORPHAN";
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
      tally(KIND_CREDIT, rule_name(r), sum);
    end
    $info("SVA CR_SPACING tried %0d failed %0d", spacing_tried, spacing_failed);
    tally(KIND_CREDIT, "CR_SPACING", spacing_tried);
    close(KIND_CREDIT);
  end

endmodule

bind xbar_tile xbar_credit_sva u_credit_sva (
  .clk(clk),
  .rst_n(rst_n),
  .tile_id(tile_id),
  .row_valid(row_valid),
  .row_first(row_first),
  .row_side(row_side),
  .credit_out(credit_out)
);
