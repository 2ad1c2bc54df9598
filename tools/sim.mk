# Testbench runs in Verilator and in Poppy.

BENCH_LIST ?= tb/bench.f
BENCH_DIR ?= build/bench
BENCH_PERIOD_NS ?= 0.889
BENCH_SEED ?= 1
BENCH_START ?= 7
BENCH_RUNS ?= test=workload test=atomics test=texture test=hazards test=held_read test=tiles \
              test=backpressure test=malformed test=reset,seed=1 test=reset,seed=2 \
              test=random,seed=1 test=random,seed=2

# Each run is named after its plusargs, with commas between them. A run passes when its last
# line, leaving out the lines that Verilator itself starts with "- ", is BENCH PASS and no line
# says BENCH FAIL.
BENCH_VERDICT = \
	if [ $$status = 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; \
	then echo "PASS $$run"; else echo "FAIL $$run (see $$log)"; failed=1; fi

.PHONY: bench-verilator bench-poppy bench-poppy-random

$(BENCH_DIR)/verilator/bench: $(BENCH_LIST) $(shell cat $(BENCH_LIST))
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal --top-module bytom_rop_tb \
	  -Mdir $(BENCH_DIR)/verilator -o bench -f $(BENCH_LIST)

bench-verilator: $(BENCH_DIR)/verilator/bench
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/verilator-$$run.log; \
	  $(BENCH_DIR)/verilator/bench +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) \
	    +verilator+quiet > $$log 2>&1; \
	  status=$$?; \
	  $(BENCH_VERDICT); \
	done; \
	exit $$failed

bench-poppy:
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/poppy-$$run.log; \
	  poppy sim -f $(BENCH_LIST) --top bytom_rop_tb --seed $(BENCH_SEED) \
	    +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  $(BENCH_VERDICT); \
	done; \
	exit $$failed

# The design starts from a random two-state value in every register and memory bit.
bench-poppy-random:
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/poppy-random-$$run.log; \
	  poppy sim -f $(BENCH_LIST) --top bytom_rop_tb --seed $(BENCH_SEED) \
	    --two-state=random:$(BENCH_START) --two-state-module bytom_rop \
	    +$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  $(BENCH_VERDICT); \
	done; \
	exit $$failed
