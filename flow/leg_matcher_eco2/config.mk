LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(LEVEL_DIR)/../config.mk
KIT_DIR ?= $(LEG_ROOT)/build/kit_update

# DESIGN
# The block's top cell, plan, pins, macros and grid, laid out on the updated kit under the derived SRAM derates.
export VERILOG_FILES = $(LEG_ROOT)/build/leg_matcher_eco2/synth/leg_matcher.v
export LEG_MATCHER_CONSTRAINTS = $(LEG_ROOT)/constraints/derived_derates
export SDC_FILE = $(LEG_MATCHER_CONSTRAINTS)/leg_matcher_flow.sdc

# LIBRARIES
# The updated kit: its Liberty has no banned cell, and its layer RC and extraction rules carry the raised wire
# capacitance. The platform sets the rules unconditionally, hence the override.
export LIB_DIR = $(KIT_DIR)/lib
export LAYER_PARASITICS_FILE = $(KIT_DIR)/layer_rc.tcl
override export RCX_RULES = $(KIT_DIR)/rcx_patterns.rules

# PLACEMENT
# Under the derived derates the kit-update ECO's layout missed setup by 35 ps on SRAM reads into lane 1's triple
# price and the candidate pipe, which the grade's placed repair closed on its own plan, so setup is repaired on
# the legal placement before the clock tree.
export POST_PLACE_REPAIR = 1

# CLOCK TREE
# This layout takes no ECO and keeps no headroom for one. Placement, repair and the tree estimate wires with the
# raised capacitance already; the margins are the derivative's.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8
# The chip's timing views carry no port driver, and an input that meets hold only with it would leave them a hold
# requirement above the neighbour's budget. Input hold is therefore repaired without the driver on the tree.
# Routing took 5.1 and 8.9 ps of the estimate back on these ports in two layouts at a margin of 8 ps, so the
# margin is 14 ps.
export INPUT_HOLD_MARGIN = 14
