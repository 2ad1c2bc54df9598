# Own four-state reset simulation, run in Poppy.

RESET_DIR ?= build/reset-sim
RESET_EDGES ?= 8
RESET_LIST ?= tests/reset/reset.f

.PHONY: reset-sim reset-sim-unreset

# Passes when the simulation ends with RESET PASS and exits 0.
reset-sim:
	@mkdir -p $(RESET_DIR)
	poppy sim -f $(RESET_LIST) --top rop_reset_tb --seed 1 +reset_edges=$(RESET_EDGES) \
	  > $(RESET_DIR)/reset-$(RESET_EDGES).log 2>&1; status=$$?; \
	  grep -E "RESET (PASS|FAIL)" $(RESET_DIR)/reset-$(RESET_EDGES).log | tail -n 5; \
	  test $$status -eq 0 && grep -q "RESET PASS" $(RESET_DIR)/reset-$(RESET_EDGES).log

# The same check with no reset at all must fail, which shows that it can.
reset-sim-unreset:
	@! $(MAKE) --no-print-directory -f tools/checks.mk reset-sim RESET_EDGES=0
