ECO_SCRIPTS_DIR := $(LEG_ROOT)/eco
ECO_DIR ?= $(BUILD_DIR)/eco
ECO_WORK = $(ECO_DIR)/work
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_OUT = $(ECO_DIR)/leg_matcher
KIT_DIR ?= $(LEG_ROOT)/build/kit_update

# FROZEN START AND KIT VIEWS
# The frozen final is built by the flow's own rules; the kit's views by its own target.
ECO_FROZEN_DB = $(RESULTS_DIR)/6_final.odb
ECO_FROZEN_SPEF = $(RESULTS_DIR)/6_final.spef
ECO_FROZEN_TARGETS ?= $(FINAL_DIR)/leg_matcher.def
ECO_KIT_TARGET ?= $(KIT_LOG)
# The cells' Liberty comes from the kit update, under the kit's file names; the macros' stays the platform's.
KIT_LIB = $(foreach file,$(1),$(if $(findstring fakeram,$(notdir $(file))),$(file),$(KIT_DIR)/lib/$(notdir $(file))))
ECO_SLOW_LIBS = $(call KIT_LIB,$(SLOW_LIBS))
ECO_FAST_LIBS = $(call KIT_LIB,$(FAST_LIBS))
# The swap stage reads the installed kit, SLVT registers included, since the updated Liberty no longer holds the
# banned cells whose function it must match.
INSTALLED_SLOW_LIBS = $(SLOW_LIBS) $(foreach file,$(SLOW_LIBS),$(if $(findstring _SEQ_LVT_,$(file)),$(subst _SEQ_LVT_,_SEQ_SLVT_,$(file))))
INSTALLED_FAST_LIBS = $(subst _SS_,_FF_,$(INSTALLED_SLOW_LIBS))
ECO_RULES ?= $(KIT_DIR)/rcx_patterns.rules
ECO_KIT_FILES = $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) $(KIT_DIR)/banned_cells.txt $(KIT_DIR)/layer_rc.tcl $(ECO_RULES)

# SETTINGS
# Repair keeps the flow's own margins and bars on cells besides the kit's. Its extracted wires read hold at FF a
# few ps above sign-off's, which the flow's hold margin covers as it covers routing.
FLOW_SETTING = $(shell sed -n 's/^$(1) = //p' $(FLOW_DIR)/config.mk)
ECO_SETUP_MARGIN ?= $(call FLOW_SETTING,export SETUP_SLACK_MARGIN)
ECO_HOLD_MARGIN ?= $(call FLOW_SETTING,export HOLD_SLACK_MARGIN)
# Inputs must also meet hold without the port driver, as the hand-off views see them. Routing moved port
# endpoints by up to 5 ps from the estimate (flow settings, hold margin), hence 5 ps.
ECO_INPUT_HOLD_MARGIN ?= 5
ECO_DONT_USE := $(call FLOW_SETTING,override export DONT_USE_CELLS)
ECO_FILL_CELLS := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
	DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
	FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL \
	DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
ECO_SETTINGS = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_INPUT_HOLD_MARGIN) $(ECO_DONT_USE) $(ECO_FILL_CELLS)

ECO_ENV = LEG_ROOT=$(LEG_ROOT) KIT_DIR=$(KIT_DIR) ECO_WORK=$(ECO_WORK) ECO_OUT=$(ECO_OUT) ECO_RULES=$(ECO_RULES) \
	ECO_SLOW_LIBS="$(ECO_SLOW_LIBS)" ECO_FAST_LIBS="$(ECO_FAST_LIBS)" ECO_FROZEN_SPEF=$(ECO_FROZEN_SPEF) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_INPUT_HOLD_MARGIN=$(ECO_INPUT_HOLD_MARGIN) \
	ECO_DONT_USE="$(ECO_DONT_USE)" \
	ECO_FILL_CELLS="$(ECO_FILL_CELLS)"

# CONTENT STAMPS
# As in the flow: a stage reruns when the content of its inputs, its settings or the stage before changes.
define eco_stamp
@mkdir -p $(ECO_STAMPS)
@{ echo "$(subst $(LEG_ROOT)/,,$(2))"; cat $(2); } | sha256sum > $(ECO_STAMPS)/$(1).new
@if cmp -s $(ECO_STAMPS)/$(1).new $(ECO_STAMPS)/$(1).sha; then rm $(ECO_STAMPS)/$(1).new; \
	else mv $(ECO_STAMPS)/$(1).new $(ECO_STAMPS)/$(1).sha; echo "eco stage $(1): inputs changed"; fi
endef

.PHONY: eco eco-image eco-stamps handoff-eco check-frozen check-frozen-selftest check-banned check-banned-selftest \
	check-slvt-eco check-scan-eco check-reset-eco report-clocks-eco report-final-eco
eco-stamps:

