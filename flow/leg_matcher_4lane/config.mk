PLAN_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(PLAN_DIR)/../config.mk
KIT_DIR ?= $(LEG_ROOT)/build/kit_update

# DESIGN
export DESIGN_NAME = leg_matcher_4lane
export DESIGN_NICKNAME = leg_matcher_4lane
export VERILOG_FILES = $(LEG_ROOT)/build/leg_matcher_4lane/synth/leg_matcher_4lane.v
export PLAN_TCL = $(PLAN_DIR)/plan.tcl

# LIBRARIES
# The updated kit: its Liberty has no banned cell, and its layer RC and extraction rules carry the raised wire
# capacitance. The platform sets the rules unconditionally, hence the override.
export LIB_DIR = $(KIT_DIR)/lib
export LAYER_PARASITICS_FILE = $(KIT_DIR)/layer_rc.tcl
override export RCX_RULES = $(KIT_DIR)/rcx_patterns.rules

# FLOORPLAN
# Die and core from the outline of the plan.
PLAN_OUTLINE := $(shell awk '/^set ::plan\((margin|core_width|core_height)\) / { split($$2, key, /[()]/); plan[key[2]] = $$3 } \
	END { m = plan["margin"]; w = plan["core_width"]; h = plan["core_height"]; \
	printf "%.2f %.2f %.2f %.2f %.2f", m, w + m, h + m, w + 2 * m, h + 2 * m }' $(PLAN_TCL))
export DIE_AREA = 0 0 $(word 4,$(PLAN_OUTLINE)) $(word 5,$(PLAN_OUTLINE))
export CORE_AREA = $(word 1,$(PLAN_OUTLINE)) $(word 1,$(PLAN_OUTLINE)) $(word 2,$(PLAN_OUTLINE)) $(word 3,$(PLAN_OUTLINE))
export PDN_TCL = $(PLAN_DIR)/pdn.tcl

# PLACEMENT
# Cells swell where the placer's trial route is crowded. That route comes before the clock tree and the repairs
# that follow it, and it read its most crowded bins at 99% of the default aim while the flow's own route then
# overflowed under the limit macro, so the placer aims at 90%.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# CLOCK TREE
# The block takes no ECO and keeps no headroom for one. Placement, repair and the tree estimate wires with the
# raised capacitance already. The setup margin is twice the 5.2 ps that the frozen block's worst path lost from
# the stock estimate to the raised extraction. On the frozen block routing moved hold at FF by less than 2 ps
# on most endpoints near the margin and by up to 5 ps on a few port and SRAM endpoints, hence 8 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8
# The tree's trunks are routed on M6 and M7 (85% of their length in the first build), whose resistance is about
# 0.6 of M4's and M5's. Priced on the floorplan's clock layers, the balanced axi_clk tree arrived 37 ps after clk
# at the crossing once routed.
export CLOCK_TRUNK_LAYERS = M6-M7
