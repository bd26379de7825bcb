# PROTOCOL MODELS
# The checkers run outside CI. Each run must end within five minutes, and a
# run that is cut off by the time limit counts as a failure.

MODEL_DIR := $(BUILD)/model
MODEL_TIME := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_FAULT_CASES := tests/cases/model

# The pipeline model runs in a synchronous style, so a quiet state repeats
# itself on every clock and must not count as a deadlock.
RUMUR_messages :=
RUMUR_messages_wide :=
RUMUR_pipeline := --deadlock-detection off
RUMUR_pipeline_spin := --deadlock-detection off

# Configurations, each a source model and constant overrides
SOURCE_messages := model/leg_messages.m
SOURCE_messages_wide := model/leg_messages.m
SOURCE_pipeline := model/leg_pipeline.m
SOURCE_pipeline_spin := model/leg_pipeline.m
CONFIG_messages :=
CONFIG_messages_wide := COUNT_MOD=4
CONFIG_pipeline :=
CONFIG_pipeline_spin := SPINNERS=10 UPDATES=2 STRATEGY_WORDS=false REPORT_STALLS=false

# Fault runs: configuration, fix turned off, expected message
FAULTS := \
  messages:FIX_R1 messages:FIX_C4 messages_wide:FIX_C5 messages:FIX_C6 messages:FIX_GATEWAY_DRAIN \
  pipeline:FIX_R1 pipeline:FIX_C4 pipeline:FIX_C5 \
  pipeline_spin:FIX_C3 pipeline_spin:FIX_LAND pipeline_spin:FIX_RX

EXPECT_messages_FIX_R1 := granted on data older than the newest write of its leg
EXPECT_messages_FIX_C4 := lot sold twice
EXPECT_messages_wide_FIX_C5 := granted on data older than the newest write of its leg
EXPECT_messages_FIX_C6 := applied update misses a commit
EXPECT_messages_FIX_GATEWAY_DRAIN := book equals the north book when quiet
EXPECT_pipeline_FIX_R1 := granted on data older than the newest write of its legs
EXPECT_pipeline_FIX_C4 := granted inside a multi-level change
EXPECT_pipeline_FIX_C5 := granted on data older than the newest write of its legs
EXPECT_pipeline_spin_FIX_C3 := walk step exceeds its bound
EXPECT_pipeline_spin_FIX_LAND := write queue held beyond its bound
EXPECT_pipeline_spin_FIX_RX := leg_rx held for the grant stage beyond its bound

.PHONY: model model-faults model-fault-one model-tools

model-tools:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

# model_build NAME SOURCE OVERRIDES RUMUR_OPTIONS
# Overrides are NAME=VALUE pairs applied to the constants at the top of the
# model; a pair that matches no constant stops the build.
define model_build
	@mkdir -p $(MODEL_DIR)
	@cp $(2) $(MODEL_DIR)/$(1).m
	@for pair in $(3); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$name : " $(MODEL_DIR)/$(1).m || { echo "no constant $$name in $(2)"; exit 1; }; \
	  sed -i "s/^  $$name : [^;]*;/  $$name : $$value;/" $(MODEL_DIR)/$(1).m; \
	done
	rumur $(4) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
endef

# model_pass NAME: no error, within the time limit
define model_pass
	@start=$$(date +%s); \
	timeout $(MODEL_TIME) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 "^State Space Explored" $(MODEL_DIR)/$(1).log | tail -1; \
	echo "$(1): exit $$status after $$((end - start)) s"; \
	test $$status -eq 0 && grep -q "No error found" $(MODEL_DIR)/$(1).log
endef

model: model-tools
	$(call model_build,messages,$(SOURCE_messages),$(CONFIG_messages),$(RUMUR_messages))
	$(call model_pass,messages)
	$(call model_build,messages_wide,$(SOURCE_messages_wide),$(CONFIG_messages_wide),$(RUMUR_messages_wide))
	$(call model_pass,messages_wide)
	$(call model_build,pipeline,$(SOURCE_pipeline),$(CONFIG_pipeline),$(RUMUR_pipeline))
	$(call model_pass,pipeline)
	$(call model_build,pipeline_spin,$(SOURCE_pipeline_spin),$(CONFIG_pipeline_spin),$(RUMUR_pipeline_spin))
	$(call model_pass,pipeline_spin)

# Each fault run passes only when the checker stops on the expected property.
model-faults: model-tools
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	for fault in $(FAULTS); do \
	  config=$${fault%%:*}; fix=$${fault#*:}; name=$${config}_no_$${fix#FIX_}; \
	  $(MAKE) --no-print-directory model-fault-one CONFIG=$$config FIX=$$fix NAME=$$name || failed=1; \
	done; \
	test $$failed -eq 0

model-fault-one:
	$(call model_build,$(NAME),$(SOURCE_$(CONFIG)),$(CONFIG_$(CONFIG)) $(FIX)=false,$(RUMUR_$(CONFIG)))
	@timeout $(MODEL_TIME) $(MODEL_DIR)/$(NAME) > $(MODEL_DIR)/$(NAME).log 2>&1; status=$$?; \
	if test $$status -eq 1 && grep -q "$(EXPECT_$(CONFIG)_$(FIX))" $(MODEL_DIR)/$(NAME).log; then \
	  echo "$(NAME): found \"$(EXPECT_$(CONFIG)_$(FIX))\" in $$(grep -c 'fired\.$$' $(MODEL_DIR)/$(NAME).log) steps"; \
	else \
	  echo "$(NAME): expected \"$(EXPECT_$(CONFIG)_$(FIX))\", exit $$status"; exit 1; \
	fi
