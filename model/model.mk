# ------------------------------------------------------------------
# model.mk  Murphi models of the ordering rules
# ------------------------------------------------------------------

# checker from the Debian package rumur, installed on first use
RUMUR         ?= rumur
MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS ?= 2
MODEL_LIMIT   := 300
MODEL_CFLAGS  := -O2 -mcx16
MODELS        := hiz_messages hiz_pipeline hiz_pipeline_credit hiz_pipeline_rev2

# The pipeline model runs a bounded budget of requests, so its last state
# idles by design. Progress there is checked by its liveness properties.
MODEL_FLAGS_hiz_messages :=
MODEL_FLAGS_hiz_pipeline := --deadlock-detection off
MODEL_FLAGS_hiz_pipeline_credit := --deadlock-detection off
MODEL_FLAGS_hiz_pipeline_rev2 := --deadlock-detection off

.PHONY: model model-tools

model-tools:
	@command -v $(RUMUR) >/dev/null || apt-get install -y rumur

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) $< --output $@

# The credit run is the pipeline model at three slots, four updates and two
# queries, the smallest size at which the buffer can fill. The line count is
# kept, so messages point at the source lines.
$(MODEL_BUILD)/hiz_pipeline_credit.m: $(MODEL_DIR)/hiz_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  SLOTS  *: \)6;/\13;/' \
	    -e 's/^\(  UPDATES  *: \)3;/\14;/' \
	    -e 's/^\(  QUERIES  *: \)3;/\12;/' $< > $@
	@test $$(grep -cE '^  (SLOTS +: 3|UPDATES +: 4|QUERIES +: 2);' $@) -eq 3

# The second-revision run is the pipeline model with the aged update's
# grant over the lane.
$(MODEL_BUILD)/hiz_pipeline_rev2.m: $(MODEL_DIR)/hiz_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  REVISION2  *: \)false;/\1true;/' $< > $@
	@test $$(grep -cE '^  REVISION2 +: true;' $@) -eq 1

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	$(RUMUR) --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) $< --output $@

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# run, states and verdict
model: $(MODELS:%=$(MODEL_BUILD)/%.bin)
	@fail=0; \
	for m in $(MODELS); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) ./$(MODEL_BUILD)/$$m.bin > $(MODEL_BUILD)/$$m.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$m.log); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$m.log; then \
	    verdict=PASS; \
	  elif [ $$status -eq 124 ]; then \
	    verdict=TIMEOUT; fail=1; \
	  else \
	    verdict=FAIL; fail=1; \
	    grep -m1 -E 'failed|read of undefined|deadlock' $(MODEL_BUILD)/$$m.log; \
	  fi; \
	  printf '%-20s %-8s %s in %d s\n' $$m $$verdict "$$states" $$seconds; \
	done; \
	exit $$fail
