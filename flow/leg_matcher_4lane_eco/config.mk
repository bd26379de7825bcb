LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(LEVEL_DIR)/../leg_matcher_4lane/config.mk

# DESIGN
# The derivative's top cell, plan and grid at 1,111 ps under the derived SRAM derates.
export VERILOG_FILES = $(LEG_ROOT)/build/leg_matcher_4lane_eco/synth/leg_matcher_4lane.v
export LEG_MATCHER_CONSTRAINTS = $(LEG_ROOT)/constraints/derived_derates
export SDC_FILE = $(LEG_MATCHER_CONSTRAINTS)/leg_matcher_flow.sdc

# PLACEMENT
# Under the derived derates the derivative's layout missed setup by 10 ps on SRAM reads into the candidate pipe
# and the lanes, so setup is repaired on the legal placement before the clock tree, with the grade's settings.
# The grade's flow route after that repair overflowed where M5 strap columns cross the read logic of the leg
# book's nonempty flags, until cells swelled more steeply.
export POST_PLACE_REPAIR = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85 -routability_inflation_ratio_coef 4

# CLOCK TREE
# The tree step prices clock trunks at the capacitance per um that extraction gave the derivative's routed M6
# trunks, as the grade does, so the axi_clk balance holds after routing.
export CLOCK_WIRE_CAPACITANCE_SCALE = 0.91
