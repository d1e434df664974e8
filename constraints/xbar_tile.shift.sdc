# xbar_tile, scan shift mode (ps, fF)

current_design xbar_tile

# Test clock
# The tester drives test_clk on the core clock pin, and clk does not exist in
# this mode, so the two modes never meet in one analysis.
create_clock -name test_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

# Mode
# Scan enable is held high in shift mode, so the clock gates pass every clock
# edge and every scan flop captures from SI.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Drivers and loads
# Every input, the clock too, is driven from a top register, repeater or
# clock buffer at least as strong as BUFx2, and every output sees one pin and
# a short wire at the top.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Port budgets against the mean clock arrival at the tile's registers
# The minimum delays are the hold budgets that the specification derives from
# flat arrivals at SS and FF ("Minimum delays at the tile boundary").
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# Scan chain ends
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 4000 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 170 [get_ports scan_out*]

# Functional ports
# The top's registers on these paths are clocked by test_clk too, so the
# functional budgets stand unchanged; they matter here only for hold.
set_input_delay {*}$outside -max 650 [get_ports row_*]
set_input_delay {*}$outside -min 60 [get_ports row_*]
set_output_delay {*}$outside -max 700 [get_ports credit_out*]
set_output_delay {*}$outside -min -80 [get_ports credit_out*]
set_input_delay {*}$outside -max 500 [get_ports eg_ready]
set_input_delay {*}$outside -min -35 [get_ports eg_ready]
set_output_delay {*}$outside -max 500 [get_ports {eg_valid eg_data* eg_last eg_tag*}]
set_output_delay {*}$outside -min -10 [get_ports {eg_valid eg_data* eg_last eg_tag*}]
set_input_delay {*}$outside -max 300 [get_ports chain_in_*]
set_input_delay {*}$outside -min 20 [get_ports chain_in_*]
set_output_delay {*}$outside -max 300 [get_ports chain_out_*]
set_output_delay {*}$outside -min -20 [get_ports chain_out_*]
set_input_delay {*}$outside -max 600 [get_ports {time_now* tile_id* rst_n}]
set_input_delay {*}$outside -min 5 [get_ports {time_now* tile_id* rst_n}]
