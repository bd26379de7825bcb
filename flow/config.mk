FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LEG_ROOT ?= $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = leg_matcher
export DESIGN_NICKNAME = leg_matcher
export PLATFORM = asap7
export NUM_CORES = 8
export VERILOG_FILES = $(LEG_ROOT)/build/leg_matcher/synth/leg_matcher.v
export SDC_FILE = $(LEG_ROOT)/constraints/leg_matcher_flow.sdc
export LEG_MATCHER_CONSTRAINTS = $(LEG_ROOT)/constraints
export SKIP_REPORT_METRICS = 1

# LIBRARIES
# LVT first, so that taps, ties, fill and hold buffers are LVT; SLVT joins for logic only.
MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_64x256
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Flops, latches and clock gates stay LVT, and no fractional drive is used. The platform sets this list
# unconditionally, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* DFFHQN*_SL SDFH*_SL

# FLOORPLAN
# Core of 6370 sites by 319 rows (343.98 x 86.13 um) inside a 1.08 um margin.
export DIE_AREA = 0 0 346.14 88.29
export CORE_AREA = 1.08 1.08 345.06 87.21
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# CLOCK TREE
# LVT buffers only, on the platform's M5 wire values; the SRAM clock pins are taken off for the tree builder and
# hung on the register tree afterwards. A skew bound keeps the port registers within sign-off's window.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_post.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
	-max_skew 25 -no_inverters -apply_ndr root_only
export SKIP_CTS_REPAIR_TIMING = 1
# The ECO needs 10 ps of hold at FF. Routing moves nearly every endpoint near the margin by less than 2 ps from
# the estimate, a few port and SRAM endpoints by up to 3 ps more, hence 14 ps.
export HOLD_SLACK_MARGIN = 14
export SETUP_SLACK_MARGIN = 20

# ROUTING
# Signals and clocks on M2 to M7, clock trunks on M5 and above; M8 and M9 carry the grid alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
