include = "signoff/ararat_wm.limits.toml"
design = "design.json"

# The compute unit divides clk by two for axi_clk with rising edges aligned.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/ararat_wm.v"
def = "build/flow/final/ararat_wm.def"
gds = "build/flow/final/ararat_wm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into 16 chains in the layout, so the RTL leaves scan_in unread and scan_out low"

# Resets
# Shift mode only moves the scan chains and is not searched for crossings, so an entry of
# its own would match nothing once the chains are stitched.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own domain"

[power]
workload = "test=workload"
