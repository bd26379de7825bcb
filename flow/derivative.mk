# The block's scripts with a level's settings, plan and grid, on the updated kit. This file uses the variables of
# flow.mk, kit.mk and eco.mk, so it is included after them.
# Each level has its own settings, constraints, design file and build folder: the four-lane derivative
# (leg_matcher_4lane), its hand-off layout under the derived SRAM derates (leg_matcher_4lane_eco), the 1.0 GHz
# grade on the same plan and grid (leg_matcher_4lane_1g), and the block's hand-off layout on its own plan and
# grid (leg_matcher_eco2). make DERIVATIVE_LEVEL=NAME selects one.
DERIVATIVE_LEVEL ?= leg_matcher_4lane
BLOCK_LEVEL := leg_matcher_eco2
ifeq ($(DERIVATIVE_LEVEL),$(BLOCK_LEVEL))
DERIVATIVE := leg_matcher
DERIVATIVE_BASE_CONFIG := $(FLOW_DIR)/$(BLOCK_LEVEL)/config.mk
DERIVATIVE_PLAN := $(FLOW_DIR)/plan.tcl
DERIVATIVE_PDN := $(FLOW_DIR)/pdn.tcl
DERIVATIVE_DESIGN := design.json
else
DERIVATIVE := leg_matcher_4lane
DERIVATIVE_BASE_CONFIG := $(FLOW_DIR)/$(DERIVATIVE)/config.mk
DERIVATIVE_PLAN := $(FLOW_DIR)/$(DERIVATIVE)/plan.tcl
DERIVATIVE_PDN := $(FLOW_DIR)/$(DERIVATIVE)/pdn.tcl
DERIVATIVE_DESIGN := $(if $(filter leg_matcher_4lane_1g,$(DERIVATIVE_LEVEL)),design_4lane_1g.json,design_4lane.json)
endif
DERIVATIVE_CONFIG := $(FLOW_DIR)/$(DERIVATIVE_LEVEL)/config.mk
DERIVATIVE_BUILD := $(LEG_ROOT)/build/$(DERIVATIVE_LEVEL)
DERIVATIVE_SYNTH := $(DERIVATIVE_BUILD)/synth
DERIVATIVE_STAMPS := $(DERIVATIVE_BUILD)/stamps
DERIVATIVE_LAYOUT := $(DERIVATIVE_BUILD)/layout
DERIVATIVE_RESULTS := $(DERIVATIVE_LAYOUT)/results/asap7/$(DERIVATIVE)/base
DERIVATIVE_FINAL := $(DERIVATIVE_BUILD)/final
DERIVATIVE_PLACED_DEF := $(DERIVATIVE_RESULTS)/3_place.def
DERIVATIVE_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LEG_ROOT)/$(DERIVATIVE_DESIGN)"))["files"]))')

# CONSTRAINTS
# The hand-off layouts of the block and the derivative share the constraints at 1,111 ps with the derived SRAM
# derates.
DERIVATIVE_CONSTRAINTS := $(if $(filter $(DERIVATIVE),$(DERIVATIVE_LEVEL)),$(LEG_ROOT)/constraints,$(LEG_ROOT)/constraints/$(DERIVATIVE_LEVEL))
DERIVATIVE_CONSTRAINTS := $(if $(filter $(BLOCK_LEVEL) leg_matcher_4lane_eco,$(DERIVATIVE_LEVEL)),$(LEG_ROOT)/constraints/derived_derates,$(DERIVATIVE_CONSTRAINTS))
DERIVATIVE_SDCS := $(if $(filter $(DERIVATIVE),$(DERIVATIVE_LEVEL)),$(CONSTRAINTS),$(addprefix $(DERIVATIVE_CONSTRAINTS)/,\
	leg_matcher_flow.sdc leg_matcher_func.sdc macro_derates.sdc) $(wildcard $(DERIVATIVE_CONSTRAINTS)/leg_matcher_synth.sdc))
# A level may give synthesis constraints of its own.
DERIVATIVE_SYNTH_SDC := $(firstword $(wildcard $(DERIVATIVE_CONSTRAINTS)/leg_matcher_synth.sdc) \
	$(DERIVATIVE_CONSTRAINTS)/leg_matcher_flow.sdc)
DERIVATIVE_MODE_SDCS := $(addprefix $(DERIVATIVE_CONSTRAINTS)/,leg_matcher_flow.sdc leg_matcher_func.sdc leg_matcher_shift.sdc)

