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
# The flow's route after repair overflowed 8 edges, where M5 strap columns cross the read logic of the leg book's
# nonempty flags and beside the series map. With the derivative's aim the placer ended with the top 1% of its bins
# at 1.08 of the aim and stopped swelling them, so cells swell more steeply.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85 -routability_inflation_ratio_coef 4

# CLOCK TREE
# The derivative measured the flow's setup estimate 3.6 to 7.2 ps above sign-off's.
export SETUP_SLACK_MARGIN = 8
# The tree step prices clock trunks at the capacitance per um that extraction gave the derivative's routed M6
# trunks, 0.152 fF/um where the estimate had 0.167, so the axi_clk balance holds after routing.
export CLOCK_WIRE_CAPACITANCE_SCALE = 0.91
# Each delay buffer at the axi_clk root moves its tree by about 24 ps at SS, and the routed clk reached the
# crossing 6.6 ps before the tree step's estimate, so buffers stop once clk leads by less than 18 ps there. The
# routed axi_clk then leads or trails clk by at most 12.6 ps at SS, inside the 16 ps bound below.
export AXI_BALANCE_GAP = 18

# CHECKS
# The clock report fails where axi_clk and clk part by more than 16 ps at the crossing registers at any corner,
# or where a crossing path keeps less than the 8 ps hold margin of repair at FF.
export CROSSING_GAP_BOUND = 16
export CROSSING_HOLD_MARGIN = 8
