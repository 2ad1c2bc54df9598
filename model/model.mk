# REFERENCE MODEL AND PROTOCOL MODELS
MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MODEL_BUILD := $(MODEL_ROOT)/build/model
MODEL_MURPHI := $(MODEL_ROOT)/model/murphi
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_PYTHON ?= python3

# Each run of the pipeline model sets some of its constants. The two-sample
# run sends three operations into three log words, since four operations take
# it past the time limit; four and six operations run on one sample. Liveness
# is checked on a cut-down run only, because it is slow.
MODEL_PIPE_RUNS := samples pixels depth live
MODEL_PIPE_samples := OPS=3 LOG_WORDS=3
MODEL_PIPE_pixels := PIXELS=3 SAMPLES=1
MODEL_PIPE_depth := PIXELS=1 SAMPLES=1 OPS=6
MODEL_PIPE_live := SAMPLES=1 LOG_WORDS=3 OPS=3 CHECK_LIVENESS=true

# The valid_gate run clocks each window entry from its valid alone, which
# leaves a newly allocated entry with stale fields. It must end in a
# counterexample, so it is not one of the runs above.
MODEL_PIPE_valid_gate := GATE_FROM_VALID_ONLY=true

.PHONY: model model-python model-order model-pipe model-pipe-valid-gate

model: model-python model-order model-pipe

model-python:
	cd $(MODEL_ROOT) && $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider tests/model

model-order: $(MODEL_BUILD)/rop_order.result

model-pipe: $(foreach run,$(MODEL_PIPE_RUNS),$(MODEL_BUILD)/rop_bank_pipe_$(run).result)

model-pipe-valid-gate: $(MODEL_BUILD)/rop_bank_pipe_valid_gate.result

$(MODEL_BUILD)/rop_order.m: $(MODEL_MURPHI)/rop_order.m $(MODEL_ROOT)/model/model.mk
	mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/rop_bank_pipe_%.m: $(MODEL_MURPHI)/rop_bank_pipe.m $(MODEL_ROOT)/model/model.mk
	mkdir -p $(MODEL_BUILD)
	cp $< $@.new
	@for setting in $(MODEL_PIPE_$*); do \
	  name=$${setting%%=*}; \
	  grep -q "^  $$name: " $@.new || { echo "$<: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: [^;]*;/  $$name: $${setting#*=};/" $@.new; \
	  grep "^  $$name: " $@.new; \
	done
	mv $@.new $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

.PRECIOUS: $(MODEL_BUILD)/rop_bank_pipe_%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
.PHONY: model-force
model-force:

# A run that passes its time limit fails, and the model must be cut down.
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.bin model-force
	@rm -f $@
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'No error found|error\(s\) found|Assertion failed|undefined value|invariant .* failed|deadlock|not hit|states, .* rules fired' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	echo "$*: PASS" | tee $@
