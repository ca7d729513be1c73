# Protocol models (Murphi, checked with rumur), outside CI

MODEL_BUILD := build/models
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# Each run: source model, constants changed from the file, and either "pass"
# or the property that the run must fail on.
MODEL_RUNS := \
  messages_base messages_late_change messages_overtake \
  pipeline_base pipeline_late_change pipeline_no_hold pipeline_uncovered \
  pipeline_late_decision pipeline_overtake pipeline_overtake_effect \
  pipeline_no_spacing pipeline_any_bubble

messages_base_SOURCE := update_messages
messages_base_SET :=
messages_base_EXPECT := pass

messages_late_change_SOURCE := update_messages
messages_late_change_SET := IDLE_COMMIT=1
messages_late_change_EXPECT := pass

messages_overtake_SOURCE := update_messages
messages_overtake_SET := IDLE_COMMIT=1 OVERTAKE=1
messages_overtake_EXPECT := order: commit overtakes an earlier item

pipeline_base_SOURCE := lookup_pipeline
pipeline_base_SET := DRAIN=1
pipeline_base_EXPECT := pass

pipeline_late_change_SOURCE := lookup_pipeline
pipeline_late_change_SET := IDLE_COMMIT=1
pipeline_late_change_EXPECT := pass

pipeline_no_hold_SOURCE := lookup_pipeline
pipeline_no_hold_SET := IDLE_COMMIT=1 HOLD=0
pipeline_no_hold_EXPECT := pass

pipeline_uncovered_SOURCE := lookup_pipeline
pipeline_uncovered_SET := STRICT=1
pipeline_uncovered_EXPECT := strict: line write issues while a lookup in flight carries its version

pipeline_late_decision_SOURCE := lookup_pipeline
pipeline_late_decision_SET := IDLE_COMMIT=1 LATE_DECISION=1
pipeline_late_decision_EXPECT := data: compare and select see different pivot records

pipeline_overtake_SOURCE := lookup_pipeline
pipeline_overtake_SET := IDLE_COMMIT=1 OVERTAKE=1
pipeline_overtake_EXPECT := order: commit overtakes an earlier item

pipeline_overtake_effect_SOURCE := lookup_pipeline
pipeline_overtake_effect_SET := IDLE_COMMIT=1 OVERTAKE=1 CHECK_ORDER=0
pipeline_overtake_effect_EXPECT := data: lookup reads a line built for another version

pipeline_no_spacing_SOURCE := lookup_pipeline
pipeline_no_spacing_SET := SPACING=0
pipeline_no_spacing_EXPECT := data: lookup reads a line built for another version

# One lookup in flight and two work items keep this search short; its
# counterexample needs no more.
pipeline_any_bubble_SOURCE := lookup_pipeline
pipeline_any_bubble_SET := ANY_BUBBLE=1 SPACING=0 IN_FLIGHT=1 ITEMS=2
pipeline_any_bubble_EXPECT := data: lookup reads a line built for another version

.PHONY: model model-tools $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))
	@echo "model: $(words $(MODEL_RUNS)) runs as expected"
	@cat $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_RUNS)))

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

# A constant that the file does not set exactly once makes the run fail
# rather than check the wrong variant.
define MODEL_RUN
model-$(1): model-tools
	@mkdir -p $(MODEL_BUILD)
	@cp models/$($(1)_SOURCE).m $(MODEL_BUILD)/$(1).m
	@for setting in $($(1)_SET); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  count=$$$$(grep -c "^  $$$$name: [0-9]*;" $(MODEL_BUILD)/$(1).m); \
	  if [ "$$$$count" != 1 ]; then echo "model $(1): constant $$$$name found $$$$count times"; exit 1; fi; \
	  sed -i "s/^  $$$$name: [0-9]*;/  $$$$name: $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '^[[:space:]]*[0-9]* states' $(MODEL_BUILD)/$(1).log | tr -dc 0-9); \
	rules=$$$$(grep -o '[0-9]* rules fired' $(MODEL_BUILD)/$(1).log | tail -1 | tr -dc 0-9); \
	if [ "$$$$status" = 124 ]; then \
	  echo "model $(1): timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$(value $(1)_EXPECT)" = pass ]; then \
	  if [ "$$$$status" != 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): FAILED, see $(MODEL_BUILD)/$(1).log"; exit 1; fi; \
	  outcome="passed"; \
	else \
	  if [ "$$$$status" = 0 ] || ! grep -qF '$(value $(1)_EXPECT)' $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): expected to fail on '$(value $(1)_EXPECT)', but did not"; exit 1; fi; \
	  outcome="failed as expected ($(value $(1)_EXPECT))"; \
	fi; \
	printf '%-26s %10s states %11s rules %4s s  %s\n' $(1) "$$$$states" "$$$$rules" "$$$$seconds" "$$$$outcome" \
	  | tee $(MODEL_BUILD)/$(1).result
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call MODEL_RUN,$(run))))
