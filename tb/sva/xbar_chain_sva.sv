// Register chain framing and response rules at each xbar_tile
module xbar_chain_sva #(
  parameter int NODE_DELAY = 2
) (
  input logic clk,
  input logic rst_n,
  input logic [2:0] tile_id,
  input logic chain_in_valid,
  input logic [7:0] chain_in_data,
  input logic chain_out_valid,
  input logic [7:0] chain_out_data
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


  localparam int CHAIN_IN_LENGTH = 0;
  localparam int CHAIN_IN_GAP = 1;
  localparam int CHAIN_OUT_LENGTH = 2;
  localparam int CHAIN_OUT_GAP = 3;
  localparam int CHAIN_RESPONSE = 4;
  localparam int CHAIN_FORWARD = 5;
  localparam int RULES = 6;

  localparam int FRAME = 5;

  longint unsigned tried [RULES];
  longint unsigned failed [RULES];

  // Valid cycles so far in the frame on each side
  int in_count;
  int out_count;

  // Header of this tile's request, until the next frame leaves
  logic pending;
  logic [6:0] pending_header;

  // Input bytes of the last NODE_DELAY cycles, as the node must show them on its output
  logic [NODE_DELAY-1:0] forward_due;
  logic [NODE_DELAY-1:0] delayed_valid;
  logic [7:0] delayed_data [NODE_DELAY];
  logic [NODE_DELAY-1:0] delayed_own_header;
  logic [NODE_DELAY-1:0] delayed_own_body;
  logic own_frame;

  wire last_in_valid = delayed_valid[NODE_DELAY-1];
  wire [7:0] last_in_data = delayed_data[NODE_DELAY-1];
  wire last_own_header = delayed_own_header[NODE_DELAY-1];
  wire last_own_body = delayed_own_body[NODE_DELAY-1];

  initial begin
    forward_due = '0;
    own_frame = 1'b0;
    in_count = 0;
    out_count = 0;
    pending = 1'b0;
    pending_header = '0;
    foreach (tried[r]) begin
      tried[r] = 0;
      failed[r] = 0;
    end
    enroll(KIND_CHAIN);
  end

  wire in_header = chain_in_valid && (in_count == 0 || in_count == FRAME);
  wire out_header = chain_out_valid && (out_count == 0 || out_count == FRAME);
  wire own_request = in_header && !chain_in_data[xbar_pkg::CHAIN_RESPONSE_BIT]
                     && chain_in_data[xbar_pkg::CHAIN_TILE_LSB +: 3] == tile_id;

  always @(posedge clk) begin
    if (running && in_count > 0 && in_count < FRAME) begin
      tried[CHAIN_IN_LENGTH] <= tried[CHAIN_IN_LENGTH] + 1;
      a_in_length: assert (chain_in_valid)
        else begin
          failed[CHAIN_IN_LENGTH] <= failed[CHAIN_IN_LENGTH] + 1;
          fail();
          $error("CHAIN_IN_LENGTH: tile %0d received a frame of %0d bytes", tile_id, in_count);
        end
    end

    if (running && in_count == FRAME) begin
      tried[CHAIN_IN_GAP] <= tried[CHAIN_IN_GAP] + 1;
      a_in_gap: assert (!chain_in_valid)
        else begin
          failed[CHAIN_IN_GAP] <= failed[CHAIN_IN_GAP] + 1;
          fail();
          $error("CHAIN_IN_GAP: tile %0d received a frame longer than 5 bytes or without an idle cycle", tile_id);
        end
    end

    if (running && out_count > 0 && out_count < FRAME) begin
      tried[CHAIN_OUT_LENGTH] <= tried[CHAIN_OUT_LENGTH] + 1;
      a_out_length: assert (chain_out_valid)
        else begin
          failed[CHAIN_OUT_LENGTH] <= failed[CHAIN_OUT_LENGTH] + 1;
          fail();
          $error("CHAIN_OUT_LENGTH: tile %0d sent a frame of %0d bytes", tile_id, out_count);
        end
    end

    if (running && out_count == FRAME) begin
      tried[CHAIN_OUT_GAP] <= tried[CHAIN_OUT_GAP] + 1;
      a_out_gap: assert (!chain_out_valid)
        else begin
          failed[CHAIN_OUT_GAP] <= failed[CHAIN_OUT_GAP] + 1;
          fail();
          $error("CHAIN_OUT_GAP: tile %0d sent a frame longer than 5 bytes or without an idle cycle", tile_id);
        end
    end

    // The frame after a request to this tile is its response
    if (running && pending && out_header) begin
      tried[CHAIN_RESPONSE] <= tried[CHAIN_RESPONSE] + 1;
      a_response: assert (chain_out_data == {1'b1, pending_header})
        else begin
          failed[CHAIN_RESPONSE] <= failed[CHAIN_RESPONSE] + 1;
          fail();
          $error("CHAIN_RESPONSE: tile %0d answered request header %h with header %h", tile_id, {1'b0, pending_header}, chain_out_data);
        end
    end

    // A node forwards every byte NODE_DELAY cycles later, and puts its response in the place
    // of a request to itself, whose data bytes carry the register value
    if (running && forward_due[NODE_DELAY-1]) begin
      tried[CHAIN_FORWARD] <= tried[CHAIN_FORWARD] + 1;
      a_forward: assert (chain_out_valid == last_in_valid
                         && (!last_in_valid || last_own_body
                             || chain_out_data == (last_own_header ? {1'b1, last_in_data[6:0]} : last_in_data)))
        else begin
          failed[CHAIN_FORWARD] <= failed[CHAIN_FORWARD] + 1;
          fail();
          $error("CHAIN_FORWARD: tile %0d sent valid %0d byte %h %0d cycles after receiving valid %0d byte %h",
                 tile_id, chain_out_valid, chain_out_data, NODE_DELAY, last_in_valid, last_in_data);
        end
    end

    // History
    forward_due <= NODE_DELAY'({forward_due, rst_n}) & {NODE_DELAY{rst_n}};
    delayed_valid <= NODE_DELAY'({delayed_valid, chain_in_valid});
    delayed_own_header <= NODE_DELAY'({delayed_own_header, own_request});
    delayed_own_body <= NODE_DELAY'({delayed_own_body, chain_in_valid && !in_header && own_frame});
    delayed_data[0] <= chain_in_data;
    for (int i = 1; i < NODE_DELAY; i++)
      delayed_data[i] <= delayed_data[i-1];
    if (!rst_n)
      own_frame <= 1'b0;
    else if (in_header)
      own_frame <= own_request;
    if (!rst_n) begin
      in_count <= 0;
      out_count <= 0;
      pending <= 1'b0;
    end else begin
      in_count <= !chain_in_valid ? 0 : in_header ? 1 : in_count + 1;
      out_count <= !chain_out_valid ? 0 : out_header ? 1 : out_count + 1;
      if (own_request) begin
        pending <= 1'b1;
        pending_header <= chain_in_data[6:0];
      end else if (out_header) begin
        pending <= 1'b0;
      end
    end
  end

  function automatic string rule_name(int rule);
    case (rule)
      CHAIN_IN_LENGTH: return "CHAIN_IN_LENGTH";
      CHAIN_IN_GAP: return "CHAIN_IN_GAP";
      CHAIN_OUT_LENGTH: return "CHAIN_OUT_LENGTH";
      CHAIN_OUT_GAP: return "CHAIN_OUT_GAP";
      CHAIN_RESPONSE: return "CHAIN_RESPONSE";
      default: return "CHAIN_FORWARD";
    endcase
  endfunction

  final begin
    for (int r = 0; r < RULES; r++) begin
      $info("SVA %s tried %0d failed %0d", rule_name(r), tried[r], failed[r]);
      tally(KIND_CHAIN, rule_name(r), tried[r]);
    end
    close(KIND_CHAIN);
  end

endmodule

bind xbar_tile xbar_chain_sva u_chain_sva (
  .clk(clk),
  .rst_n(rst_n),
  .tile_id(tile_id),
  .chain_in_valid(chain_in_valid),
  .chain_in_data(chain_in_data),
  .chain_out_valid(chain_out_valid),
  .chain_out_data(chain_out_data)
);
