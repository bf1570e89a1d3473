# clk, function mode
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Sign-off holds scan_en low in this mode. The flow leaves it free, so that hold repair
# also covers the shift paths through the scan inputs of the flops.
if {[info exists ::env(SCAN_ENABLE)]} {
  set_case_analysis $::env(SCAN_ENABLE) [get_ports scan_en]
}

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

# pixel stream
set pixel_inputs [get_ports {s_axis_pix_tdata[*] s_axis_pix_tvalid s_axis_pix_tlast s_axis_pix_tuser}]
set_input_delay {*}$outside -max 365 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs
set_output_delay {*}$outside -max 365 [get_ports s_axis_pix_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_pix_tready]

# commands
set_input_delay {*}$outside -max 455 [get_ports {cmd_data[*] cmd_valid}]
set_input_delay {*}$outside -min 0 [get_ports {cmd_data[*] cmd_valid}]
set_output_delay {*}$outside -max 455 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# replies
set_output_delay {*}$outside -max 455 [get_ports {rsp_data[*] rsp_valid}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_data[*] rsp_valid}]
set_input_delay {*}$outside -max 455 [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]

# keypoint records
set_output_delay {*}$outside -max 410 [get_ports {m_axis_kp_tdata[*] m_axis_kp_tvalid m_axis_kp_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {m_axis_kp_tdata[*] m_axis_kp_tvalid m_axis_kp_tlast}]
set_input_delay {*}$outside -max 410 [get_ports m_axis_kp_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_kp_tready]

# scan ports
set_input_delay {*}$outside -max 365 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 365 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous at the pin and only reaches the first stage of its synchroniser:
# a bound replaces the clocked check to keep that wire short, and hold does not apply.
# The bound counts from the registers' mean clock arrival (up to 350 ps at the slow
# corner once the tree is built), so 500 ps leaves the pin-to-flop wire about 150 ps.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
