# stepping C, the full-layer respin of stepping B's function at a smaller outline
include = ["signoff/vfe_c.limits.toml", "signoff/vfe_c.power.toml"]
design = "$build/c/src/design.json"

# signoff run -D build=DIR for a build folder elsewhere
[vars]
build = "build"

[files]
synth = "$build/c/synth/vfe.v"
odb = "$build/c/final/vfe.odb"
gds = "$build/c/final/vfe.gds"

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
