include = "signoff/vfe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/vfe.v"
odb = "build/final/vfe.odb"
gds = "build/final/vfe.gds"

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

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the synchroniser stages are scan cells on the chains, and rst_n is held high by the tester"
