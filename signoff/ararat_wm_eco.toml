# Second stepping: the 1.15 GHz routed database taken to 1.2 GHz by timing ECO.
# The locked limits stand unchanged; this file adds the tighter clocks and the
# frozen start.
include = ["signoff/ararat_wm.limits.toml"]
design = "design.json"

# The constraint audit walks every port of the routed database twice on one
# thread: 3 h 12 min on run 011 (runs/016), against the default hour.
patience = 6

# The compute unit divides clk by two for axi_clk with rising edges aligned.
related_clocks = [["clk", "axi_clk"]]

# flow is the build folder of the 1.15 GHz database, eco the folder of the
# round under judgement: -D eco=build/flow/eco/round1 for the first round.
[vars]
flow = "build/flow"
eco = "build/flow/eco/round2"

[files]
synth = "$flow/synth/ararat_wm.v"
def = "$eco/ararat_wm.def"
gds = "$eco/ararat_wm.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "833.3" }

# Clocks at 1.2 GHz. axi_clk is the core clock divided by two, 2 x 833.3 ps.
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.6666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

# The ECO keeps what the first stepping fixed. Cells may be resized, swapped
# between Vt flavours, added as buffers and moved, which 'logic' allows.
[frozen]
start = "$flow/final/ararat_wm.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "the second stepping reuses the first one's RTL, macros, pins, clock tree and outline"

[[goal]]
figure = "period_ns"
max = 0.8333

[[goal]]
figure = "period_axi_clk_ns"
max = 1.6666

# Cells touched over all rounds, in percent of the start's 126,884 placed cells
# without fill and taps (runs/028). A cell that is both resized and moved
# counts twice.
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / 126884"
max = 5

[[macro]]
name = "fakeram7_128x64"
# The layout was made with the run's copy of the kit's view (flow/macro_views.py).
lef = "$flow/macros/fakeram7_128x64.lef"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
# The layout was made with the run's copy of the kit's view (flow/macro_views.py).
lef = "$flow/macros/fakeram_256x128.lef"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops and stitched into 16 chains in the layout, so the RTL leaves scan_in unread and scan_out low"

# Resets
# Shift mode leaves scan_en free, so the reset pins' synchronizers are searched there too.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pins, each through a two-flop synchronizer in its own domain"

# The power check runs the workload at the signed-off period, and the bench
# derives axi_clk from it.
[power]
workload = "test=workload +period_ns=0.8333"

# Netlist structure
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned and at most 16 bits wide, so the byte offset, the upper data half and its strobes are never read"

# Ingest of the full-wave swap workload (bench run swap_ingest), held to the
# specification's rate like the sustained workload's figure
[[goal]]
figure = "bench_swap_ingest_lanes_per_kcycle"
min = 4000