$(ECO_STAMPS)/settings.txt: eco-stamps
	@mkdir -p $(ECO_STAMPS)
	@echo "$(ECO_SETTINGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/swap.sha: eco-stamps $(ECO_KIT_TARGET) $(ECO_FROZEN_TARGETS)
	$(call eco_stamp,swap,$(ECO_FROZEN_DB) $(ECO_FROZEN_SPEF) $(INSTALLED_SLOW_LIBS) $(INSTALLED_FAST_LIBS) $(ECO_KIT_FILES) $(CONSTRAINTS) \
		$(FLOW_DIR)/route_layers.tcl $(addprefix $(ECO_SCRIPTS_DIR)/,load.tcl swap.tcl))

$(ECO_STAMPS)/repair.sha: $(ECO_STAMPS)/swap.sha $(ECO_STAMPS)/settings.txt eco-stamps
	$(call eco_stamp,repair,$< $(ECO_STAMPS)/settings.txt $(ECO_SCRIPTS_DIR)/repair.tcl)

$(ECO_STAMPS)/route.sha: $(ECO_STAMPS)/repair.sha eco-stamps
	$(call eco_stamp,route,$< $(ECO_SCRIPTS_DIR)/route.tcl)

$(ECO_STAMPS)/views.sha: $(ECO_STAMPS)/route.sha eco-stamps
	$(call eco_stamp,views,$< $(ECO_SCRIPTS_DIR)/views.tcl)

# STAGES
# Each stage saves its database, so that a rerun starts from the first stage whose inputs changed.
define eco_stage
	@mkdir -p $(ECO_WORK)
	@echo "eco stage $(2): $(PNR_RUN) $(ECO_SCRIPTS_DIR)/$(2).tcl from $(1)"
	@$(ECO_ENV) $(3) ECO_START_DB=$(1) $(PNR_RUN) $(ECO_SCRIPTS_DIR)/$(2).tcl > $(ECO_WORK)/$(2).log 2>&1 \
		|| { tail -20 $(ECO_WORK)/$(2).log; exit 1; }
	@grep "^ECO " $(ECO_WORK)/$(2).log
endef

$(ECO_WORK)/1_swap.odb: $(ECO_STAMPS)/swap.sha
	$(call eco_stage,$(ECO_FROZEN_DB),swap,ECO_SLOW_LIBS="$(INSTALLED_SLOW_LIBS)" ECO_FAST_LIBS="$(INSTALLED_FAST_LIBS)")

$(ECO_WORK)/2_repair.odb: $(ECO_STAMPS)/repair.sha $(ECO_WORK)/1_swap.odb
	$(call eco_stage,$(ECO_WORK)/1_swap.odb,repair)

$(ECO_WORK)/3_route.odb: $(ECO_STAMPS)/route.sha $(ECO_WORK)/2_repair.odb
	$(call eco_stage,$(ECO_WORK)/2_repair.odb,route)

$(ECO_OUT).def: $(ECO_STAMPS)/views.sha $(ECO_WORK)/3_route.odb
	$(call eco_stage,$(ECO_WORK)/3_route.odb,views)

