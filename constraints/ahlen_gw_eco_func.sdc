# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Both macros have a typical view only, so they take twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# TEST CONTROLS
# Functional mode holds the scan enable low, so the flops capture their data
# pins and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the reset synchronizer in the reset path.
set_case_analysis 0 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# INGRESS STREAM, WEST EDGE
# The ECO raises the stream data budgets to 500 ps in and 550 ps out. Both
# ready signals keep the base's budgets, 400 ps out and 450 ps in.
set ingress_inputs [get_ports {s_axis_tdata s_axis_tkeep s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 500 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# EGRESS STREAM, EAST EDGE
set egress_outputs [get_ports {m_axis_tdata m_axis_tkeep m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 550 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 450 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# PASS-THROUGH BUS, NORTH TO SOUTH
set_input_delay {*}$outside -max 500 [get_ports pt_in_data]
set_input_delay {*}$outside -min 0 [get_ports pt_in_data]
set_input_delay {*}$outside -max 500 [get_ports pt_in_valid]
set_input_delay {*}$outside -min 0 [get_ports pt_in_valid]
set_output_delay {*}$outside -max 500 [get_ports {pt_out_data pt_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {pt_out_data pt_out_valid}]

# SCAN CHAIN PORTS
# The chain ends are timed in this mode too, at half the period, so that
# neither port counts as an unclocked input or an open end.
set_input_delay {*}$outside -max 500 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# RESET
# rst_n is asynchronous to clk and enters through the two-flop synchronizer.
# Its wire to the first stage is bounded by one period, measured from the pin,
# and has no hold check because the second stage absorbs a late sample.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
