LEG_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PYTHON ?= python3

# KIT UPDATE
# Updated Liberty, flow RC and extraction rules are made from the installed kit at build time. The flow reads LVT
# and SLVT, and sign-off reads RVT as well.
KIT_DIR ?= $(LEG_ROOT)/build/kit_update
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_VTS := RVT LVT SLVT
KIT_THREADS ?= 4
KIT_UPDATE = $(PYTHON) $(LEG_ROOT)/eco/kit_update.py --platform $(KIT_PLATFORM) --layer-rc $(LEG_ROOT)/flow/layer_rc.tcl \
	--vt $(KIT_VTS) --threads $(KIT_THREADS)
KIT_CHECK = $(PYTHON) $(LEG_ROOT)/eco/check_kit_update.py --platform $(KIT_PLATFORM) --layer-rc $(LEG_ROOT)/flow/layer_rc.tcl \
	--vt $(KIT_VTS)

.PHONY: kit-stamps kit-update check-kit-update check-kit-update-selftest
kit-stamps:

# CONTENT STAMP
# As in the flow, the kit is made again only when the content of what its script reads changes: the platform's
# files, the script and its module, the flow's layer RC and the flavours. The Liberty list comes from the script.
KIT_LIBERTY = $(shell cd $(LEG_ROOT)/eco && $(PYTHON) -B -c 'import kit_update; \
	print(" ".join(kit_update.kit_liberty_files("$(KIT_PLATFORM)", "$(KIT_VTS)".split())))')
KIT_INPUTS = $(KIT_PLATFORM)/config.mk $(KIT_LIBERTY) $(KIT_PLATFORM)/setRC.tcl $(wildcard $(KIT_PLATFORM)/lef/*_tech_*.lef) \
	$(KIT_PLATFORM)/rcx_patterns.rules $(addprefix $(LEG_ROOT)/,eco/kit_update.py eco/liberty.py flow/layer_rc.tcl)
KIT_STAMP = $(KIT_DIR).sha
KIT_LOG = $(KIT_DIR)/kit_update.log

# Each make hashes into a file of its own, so that two makes in one checkout can check the stamp at once.
$(KIT_STAMP): kit-stamps
	@mkdir -p $(@D)
	@set -o pipefail; new=$@.$$$$; \
	{ echo "$(subst $(LEG_ROOT)/,,$(KIT_INPUTS))"; cat $(KIT_INPUTS); echo "$(KIT_VTS)"; } | sha256sum > $$new \
		|| { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "kit update: inputs changed"; fi

# KIT VIEWS
# The log stands for the whole folder, and make deletes it when the script fails.
$(KIT_LOG): $(KIT_STAMP)
	rm -rf $(KIT_DIR) && mkdir -p $(KIT_DIR)
	set -o pipefail; $(KIT_UPDATE) --out $(KIT_DIR) | tee $@

kit-update: $(KIT_LOG)

check-kit-update:
	$(KIT_CHECK) --kit-dir $(KIT_DIR)

# A kit with M3 left unscaled and INVxp33 kept in SLVT must fail on those alone: two layer ratios and the cell in
# three corners, each found by name and by function.
KIT_SELFTEST_DIR = $(KIT_DIR)_selftest
check-kit-update-selftest:
	rm -rf $(KIT_SELFTEST_DIR) && mkdir -p $(KIT_SELFTEST_DIR)
	$(KIT_UPDATE) --out $(KIT_SELFTEST_DIR) --unscaled-layer M3 --keep-cell INVxp33_ASAP7_75t_SL > $(KIT_SELFTEST_DIR).log 2>&1
	$(KIT_CHECK) --kit-dir $(KIT_SELFTEST_DIR) > $(KIT_SELFTEST_DIR)_check.log 2>&1; test $$? -eq 1
	grep "KIT CHECK FAIL" $(KIT_SELFTEST_DIR)_check.log
	grep -q "flow RC: M3 capacitance ratio 1.0000, expected 1.12" $(KIT_SELFTEST_DIR)_check.log
	grep -q "rules: M3 capacitance ratio 1.0000 to 1.0000, expected 1.12" $(KIT_SELFTEST_DIR)_check.log
	test $$(grep -c "banned cell INVxp33_ASAP7_75t_SL is in asap7sc7p5t_INVBUF_SLVT" $(KIT_SELFTEST_DIR)_check.log) -eq 3
	test $$(grep -c "fractional-drive INVxp33_ASAP7_75t_SL is in" $(KIT_SELFTEST_DIR)_check.log) -eq 3
	grep -q "KIT CHECK FAIL: 8 faults" $(KIT_SELFTEST_DIR)_check.log