# GDS
# The flow's own merge streams the ECO's DEF, in a work folder of its own.
ECO_GDS_HOME = $(ECO_DIR)/gds
ECO_GDS_RESULTS = $(ECO_GDS_HOME)/results/asap7/leg_matcher/base
$(ECO_OUT).gds: $(ECO_OUT).def
	rm -rf $(ECO_GDS_HOME) && mkdir -p $(ECO_GDS_RESULTS) $(ECO_GDS_HOME)/logs/asap7/leg_matcher/base
	cp $< $(ECO_GDS_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
		WORK_HOME=$(ECO_GDS_HOME) LEG_ROOT=$(LEG_ROOT) do-gds > $(ECO_DIR)/gds.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	cp $(ECO_GDS_RESULTS)/6_final.gds $@

eco: $(ECO_OUT).def $(ECO_OUT).gds

# HAND-OFF VIEWS
# The flow's hand-off, on the ECO's database with the updated Liberty and extraction rules.
handoff-eco: $(ECO_OUT).def $(ECO_OUT).gds
	$(MAKE) --no-print-directory handoff-views -o $(FINAL_DIR)/leg_matcher.gds -o $(FINAL_DIR)/leg_matcher.def \
		HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_DB=$(ECO_OUT).odb \
		HANDOFF_GDS=$(ECO_OUT).gds HANDOFF_NETLIST=$(ECO_OUT).v HANDOFF_RULES=$(ECO_RULES) \
		HANDOFF_SLOW_LIBS="$(ECO_SLOW_LIBS)" HANDOFF_TYPICAL_LIBS="$(call KIT_LIB,$(TYPICAL_LIBS))" \
		HANDOFF_FAST_LIBS="$(ECO_FAST_LIBS)"

# FROZEN MACROS AND GRID
# Macro names, origins and orientations and every supply shape must match the frozen DEF.
ECO_MACROS := $(call FLOW_SETTING,MACROS)
FROZEN_COMPARE = $(PYTHON) $(LEG_ROOT)/scripts/compare_frozen.py \
	$(foreach macro,$(ECO_MACROS),--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
check-frozen: $(ECO_OUT).def
	$(FROZEN_COMPARE) $(FINAL_DIR)/leg_matcher.def $(ECO_OUT).def

# Copies of the frozen DEF with one macro moved by a site and with one strap left out must each fail on that alone.
ECO_SELFTEST_DIR = $(ECO_DIR)/selftest
check-frozen-selftest: $(ECO_FROZEN_TARGETS)
	rm -rf $(ECO_SELFTEST_DIR) && mkdir -p $(ECO_SELFTEST_DIR)
	$(FROZEN_COMPARE) --write-faults $(ECO_SELFTEST_DIR) $(FINAL_DIR)/leg_matcher.def
	for fault in macro_moved strap_removed; do \
		$(FROZEN_COMPARE) $(FINAL_DIR)/leg_matcher.def $(ECO_SELFTEST_DIR)/$$fault.def > $(ECO_SELFTEST_DIR)/$$fault.log; \
		test $$? -eq 1 || exit 1; \
	done
	grep -q "FROZEN FAIL: 1 differences" $(ECO_SELFTEST_DIR)/macro_moved.log
	grep -q "^  macro .* now fakeram" $(ECO_SELFTEST_DIR)/macro_moved.log
	grep -q "FROZEN FAIL: 1 differences" $(ECO_SELFTEST_DIR)/strap_removed.log
	grep -q "frozen shape gone: ('wire'" $(ECO_SELFTEST_DIR)/strap_removed.log

# BANNED CELLS
BANNED_COUNT = $(PYTHON) $(LEG_ROOT)/scripts/banned_instances.py --banned $(KIT_DIR)/banned_cells.txt
check-banned: $(ECO_OUT).def
	$(BANNED_COUNT) $(ECO_OUT).def $(ECO_OUT).v

# A netlist with one banned inverter among allowed cells must fail on that inverter alone.
check-banned-selftest: $(ECO_KIT_TARGET)
	mkdir -p $(ECO_SELFTEST_DIR)
	$(BANNED_COUNT) $(LEG_ROOT)/tests/cases/banned_one.v > $(ECO_SELFTEST_DIR)/banned_one.log; test $$? -eq 1
	cat $(ECO_SELFTEST_DIR)/banned_one.log
	grep -q "^  u_weak INVxp67_ASAP7_75t_L$$" $(ECO_SELFTEST_DIR)/banned_one.log
	grep -q "4 instances, 1 banned" $(ECO_SELFTEST_DIR)/banned_one.log

# THE PROJECT'S OWN CHECKS ON THE ECO
check-slvt-eco: $(ECO_OUT).def
	$(MAKE) --no-print-directory check-slvt SLVT_INPUT=$(ECO_OUT).def

check-scan-eco: $(ECO_OUT).def
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_OUT).v SCAN_DIR=$(ECO_DIR)/scan_shift

check-reset-eco: $(ECO_OUT).def
	$(XCHECK) --work $(ECO_DIR)/xcheck --netlist $(ECO_OUT).v

report-clocks-eco: $(ECO_OUT).def
	STAGE_DB=$(ECO_OUT).odb STAGE_SPEF=$(ECO_OUT).spef LEG_ROOT=$(LEG_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)" TYPICAL_LIBS="$(call KIT_LIB,$(TYPICAL_LIBS))" \
		$(PNR_RUN) $(FLOW_DIR)/clock_report.tcl > $(ECO_DIR)/clocks.log 2>&1 || { tail -20 $(ECO_DIR)/clocks.log; exit 1; }
	grep "^CLOCK" $(ECO_DIR)/clocks.log

report-final-eco: $(ECO_OUT).def
	@for sdc in leg_matcher_func leg_matcher_shift; do \
		STAGE_DB=$(ECO_OUT).odb STAGE_SPEF=$(ECO_OUT).spef MODE_SDC=$(LEG_ROOT)/constraints/$$sdc.sdc \
			LEG_ROOT=$(LEG_ROOT) SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)" \
			$(PNR_RUN) $(FLOW_DIR)/report_final.tcl > $(ECO_DIR)/final_$$sdc.log 2>&1 \
			|| { tail -20 $(ECO_DIR)/final_$$sdc.log; exit 1; }; \
		grep "^SLACK" $(ECO_DIR)/final_$$sdc.log; \
	done

# PICTURE
# The layout picture of the ECO build, at half the drawing's size, as committed under runs/.
eco-image: $(ECO_OUT).def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STAGE_DEF=$(ECO_OUT).def \
		IMAGE=$(ECO_DIR)/leg_matcher_eco_full.png $(IMAGE_EXE) -exit -no_splash $(FLOW_DIR)/image.tcl > $(ECO_DIR)/image.log 2>&1
	convert $(ECO_DIR)/leg_matcher_eco_full.png -resize 50% $(ECO_DIR)/leg_matcher_eco.png
