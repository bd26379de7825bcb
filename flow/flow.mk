LEG_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(LEG_ROOT)/tools/tools.mk

FLOW_DIR := $(LEG_ROOT)/flow
BUILD_DIR := $(LEG_ROOT)/build/leg_matcher
SYNTH_DIR := $(BUILD_DIR)/synth
STAMP_DIR := $(BUILD_DIR)/stamps
LAYOUT_DIR := $(BUILD_DIR)/layout
RESULTS_DIR := $(LAYOUT_DIR)/results/asap7/leg_matcher/base
LOG_DIR := $(LAYOUT_DIR)/logs/asap7/leg_matcher/base
PYTHON ?= python3
comma := ,
PLACED_DEF := $(RESULTS_DIR)/3_place.def
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LEG_ROOT)/design.json"))["files"]))')
# LIBRARIES
# Slow corner: logic in LVT and SLVT, flops, latches and clock gates in LVT alone, macros last.
NLDM_DIR :=  $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(NLDM_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz $(NLDM_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(NLDM_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz $(NLDM_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(NLDM_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(NLDM_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz $(NLDM_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(NLDM_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz $(NLDM_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	$(NLDM_DIR)/fakeram_256x64.lib $(NLDM_DIR)/fakeram7_256x32.lib $(NLDM_DIR)/fakeram7_64x256.lib

CONSTRAINTS := $(LEG_ROOT)/constraints/leg_matcher_flow.sdc $(LEG_ROOT)/constraints/leg_matcher_func.sdc
STAGE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(LAYOUT_DIR) LEG_ROOT=$(LEG_ROOT)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each stamp holds a hash of the
# inputs, of the settings of its stage in config.mk and of the previous stage's stamp, and is rewritten only when
# that hash differs. Settings are taken from config.mk by their section headings. Input paths are hashed from
# the repository's root, so that a checkout in another folder keeps the stamps of a build folder it takes over.
CONFIG_SECTION = awk -v want="$(1)" 'BEGIN { n = split(want, names, ",") } \
	/^\# [A-Z][A-Z ]*$$/ { keep = 0; for (i = 1; i <= n; i++) if (substr($$0, 3) == names[i]) keep = 1 } keep' $(FLOW_DIR)/config.mk
define content_stamp
@mkdir -p $(STAMP_DIR)
@{ echo "$(subst $(LEG_ROOT)/,,$(2))"; cat $(2); $(call CONFIG_SECTION,$(3)); } | sha256sum > $(STAMP_DIR)/$(1).new
@if cmp -s $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha; then rm $(STAMP_DIR)/$(1).new; \
	else mv $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).sha; echo "stage $(1): inputs changed"; fi
endef

.PHONY: content-stamps synth floorplan place-gp place cts grt route final gds handoff-views ci-flow ci-equiv equiv \
	check-floorplan check-floorplan-selftest report-place report-clocks flow-image ir-drop check-slvt check-scan \
	check-scan-selftest check-slvt-selftest report-final
content-stamps:

FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_DIR)/,plan.tcl pins.tcl macro_place.tcl tapcell.tcl pdn.tcl scan_swap.tcl layer_rc.tcl)
CLOCK_SCRIPTS := $(addprefix $(FLOW_DIR)/,clock_tree_pre.tcl clock_tree_post.tcl clock_nets.tcl)

$(STAMP_DIR)/synth.sha: content-stamps
	$(call content_stamp,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS) $(LEG_ROOT)/tools/tools.mk)

$(STAMP_DIR)/floorplan.sha: $(STAMP_DIR)/synth.sha content-stamps
	$(call content_stamp,floorplan,$(STAMP_DIR)/synth.sha $(FLOORPLAN_SCRIPTS),DESIGN$(comma)LIBRARIES$(comma)FLOORPLAN)

$(STAMP_DIR)/place_gp.sha: $(STAMP_DIR)/floorplan.sha content-stamps
	$(call content_stamp,place_gp,$(STAMP_DIR)/floorplan.sha $(FLOW_DIR)/scan_stitch.tcl,PLACEMENT)

$(STAMP_DIR)/place.sha: $(STAMP_DIR)/place_gp.sha content-stamps
	$(call content_stamp,place,$(STAMP_DIR)/place_gp.sha)

$(STAMP_DIR)/cts.sha: $(STAMP_DIR)/place.sha content-stamps
	$(call content_stamp,cts,$(STAMP_DIR)/place.sha $(CLOCK_SCRIPTS),CLOCK TREE)

$(STAMP_DIR)/grt.sha: $(STAMP_DIR)/cts.sha content-stamps
	$(call content_stamp,grt,$(STAMP_DIR)/cts.sha $(FLOW_DIR)/route_layers.tcl,ROUTING)

$(STAMP_DIR)/route.sha: $(STAMP_DIR)/grt.sha content-stamps
	$(call content_stamp,route,$(STAMP_DIR)/grt.sha)

$(STAMP_DIR)/final.sha: $(STAMP_DIR)/route.sha content-stamps
	$(call content_stamp,final,$(STAMP_DIR)/route.sha)

# SYNTHESIS
synth: $(SYNTH_DIR)/leg_matcher.v

$(SYNTH_DIR)/leg_matcher.v: $(STAMP_DIR)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	SYNTH_LIBS="$(SYNTH_LIBS)" $(SYNTH_RUN) $(SYNTH_DIR) $(LEG_ROOT)/constraints/leg_matcher_flow.sdc $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log || true

# FLOORPLAN
# The netlist enters the stock flow as its synthesis result; each later stage starts from the saved database.
floorplan: $(RESULTS_DIR)/2_floorplan.def

$(RESULTS_DIR)/2_floorplan.def: $(STAMP_DIR)/floorplan.sha $(SYNTH_DIR)/leg_matcher.v
	mkdir -p $(RESULTS_DIR)
	cp $(SYNTH_DIR)/leg_matcher.v $(RESULTS_DIR)/1_2_yosys.v
	cp $(LEG_ROOT)/constraints/leg_matcher_flow.sdc $(RESULTS_DIR)/1_2_yosys.sdc
	$(STAGE_FLOW) do-1_synth do-floorplan
	STAGE_DB=$(RESULTS_DIR)/2_floorplan.odb STAGE_DEF=$@ $(PNR_RUN) $(FLOW_DIR)/write_def.tcl

# PLACEMENT
# The stages below start from the database that the stage before saved.
place-gp: $(RESULTS_DIR)/3_3_place_gp.def

$(RESULTS_DIR)/3_3_place_gp.def: $(STAMP_DIR)/place_gp.sha $(RESULTS_DIR)/2_floorplan.def
	$(STAGE_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	STAGE_DB=$(RESULTS_DIR)/3_3_place_gp.odb STAGE_DEF=$@ $(PNR_RUN) $(FLOW_DIR)/write_def.tcl

place: $(RESULTS_DIR)/3_place.def

$(RESULTS_DIR)/3_place.def: $(STAMP_DIR)/place.sha $(RESULTS_DIR)/3_3_place_gp.def
	$(STAGE_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	STAGE_DB=$(RESULTS_DIR)/3_place.odb STAGE_DEF=$@ $(PNR_RUN) $(FLOW_DIR)/write_def.tcl

# CI FLOW
# Through global and detailed placement, so that keep-outs and supplies are judged on legal cells; fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, and holds
# the placed design to the floorplan targets.
MODE_SDCS := $(LEG_ROOT)/constraints/leg_matcher_flow.sdc $(LEG_ROOT)/constraints/leg_matcher_func.sdc \
	$(LEG_ROOT)/constraints/leg_matcher_shift.sdc
ci-flow: $(PLACED_DEF)
	@for sdc in $(MODE_SDCS); do \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STAGE_DB=$(RESULTS_DIR)/3_place.odb CHECK_SDC=$$sdc CHECK_LIBS="$(SLOW_LIBS)" \
			$(PNR_RUN) $(FLOW_DIR)/ci_checks.tcl > $(BUILD_DIR)/ci_checks_$$(basename $$sdc .sdc).log 2>&1; \
		grep "^CI CHECK" $(BUILD_DIR)/ci_checks_$$(basename $$sdc .sdc).log || echo "CI CHECKS FAIL: no verdict for $$sdc"; \
	done | tee $(BUILD_DIR)/ci_checks.log
	! grep -q "FAIL" $(BUILD_DIR)/ci_checks.log
	$(PYTHON) $(LEG_ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) \
		--settings $(FLOW_DIR)/config.mk --plan $(FLOW_DIR)/plan.tcl --stage place

# FLOORPLAN CHECK
check-floorplan: $(RESULTS_DIR)/3_place.def
	$(PYTHON) $(LEG_ROOT)/scripts/check_floorplan.py --def $(RESULTS_DIR)/3_place.def \
		--settings $(FLOW_DIR)/config.mk --plan $(FLOW_DIR)/plan.tcl --stage place

# The check must refuse a layout whose leg pins sit on the south edge.
check-floorplan-selftest:
	@mkdir -p $(BUILD_DIR)
	$(PYTHON) $(LEG_ROOT)/scripts/check_floorplan.py --def $(LEG_ROOT)/tests/cases/floorplan_wrong_side.def \
		--settings $(FLOW_DIR)/config.mk --plan $(FLOW_DIR)/plan.tcl --stage floorplan > $(BUILD_DIR)/selftest.log 2>&1; \
		test $$? -eq 1
	cat $(BUILD_DIR)/selftest.log
	grep -q "pin leg_data\[0\] is on the south edge" $(BUILD_DIR)/selftest.log

# EQUIVALENCE
# The checker refuses links and inputs in its own folder: it runs in the real build folder, inputs one below.
EQUIV_DIR = $(realpath $(BUILD_DIR))/equivalence
ci-equiv: equiv

equiv: $(PLACED_DEF)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_REF_RUN) -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	EQUIV_DB=$(RESULTS_DIR)/3_place.odb EQUIV_NETLIST=$(EQUIV_DIR)/in/netlist.v \
		$(PNR_RUN) $(EQUIV_NETLIST_SCRIPT) > $(EQUIV_DIR)/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed 's|LIBERTY_FILES|[$(shell echo $(SYNTH_LIBS) | sed 's/ /, /g')]|' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml

# CLOCK TREE
cts: $(RESULTS_DIR)/4_cts.def

$(RESULTS_DIR)/4_cts.def: $(STAMP_DIR)/cts.sha $(RESULTS_DIR)/3_place.def
	$(STAGE_FLOW) do-4_1_cts do-4_cts
	STAGE_DB=$(RESULTS_DIR)/4_cts.odb STAGE_DEF=$@ $(PNR_RUN) $(FLOW_DIR)/write_def.tcl

# ROUTING
grt: $(RESULTS_DIR)/5_1_grt.odb

$(RESULTS_DIR)/5_1_grt.odb: $(STAMP_DIR)/grt.sha $(RESULTS_DIR)/4_cts.def
	$(STAGE_FLOW) do-5_1_grt

route: $(RESULTS_DIR)/5_route.odb

$(RESULTS_DIR)/5_route.odb: $(STAMP_DIR)/route.sha $(RESULTS_DIR)/5_1_grt.odb
	$(STAGE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL DATABASE, DEF AND GDS
# The final report stage writes the database, its DEF (before extraction) and the netlist; the merge streams
# that DEF with the kit's cell layouts.
FINAL_DIR := $(BUILD_DIR)/final
final: $(FINAL_DIR)/leg_matcher.def $(FINAL_DIR)/leg_matcher.gds

$(RESULTS_DIR)/6_final.def: $(STAMP_DIR)/final.sha $(RESULTS_DIR)/5_route.odb
	$(STAGE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.def
	$(STAGE_FLOW) do-gds

$(FINAL_DIR)/leg_matcher.def: $(RESULTS_DIR)/6_final.def
	mkdir -p $(FINAL_DIR)
	cp $< $@
	cp $(RESULTS_DIR)/6_final.v $(FINAL_DIR)/leg_matcher.v

$(FINAL_DIR)/leg_matcher.gds: $(RESULTS_DIR)/6_final.gds
	mkdir -p $(FINAL_DIR)
	cp $< $@

gds: $(FINAL_DIR)/leg_matcher.gds

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF come from a session that has only that corner's libraries loaded, from an SDC
# without driving cells, so the views carry neither the other corner's delays nor the port driver. The source
# database, its libraries and extraction rules are variables, so that a later build can hand off its own.
HANDOFF_DIR := $(BUILD_DIR)/handoff
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
HANDOFF_DB = $(RESULTS_DIR)/6_final.odb
HANDOFF_GDS = $(FINAL_DIR)/leg_matcher.gds
HANDOFF_NETLIST = $(FINAL_DIR)/leg_matcher.v
HANDOFF_SLOW_LIBS = $(SLOW_LIBS)
HANDOFF_TYPICAL_LIBS = $(TYPICAL_LIBS)
HANDOFF_FAST_LIBS = $(FAST_LIBS)
HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_VIEW = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LEG_ROOT=$(LEG_ROOT) STAGE_DB=$(HANDOFF_DB) \
	VIEW_RULES=$(HANDOFF_RULES) VIEW_DIR=$(HANDOFF_DIR) $(PNR_RUN)
handoff-views: $(FINAL_DIR)/leg_matcher.gds $(FINAL_DIR)/leg_matcher.def
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	for corner in slow typical fast; do \
		libs="$(HANDOFF_SLOW_LIBS)"; [ $$corner = typical ] && libs="$(HANDOFF_TYPICAL_LIBS)"; \
		[ $$corner = fast ] && libs="$(HANDOFF_FAST_LIBS)"; \
		VIEW_CORNER=$$corner VIEW_LIBS="$$libs" $(HANDOFF_VIEW) $(FLOW_DIR)/handoff_views.tcl \
			> $(HANDOFF_DIR)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
		VIEW_MODE=$$mode VIEW_LIBS="$(HANDOFF_SLOW_LIBS)" $(HANDOFF_VIEW) $(FLOW_DIR)/handoff_sdc.tcl \
			> $(HANDOFF_DIR)/sdc_$$mode.log 2>&1 || { tail -20 $(HANDOFF_DIR)/sdc_$$mode.log; exit 1; }; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/leg_matcher.gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/leg_matcher.v
	ls -l $(HANDOFF_DIR)

# PLACED REPORTS
report-place: $(RESULTS_DIR)/3_place.def
	STAGE_DB=$(RESULTS_DIR)/3_place.odb CHECK_SDC=$(LEG_ROOT)/constraints/leg_matcher_flow.sdc CHECK_LIBS="$(SLOW_LIBS)" \
		LEG_ROOT=$(LEG_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CONGESTION_REPORT=$(BUILD_DIR)/congestion.rpt \
		$(PNR_RUN) $(FLOW_DIR)/report_place.tcl > $(BUILD_DIR)/report_place.log 2>&1
	grep -E "^(tns|wns|worst slack)|scan_en drives|overflow|Total" $(BUILD_DIR)/report_place.log

# CLOCK REPORT
# Latency and spread per clock over all registers, the port registers and the registers of the crossing, and the
# slack of the crossing paths, at each corner; sign-off counts only some registers, so this report covers the
# rest. It reads the routed database and its extraction; CLOCK_STAGE=4_cts gives the tree builder's estimate.
CLOCK_STAGE ?= 6_final
report-clocks: $(RESULTS_DIR)/$(CLOCK_STAGE).def
	STAGE_DB=$(RESULTS_DIR)/$(CLOCK_STAGE).odb STAGE_SPEF=$(wildcard $(RESULTS_DIR)/$(CLOCK_STAGE).spef) \
		LEG_ROOT=$(LEG_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
		TYPICAL_LIBS="$(TYPICAL_LIBS)" \
		$(PNR_RUN) $(FLOW_DIR)/clock_report.tcl > $(BUILD_DIR)/clocks_$(CLOCK_STAGE).log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/clocks_$(CLOCK_STAGE).log; exit 1; }
	grep "^CLOCK" $(BUILD_DIR)/clocks_$(CLOCK_STAGE).log

# FINAL TIMING
report-final: $(FINAL_DIR)/leg_matcher.def
	@for sdc in leg_matcher_func leg_matcher_shift; do \
		STAGE_DB=$(RESULTS_DIR)/6_final.odb STAGE_SPEF=$(RESULTS_DIR)/6_final.spef MODE_SDC=$(LEG_ROOT)/constraints/$$sdc.sdc \
			LEG_ROOT=$(LEG_ROOT) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
			$(PNR_RUN) $(FLOW_DIR)/report_final.tcl > $(BUILD_DIR)/final_$$sdc.log 2>&1 \
			|| { tail -20 $(BUILD_DIR)/final_$$sdc.log; exit 1; }; \
		grep "^SLACK" $(BUILD_DIR)/final_$$sdc.log; \
	done

# STATIC IR DROP
# On the placed database with estimated power at the typical corner, fed from M9 points under the bump plan.
IR_STAGE ?= 3_place
ir-drop: $(PLACED_DEF)
	STAGE_DB=$(RESULTS_DIR)/$(IR_STAGE).odb LEG_ROOT=$(LEG_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		IR_LIBS="$(TYPICAL_LIBS)" IR_DIR=$(BUILD_DIR)/ir_drop \
		$(PNR_RUN) $(FLOW_DIR)/ir_drop.tcl > $(BUILD_DIR)/ir_drop.log 2>&1 || { tail -20 $(BUILD_DIR)/ir_drop.log; exit 1; }
	grep "^IR" $(BUILD_DIR)/ir_drop.log

# SLVT SHARE
SLVT_INPUT ?= $(FINAL_DIR)/leg_matcher.def
check-slvt:
	$(PYTHON) $(LEG_ROOT)/scripts/slvt_share.py --limit 32 $(SLVT_INPUT)

# The count must refuse a netlist over the limit.
check-slvt-selftest:
	! $(PYTHON) $(LEG_ROOT)/scripts/slvt_share.py --limit 32 $(LEG_ROOT)/tests/cases/slvt_over_limit.v

# SCAN SHIFT
# Every chain of a netlist is shifted in the simulator; the chain lengths and inversions are found from the
# shifted data and must cover every scan flop once.
SCAN_NETLIST ?= $(FINAL_DIR)/leg_matcher.v
SCAN_DIR = $(BUILD_DIR)/scan_shift
check-scan:
	$(PYTHON) $(LEG_ROOT)/scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(SCAN_DIR) \
		--cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models "$(wildcard $(LEG_ROOT)/rtl/models/*.sv)" --simulate "$(SIM_NETLIST_RUN)"

# A copy of the netlist whose middle scan flop takes its scan input from scan_en must fail on that chain alone.
check-scan-selftest:
	$(PYTHON) $(LEG_ROOT)/scripts/scan_shift.py --netlist $(SCAN_NETLIST) --work $(SCAN_DIR)_broken --break-one \
		--cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --models "$(wildcard $(LEG_ROOT)/rtl/models/*.sv)" \
		--simulate "$(SIM_NETLIST_RUN)" > $(SCAN_DIR)_broken.log 2>&1; test $$? -eq 1
	cat $(SCAN_DIR)_broken.log
	test $$(grep -c "does not follow" $(SCAN_DIR)_broken.log) -eq 1

# PICTURE
IMAGE_STAGE ?= 3_place
flow-image:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STAGE_DEF=$(RESULTS_DIR)/$(IMAGE_STAGE).def \
		IMAGE=$(BUILD_DIR)/$(IMAGE_STAGE).png $(IMAGE_EXE) -exit -no_splash $(FLOW_DIR)/image.tcl
