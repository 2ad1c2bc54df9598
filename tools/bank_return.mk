# Return wait of the partition at three window depths, in Poppy and Verilator on the RTL.

BANK_RETURN_DIR ?= build/bank-return
BANK_RETURN_RTL_DIR ?= rtl
BANK_RETURN_SEED ?= 1
BANK_RETURN_BENCH = tests/bank/rop_return_wait_tb.sv
BANK_RETURN_RTL = $(patsubst rtl/%,$(BANK_RETURN_RTL_DIR)/%,$(rop_bank_RTL) rtl/macros/fakeregfile_128x64.v \
                  rtl/macros/fakeregfile_64x64.v) tb/models/icg_cell.v

.PHONY: bank-return bank-return-rtl bank-return-verilator bank-return-cases

bank-return: bank-return-rtl bank-return-verilator

# A missing input fails the run.
bank_return_require = @for file in $(BANK_RETURN_RTL) $(BANK_RETURN_BENCH); do \
	  test -r $$file || { echo "FAIL bank-return: missing input $$file"; exit 1; }; done

# A run passes when it exits 0 with RETURN PASS and no line says RETURN FAIL or RETURN ERROR.
bank_return_verdict = \
	grep -E "^RETURN (WAIT|PASS|FAIL)" $$log; grep "RETURN ERROR" $$log | head -n 20; \
	if [ $$status = 0 ] && grep -q "^RETURN PASS" $$log && ! grep -q "RETURN FAIL\|RETURN ERROR" $$log; \
	then echo "PASS bank-return $(1)"; else echo "FAIL bank-return $(1) (see $$log)"; exit 1; fi

# RTL
bank-return-rtl:
	$(bank_return_require)
	@mkdir -p $(BANK_RETURN_DIR)
	@log=$(BANK_RETURN_DIR)/rtl.log; \
	poppy sim --top rop_return_wait_tb --seed $(BANK_RETURN_SEED) --threads 4 --build-threads 4 \
	  $(BANK_RETURN_RTL) $(BANK_RETURN_BENCH) +seed=$(BANK_RETURN_SEED) > $$log 2>&1; status=$$?; \
	$(call bank_return_verdict,rtl)

bank-return-verilator:
	$(bank_return_require)
	@mkdir -p $(BANK_RETURN_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module rop_return_wait_tb -Mdir $(BANK_RETURN_DIR)/verilator \
	  -o bench $(BANK_RETURN_RTL) $(BANK_RETURN_BENCH) > $(BANK_RETURN_DIR)/verilator-build.log 2>&1 \
	  || { tail -n 20 $(BANK_RETURN_DIR)/verilator-build.log; echo "FAIL bank-return verilator: build"; exit 1; }
	@log=$(BANK_RETURN_DIR)/verilator.log; \
	$(BANK_RETURN_DIR)/verilator/bench +seed=$(BANK_RETURN_SEED) +verilator+seed+$(BANK_RETURN_SEED) \
	  +verilator+error+limit+100 > $$log 2>&1; status=$$?; \
	$(call bank_return_verdict,verilator)

# BAD INPUT
# The merge window as it stood before commit 866e391, taken from the history into a copy of rtl/,
# must fail both runs with a late return on the combined pixel. A checkout without that commit
# (a shallow clone) fails here.
BANK_RETURN_MEND = 866e391d93258d0206c64c50d7e6be0a328dae9e
BANK_RETURN_CASE_DIR = $(BANK_RETURN_DIR)/before-mend

bank-return-cases:
	@rm -rf $(BANK_RETURN_CASE_DIR) && mkdir -p $(BANK_RETURN_CASE_DIR)
	@git cat-file -e $(BANK_RETURN_MEND)~1:rtl/bank/rop_merge_window.sv 2> /dev/null \
	  || { echo "FAIL bank-return-cases: $(BANK_RETURN_MEND)~1 is not in this checkout (git fetch --unshallow)"; exit 1; }
	cp -r rtl $(BANK_RETURN_CASE_DIR)/rtl
	git show $(BANK_RETURN_MEND)~1:rtl/bank/rop_merge_window.sv > $(BANK_RETURN_CASE_DIR)/rtl/bank/rop_merge_window.sv
	@! cmp -s rtl/bank/rop_merge_window.sv $(BANK_RETURN_CASE_DIR)/rtl/bank/rop_merge_window.sv \
	  || { echo "FAIL bank-return-cases: the window before the mend is the same as rtl/"; exit 1; }
	@for run in rtl verilator; do \
	  log=$(BANK_RETURN_CASE_DIR)/$$run.log; \
	  if $(MAKE) --no-print-directory bank-return-$$run BANK_RETURN_RTL_DIR=$(BANK_RETURN_CASE_DIR)/rtl \
	    BANK_RETURN_DIR=$(BANK_RETURN_CASE_DIR) > $(BANK_RETURN_CASE_DIR)/make-$$run.log 2>&1; then \
	    echo "FAIL bank-return-cases: the bench passed on the window before the mend ($$run)"; exit 1; \
	  fi; \
	  test -r $$log || { tail -n 20 $(BANK_RETURN_CASE_DIR)/make-$$run.log; \
	    echo "FAIL bank-return-cases: no $$run run on the window before the mend"; exit 1; }; \
	  grep -q "on pixel 5, tag .* no return within" $$log \
	    || { echo "FAIL bank-return-cases: $$run failed without a late return on pixel 5 (see $$log)"; exit 1; }; \
	  grep -E "^RETURN (WAIT depth 12, 3 ADD .* 40 exchanges|WAIT depth [0-9]+:|FAIL)" $$log; \
	  grep -m 3 "still not returned" $$log; \
	  echo "PASS bank-return-cases $$run: the bench fails on the window before the mend"; \
	done
