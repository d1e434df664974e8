# xbar_top, scan shift mode (ps, fF)

current_design xbar_top

# Test clock
# The tester drives test_clk on both clock pins, and clk and cfg_clk do not
# exist in this mode, so the two modes never meet in one analysis.
create_clock -name test_clk -period 10000 [get_ports {clk cfg_clk}]
set_clock_uncertainty -setup 33 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Mode
# Scan enable is held high in shift mode, so the clock gates pass every clock
# edge and every scan flop captures from SI.
set_case_analysis 1 [get_ports scan_en]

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
set outside [at_mean_arrival test_clk]

# Scan chain ends
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# The chip's registers on these paths are clocked by test_clk too, so the
# functional budgets stand unchanged; they matter here only for hold.
set_input_delay {*}$outside -max 500 [get_ports {in_valid* in_data* in_last* in_tag* in_dest* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid* in_data* in_last* in_tag* in_dest* rst_n}]
set_output_delay {*}$outside -max 500 [get_ports in_ready*]
set_output_delay {*}$outside -min 0 [get_ports in_ready*]
set_input_delay {*}$outside -max 450 [get_ports eg_ready*]
set_input_delay {*}$outside -min 0 [get_ports eg_ready*]
set_output_delay {*}$outside -max 450 [get_ports {eg_valid* eg_data* eg_last* eg_tag*}]
set_output_delay {*}$outside -min 0 [get_ports {eg_valid* eg_data* eg_last* eg_tag*}]
set_input_delay {*}$outside -max 1100 [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready cfg_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready cfg_rst_n}]
set_output_delay {*}$outside -max 1100 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$outside -min 0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