# LIBRARIES
# The cells' Liberty of the kit update, the macros' of the platform.
DERIVATIVE_SLOW_LIBS = $(call KIT_LIB,$(SLOW_LIBS))
DERIVATIVE_TYPICAL_LIBS = $(call KIT_LIB,$(TYPICAL_LIBS))
DERIVATIVE_FAST_LIBS = $(call KIT_LIB,$(FAST_LIBS))
DERIVATIVE_LAYER_RC = $(KIT_DIR)/layer_rc.tcl
DERIVATIVE_KIT_TARGET ?= $(KIT_LOG)

DERIVATIVE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DERIVATIVE_CONFIG) \
	WORK_HOME=$(DERIVATIVE_LAYOUT) LEG_ROOT=$(LEG_ROOT) KIT_DIR=$(KIT_DIR)

# CONTENT STAMPS
# As in the block's flow, from the block's settings and the derivative's, section by section.
DERIVATIVE_SECTION = $(subst $(FLOW_DIR)/config.mk,$(DERIVATIVE_BASE_CONFIG),$(call CONFIG_SECTION,$(1)))
LEVEL_SECTION = $(if $(filter $(DERIVATIVE),$(DERIVATIVE_LEVEL)),true,$(subst $(FLOW_DIR)/config.mk,$(DERIVATIVE_CONFIG),$(call CONFIG_SECTION,$(1))))
define derivative_stamp
@mkdir -p $(DERIVATIVE_STAMPS)
@{ echo "$(subst $(LEG_ROOT)/,,$(2))"; cat $(2); $(call CONFIG_SECTION,$(3)); $(call DERIVATIVE_SECTION,$(3)); $(call LEVEL_SECTION,$(3)); } | sha256sum > $(DERIVATIVE_STAMPS)/$(1).new
@if cmp -s $(DERIVATIVE_STAMPS)/$(1).new $(DERIVATIVE_STAMPS)/$(1).sha; then rm $(DERIVATIVE_STAMPS)/$(1).new; \
	else mv $(DERIVATIVE_STAMPS)/$(1).new $(DERIVATIVE_STAMPS)/$(1).sha; echo "stage $(1) of $(DERIVATIVE_LEVEL): inputs changed"; fi
endef

.PHONY: derivative-stamps synth-4lane floorplan-4lane place-gp-4lane place-4lane cts-4lane grt-4lane route-4lane \
	final-4lane gds-4lane ci-flow-4lane check-floorplan-4lane report-place-4lane ir-drop-4lane report-clocks-4lane \
	report-final-4lane endpoints-4lane flow-image-4lane check-slvt-4lane check-banned-4lane check-scan-4lane ci-early-4lane \
	signoff-4lane-command handoff-4lane equiv-4lane check-reset-4lane check-reset-4lane-selftest \
	check-scan-4lane-selftest check-floorplan-4lane-selftest report-clocks-4lane-selftest
derivative-stamps:

$(DERIVATIVE_STAMPS)/synth.sha: derivative-stamps $(DERIVATIVE_KIT_TARGET)
	$(call derivative_stamp,synth,$(DERIVATIVE_RTL) $(LEG_ROOT)/$(DERIVATIVE_DESIGN) $(SYNTH_SCRIPT) $(DERIVATIVE_SDCS) \
		$(LEG_ROOT)/tools/tools.mk $(DERIVATIVE_SLOW_LIBS))

$(DERIVATIVE_STAMPS)/floorplan.sha: $(DERIVATIVE_STAMPS)/synth.sha derivative-stamps
	$(call derivative_stamp,floorplan,$(DERIVATIVE_STAMPS)/synth.sha $(FLOORPLAN_SCRIPTS) $(DERIVATIVE_PLAN) $(DERIVATIVE_PDN) \
		$(DERIVATIVE_LAYER_RC) $(DERIVATIVE_FAST_LIBS),DESIGN$(comma)LIBRARIES$(comma)FLOORPLAN)

$(DERIVATIVE_STAMPS)/place_gp.sha: $(DERIVATIVE_STAMPS)/floorplan.sha derivative-stamps
	$(call derivative_stamp,place_gp,$(DERIVATIVE_STAMPS)/floorplan.sha $(FLOW_DIR)/scan_stitch.tcl,PLACEMENT)

$(DERIVATIVE_STAMPS)/place.sha: $(DERIVATIVE_STAMPS)/place_gp.sha derivative-stamps
	$(call derivative_stamp,place,$(DERIVATIVE_STAMPS)/place_gp.sha)

$(DERIVATIVE_STAMPS)/cts.sha: $(DERIVATIVE_STAMPS)/place.sha derivative-stamps
	$(call derivative_stamp,cts,$(DERIVATIVE_STAMPS)/place.sha $(CLOCK_SCRIPTS)$(if $(DERIVATIVE_INPUT_HOLD), $(FLOW_DIR)/input_hold.tcl),CLOCK TREE)

