# xbar_top, functional mode (ps, fF)

current_design xbar_top

# Clocks
# cfg_clk is the core clock divided by two in the chip's clock generator, with
# a rising edge on every other rising edge of clk. Both enter as ports with
# that fixed phase, so every path between them is timed as an ordinary
# crossing of related clocks and the design has no synchronizer there.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name cfg_clk -period 2222 -waveform {0 1111} [get_ports cfg_clk]
set_clock_uncertainty -setup 33 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk cfg_clk}]

# Mode
# Scan enable is held low in functional mode, so the clock gates pass their
# enables and every scan flop captures from D.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has a typical view only, so its delays get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Drivers and loads
# Every input, the clocks too, is driven from a register, repeater or clock
# buffer at least as strong as BUFx2 next to the block, and every output sees
# one pin and a short wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Transition limit on every pin, the tiles' too
# The tile's timing views carry no transition limit on their pins (the tile is
# signed off with a BUFx2 beside each input), so without a limit here no repair
# repeats the row buses along the bands: on the routed top of run 19-4 one
# buffer drove a row-bus wire to seven tiles over 380 um, 1.74 ns at the far
# pin at SS. The library's own limit of 320 ps now holds at the tiles' pins too.
set_max_transition 320 [current_design]

# Port budgets against the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# Ingress ports
set_input_delay {*}$core -max 500 [get_ports {in_valid* in_data* in_last* in_tag* in_dest*}]
set_input_delay {*}$core -min 0 [get_ports {in_valid* in_data* in_last* in_tag* in_dest*}]
set_output_delay {*}$core -max 500 [get_ports in_ready*]
set_output_delay {*}$core -min 0 [get_ports in_ready*]

# Egress ports
set_input_delay {*}$core -max 450 [get_ports eg_ready*]
set_input_delay {*}$core -min 0 [get_ports eg_ready*]
set_output_delay {*}$core -max 450 [get_ports {eg_valid* eg_data* eg_last* eg_tag*}]
set_output_delay {*}$core -min 0 [get_ports {eg_valid* eg_data* eg_last* eg_tag*}]

# Core reset
# The chip's reset synchronizer sits beside the block like the ingress
# queue manager, so the reset gets the ingress budget.
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# AXI4-Lite slave
set_input_delay {*}$config -max 1100 [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_input_delay {*}$config -min 0 [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_output_delay {*}$config -max 1100 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$config -min 0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

# Configuration reset
# It comes from the same source as the AXI4-Lite master's reset and gets
# the AXI4-Lite budget.
set_input_delay {*}$config -max 1100 [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]

# Scan chain ends
# They carry nothing while scan_en is low, but SI is timed in every mode. The
# chip's scan ports sit beside the ingress ports and get their budget.
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
