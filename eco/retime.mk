# SECOND ECO OF THE HAND-OFF BUILDS UNDER THE DERIVED SRAM DERATES
# The kit-update ECO's routed database (leg_matcher_eco2, make eco2) and the four-lane derivative's
# (leg_matcher_4lane_eco, make eco-4lane) are closed again under the constraints of constraints/derived_derates,
# whose macro fragment make macro-derates checks against the kit. The stages are scripts of their own, so that the
# released ECO's stage scripts and constraints keep their bytes. This file uses the variables of flow.mk, eco.mk
# and derivative.mk, so it is included after them.
RETIME_SCRIPTS := $(LEG_ROOT)/eco/retime
RETIME_CONSTRAINTS := $(LEG_ROOT)/constraints/derived_derates
RETIME_SDCS := $(addprefix $(RETIME_CONSTRAINTS)/,leg_matcher_func.sdc leg_matcher_shift.sdc leg_matcher_flow.sdc \
	leg_matcher_views.sdc macro_derates.sdc)
# Setup at SS is taken to 12 ps on the flow's constraints: sign-off's bar of 10 ps and 2 ps for the difference
# between the stage's extraction and sign-off's. A swap may take the worst hold at FF down to 6 ps: sign-off's
# bar of 5 ps and 1 ps for the same difference.
RETIME_SETUP_TARGET := 12
RETIME_HOLD_FLOOR := 6
RETIME_MAX_SWAPS := 2000
RETIME_SETTINGS = $(RETIME_SETUP_TARGET) $(RETIME_HOLD_FLOOR) $(RETIME_MAX_SWAPS)
RETIME_SLOW_LIBS = $(call KIT_LIB,$(SLOW_LIBS))
RETIME_TYPICAL_LIBS = $(call KIT_LIB,$(TYPICAL_LIBS))
RETIME_FAST_LIBS = $(call KIT_LIB,$(FAST_LIBS))
RETIME_KIT_FILES = $(RETIME_SLOW_LIBS) $(RETIME_TYPICAL_LIBS) $(RETIME_FAST_LIBS) $(KIT_DIR)/banned_cells.txt \
	$(KIT_DIR)/layer_rc.tcl $(KIT_DIR)/rcx_patterns.rules
RETIME_ENV = LEG_ROOT=$(LEG_ROOT) KIT_DIR=$(KIT_DIR) ECO_RULES=$(KIT_DIR)/rcx_patterns.rules \
	RETIME_CONSTRAINTS=$(RETIME_CONSTRAINTS) RETIME_SLOW_LIBS="$(RETIME_SLOW_LIBS)" \
	RETIME_TYPICAL_LIBS="$(RETIME_TYPICAL_LIBS)" RETIME_FAST_LIBS="$(RETIME_FAST_LIBS)" \
	RETIME_SETUP_TARGET=$(RETIME_SETUP_TARGET) RETIME_HOLD_FLOOR=$(RETIME_HOLD_FLOOR) RETIME_MAX_SWAPS=$(RETIME_MAX_SWAPS)
# The derivative's ECO names its own top, settings and plan, since a make of another level sets the derivative's
# variables to that level's.
RETIME_DERIVATIVE := leg_matcher_4lane
RETIME_DERIVATIVE_CONFIG := $(FLOW_DIR)/$(RETIME_DERIVATIVE)/config.mk
RETIME_DERIVATIVE_PLAN := $(FLOW_DIR)/$(RETIME_DERIVATIVE)/plan.tcl
DERIVATIVE_RELEASED = $(LEG_ROOT)/build/$(RETIME_DERIVATIVE)/layout/results/asap7/$(RETIME_DERIVATIVE)/base/6_final

# Arguments: 1 suffix of the targets, 2 top cell, 3 build folder, 4 released database and SPEF without extension,
# 5 released DEF (the [frozen] start), 6 the make target that builds it, 7 the flow settings for the GDS merge,
# 8 the design file, 9 the settings and plan of the floorplan check.
define RETIME_BUILD
RETIME_DIR_$(1) := $(3)
RETIME_OUT_$(1) := $(3)/$(2)

.PHONY: eco$(1) measure-eco$(1) handoff-eco$(1) check-frozen-eco$(1) check-floorplan-eco$(1) check-slvt-eco$(1) \
	check-banned-eco$(1) check-scan-eco$(1) check-reset-eco$(1) report-clocks-eco$(1) eco$(1)-image

