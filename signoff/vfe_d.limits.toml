# vision feature extension unit, stepping D: the 1.2 GHz speed grade of stepping C; the specification's limits
kind = "block"
kit = "asap7"

# planned size is about 48,000 cells; this is a ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 3

# each SRAM is assumed to draw 5 mW
[power.macro_mw]
fakeram_256x128 = 5.0
fakeram_256x64 = 5.0
fakeram7_256x256 = 5.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"

# clk: 1.2 GHz in functional mode, 200 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# port budgets from the mean clock arrival at the registers; they are the neighbours' own delays and stay as at 1.1 GHz
[[timing.port]]
name = ["cmd_*", "rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["m_axis_kp_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["s_axis_pix_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput: a 2,048-pixel row in at most 2,100 cycles
[[goal]]
figure = "bench_row_cycles"
max = 2100

# latency: completing pixel to the record's first beat
[[goal]]
figure = "bench_keypoint_latency_cycles"
max = 20

# outline: stepping C's die, at least 15% under stepping A's 47,702 um2, in the same 2:1 shape
[[goal]]
figure = "die_area_um2"
max = 40500
