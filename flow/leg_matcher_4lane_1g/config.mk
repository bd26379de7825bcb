GRADE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(GRADE_DIR)/../leg_matcher_4lane/config.mk

# DESIGN
# The derivative's top cell, plan and grid at 1,000 ps, with the grade's own constraints.
export VERILOG_FILES = $(LEG_ROOT)/build/leg_matcher_4lane_1g/synth/leg_matcher_4lane.v
export LEG_MATCHER_CONSTRAINTS = $(LEG_ROOT)/constraints/leg_matcher_4lane_1g
export SDC_FILE = $(LEG_MATCHER_CONSTRAINTS)/leg_matcher_flow.sdc

# PLACEMENT
# Placed timing is held to 5% of the period before the clock tree, which timing-driven placement alone missed
# by 50 ps on the SRAM read paths into the lanes' triple price and the candidate pipe.
export POST_PLACE_REPAIR = 1

# CLOCK TREE
# The derivative measured the flow's setup estimate 3.6 to 7.2 ps above sign-off's.
export SETUP_SLACK_MARGIN = 8
