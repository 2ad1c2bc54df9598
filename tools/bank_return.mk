# Return wait and log limit of the partition, in Poppy and Verilator on the RTL.

BANK_RETURN_DIR ?= build/bank-return
BANK_RETURN_RTL_DIR ?= rtl
BANK_RETURN_SEED ?= 1
BANK_RETURN_BENCH = tests/bank/rop_return_wait_tb.sv
BANK_RETURN_RTL = $(patsubst rtl/%,$(BANK_RETURN_RTL_DIR)/%,$(rop_bank_RTL) rtl/macros/fakeregfile_128x64.v \
                  rtl/macros/fakeregfile_64x64.v) tb/models/icg_cell.v

.PHONY: bank-return bank-return-rtl bank-return-verilator bank-return-cases
.PHONY: bank-log-limit bank-log-limit-rtl bank-log-limit-verilator bank-log-limit-cases

bank-return: bank-return-rtl bank-return-verilator bank-log-limit

# A missing input fails the run.
bank_require = @for file in $(1); do \
	  test -r $$file || { echo "FAIL $(2): missing input $$file"; exit 1; }; done
bank_return_require = $(call bank_require,$(BANK_RETURN_RTL) $(BANK_RETURN_BENCH),bank-return)

# A run passes when it exits 0 with "$(1) PASS" and no line says "$(1) FAIL" or "$(1) ERROR".
bank_verdict = \
	grep -E "^$(1) ($(2)|PASS|FAIL)" $$log; grep "$(1) ERROR" $$log | head -n 20; \
	if [ $$status = 0 ] && grep -q "^$(1) PASS" $$log && ! grep -q "$(1) FAIL\|$(1) ERROR" $$log; \
	then echo "PASS $(3)"; else echo "FAIL $(3) (see $$log)"; exit 1; fi
bank_return_verdict = $(call bank_verdict,RETURN,WAIT,bank-return $(1))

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

# LOG LIMIT
# BANK_LOG_LIMIT_RUN=short adds +short, which sends one word fewer into the log.
BANK_LOG_LIMIT_DIR ?= build/bank-log-limit
BANK_LOG_LIMIT_RUN ?= full
BANK_LOG_LIMIT_ARGS = +seed=$(BANK_RETURN_SEED) $(if $(filter short,$(BANK_LOG_LIMIT_RUN)),+short)
BANK_LOG_LIMIT_FILES = $(BANK_RETURN_RTL) tb/rop_tb_pkg.sv tests/bank/rop_log_limit_tb.sv

bank-log-limit: bank-log-limit-rtl bank-log-limit-verilator

bank-log-limit-rtl:
	$(call bank_require,$(BANK_LOG_LIMIT_FILES),bank-log-limit)
	@mkdir -p $(BANK_LOG_LIMIT_DIR)
	@log=$(BANK_LOG_LIMIT_DIR)/rtl-$(BANK_LOG_LIMIT_RUN).log; \
	poppy sim --top rop_log_limit_tb --seed $(BANK_RETURN_SEED) --threads 4 --build-threads 4 \
	  $(BANK_LOG_LIMIT_FILES) $(BANK_LOG_LIMIT_ARGS) > $$log 2>&1; status=$$?; \
	$(call bank_verdict,LOG LIMIT,SHORT|CORNER,bank-log-limit rtl)

