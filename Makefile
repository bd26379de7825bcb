# Leg matcher slice: build, test and sign-off entry points.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD ?= build
CONFIG := signoff/leg_matcher.toml
BLOCK_CONFIG := signoff/leg_matcher_eco2.toml
ECO_CONFIG := signoff/leg_matcher_eco.toml
DERIVATIVE_CONFIG_TOML = signoff/$(DERIVATIVE_LEVEL).toml
GRADE := leg_matcher_4lane_1g
THREADS ?= 8

include flow/flow.mk
include model/model.mk
include tools/units.mk
include eco/kit.mk
include eco/eco.mk
include scripts/pictures.mk
include flow/derivative.mk
include flow/clock_error.mk
include scripts/macro_derates.mk
include eco/retime.mk

.PHONY: all handoff test ci ci-function ci-function-4lane ci-early signoff \
	signoff-command signoff-eco-command signoff-block-command signoff-derivative-command signoff-1g-command bench \
	check-reset check-reset-selftest

# LEVELS
# Each target of the four-lane derivative, NAME-4lane, runs for the block's hand-off layout as NAME-block, for the
# derivative's hand-off layout as NAME-derivative and for the 1.0 GHz grade as NAME-1g.
BLOCK := leg_matcher_eco2
DERIVATIVE_HANDOFF_LEVEL := leg_matcher_4lane_eco
LEVEL_MAKE = $(MAKE) --no-print-directory DERIVATIVE_LEVEL=$(1)
%-block:
	$(call LEVEL_MAKE,$(BLOCK)) $*-4lane

%-derivative:
	$(call LEVEL_MAKE,$(DERIVATIVE_HANDOFF_LEVEL)) $*-4lane

%-1g:
	$(call LEVEL_MAKE,$(GRADE)) $*-4lane

signoff-block-command:
	$(call LEVEL_MAKE,$(BLOCK)) signoff-4lane-command

signoff-derivative-command:
	$(call LEVEL_MAKE,$(DERIVATIVE_HANDOFF_LEVEL)) signoff-4lane-command

signoff-1g-command:
	$(call LEVEL_MAKE,$(GRADE)) signoff-4lane-command

LEVEL_SELFTESTS := check-scan check-reset
$(addsuffix -block-selftest,$(LEVEL_SELFTESTS)): %-block-selftest:
	$(call LEVEL_MAKE,$(BLOCK)) $*-4lane-selftest

$(addsuffix -derivative-selftest,check-floorplan $(LEVEL_SELFTESTS)): %-derivative-selftest:
	$(call LEVEL_MAKE,$(DERIVATIVE_HANDOFF_LEVEL)) $*-4lane-selftest

$(addsuffix -1g-selftest,check-floorplan report-clocks $(LEVEL_SELFTESTS)): %-1g-selftest:
	$(call LEVEL_MAKE,$(GRADE)) $*-4lane-selftest

