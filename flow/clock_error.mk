# CLOCK ESTIMATE ERROR
# The clk arrival at the crossing registers as the tree step estimates it and as extracted after routing. The
# estimate's parasitics of the path nets are replaced by the routed ones one property at a time and timed after
# each step. This file uses the variables of flow.mk and derivative.mk, so it is included after them.
.PHONY: clock-error clock-error-4lane

CLOCK_ERROR_SESSION = LEG_ROOT=$(LEG_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLOW_LIBS="$(CLOCK_ERROR_LIBS)" \
	LAYER_PARASITICS_FILE=$(CLOCK_ERROR_LAYER_RC) CLOCK_TRUNK_LAYERS=$(CLOCK_ERROR_TRUNK_LAYERS) $(PNR_RUN)
CLOCK_ERROR_SCRIPT = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PYTHON) $(LEG_ROOT)/scripts/clock_error.py

define CLOCK_ERROR_STEPS
@[[ "$(CLOCK_ERROR_TRUNK_LAYERS)" =~ ^M[0-9]+-M[0-9]+$$ ]] || \
	{ echo "CLOCK ERROR FAIL: trunk layers '$(CLOCK_ERROR_TRUNK_LAYERS)'"; exit 1; }
rm -rf $(CLOCK_ERROR_DIR) && mkdir -p $(CLOCK_ERROR_DIR)
STAGE_DB=$(CLOCK_ERROR_RESULTS)/4_cts.odb STAGE_SPEF= $(CLOCK_ERROR_SESSION) $(FLOW_DIR)/clock_estimate_error.tcl \
	> $(CLOCK_ERROR_DIR)/tree.log 2>&1 || { tail -20 $(CLOCK_ERROR_DIR)/tree.log; exit 1; }
STAGE_DB=$(CLOCK_ERROR_RESULTS)/6_final.odb STAGE_SPEF=$(CLOCK_ERROR_RESULTS)/6_final.spef \
	ESTIMATE_SPEF=$(CLOCK_ERROR_DIR)/estimate.spef $(CLOCK_ERROR_SESSION) $(FLOW_DIR)/clock_estimate_error.tcl \
	> $(CLOCK_ERROR_DIR)/routed.log 2>&1 || { tail -20 $(CLOCK_ERROR_DIR)/routed.log; exit 1; }
$(CLOCK_ERROR_SCRIPT) nets --log $(CLOCK_ERROR_DIR)/routed.log --estimate $(CLOCK_ERROR_DIR)/estimate.spef \
	--extracted $(CLOCK_ERROR_RESULTS)/6_final.spef --layer-rc $(CLOCK_ERROR_LAYER_RC) \
	--trunk-layers $(CLOCK_ERROR_TRUNK_LAYERS) --out $(CLOCK_ERROR_DIR)/nets.json > $(CLOCK_ERROR_DIR)/nets.txt
$(CLOCK_ERROR_SCRIPT) variants --nets $(CLOCK_ERROR_DIR)/nets.json --estimate $(CLOCK_ERROR_DIR)/estimate.spef \
	--extracted $(CLOCK_ERROR_RESULTS)/6_final.spef --out $(CLOCK_ERROR_DIR)/steps > $(CLOCK_ERROR_DIR)/variants.log
STAGE_DB=$(CLOCK_ERROR_RESULTS)/6_final.odb STAGE_SPEF= VARIANT_DIR=$(CLOCK_ERROR_DIR)/steps $(CLOCK_ERROR_SESSION) \
	$(FLOW_DIR)/clock_error_steps.tcl > $(CLOCK_ERROR_DIR)/steps.log 2>&1 || { tail -20 $(CLOCK_ERROR_DIR)/steps.log; exit 1; }
$(CLOCK_ERROR_SCRIPT) table --tree $(CLOCK_ERROR_DIR)/tree.log --routed $(CLOCK_ERROR_DIR)/routed.log \
	--steps $(CLOCK_ERROR_DIR)/steps.log --levels $(CLOCK_ERROR_DIR)/levels.txt > $(CLOCK_ERROR_DIR)/table.txt
cat $(CLOCK_ERROR_DIR)/variants.log $(CLOCK_ERROR_DIR)/table.txt
endef

# FROZEN BLOCK
# Its tree step priced the trunks on the floorplan's clock layers, from the platform's lowest clock layer up to
# the top routing layer.
clock-error: CLOCK_ERROR_RESULTS = $(RESULTS_DIR)
clock-error: CLOCK_ERROR_DIR = $(BUILD_DIR)/clock_error
clock-error: CLOCK_ERROR_LIBS = $(SLOW_LIBS)
clock-error: CLOCK_ERROR_LAYER_RC = $(FLOW_DIR)/layer_rc.tcl
clock-error: CLOCK_ERROR_TRUNK_LAYERS = $(shell sed -n 's/^export MIN_CLK_ROUTING_LAYER *?= *//p' \
	$(FLOW_HOME)/platforms/asap7/config.mk)-$(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' $(FLOW_DIR)/config.mk)
clock-error: $(RESULTS_DIR)/6_final.def
	$(CLOCK_ERROR_STEPS)

# DERIVATIVE
clock-error-4lane: CLOCK_ERROR_RESULTS = $(DERIVATIVE_RESULTS)
clock-error-4lane: CLOCK_ERROR_DIR = $(DERIVATIVE_BUILD)/clock_error
clock-error-4lane: CLOCK_ERROR_LIBS = $(DERIVATIVE_SLOW_LIBS)
clock-error-4lane: CLOCK_ERROR_LAYER_RC = $(DERIVATIVE_LAYER_RC)
clock-error-4lane: CLOCK_ERROR_TRUNK_LAYERS = $(DERIVATIVE_TRUNK_LAYERS)
clock-error-4lane: $(DERIVATIVE_RESULTS)/6_final.def
	$(CLOCK_ERROR_STEPS)
