# SIZE BY UNIT
UNITS_DIR = $(BUILD_DIR)/units
size-by-unit:
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	SYNTH_LIBS="$(SYNTH_LIBS)" $(SYNTH_EXE) $(LEG_ROOT)/tools/synth_units.tcl $(UNITS_DIR) \
		$(LEG_ROOT)/constraints/leg_matcher_flow.sdc $(RTL_FILES) > $(UNITS_DIR)/synth.log 2>&1 \
		|| { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	grep -E "$(SYNTH_SUMMARY)" $(UNITS_DIR)/synth.log || true
	$(PYTHON) $(LEG_ROOT)/scripts/unit_size.py $(UNITS_DIR)/leg_matcher.v | tee $(UNITS_DIR)/units.txt
