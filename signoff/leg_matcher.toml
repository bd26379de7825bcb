include = "signoff/leg_matcher.limits.toml"
design = "design.json"
patience = 2
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/leg_matcher/synth/leg_matcher.v"
def = "build/leg_matcher/final/leg_matcher.def"
gds = "build/leg_matcher/final/leg_matcher.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/leg_matcher_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/leg_matcher_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# CLOCKS AND CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each synchronized into its own domain by plain flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[31:2]", "s_axi_wstrb[3:1]"]
reason = "CONTROL is the only writable register and uses bits 1 and 0, so a write takes effect only through wstrb[0]"

# POWER
# One feed point a rail under each bump of a 50 um plan, on the M9 strap below it. The rows at y = 19 and 69 um
# stand for the chip's bump plan until integration fixes it.
[power]
sources.VDD = [["M9", 37.08, 19.0], ["M9", 37.08, 69.0], ["M9", 87.08, 19.0], ["M9", 87.08, 69.0], ["M9", 137.08, 19.0], ["M9", 137.08, 69.0], ["M9", 187.08, 19.0], ["M9", 187.08, 69.0], ["M9", 237.08, 19.0], ["M9", 237.08, 69.0], ["M9", 287.08, 19.0], ["M9", 287.08, 69.0], ["M9", 337.08, 19.0], ["M9", 337.08, 69.0]]
sources.VSS = [["M9", 12.08, 19.0], ["M9", 12.08, 69.0], ["M9", 62.08, 19.0], ["M9", 62.08, 69.0], ["M9", 112.08, 19.0], ["M9", 112.08, 69.0], ["M9", 162.08, 19.0], ["M9", 162.08, 69.0], ["M9", 212.08, 19.0], ["M9", 212.08, 69.0], ["M9", 262.08, 19.0], ["M9", 262.08, 69.0], ["M9", 312.08, 19.0], ["M9", 312.08, 69.0]]