# CONTENT STAMPS
$(3)/stamps/settings.txt: eco-stamps
	@mkdir -p $(3)/stamps
	@echo "$$(RETIME_SETTINGS)" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(3)/stamps/swap.sha: eco-stamps $(KIT_LOG) $(6) $(3)/stamps/settings.txt
	@mkdir -p $(3)/stamps
	@{ echo "$$(subst $$(LEG_ROOT)/,,$(4).odb $(4).spef $$(RETIME_KIT_FILES) $$(RETIME_SDCS))"; \
		cat $(4).odb $(4).spef $$(RETIME_KIT_FILES) $$(RETIME_SDCS) $(3)/stamps/settings.txt \
		$$(RETIME_SCRIPTS)/load.tcl $$(RETIME_SCRIPTS)/swap.tcl; } | sha256sum > $$(@:.sha=.new)
	@if cmp -s $$(@:.sha=.new) $$@; then rm $$(@:.sha=.new); else mv $$(@:.sha=.new) $$@; echo "eco$(1) stage swap: inputs changed"; fi

$(3)/stamps/views.sha: $(3)/stamps/swap.sha eco-stamps
	@{ cat $$< $$(RETIME_SCRIPTS)/views.tcl; } | sha256sum > $$(@:.sha=.new)
	@if cmp -s $$(@:.sha=.new) $$@; then rm $$(@:.sha=.new); else mv $$(@:.sha=.new) $$@; echo "eco$(1) stage views: inputs changed"; fi

# STAGES
# The swaps in place, then the views of the swapped database; each saves its database.
$(3)/work/1_swap.odb: $(3)/stamps/swap.sha
	@mkdir -p $(3)/work
	@echo "eco$(1) stage swap: $$(PNR_RUN) $$(RETIME_SCRIPTS)/swap.tcl from $(4).odb"
	@$$(RETIME_ENV) ECO_WORK=$(3)/work RETIME_START_DB=$(4).odb RETIME_START_SPEF=$(4).spef \
		$$(PNR_RUN) $$(RETIME_SCRIPTS)/swap.tcl > $(3)/work/swap.log 2>&1 || { tail -20 $(3)/work/swap.log; exit 1; }
	@grep "^ECO " $(3)/work/swap.log

$(3)/$(2).def: $(3)/stamps/views.sha $(3)/work/1_swap.odb
	@echo "eco$(1) stage views: $$(PNR_RUN) $$(RETIME_SCRIPTS)/views.tcl from $(3)/work/1_swap.odb"
	@$$(RETIME_ENV) ECO_WORK=$(3)/work ECO_OUT=$(3)/$(2) RETIME_START_DB=$(3)/work/1_swap.odb \
		RETIME_START_SPEF=$(4).spef $$(PNR_RUN) $$(RETIME_SCRIPTS)/views.tcl > $(3)/work/views.log 2>&1 \
		|| { tail -20 $(3)/work/views.log; exit 1; }
	@grep "^ECO " $(3)/work/views.log

# GDS
# The flow's own merge streams the DEF, in a work folder of its own.
$(3)/$(2).gds: $(3)/$(2).def
	rm -rf $(3)/gds && mkdir -p $(3)/gds/results/asap7/$(2)/base $(3)/gds/logs/asap7/$(2)/base
	cp $$< $(3)/gds/results/asap7/$(2)/base/6_final.def
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(7) WORK_HOME=$(3)/gds LEG_ROOT=$$(LEG_ROOT) \
		KIT_DIR=$$(KIT_DIR) do-gds > $(3)/gds.log 2>&1 || { tail -20 $(3)/gds.log; exit 1; }
	cp $(3)/gds/results/asap7/$(2)/base/6_final.gds $$@

eco$(1): $(3)/$(2).def $(3)/$(2).gds

# MEASUREMENT OF THE RELEASED LAYOUT
# Both modes of sign-off's constraints on the released database before any change, each in a session of its own.
measure-eco$(1): $(6) $(KIT_LOG)
	@mkdir -p $(3)/measure
	@for mode in func shift; do \
		$$(RETIME_ENV) RETIME_START_DB=$(4).odb RETIME_START_SPEF=$(4).spef MEASURE_BOUND=10 \
			MEASURE_SDC=$$(RETIME_CONSTRAINTS)/leg_matcher_$$$$mode.sdc $$(PNR_RUN) $$(RETIME_SCRIPTS)/measure.tcl \
			> $(3)/measure/$$$$mode.log 2>&1 || { tail -20 $(3)/measure/$$$$mode.log; exit 1; }; \
		grep "^ECO " $(3)/measure/$$$$mode.log; \
	done

