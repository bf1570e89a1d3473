# stepping B, the metal-only respin of stepping A
include = ["signoff/vfe.limits.toml", "signoff/vfe.power.toml"]
design = "$build/b/src/design.json"

# signoff run -D build=DIR for a build folder elsewhere
[vars]
build = "build"

[files]
synth = "$build/b/synth/vfe.v"
odb = "$build/b/final/vfe.odb"
gds = "$build/b/final/vfe.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfe_func.sdc"]
vars = { SCAN_ENABLE = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/vfe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin; u_reset_sync synchronises it and the result resets registers synchronously"

[[allow]]
what = "unread_input"
names = ["cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]"]
reason = "bits 47:40 of a command packet are reserved and ignored"

[[allow]]
what = "constant_output"
names = ["rsp_data[43]", "rsp_data[44]", "rsp_data[45]", "rsp_data[46]", "rsp_data[47]"]
reason = "the reply's status field holds codes 0 to 4, so its upper five bits are always zero"

# only spare cells are rewired: every cell, the fill, the clock tree and the wiring on V0 and M1 stay as in A
[frozen]
start = "$build/final/vfe.odb"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
# the nets that the respin rewires onto spares, as eco/stepping_b.py lists them in build/b/eco/changed_nets.txt:
# A's nets that gained a spare tap, the spares' own nets and the tie nets that lost one
except = [
  "_00211_",
  "_00241_",
  "_00627_",
  "_01319_",
  "_01322_",
  "_01325_",
  "_01329_",
  "_01386_",
  "_01426_",
  "_01429_",
  "_01433_",
  "_01533_",
  "_34753_",
  "_42883_",
  "_42955_",
  "eco_b_0_n16",
  "eco_b_0_n17",
  "eco_b_0_n18",
  "eco_b_0_n19",
  "eco_b_0_n20",
  "eco_b_0_n21",
  "eco_b_0_n22",
  "eco_b_0_n23",
  "eco_b_0_n24",
  "eco_b_0_n25",
  "eco_b_5_d",
  "eco_b_5_n10",
  "eco_b_5_n11",
  "eco_b_5_n12",
  "eco_b_5_n13",
  "eco_b_5_n9",
  "eco_b_open_130",
  "net2601",
  "net2734",
  "net4086",
  "net7126",
  "scan_chain_0_spare_69_flop_0",
  "score\\[0\\]",
  "spare_15_tied",
  "spare_16_tied",
  "spare_19_tied",
  "spare_20_tied",
  "spare_45_tied",
  "spare_46_tied",
  "spare_69_tied",
  "spare_70_tied",
  "spare_93_tied",
  "u_command.reply_value\\[2\\]",
  "u_suppress.current_slot\\[0\\]",
  "u_suppress.south\\[0\\]",
  "u_suppress.south_west\\[0\\]",
  "u_suppress.u_compare_east.least.least_term",
  "u_suppress.u_compare_south.least.least_term",
  "u_suppress.u_compare_south_east.least.least_term",
  "u_suppress.u_compare_south_west.least.least_term",
]
reason = "stepping B is a metal-only respin of stepping A's final layout. The nets in except are those that the respin rewires onto spare cells and routes again; signal routing starts at M2, so their changed M1-level shapes are VIA12 cuts and the router's short M1 patches at cell pins (make m1-changes lists them), and the GDS XOR (make xor) finds every layer through M1 identical to A's"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
