# clk, scan shift
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM models have a typical view only, so they take a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x256}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port takes the tester's budget
set timed_inputs [get_ports {scan_en scan_in[*] s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast
  s_axis_pix_tuser cmd_data[*] cmd_valid rsp_ready m_axis_kp_tready}]
set_input_delay {*}$outside -max 1000 $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset
# rst_n is asynchronous at the pin and only reaches the first stage of its synchroniser:
# a bound replaces the clocked check to keep that wire short, and hold does not apply.
# The bound counts from the registers' mean clock arrival, as in function mode.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