# HAND-OFF VIEWS
handoff-eco$(1): $(3)/$(2).def $(3)/$(2).gds
	rm -rf $(3)/handoff && mkdir -p $(3)/handoff
	for corner in slow typical fast; do \
		libs="$$(RETIME_SLOW_LIBS)"; [ $$$$corner = typical ] && libs="$$(RETIME_TYPICAL_LIBS)"; \
		[ $$$$corner = fast ] && libs="$$(RETIME_FAST_LIBS)"; \
		VIEW_CORNER=$$$$corner VIEW_LIBS="$$$$libs" $$(RETIME_VIEW_$(1)) $$(FLOW_DIR)/handoff_views.tcl \
			> $(3)/handoff/views_$$$$corner.log 2>&1 || { tail -20 $(3)/handoff/views_$$$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		VIEW_MODE=$$$$mode VIEW_LIBS="$$(RETIME_SLOW_LIBS)" $$(RETIME_VIEW_$(1)) $$(FLOW_DIR)/handoff_sdc.tcl \
			> $(3)/handoff/sdc_$$$$mode.log 2>&1 || { tail -20 $(3)/handoff/sdc_$$$$mode.log; exit 1; }; \
	done
	cp $(3)/$(2).gds $(3)/handoff/$(2).gds
	cp $(3)/$(2).v $(3)/handoff/$(2).v
	ls -l $(3)/handoff
RETIME_VIEW_$(1) = PLATFORM_DIR=$$(FLOW_HOME)/platforms/asap7 LEG_ROOT=$$(LEG_ROOT) LEG_MATCHER_CONSTRAINTS=$$(RETIME_CONSTRAINTS) \
	STAGE_DB=$(3)/$(2).odb VIEW_RULES=$$(KIT_DIR)/rcx_patterns.rules VIEW_DIR=$(3)/handoff VIEW_NAME=$(2) $$(PNR_RUN)

# OWN CHECKS
# Macros and grid as released, the floorplan's targets, the SLVT share, the banned cells, a shift through every
# chain, the four-state reset on the final netlist and the clock report at SS, TT and FF.
check-frozen-eco$(1): $(3)/$(2).def
	$$(FROZEN_COMPARE) $(5) $(3)/$(2).def

check-floorplan-eco$(1): $(3)/$(2).def
	$$(PYTHON) $$(LEG_ROOT)/scripts/check_floorplan.py --def $(3)/$(2).def $(9) --stage final

check-slvt-eco$(1): $(3)/$(2).def
	$$(PYTHON) $$(LEG_ROOT)/scripts/slvt_share.py --limit 32 $(3)/$(2).def

check-banned-eco$(1): $(3)/$(2).def
	$$(BANNED_COUNT) $(3)/$(2).def $(3)/$(2).v

check-scan-eco$(1): $(3)/$(2).def
	$$(PYTHON) $$(LEG_ROOT)/scripts/scan_shift.py --netlist $(3)/$(2).v --top $(2) --work $(3)/scan_shift \
		--cells $$(FLOW_HOME)/platforms/asap7/verilog/stdcell --models "$$(wildcard $$(LEG_ROOT)/rtl/models/*.sv)" \
		--simulate "$$(SIM_NETLIST_RUN)"

check-reset-eco$(1): $(3)/$(2).def
	$$(PYTHON) $$(LEG_ROOT)/scripts/reset_xcheck.py --design $$(LEG_ROOT)/$(8) \
		--cells $$(FLOW_HOME)/platforms/asap7/verilog/stdcell --simulate "$$(SIM_RTL_RUN)" \
		--work $(3)/xcheck --netlist $(3)/$(2).v

report-clocks-eco$(1): $(3)/$(2).def
	STAGE_DB=$(3)/$(2).odb STAGE_SPEF=$(3)/$(2).spef LEG_ROOT=$$(LEG_ROOT) PLATFORM_DIR=$$(FLOW_HOME)/platforms/asap7 \
		LEG_MATCHER_CONSTRAINTS=$$(RETIME_CONSTRAINTS) SLOW_LIBS="$$(RETIME_SLOW_LIBS)" \
		FAST_LIBS="$$(RETIME_FAST_LIBS)" TYPICAL_LIBS="$$(RETIME_TYPICAL_LIBS)" $$(RETIME_CLOCK_ENV_$(1)) \
		$$(PNR_RUN) $$(FLOW_DIR)/clock_report.tcl > $(3)/clocks.log 2>&1 || { grep "^CLOCK" $(3)/clocks.log; tail -5 $(3)/clocks.log; exit 1; }
	grep "^CLOCK" $(3)/clocks.log

# PICTURE
eco$(1)-image: $(3)/$(2).def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$$(FLOW_HOME)/platforms/asap7 STAGE_DEF=$(3)/$(2).def \
		IMAGE=$(3)/$(2)_full.png $$(IMAGE_EXE) -exit -no_splash $$(FLOW_DIR)/image.tcl > $(3)/image.log 2>&1
	convert $(3)/$(2)_full.png -resize 50% $(3)/$(2)_routed.png
endef

$(eval $(call RETIME_BUILD,2,leg_matcher,$(LEG_ROOT)/build/leg_matcher/eco2,$(ECO_OUT),$(ECO_OUT).def,$(ECO_OUT).def,$(FLOW_DIR)/config.mk,design.json,--settings $(FLOW_DIR)/config.mk --plan $(FLOW_DIR)/plan.tcl))
$(eval $(call RETIME_BUILD,-4lane,$(RETIME_DERIVATIVE),$(LEG_ROOT)/build/$(RETIME_DERIVATIVE)/eco,$(DERIVATIVE_RELEASED),$(LEG_ROOT)/build/$(RETIME_DERIVATIVE)/final/$(RETIME_DERIVATIVE).def,$(LEG_ROOT)/build/$(RETIME_DERIVATIVE)/final/$(RETIME_DERIVATIVE).def,$(RETIME_DERIVATIVE_CONFIG),design_4lane.json,--settings $(FLOW_DIR)/config.mk --settings $(RETIME_DERIVATIVE_CONFIG) --plan $(RETIME_DERIVATIVE_PLAN)))

# The derivative's crossing bounds, from the CHECKS section of its settings, as its own clock report takes them.
RETIME_CLOCK_ENV_-4lane = $(shell sed -n 's/^export \(CROSSING_[A-Z_]*\) = \(.*\)/\1=\2/p' $(RETIME_DERIVATIVE_CONFIG)) \
	LAYER_PARASITICS_FILE=$(KIT_DIR)/layer_rc.tcl \
	CLOCK_TRUNK_LAYERS=$(lastword $(shell sed -n 's/^export CLOCK_TRUNK_LAYERS = //p' $(RETIME_DERIVATIVE_CONFIG)))

# The final-stage floorplan check must refuse a layout whose core is one row short of the plan's.
.PHONY: check-floorplan-eco-selftest
check-floorplan-eco-selftest:
	@mkdir -p $(LEG_ROOT)/build/$(RETIME_DERIVATIVE)/eco
	$(PYTHON) $(LEG_ROOT)/scripts/check_floorplan.py --def $(LEG_ROOT)/tests/cases/floorplan_wrong_core.def \
		--settings $(FLOW_DIR)/config.mk --settings $(RETIME_DERIVATIVE_CONFIG) --plan $(RETIME_DERIVATIVE_PLAN) --stage final \
		> $(LEG_ROOT)/build/$(RETIME_DERIVATIVE)/eco/floorplan_selftest.log 2>&1; test $$? -eq 1
	cat $(LEG_ROOT)/build/$(RETIME_DERIVATIVE)/eco/floorplan_selftest.log
	grep -q "without fill and decaps" $(LEG_ROOT)/build/$(RETIME_DERIVATIVE)/eco/floorplan_selftest.log
	grep -q "core is 383.40 x 95.58 um, the plan's is 383.40 x 95.85 um" $(LEG_ROOT)/build/$(RETIME_DERIVATIVE)/eco/floorplan_selftest.log
	grep -q "CHECK FLOORPLAN FAIL: 1 faults" $(LEG_ROOT)/build/$(RETIME_DERIVATIVE)/eco/floorplan_selftest.log

# The swap stage must refuse a database in which one cell has moved by a site: the derivative's swap stage, run
# into a folder of its own with one of its register cells shifted.
.PHONY: check-swap-selftest
RETIME_SELFTEST_DIR = $(LEG_ROOT)/build/$(RETIME_DERIVATIVE)/eco/swap_selftest
check-swap-selftest: $(LEG_ROOT)/build/$(RETIME_DERIVATIVE)/final/$(RETIME_DERIVATIVE).def $(KIT_LOG)
	rm -rf $(RETIME_SELFTEST_DIR) && mkdir -p $(RETIME_SELFTEST_DIR)
	$(RETIME_ENV) ECO_WORK=$(RETIME_SELFTEST_DIR) RETIME_START_DB=$(DERIVATIVE_RELEASED).odb \
		RETIME_START_SPEF=$(DERIVATIVE_RELEASED).spef RETIME_SELFTEST_MOVE='u_core.u_core_reset.stage[0]$$_DFF_P_' \
		$(PNR_RUN) $(RETIME_SCRIPTS)/swap.tcl > $(RETIME_SELFTEST_DIR)/swap.log 2>&1; test $$? -ne 0
	test $$(grep -c "^ECO FAULT" $(RETIME_SELFTEST_DIR)/swap.log) -eq 1
	grep "^ECO FAULT moved u_core.u_core_reset.stage" $(RETIME_SELFTEST_DIR)/swap.log
	grep -q "ECO-0104" $(RETIME_SELFTEST_DIR)/swap.log
	test ! -e $(RETIME_SELFTEST_DIR)/1_swap.odb
