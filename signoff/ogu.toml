# Sign-off configuration of the ogu macro

include = "signoff/ogu.limits.toml"
design = "design.json"

[files]
synth = "build/ogu/synth.v"
odb = "build/ogu/final.odb"
gds = "build/ogu/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ogu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ogu_shift.sdc"]

# chain and AXI ports are tested in func; scan ports are added in the RTL but chained after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own two-flop synchroniser"

[[crossing]]
scheme = "static"
from = ["inst_id"]
reason = "instance number tied off at the chip level and never changed while a clock runs"
