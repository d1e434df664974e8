// Earliest-deadline selector of one tile
//
// Stage 1 takes the eight queue heads, marks the eligible ones as candidates and the overdue
// ones as late, and keeps the earlier deadline of each pair of inputs. Stage 2 compares the four
// pair winners all against all and, when any head is late, picks the next late input round-robin
// after the last overdue grant instead. The grant register is one-hot, allows one grant in any
// four cycles and also drives the credit pulses.
module xbar_select
  import xbar_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [PORTS-1:0]                 head_ready,
  input  logic [PORTS-1:0]                 head_eligible,
  input  logic [PORTS-1:0]                 head_overdue,
  input  logic [PORTS-1:0][TIME_WIDTH-1:0] head_deadline,
  input  logic                             grant_enable,
  input  logic                             egress_room,
  output logic [PORTS-1:0]                 grant,
  output logic                             grant_valid,
  output logic                             overdue_grant
);

  localparam int PAIRS = PORTS / 2;

  // Deadline order
  // A head that is not late lies less than 2^15 cell times ahead of now, so the sign of the
  // difference of two such deadlines orders them without subtracting now first.
  function automatic logic earlier(input logic [TIME_WIDTH-1:0] first, input logic [TIME_WIDTH-1:0] second);
    logic [TIME_WIDTH-1:0] difference;
    difference = first - second;
    earlier = difference[TIME_WIDTH-1];
  endfunction

  // Lowest set bit, one-hot
  function automatic logic [PORTS-1:0] lowest_set(input logic [PORTS-1:0] bits);
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      lowest_set[p] = bits[p] & ~seen;
      seen = seen | bits[p];
    end
  endfunction

  // Stage 1: candidates and pair winners
  // A head in the grant register is masked because its queue advances only at the end of that cycle.
  logic [PORTS-1:0]                 candidate;
  logic [PORTS-1:0]                 late;
  logic [PAIRS-1:0]                 pair_valid;
  logic [PAIRS-1:0]                 pair_upper;
  logic [PAIRS-1:0][TIME_WIDTH-1:0] pair_deadline;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      candidate[p] = head_ready[p] & head_eligible[p] & ~grant[p];
      late[p] = candidate[p] & head_overdue[p];
    end
    for (int i = 0; i < PAIRS; i++) begin
      pair_valid[i] = candidate[2*i] | candidate[2*i+1];
      pair_upper[i] = candidate[2*i+1] & (~candidate[2*i] | earlier(head_deadline[2*i+1], head_deadline[2*i]));
      pair_deadline[i] = pair_upper[i] ? head_deadline[2*i+1] : head_deadline[2*i];
    end
  end

  logic [PORTS-1:0]                 stage_late;
  logic [PAIRS-1:0]                 stage_pair_valid;
  logic [PAIRS-1:0]                 stage_pair_upper;
  logic [PAIRS-1:0][TIME_WIDTH-1:0] stage_pair_deadline;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_late <= '0;
      stage_pair_valid <= '0;
    end else begin
      stage_late <= late;
      stage_pair_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_pair_upper <= pair_upper;
    stage_pair_deadline <= pair_deadline;
  end

  // Stage 2: all-against-all compare of the pair winners
  // Pair i keeps a tie against a higher pair j, so ties go to the lowest input.
  logic [PAIRS-1:0] pair_wins;
  logic [PORTS-1:0] earliest;

  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      pair_wins[i] = stage_pair_valid[i];
      for (int j = 0; j < PAIRS; j++) begin
        if (j < i) begin
          pair_wins[i] = pair_wins[i] & (~stage_pair_valid[j] | earlier(stage_pair_deadline[i], stage_pair_deadline[j]));
        end else if (j > i) begin
          pair_wins[i] = pair_wins[i] & (~stage_pair_valid[j] | ~earlier(stage_pair_deadline[j], stage_pair_deadline[i]));
        end
      end
      earliest[2*i] = pair_wins[i] & ~stage_pair_upper[i];
      earliest[2*i+1] = pair_wins[i] & stage_pair_upper[i];
    end
  end

  // Overdue round-robin
  // after_last holds the inputs above the last overdue grant, so the search starts just after it.
  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] late_after;
  logic [PORTS-1:0] late_pick;
  logic             any_late;

  assign any_late = |stage_late;
  assign late_after = stage_late & after_last;
  assign late_pick = (|late_after) ? lowest_set(late_after) : lowest_set(stage_late);

  // Grant decision
  logic [1:0]       hold;
  logic             allowed;
  logic [PORTS-1:0] grant_next;
  logic             grant_any;

  assign allowed = grant_enable & egress_room & (hold == 2'd0);
  assign grant_next = allowed ? (any_late ? late_pick : earliest) : '0;
  assign grant_any = |grant_next;

  // Grant register and spacing
  logic [PORTS-1:0] after_pick;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      after_pick[p] = seen;
      seen = seen | late_pick[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      grant_valid <= 1'b0;
      overdue_grant <= 1'b0;
      hold <= 2'd0;
      after_last <= '0;
    end else begin
      grant <= grant_next;
      grant_valid <= grant_any;
      overdue_grant <= grant_any & any_late;
      if (grant_any) begin
        hold <= 2'd3;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
      if (grant_any & any_late) begin
        after_last <= after_pick;
      end
    end
  end

endmodule