$(DERIVATIVE_STAMPS)/grt.sha: $(DERIVATIVE_STAMPS)/cts.sha derivative-stamps
	$(call derivative_stamp,grt,$(DERIVATIVE_STAMPS)/cts.sha $(FLOW_DIR)/route_layers.tcl,ROUTING)

$(DERIVATIVE_STAMPS)/route.sha: $(DERIVATIVE_STAMPS)/grt.sha derivative-stamps
	$(call derivative_stamp,route,$(DERIVATIVE_STAMPS)/grt.sha)

$(DERIVATIVE_STAMPS)/final.sha: $(DERIVATIVE_STAMPS)/route.sha derivative-stamps
	$(call derivative_stamp,final,$(DERIVATIVE_STAMPS)/route.sha $(KIT_DIR)/rcx_patterns.rules)

# SYNTHESIS
synth-4lane: $(DERIVATIVE_SYNTH)/$(DERIVATIVE).v

$(DERIVATIVE_SYNTH)/$(DERIVATIVE).v: $(DERIVATIVE_STAMPS)/synth.sha
	@test -n "$(DERIVATIVE_RTL)" || { echo "$(DERIVATIVE_DESIGN) lists no RTL files"; exit 1; }
	rm -rf $(DERIVATIVE_SYNTH) && mkdir -p $(DERIVATIVE_SYNTH)
	SYNTH_TOP=$(DERIVATIVE) SYNTH_LIBS="$(DERIVATIVE_SLOW_LIBS)" $(SYNTH_RUN) $(DERIVATIVE_SYNTH) \
		$(DERIVATIVE_SYNTH_SDC) $(DERIVATIVE_RTL) > $(DERIVATIVE_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(DERIVATIVE_SYNTH)/synth.log; exit 1; }
	grep -E "$(SYNTH_SUMMARY)" $(DERIVATIVE_SYNTH)/synth.log || true

# FLOORPLAN
floorplan-4lane: $(DERIVATIVE_RESULTS)/2_floorplan.def

$(DERIVATIVE_RESULTS)/2_floorplan.def: $(DERIVATIVE_STAMPS)/floorplan.sha $(DERIVATIVE_SYNTH)/$(DERIVATIVE).v
	mkdir -p $(DERIVATIVE_RESULTS)
	cp $(DERIVATIVE_SYNTH)/$(DERIVATIVE).v $(DERIVATIVE_RESULTS)/1_2_yosys.v
	cp $(DERIVATIVE_CONSTRAINTS)/leg_matcher_flow.sdc $(DERIVATIVE_RESULTS)/1_2_yosys.sdc
	$(DERIVATIVE_FLOW) do-1_synth do-floorplan
	STAGE_DB=$(DERIVATIVE_RESULTS)/2_floorplan.odb STAGE_DEF=$@ $(PNR_RUN) $(FLOW_DIR)/write_def.tcl

# PLACEMENT
place-gp-4lane: $(DERIVATIVE_RESULTS)/3_3_place_gp.def

