include = ["signoff/leg_matcher_4lane_eco.limits.toml", "signoff/kit_update.toml"]
design = "design_4lane.json"
patience = 2
related_clocks = [["clk", "axi_clk"]]

# The derivative's hand-off layout: the four-lane plan, pins, macros and grid, laid out on the updated kit under
# the SRAM derates derived from the kit's own flops.
[files]
synth = "build/leg_matcher_4lane_eco/synth/leg_matcher_4lane.v"
def = "build/leg_matcher_4lane_eco/final/leg_matcher_4lane.def"
gds = "build/leg_matcher_4lane_eco/final/leg_matcher_4lane.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/derived_derates/leg_matcher_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/derived_derates/leg_matcher_shift.sdc"]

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
reason = "scan flops are swapped after the floorplan, stitched after the first global placement and stitched again by clock leaf after the tree"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "CONTROL is the only writable register and uses bits 1 and 0, so a write takes effect only through wstrb[0]"

[[allow]]
what = "unread_input"
names = ["leg_data[84]", "leg_data[85]", "leg_data[86]", "leg_data[87]", "leg_data[88]", "leg_data[89]", "leg_data[90]", "leg_data[91]", "leg_data[92]", "leg_data[93]", "leg_data[94]", "leg_data[95]", "leg_data[96]", "leg_data[97]", "leg_data[98]", "leg_data[99]", "leg_data[100]", "leg_data[101]", "leg_data[102]", "leg_data[103]", "leg_data[104]", "leg_data[105]", "leg_data[106]", "leg_data[107]", "leg_data[108]", "leg_data[109]", "leg_data[110]", "leg_data[111]", "leg_data[112]", "leg_data[113]", "leg_data[114]", "leg_data[115]", "leg_data[116]", "leg_data[117]", "leg_data[118]", "leg_data[119]", "leg_data[120]", "leg_data[121]", "leg_data[122]", "leg_data[123]", "leg_data[124]", "leg_data[125]", "leg_data[126]", "leg_data[127]"]
reason = "the reserved bits of the leg update word, sent as 0 and ignored"

[[allow]]
what = "unread_input"
names = ["strat_data[127]"]
reason = "the reserved top bit of the strategy word, sent as 0 and ignored"

# POWER
# The frozen block's bump plan extended over the wider die: one feed point a rail under each bump of a 50 um
# plan, on the M9 strap below it, in the rows at y = 19 and 69 um. The die ends 48 um east of the last VDD column.
[power]
sources.VDD = [["M9", 37.08, 19.0], ["M9", 37.08, 69.0], ["M9", 87.08, 19.0], ["M9", 87.08, 69.0], ["M9", 137.08, 19.0], ["M9", 137.08, 69.0], ["M9", 187.08, 19.0], ["M9", 187.08, 69.0], ["M9", 237.08, 19.0], ["M9", 237.08, 69.0], ["M9", 287.08, 19.0], ["M9", 287.08, 69.0], ["M9", 337.08, 19.0], ["M9", 337.08, 69.0]]
sources.VSS = [["M9", 12.08, 19.0], ["M9", 12.08, 69.0], ["M9", 62.08, 19.0], ["M9", 62.08, 69.0], ["M9", 112.08, 19.0], ["M9", 112.08, 69.0], ["M9", 162.08, 19.0], ["M9", 162.08, 69.0], ["M9", 212.08, 19.0], ["M9", 212.08, 69.0], ["M9", 262.08, 19.0], ["M9", 262.08, 69.0], ["M9", 312.08, 19.0], ["M9", 312.08, 69.0], ["M9", 362.08, 19.0], ["M9", 362.08, 69.0]]
