// Reset distribution for the core and configuration clock domains
// The core reset port feeds one input register for the units in the middle of the south band and
// one for each shaper column and each half of the tile row, and each of those feeds one copy per
// tile, per shaper or per middle unit, so that every register drives a local area. Each domain
// receives a registered copy of the other domain's reset state.
module xbar_reset
  import xbar_pkg::*;
(
  input  logic             clk,
  input  logic             cfg_clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,
  output logic [PORTS-1:0] tile_rst_n,
  output logic [PORTS-1:0] shaper_rst_n,
  output logic             timebase_rst_n,
  output logic             cfg_core_rst_n,
  output logic             cfg_domain_rst_n,
  output logic [PORTS-1:0] cfg_reset_core,
  output logic             core_reset_cfg
);

  localparam int GROUP_SIZE = PORTS / 2;

  // Core reset input registers
  // Index 0 serves shapers 0 to 3 and tiles 0 to 3 at the west, index 1 the east. We replicate
  // the input register rather than add a stage, because a tile's egress must show its reset
  // value within four cycles of the port and the tile registers its copy once more. The copies
  // are kept apart in synthesis, so that each one can be placed between its loads.
  logic       core_rst_in;
  logic [1:0] shaper_group_rst_n;
  logic [1:0] tile_group_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    core_rst_in <= rst_n;
  end

  for (genvar g = 0; g < 2; g++) begin : g_group
    (* keep *)
    always_ff @(posedge clk) begin
      shaper_group_rst_n[g] <= rst_n;
      tile_group_rst_n[g] <= rst_n;
    end
  end

  // Local copies
  logic core_state_n;

  for (genvar k = 0; k < PORTS; k++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[k] <= tile_group_rst_n[k / GROUP_SIZE];
      shaper_rst_n[k] <= shaper_group_rst_n[k / GROUP_SIZE];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    timebase_rst_n <= core_rst_in;
    cfg_core_rst_n <= core_rst_in;
    core_state_n <= core_rst_in;
  end

  // Configuration reset pipeline
  logic cfg_rst_in;

  always_ff @(posedge cfg_clk) begin
    cfg_rst_in <= cfg_rst_n;
    cfg_domain_rst_n <= cfg_rst_in;
  end

  // Reset state across the domains
  // cfg_clk is clk divided by two with aligned rising edges, so these paths are timed as
  // ordinary synchronous paths and each level lasts for at least two clk cycles.
  logic cfg_reset_middle;

  always_ff @(posedge clk) begin
    cfg_reset_middle <= !cfg_domain_rst_n;
  end

  // Configuration reset copy per shaper
  for (genvar p = 0; p < PORTS; p++) begin : g_cfg_copy
    (* keep *)
    always_ff @(posedge clk) begin
      cfg_reset_core[p] <= cfg_reset_middle;
    end
  end

  always_ff @(posedge cfg_clk) begin
    core_reset_cfg <= !core_state_n;
  end

endmodule
