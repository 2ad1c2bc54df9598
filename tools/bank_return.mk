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
# tests/cases/bank_return/no_return_hold.patch takes the return hold out of a copy of rtl/, which
# must fail both runs with a late return on the combined pixel.
BANK_RETURN_CASE = tests/cases/bank_return/no_return_hold.patch
BANK_RETURN_CASE_DIR = $(BANK_RETURN_DIR)/before-mend

bank-return-cases:
	@rm -rf $(BANK_RETURN_CASE_DIR) && mkdir -p $(BANK_RETURN_CASE_DIR)
	cp -r rtl $(BANK_RETURN_CASE_DIR)/rtl
	patch -d $(BANK_RETURN_CASE_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(BANK_RETURN_CASE) \
	  || { echo "FAIL bank-return-cases: $(BANK_RETURN_CASE) does not apply"; exit 1; }
	@for run in rtl verilator; do \
	  log=$(BANK_RETURN_CASE_DIR)/$$run.log; \
	  if $(MAKE) --no-print-directory bank-return-$$run BANK_RETURN_RTL_DIR=$(BANK_RETURN_CASE_DIR)/rtl \
	    BANK_RETURN_DIR=$(BANK_RETURN_CASE_DIR) > $(BANK_RETURN_CASE_DIR)/make-$$run.log 2>&1; then \
	    echo "FAIL bank-return-cases: the bench passed on the window without the return hold ($$run)"; exit 1; \
	  fi; \
	  test -r $$log || { tail -n 20 $(BANK_RETURN_CASE_DIR)/make-$$run.log; \
	    echo "FAIL bank-return-cases: no $$run run on the window without the return hold"; exit 1; }; \
	  grep -q "on pixel 5, tag .* no return within" $$log \
	    || { echo "FAIL bank-return-cases: $$run failed without a late return on pixel 5 (see $$log)"; exit 1; }; \
	  grep -E "^RETURN (WAIT depth 12, 3 ADD .* 40 exchanges|WAIT depth [0-9]+:|FAIL)" $$log; \
	  grep -m 3 "still not returned" $$log; \
	  echo "PASS bank-return-cases $$run: the bench fails on the window without the return hold"; \
	done