$(DERIVATIVE_RESULTS)/3_3_place_gp.def: $(DERIVATIVE_STAMPS)/place_gp.sha $(DERIVATIVE_RESULTS)/2_floorplan.def
	$(DERIVATIVE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	STAGE_DB=$(DERIVATIVE_RESULTS)/3_3_place_gp.odb STAGE_DEF=$@ $(PNR_RUN) $(FLOW_DIR)/write_def.tcl

place-4lane: $(DERIVATIVE_PLACED_DEF)

# A level with POST_PLACE_REPAIR = 1 repairs setup on the legal placement before the clock tree.
DERIVATIVE_PLACE_REPAIR := $(filter 1,$(lastword $(shell sed -n 's/^export POST_PLACE_REPAIR = //p' $(DERIVATIVE_BASE_CONFIG) \
	$(DERIVATIVE_CONFIG))))
$(DERIVATIVE_PLACED_DEF): $(DERIVATIVE_STAMPS)/place.sha $(DERIVATIVE_RESULTS)/3_3_place_gp.def
	$(DERIVATIVE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(if $(DERIVATIVE_PLACE_REPAIR),$(DERIVATIVE_FLOW) do-3_6_place_repair_timing \
		&& cp $(DERIVATIVE_RESULTS)/3_6_place_repair_timing.odb $(DERIVATIVE_RESULTS)/3_place.odb)
	STAGE_DB=$(DERIVATIVE_RESULTS)/3_place.odb STAGE_DEF=$@ $(PNR_RUN) $(FLOW_DIR)/write_def.tcl

# CI FLOW AND FLOORPLAN CHECK
# The block's checks on the placed derivative, its floorplan held to its own plan.
DERIVATIVE_FLOORPLAN_CHECK = $(PYTHON) $(LEG_ROOT)/scripts/check_floorplan.py --def $(DERIVATIVE_PLACED_DEF) \
	--settings $(FLOW_DIR)/config.mk --settings $(DERIVATIVE_CONFIG) --plan $(DERIVATIVE_PLAN) --stage place
ci-flow-4lane: $(DERIVATIVE_PLACED_DEF)
	@for sdc in $(DERIVATIVE_MODE_SDCS); do \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STAGE_DB=$(DERIVATIVE_RESULTS)/3_place.odb CHECK_SDC=$$sdc \
			CHECK_LIBS="$(DERIVATIVE_SLOW_LIBS)" $(PNR_RUN) $(FLOW_DIR)/ci_checks.tcl \
			> $(DERIVATIVE_BUILD)/ci_checks_$$(basename $$sdc .sdc).log 2>&1; \
		grep "^CI CHECK" $(DERIVATIVE_BUILD)/ci_checks_$$(basename $$sdc .sdc).log || echo "CI CHECKS FAIL: no verdict for $$sdc"; \
	done | tee $(DERIVATIVE_BUILD)/ci_checks.log
	! grep -q "FAIL" $(DERIVATIVE_BUILD)/ci_checks.log
	$(DERIVATIVE_FLOORPLAN_CHECK)

check-floorplan-4lane: $(DERIVATIVE_PLACED_DEF)
	$(DERIVATIVE_FLOORPLAN_CHECK)

# The check must refuse a layout whose core is one row short of the plan's.
check-floorplan-4lane-selftest:
	@mkdir -p $(DERIVATIVE_BUILD)
	$(PYTHON) $(LEG_ROOT)/scripts/check_floorplan.py --def $(LEG_ROOT)/tests/cases/floorplan_wrong_core.def \
		--settings $(FLOW_DIR)/config.mk --settings $(DERIVATIVE_CONFIG) --plan $(DERIVATIVE_PLAN) --stage place \
		> $(DERIVATIVE_BUILD)/floorplan_selftest.log 2>&1; test $$? -eq 1
	cat $(DERIVATIVE_BUILD)/floorplan_selftest.log
	grep -q "core is 383.40 x 95.58 um, the plan's is 383.40 x 95.85 um" $(DERIVATIVE_BUILD)/floorplan_selftest.log
	grep -q "CHECK FLOORPLAN FAIL: 1 faults" $(DERIVATIVE_BUILD)/floorplan_selftest.log

ci-early-4lane: $(DERIVATIVE_PLACED_DEF)
	signoff run signoff/$(DERIVATIVE_LEVEL).toml -j $(THREADS) --early $(DERIVATIVE_PLACED_DEF) --out $(BUILD)/ci/early_$(DERIVATIVE_LEVEL)

# EQUIVALENCE
# The placed netlist against the derivative's RTL, as for the block: in the real build folder, inputs one below.
DERIVATIVE_EQUIV = $(realpath $(DERIVATIVE_BUILD))/equivalence
DERIVATIVE_EQUIV_STAGE ?= 3_place
equiv-4lane: $(DERIVATIVE_RESULTS)/$(DERIVATIVE_EQUIV_STAGE).def
	rm -rf $(DERIVATIVE_EQUIV) && mkdir -p $(DERIVATIVE_EQUIV)/in
	$(call SYNTH_REF,$(DERIVATIVE),$(DERIVATIVE_SLOW_LIBS)) -o $(DERIVATIVE_EQUIV)/in/reference.v $(DERIVATIVE_RTL) \
		> $(DERIVATIVE_EQUIV)/reference.log 2>&1 || { tail -20 $(DERIVATIVE_EQUIV)/reference.log; exit 1; }
	EQUIV_DB=$(DERIVATIVE_RESULTS)/$(DERIVATIVE_EQUIV_STAGE).odb EQUIV_NETLIST=$(DERIVATIVE_EQUIV)/in/netlist.v \
		$(PNR_RUN) $(EQUIV_NETLIST_SCRIPT) > $(DERIVATIVE_EQUIV)/netlist.log 2>&1
	cp -r $(DERIVATIVE_SYNTH)/stages $(DERIVATIVE_EQUIV)/in/stages
	$(call EQUIV_JOB_FOR,$(DERIVATIVE),$(DERIVATIVE_SLOW_LIBS)) > $(DERIVATIVE_EQUIV)/job.yaml
	cd $(DERIVATIVE_EQUIV) && $(EQUIV_RUN) job.yaml

# CLOCK TREE
cts-4lane: $(DERIVATIVE_RESULTS)/4_cts.def

# A level that sets INPUT_HOLD_MARGIN repairs input hold without the port driver on the tree, before routing.
DERIVATIVE_INPUT_HOLD := $(lastword $(shell sed -n 's/^export INPUT_HOLD_MARGIN = //p' $(DERIVATIVE_BASE_CONFIG) $(DERIVATIVE_CONFIG)))
DERIVATIVE_DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS = //p' $(FLOW_DIR)/config.mk)
$(DERIVATIVE_RESULTS)/4_cts.def: $(DERIVATIVE_STAMPS)/cts.sha $(DERIVATIVE_PLACED_DEF)
	$(DERIVATIVE_FLOW) do-4_1_cts do-4_cts
	$(if $(DERIVATIVE_INPUT_HOLD),STAGE_DB=$(DERIVATIVE_RESULTS)/4_cts.odb LEG_ROOT=$(LEG_ROOT) \
		LEG_MATCHER_CONSTRAINTS=$(DERIVATIVE_CONSTRAINTS) SLOW_LIBS="$(DERIVATIVE_SLOW_LIBS)" \
		FAST_LIBS="$(DERIVATIVE_FAST_LIBS)" LAYER_PARASITICS_FILE=$(DERIVATIVE_LAYER_RC) \
		DONT_USE_CELLS="$(DERIVATIVE_DONT_USE)" INPUT_HOLD_MARGIN=$(DERIVATIVE_INPUT_HOLD) \
		$(PNR_RUN) $(FLOW_DIR)/input_hold.tcl > $(DERIVATIVE_BUILD)/input_hold.log 2>&1 \
		|| { tail -20 $(DERIVATIVE_BUILD)/input_hold.log; exit 1; }; grep "^INPUT HOLD" $(DERIVATIVE_BUILD)/input_hold.log)
	STAGE_DB=$(DERIVATIVE_RESULTS)/4_cts.odb STAGE_DEF=$@ $(PNR_RUN) $(FLOW_DIR)/write_def.tcl

# ROUTING
grt-4lane: $(DERIVATIVE_RESULTS)/5_1_grt.odb

$(DERIVATIVE_RESULTS)/5_1_grt.odb: $(DERIVATIVE_STAMPS)/grt.sha $(DERIVATIVE_RESULTS)/4_cts.def
	$(DERIVATIVE_FLOW) do-5_1_grt

route-4lane: $(DERIVATIVE_RESULTS)/5_route.odb

$(DERIVATIVE_RESULTS)/5_route.odb: $(DERIVATIVE_STAMPS)/route.sha $(DERIVATIVE_RESULTS)/5_1_grt.odb
	$(DERIVATIVE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE, DEF AND GDS
# The final report stage extracts with the raised rules.
final-4lane: $(DERIVATIVE_FINAL)/$(DERIVATIVE).def $(DERIVATIVE_FINAL)/$(DERIVATIVE).gds

$(DERIVATIVE_RESULTS)/6_final.def: $(DERIVATIVE_STAMPS)/final.sha $(DERIVATIVE_RESULTS)/5_route.odb
	$(DERIVATIVE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(DERIVATIVE_RESULTS)/6_final.gds: $(DERIVATIVE_RESULTS)/6_final.def
	$(DERIVATIVE_FLOW) do-gds

$(DERIVATIVE_FINAL)/$(DERIVATIVE).def: $(DERIVATIVE_RESULTS)/6_final.def
	mkdir -p $(DERIVATIVE_FINAL)
	cp $< $@
	cp $(DERIVATIVE_RESULTS)/6_final.v $(DERIVATIVE_FINAL)/$(DERIVATIVE).v

$(DERIVATIVE_FINAL)/$(DERIVATIVE).gds: $(DERIVATIVE_RESULTS)/6_final.gds
	mkdir -p $(DERIVATIVE_FINAL)
	cp $< $@

gds-4lane: $(DERIVATIVE_FINAL)/$(DERIVATIVE).gds

# PLACED REPORTS
report-place-4lane: $(DERIVATIVE_PLACED_DEF)
	STAGE_DB=$(DERIVATIVE_RESULTS)/3_place.odb CHECK_SDC=$(DERIVATIVE_CONSTRAINTS)/leg_matcher_flow.sdc \
		LEG_MATCHER_CONSTRAINTS=$(DERIVATIVE_CONSTRAINTS) \
		CHECK_LIBS="$(DERIVATIVE_SLOW_LIBS)" LAYER_PARASITICS_FILE=$(DERIVATIVE_LAYER_RC) LEG_ROOT=$(LEG_ROOT) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CONGESTION_REPORT=$(DERIVATIVE_BUILD)/congestion.rpt \
		$(PNR_RUN) $(FLOW_DIR)/report_place.tcl > $(DERIVATIVE_BUILD)/report_place.log 2>&1
	grep -E "^(tns|wns|worst slack)|scan_en drives|overflow|Total" $(DERIVATIVE_BUILD)/report_place.log

# STATIC IR DROP
# On the placed database at the typical corner, fed from the bump plan extended over the wider outline.
DERIVATIVE_IR_STAGE ?= 3_place
ir-drop-4lane: $(DERIVATIVE_PLACED_DEF)
	STAGE_DB=$(DERIVATIVE_RESULTS)/$(DERIVATIVE_IR_STAGE).odb LEG_ROOT=$(LEG_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		LEG_MATCHER_CONSTRAINTS=$(DERIVATIVE_CONSTRAINTS) IR_LIBS="$(DERIVATIVE_TYPICAL_LIBS)" IR_DIR=$(DERIVATIVE_BUILD)/ir_drop LAYER_PARASITICS_FILE=$(DERIVATIVE_LAYER_RC) \
		$(PNR_RUN) $(FLOW_DIR)/ir_drop.tcl > $(DERIVATIVE_BUILD)/ir_drop.log 2>&1 \
		|| { tail -20 $(DERIVATIVE_BUILD)/ir_drop.log; exit 1; }
	grep "^IR" $(DERIVATIVE_BUILD)/ir_drop.log

# CLOCK REPORT
# CLOCK_STAGE 4_cts gives the tree builder's estimate, on the layers that its settings price the trunks by.
DERIVATIVE_CLOCK_STAGE ?= 6_final
DERIVATIVE_CLOCK_LOG ?= clocks_$(DERIVATIVE_CLOCK_STAGE)
# A level's bounds on the crossing, from the CHECKS section of its settings.
DERIVATIVE_CROSSING ?= $(shell sed -n 's/^export \(CROSSING_[A-Z_]*\) = \(.*\)/\1=\2/p' $(DERIVATIVE_CONFIG))
DERIVATIVE_TRUNK_LAYERS := $(lastword $(shell sed -n 's/^export CLOCK_TRUNK_LAYERS = //p' $(DERIVATIVE_BASE_CONFIG) $(DERIVATIVE_CONFIG)))
report-clocks-4lane: $(DERIVATIVE_RESULTS)/$(DERIVATIVE_CLOCK_STAGE).def
	STAGE_DB=$(DERIVATIVE_RESULTS)/$(DERIVATIVE_CLOCK_STAGE).odb \
		STAGE_SPEF=$(wildcard $(DERIVATIVE_RESULTS)/$(DERIVATIVE_CLOCK_STAGE).spef) LEG_ROOT=$(LEG_ROOT) \
		LEG_MATCHER_CONSTRAINTS=$(DERIVATIVE_CONSTRAINTS) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLOW_LIBS="$(DERIVATIVE_SLOW_LIBS)" \
		TYPICAL_LIBS="$(DERIVATIVE_TYPICAL_LIBS)" FAST_LIBS="$(DERIVATIVE_FAST_LIBS)" \
		LAYER_PARASITICS_FILE=$(DERIVATIVE_LAYER_RC) $(if $(DERIVATIVE_TRUNK_LAYERS),CLOCK_TRUNK_LAYERS=$(DERIVATIVE_TRUNK_LAYERS)) $(DERIVATIVE_CROSSING) \
		$(PNR_RUN) $(FLOW_DIR)/clock_report.tcl > $(DERIVATIVE_BUILD)/$(DERIVATIVE_CLOCK_LOG).log 2>&1 \
		|| { grep "^CLOCK" $(DERIVATIVE_BUILD)/$(DERIVATIVE_CLOCK_LOG).log; tail -5 $(DERIVATIVE_BUILD)/$(DERIVATIVE_CLOCK_LOG).log; exit 1; }
	grep "^CLOCK" $(DERIVATIVE_BUILD)/$(DERIVATIVE_CLOCK_LOG).log

# The bounds must refuse the final layout when they are set to 1 ps and 500 ps.
report-clocks-4lane-selftest: $(DERIVATIVE_RESULTS)/6_final.def
	@test -n "$(DERIVATIVE_CROSSING)" || { echo "$(DERIVATIVE_LEVEL) sets no crossing bounds"; exit 1; }
	$(MAKE) --no-print-directory report-clocks-4lane DERIVATIVE_CROSSING="CROSSING_GAP_BOUND=1 CROSSING_HOLD_MARGIN=500" \
		DERIVATIVE_CLOCK_LOG=clocks_selftest_report > $(DERIVATIVE_BUILD)/clocks_selftest.log 2>&1; test $$? -ne 0
	test $$(grep -c "CLOCK CHECK FAIL: axi_clk minus clk" $(DERIVATIVE_BUILD)/clocks_selftest_report.log) -eq 3
	test $$(grep -c "CLOCK CHECK FAIL: hold" $(DERIVATIVE_BUILD)/clocks_selftest_report.log) -eq 2

# FINAL TIMING
# Both modes at SS and FF on the extraction with the raised rules.
report-final-4lane: $(DERIVATIVE_FINAL)/$(DERIVATIVE).def
	@for sdc in leg_matcher_func leg_matcher_shift; do \
		STAGE_DB=$(DERIVATIVE_RESULTS)/6_final.odb STAGE_SPEF=$(DERIVATIVE_RESULTS)/6_final.spef \
			MODE_SDC=$(DERIVATIVE_CONSTRAINTS)/$$sdc.sdc LEG_MATCHER_CONSTRAINTS=$(DERIVATIVE_CONSTRAINTS) LEG_ROOT=$(LEG_ROOT) SLOW_LIBS="$(DERIVATIVE_SLOW_LIBS)" \
			FAST_LIBS="$(DERIVATIVE_FAST_LIBS)" $(PNR_RUN) $(FLOW_DIR)/report_final.tcl \
			> $(DERIVATIVE_BUILD)/final_$$sdc.log 2>&1 || { tail -20 $(DERIVATIVE_BUILD)/final_$$sdc.log; exit 1; }; \
		grep "^SLACK" $(DERIVATIVE_BUILD)/final_$$sdc.log; \
	done

# OWN CHECKS
check-slvt-4lane: $(DERIVATIVE_FINAL)/$(DERIVATIVE).def
	$(PYTHON) $(LEG_ROOT)/scripts/slvt_share.py --limit 32 $(DERIVATIVE_FINAL)/$(DERIVATIVE).def

check-banned-4lane: $(DERIVATIVE_FINAL)/$(DERIVATIVE).def
	$(BANNED_COUNT) $(DERIVATIVE_FINAL)/$(DERIVATIVE).def $(DERIVATIVE_FINAL)/$(DERIVATIVE).v

# Every one of the 16 chains is shifted through the final netlist of the derivative's own top.
DERIVATIVE_SCAN = $(PYTHON) $(LEG_ROOT)/scripts/scan_shift.py --netlist $(DERIVATIVE_FINAL)/$(DERIVATIVE).v --top $(DERIVATIVE) \
	--cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models "$(wildcard $(LEG_ROOT)/rtl/models/*.sv)" \
	--simulate "$(SIM_NETLIST_RUN)"
check-scan-4lane: $(DERIVATIVE_FINAL)/$(DERIVATIVE).def
	$(DERIVATIVE_SCAN) --work $(DERIVATIVE_BUILD)/scan_shift

# A copy whose middle scan flop takes its scan input from scan_en must fail on that chain alone.
check-scan-4lane-selftest: $(DERIVATIVE_FINAL)/$(DERIVATIVE).def
	$(DERIVATIVE_SCAN) --work $(DERIVATIVE_BUILD)/scan_shift_broken --break-one \
		> $(DERIVATIVE_BUILD)/scan_shift_broken.log 2>&1; test $$? -eq 1
	cat $(DERIVATIVE_BUILD)/scan_shift_broken.log
	test $$(grep -c "does not follow" $(DERIVATIVE_BUILD)/scan_shift_broken.log) -eq 1

# FOUR-STATE RESET
# The RTL at four lanes and the final netlist, with the bench on the derivative's top.
DERIVATIVE_XCHECK = $(PYTHON) $(LEG_ROOT)/scripts/reset_xcheck.py --design $(LEG_ROOT)/$(DERIVATIVE_DESIGN) \
	--cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --simulate "$(SIM_RTL_RUN)"
check-reset-4lane: $(DERIVATIVE_FINAL)/$(DERIVATIVE).def
	$(DERIVATIVE_XCHECK) --work $(DERIVATIVE_BUILD)/xcheck/rtl
	$(DERIVATIVE_XCHECK) --work $(DERIVATIVE_BUILD)/xcheck/netlist --netlist $(DERIVATIVE_FINAL)/$(DERIVATIVE).v

# A copy of the four-lane RTL whose series-map sweep counter has no reset must fail.
check-reset-4lane-selftest:
	@mkdir -p $(DERIVATIVE_BUILD)/xcheck
	$(DERIVATIVE_XCHECK) --work $(DERIVATIVE_BUILD)/xcheck/lost --lose-reset > $(DERIVATIVE_BUILD)/xcheck/lost.log 2>&1; \
		test $$? -eq 1
	grep "XCHECK FAIL" $(DERIVATIVE_BUILD)/xcheck/lost.log

# PICTURE
DERIVATIVE_IMAGE_STAGE ?= 3_place
flow-image-4lane:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		STAGE_DEF=$(DERIVATIVE_RESULTS)/$(DERIVATIVE_IMAGE_STAGE).def \
		IMAGE=$(DERIVATIVE_BUILD)/$(DERIVATIVE_IMAGE_STAGE).png $(IMAGE_EXE) -exit -no_splash $(FLOW_DIR)/image.tcl

# HAND-OFF VIEWS
# The block's view scripts on the routed database, with the updated Liberty and the raised extraction rules, each
# corner in a session of its own and every file under the derivative's name.
DERIVATIVE_HANDOFF := $(DERIVATIVE_BUILD)/handoff
DERIVATIVE_VIEW = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEG_ROOT=$(LEG_ROOT) LEG_MATCHER_CONSTRAINTS=$(DERIVATIVE_CONSTRAINTS) STAGE_DB=$(DERIVATIVE_RESULTS)/6_final.odb \
	VIEW_RULES=$(KIT_DIR)/rcx_patterns.rules VIEW_DIR=$(DERIVATIVE_HANDOFF) VIEW_NAME=$(DERIVATIVE) $(PNR_RUN)
handoff-4lane: $(DERIVATIVE_FINAL)/$(DERIVATIVE).def $(DERIVATIVE_FINAL)/$(DERIVATIVE).gds
	rm -rf $(DERIVATIVE_HANDOFF) && mkdir -p $(DERIVATIVE_HANDOFF)
	for corner in slow typical fast; do \
		libs="$(DERIVATIVE_SLOW_LIBS)"; [ $$corner = typical ] && libs="$(DERIVATIVE_TYPICAL_LIBS)"; \
		[ $$corner = fast ] && libs="$(DERIVATIVE_FAST_LIBS)"; \
		VIEW_CORNER=$$corner VIEW_LIBS="$$libs" $(DERIVATIVE_VIEW) $(FLOW_DIR)/handoff_views.tcl \
			> $(DERIVATIVE_HANDOFF)/views_$$corner.log 2>&1 || { tail -20 $(DERIVATIVE_HANDOFF)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		VIEW_MODE=$$mode VIEW_LIBS="$(DERIVATIVE_SLOW_LIBS)" $(DERIVATIVE_VIEW) $(FLOW_DIR)/handoff_sdc.tcl \
			> $(DERIVATIVE_HANDOFF)/sdc_$$mode.log 2>&1 || { tail -20 $(DERIVATIVE_HANDOFF)/sdc_$$mode.log; exit 1; }; \
	done
	cp $(DERIVATIVE_FINAL)/$(DERIVATIVE).gds $(DERIVATIVE_HANDOFF)/$(DERIVATIVE).gds
	cp $(DERIVATIVE_FINAL)/$(DERIVATIVE).v $(DERIVATIVE_HANDOFF)/$(DERIVATIVE).v
	ls -l $(DERIVATIVE_HANDOFF)

# SIGN-OFF
signoff-4lane-command:
	signoff run signoff/$(DERIVATIVE_LEVEL).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# ENDPOINTS BY UNIT
# Setup endpoints at SS below 0 and below 5% of the period, by unit, on the placed or clock-tree database.
DERIVATIVE_ENDPOINT_STAGE ?= 3_place
endpoints-4lane:
	STAGE_DB=$(DERIVATIVE_RESULTS)/$(DERIVATIVE_ENDPOINT_STAGE).odb CHECK_SDC=$(DERIVATIVE_CONSTRAINTS)/leg_matcher_func.sdc \
		LEG_MATCHER_CONSTRAINTS=$(DERIVATIVE_CONSTRAINTS) CHECK_LIBS="$(DERIVATIVE_SLOW_LIBS)" LEG_ROOT=$(LEG_ROOT) \
		LAYER_PARASITICS_FILE=$(DERIVATIVE_LAYER_RC) SLACK_BOUND=-50 \
		CLOCK_BUILT=$(if $(filter 3_%,$(DERIVATIVE_ENDPOINT_STAGE)),0,1) $(PNR_RUN) $(FLOW_DIR)/endpoint_units.tcl \
		> $(DERIVATIVE_BUILD)/endpoints_$(DERIVATIVE_ENDPOINT_STAGE).log 2>&1 \
		|| { tail -20 $(DERIVATIVE_BUILD)/endpoints_$(DERIVATIVE_ENDPOINT_STAGE).log; exit 1; }
	grep "^ENDPOINTS" $(DERIVATIVE_BUILD)/endpoints_$(DERIVATIVE_ENDPOINT_STAGE).log
