// Cell-time counter broadcast through two register stages to every shaper and tile
// The counter feeds one regional copy for each shaper column and each half of the tile row, and
// each regional copy feeds one copy per shaper or tile. Shapers and tiles register their copy
// once more, so both see the same time in the same cycle, three cycles after the counter.
module xbar_timebase
  import xbar_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  output logic [PORTS-1:0][TIME_WIDTH-1:0]  tile_time,
  output logic [PORTS-1:0][TIME_WIDTH-1:0]  shaper_time
);

  localparam int GROUP_SIZE = PORTS / 2;

  logic [1:0]            phase;
  logic [TIME_WIDTH-1:0] count;

  // Phase and cell time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      count <= '0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        count <= count + TIME_WIDTH'(1);
      end
    end
  end

  // Regional copies
  // Index 0 serves shapers 0 to 3 and tiles 0 to 3 at the west, index 1 the east. The copies
  // are kept apart in synthesis, so that each one can be placed between its loads.
  logic [1:0][TIME_WIDTH-1:0] shaper_group_time;
  logic [1:0][TIME_WIDTH-1:0] tile_group_time;

  for (genvar g = 0; g < 2; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk) begin
      shaper_group_time[g] <= count;
      tile_group_time[g] <= count;
    end
  end

  // Local copies
  for (genvar k = 0; k < PORTS; k++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      tile_time[k] <= tile_group_time[k / GROUP_SIZE];
      shaper_time[k] <= shaper_group_time[k / GROUP_SIZE];
    end
  end

endmodule
