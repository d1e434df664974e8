// Cell-time counter with one registered copy per tile and per shaper group
// Shapers and tiles register their copy once more, so both see the same time in the same cycle.
module xbar_timebase
  import xbar_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  output logic [PORTS-1:0][TIME_WIDTH-1:0]  tile_time,
  output logic [PORTS-1:0][TIME_WIDTH-1:0]  shaper_time
);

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

  // Distribution copies
  // The copies are kept apart in synthesis, so that each one can be placed near its loads.
  for (genvar k = 0; k < PORTS; k++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      tile_time[k] <= count;
      shaper_time[k] <= count;
    end
  end

endmodule