bank-log-limit-verilator:
	$(call bank_require,$(BANK_LOG_LIMIT_FILES),bank-log-limit)
	@mkdir -p $(BANK_LOG_LIMIT_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module rop_log_limit_tb -Mdir $(BANK_LOG_LIMIT_DIR)/verilator \
	  -o bench $(BANK_LOG_LIMIT_FILES) > $(BANK_LOG_LIMIT_DIR)/verilator-build.log 2>&1 \
	  || { tail -n 20 $(BANK_LOG_LIMIT_DIR)/verilator-build.log; echo "FAIL bank-log-limit verilator: build"; exit 1; }
	@log=$(BANK_LOG_LIMIT_DIR)/verilator-$(BANK_LOG_LIMIT_RUN).log; \
	$(BANK_LOG_LIMIT_DIR)/verilator/bench $(BANK_LOG_LIMIT_ARGS) +verilator+seed+$(BANK_RETURN_SEED) \
	  +verilator+error+limit+100 > $$log 2>&1; status=$$?; \
	$(call bank_verdict,LOG LIMIT,SHORT|CORNER,bank-log-limit verilator)

# BAD INPUT
# The short fill never holds a compare-and-swap at the corner, so both runs must fail on the corner
# count at both depths and on nothing else.
bank-log-limit-cases:
	@mkdir -p $(BANK_LOG_LIMIT_DIR)
	@for run in rtl verilator; do \
	  log=$(BANK_LOG_LIMIT_DIR)/$$run-short.log; rm -f $$log; \
	  if $(MAKE) --no-print-directory bank-log-limit-$$run BANK_LOG_LIMIT_RUN=short \
	    > $(BANK_LOG_LIMIT_DIR)/make-$$run-short.log 2>&1; then \
	    echo "FAIL bank-log-limit-cases: the bench passed on the short fill ($$run)"; exit 1; \
	  fi; \
	  test -r $$log || { tail -n 20 $(BANK_LOG_LIMIT_DIR)/make-$$run-short.log; \
	    echo "FAIL bank-log-limit-cases: no $$run run on the short fill"; exit 1; }; \
	  corner="depth [0-9]*: no compare-and-swap stood in match"; \
	  test "$$(grep -o "$$corner" $$log | sort -u | wc -l)" = 2 \
	    || { echo "FAIL bank-log-limit-cases: $$run did not fail on the corner at both depths (see $$log)"; exit 1; }; \
	  ! grep "LOG LIMIT ERROR" $$log | grep -v "$$corner" \
	    || { echo "FAIL bank-log-limit-cases: $$run failed on more than the corner (see $$log)"; exit 1; }; \
	  grep -E "^LOG LIMIT (SHORT|CORNER|FAIL)" $$log; grep "$$corner" $$log; \
	  echo "PASS bank-log-limit-cases $$run: the bench fails on the short fill"; \
	done

# Each case of tests/cases/bank_return, applied to a copy of rtl/, must fail both runs with the
# late return that it names: no_return_order takes the return order out, so the combined pixel
# starves behind single returns.
BANK_RETURN_CASES = no_return_order:on.pixel.5,.tag.*no.return.within
BANK_RETURN_CASE_DIR = $(BANK_RETURN_DIR)/cases

bank-return-cases: bank-log-limit-cases
	@for entry in $(BANK_RETURN_CASES); do \
	  case=$${entry%%:*}; pattern=$${entry#*:}; folder=$(BANK_RETURN_CASE_DIR)/$$case; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl; \
	  patch -d $$folder -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < tests/cases/bank_return/$$case.patch \
	    > $$folder/patch.log 2>&1 || { echo "FAIL bank-return-cases: $$case.patch does not apply"; exit 1; }; \
	  for run in rtl verilator; do \
	    log=$$folder/$$run.log; \
	    if $(MAKE) --no-print-directory bank-return-$$run BANK_RETURN_RTL_DIR=$$folder/rtl \
	      BANK_RETURN_DIR=$$folder > $$folder/make-$$run.log 2>&1; then \
	      echo "FAIL bank-return-cases: the bench passed on $$case ($$run)"; exit 1; \
	    fi; \
	    test -r $$log || { tail -n 20 $$folder/make-$$run.log; \
	      echo "FAIL bank-return-cases: no $$run run on $$case"; exit 1; }; \
	    grep -q "$$pattern" $$log \
	      || { echo "FAIL bank-return-cases: $$run failed on $$case without the late return it names (see $$log)"; exit 1; }; \
	    grep -E "^RETURN (WAIT depth [0-9]+:|FAIL)" $$log; \
	    echo "PASS bank-return-cases $$run: the bench fails on $$case"; \
	  done; \
	done
