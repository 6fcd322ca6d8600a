# MURPHI MODELS
MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODELS := l2c_messages l2c_pipeline
RUMUR_FLAGS_l2c_messages :=
RUMUR_FLAGS_l2c_pipeline := --deadlock-detection off
MODEL_CC := cc -O2 -mcx16 -pthread

.PHONY: model model-fix-off

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $<

model: $(addprefix $(MODEL_DIR)/,$(MODELS))
	@for name in $(MODELS); do \
	  /usr/bin/time -f "$$name: %e s" $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  grep -E "states, .* rules fired" $(MODEL_DIR)/$$name.log; \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log || \
	    { grep -A2 "error trace for" $(MODEL_DIR)/$$name.log; echo "$$name: FAIL"; exit 1; }; \
	  echo "$$name: PASS"; \
	done

# Turn one fix off and expect a counterexample, for example
#   make model-fix-off MODEL=l2c_messages FIX=LOCK_CHECK
#   make model-fix-off MODEL=l2c_messages FIX=RESERVED_WAYS SET="MSHR_COUNT=2"
FIX_RUN = $(MODEL_DIR)/$(MODEL)_$(FIX)

model-fix-off: | $(MODEL_DIR)
	@test -n "$(MODEL)" -a -n "$(FIX)" || { echo "set MODEL and FIX"; exit 1; }
	sed 's/^\(  $(FIX) :\) true;/\1 false;/' model/$(MODEL).m > $(FIX_RUN).m
	@for pair in $(SET); do \
	  sed -i "s/^\(  $${pair%%=*} :\) [0-9]*;/\1 $${pair#*=};/" $(FIX_RUN).m; \
	done
	@grep -q "^  $(FIX) : false;" $(FIX_RUN).m || { echo "no fix named $(FIX)"; exit 1; }
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$(MODEL)) --output $(FIX_RUN).c $(FIX_RUN).m
	$(MODEL_CC) -o $(FIX_RUN) $(FIX_RUN).c
	@$(FIX_RUN) > $(FIX_RUN).log 2>&1; \
	grep -E "^Rule|^Startstate" $(FIX_RUN).log > $(FIX_RUN).trace; \
	if grep -q "No error found" $(FIX_RUN).log; then \
	  echo "$(MODEL) with $(FIX) off: no counterexample"; exit 1; \
	fi; \
	grep -A2 "error trace for" $(FIX_RUN).log | tail -1; \
	echo "$(MODEL) with $(FIX) off: counterexample of $$(wc -l < $(FIX_RUN).trace) steps in $(FIX_RUN).trace"