# FUNCTION
bench:
	signoff run $(BLOCK_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

ci-function:
	signoff run $(BLOCK_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

# The derivative's bench at LANES = 4; its coverage and mutants run in its whole sign-off.
ci-function-4lane: $(DERIVATIVE_KIT_TARGET)
	signoff run $(DERIVATIVE_CONFIG_TOML) -j $(THREADS) --only lock,design,bench --out $(BUILD)/ci/function_$(DERIVATIVE_LEVEL)

# FOUR-STATE RESET
# No control output may be unknown from the eighth cycle of reset on, in the RTL and in the final netlist.
XCHECK_DIR = $(abspath $(BUILD))/xcheck
XCHECK = $(PYTHON) scripts/reset_xcheck.py --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --simulate "$(SIM_RTL_RUN)"

check-reset:
	$(XCHECK) --work $(XCHECK_DIR)/rtl
	$(XCHECK) --work $(XCHECK_DIR)/netlist --netlist $(FINAL_DIR)/leg_matcher.v

# A copy whose series-map sweep counter has no reset must fail.
check-reset-selftest:
	$(XCHECK) --work $(XCHECK_DIR)/lost --lose-reset > $(XCHECK_DIR)_lost.log 2>&1; test $$? -eq 1
	grep "XCHECK FAIL" $(XCHECK_DIR)_lost.log

# PLACED DESIGN
ci-early: $(PLACED_DEF)
	signoff run $(CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/ci/early

# CI ENTRY
# The block's function, flow through placement, equivalence and early checks, the derivative's, and the 1.0 GHz
# grade's with the macro derates against the installed kit, in three lists side by side. The lists share only
# the updated kit views, which are made first; the command runs at four workers in each list, and the flow at its
# own fixed thread count. The block's and the derivative's logs are printed after the grade's, each ending with
# its count line, and any list failing fails the target.
CI_BLOCK := ci-function ci-flow-block equiv-block ci-early-block check-floorplan-selftest
CI_DERIVATIVE := ci-function-derivative ci-flow-derivative equiv-derivative ci-early-derivative \
	check-floorplan-derivative-selftest
CI_GRADE := ci-function-1g ci-flow-1g equiv-1g ci-early-1g macro-derates macro-derates-selftest
CI_THREADS := 4
CI_BLOCK_LOG = $(BUILD)/ci_block.log
CI_DERIVATIVE_LOG = $(BUILD)/ci_derivative.log
test ci:
	$(MAKE) --no-print-directory kit-update
	@mkdir -p $(BUILD); rm -f $(CI_BLOCK_LOG) $(CI_DERIVATIVE_LOG)
	THREADS=$(CI_THREADS) scripts/run_checks.sh $(CI_BLOCK) > $(CI_BLOCK_LOG) 2>&1 & block=$$!; \
	THREADS=$(CI_THREADS) scripts/run_checks.sh $(CI_DERIVATIVE) > $(CI_DERIVATIVE_LOG) 2>&1 & derivative=$$!; \
	THREADS=$(CI_THREADS) scripts/run_checks.sh $(CI_GRADE); grade=$$?; \
	wait $$block; first=$$?; wait $$derivative; second=$$?; \
	echo "=== block's list ($(CI_BLOCK_LOG))"; cat $(CI_BLOCK_LOG); \
	echo "=== derivative's list ($(CI_DERIVATIVE_LOG))"; cat $(CI_DERIVATIVE_LOG); \
	echo "grade: exit $$grade; block: exit $$first; derivative: exit $$second"; \
	[ $$grade -eq 0 ] && [ $$first -eq 0 ] && [ $$second -eq 0 ]

# SIGN-OFF
# The hand-off layouts, one for each level: the block and the derivative at 1,111 ps under the derived SRAM
# derates, and the 1.0 GHz grade. The command runs on each configuration in turn, one at a time, and beside them
# the project's own checks of every build with their self-tests, which read only the built layouts. The command
# records its figures in runs/signoff.csv. A release run compares them with the committed record instead, and the
# command refuses both at once, so it is made with SIGNOFF_FLAGS=--release after a recorded run. The own checks'
# log is printed after the command's; each list ends with its count line, and either list failing fails the
# target.
SIGNOFF_FLAGS ?= --record
# Eight workers for each whole run: the grade's record at eight (GS2, 47 minutes) repeated every figure of the
# same layout at four (GS1); the record runs at four took 74 to 90 minutes a configuration on the same machine.
SIGNOFF_THREADS := 8
SIGNOFF_COMMANDS := signoff-block-command signoff-derivative-command signoff-1g-command
LEVEL_CHECKS := check-floorplan check-slvt check-banned check-scan check-reset report-clocks ir-drop
OWN_CHECKS := check-kit-update check-kit-update-selftest check-slvt-selftest check-banned-selftest \
	check-floorplan-selftest macro-derates macro-derates-selftest \
	$(addsuffix -block,$(LEVEL_CHECKS)) check-scan-block-selftest check-reset-block-selftest \
	$(addsuffix -derivative,$(LEVEL_CHECKS)) check-floorplan-derivative-selftest check-scan-derivative-selftest \
	check-reset-derivative-selftest \
	$(addsuffix -1g,$(LEVEL_CHECKS)) check-scan-1g-selftest check-reset-1g-selftest report-clocks-1g-selftest
OWN_CHECKS_LOG = $(BUILD)/own_checks.log
SIGNOFF_BUILDS := handoff
define SIGNOFF_LISTS
	@rm -f $(OWN_CHECKS_LOG)
	scripts/run_checks.sh $(OWN_CHECKS) > $(OWN_CHECKS_LOG) 2>&1 & checks=$$!; \
	scripts/run_checks.sh $(1); commands=$$?; \
	wait $$checks; own=$$?; \
	echo "=== own checks ($(OWN_CHECKS_LOG))"; cat $(OWN_CHECKS_LOG); \
	echo "sign-off commands: exit $$commands; own checks: exit $$own"; \
	[ $$commands -eq 0 ] && [ $$own -eq 0 ]
endef
signoff: $(SIGNOFF_BUILDS)
	$(call SIGNOFF_LISTS,$(SIGNOFF_COMMANDS))

# SUPERSEDED BUILDS
# The frozen build on the kit as installed, the kit-update ECO, the four-lane derivative of release 1.1 and the
# hand-off ECOs of release 1.3 are built and signed off at commit dcf2be9, from the RTL of that commit. Their
# rules stay in flow.mk, eco/eco.mk and eco/retime.mk, outside make's default build, CI and sign-off.
signoff-command:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-eco-command:
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# HAND-OFF VIEWS
# The views of the block's, the derivative's and the grade's hand-off layouts.
handoff: handoff-block handoff-derivative handoff-1g

all: handoff
