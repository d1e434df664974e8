// Reset distribution for the core and configuration clock domains
// Each input reset is registered at once and fanned out through one registered copy per
// destination, and each domain receives a registered copy of the other domain's reset state.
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
  output logic             cfg_reset_core,
  output logic             core_reset_cfg
);

  // Core reset pipeline
  logic core_rst_in;
  logic core_state_n;

  always_ff @(posedge clk) begin
    core_rst_in <= rst_n;
  end

  // The copies are kept apart in synthesis, so that each one can be placed near its loads.
  for (genvar k = 0; k < PORTS; k++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n[k] <= core_rst_in;
      shaper_rst_n[k] <= core_rst_in;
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
  always_ff @(posedge clk) begin
    cfg_reset_core <= !cfg_domain_rst_n;
  end

  always_ff @(posedge cfg_clk) begin
    core_reset_cfg <= !core_state_n;
  end

endmodule
