# RELEASE 1.1 AGAINST THE CURRENT RTL
# The release 1.1 sources are taken from git at run time and renamed, and are never kept in the
# checkout. The levels run one after another, each on at most COMPARE_THREADS threads.
COMPARE_DIR ?= build/compare
COMPARE_OLD_REV ?= b074ad8
COMPARE_NEW_RTL ?= rtl
COMPARE_SEEDS ?= 1 2 3 4 5
COMPARE_BANK_CYCLES ?= 100000
COMPARE_TOP_CYCLES ?= 100000
COMPARE_TIMEOUT ?= 1200
COMPARE_THREADS ?= 4
COMPARE_TAG ?=
COMPARE_MUTANTS ?= $(sort $(wildcard tests/cases/compare/bank/*.sed tests/cases/compare/top/*.sed))

# The benches instantiate the release 1.1 modules under this suffix.
COMPARE_SUFFIX = _r11
COMPARE_OLD_RTL = $(COMPARE_DIR)/release-$(COMPARE_OLD_REV)/rtl
COMPARE_MACROS = macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v
COMPARE_BANK_FILES = $(patsubst rtl/%,%,$(rop_bank_RTL)) $(COMPARE_MACROS)
COMPARE_TOP_FILES = $(if $(bytom_rop_RTL),$(COMPARE_BANK_FILES) $(patsubst rtl/%,%,$(filter-out $(rop_bank_RTL),$(bytom_rop_RTL))))
COMPARE_SHARED = tb/models/icg_cell.v

.PHONY: compare compare-bank compare-top compare-mutants

compare:
	@status=0; \
	$(MAKE) --no-print-directory compare-bank || status=1; \
	$(MAKE) --no-print-directory compare-top || status=1; \
	$(MAKE) --no-print-directory compare-mutants || status=1; \
	exit $$status

# RELEASE 1.1 SOURCES
$(COMPARE_OLD_RTL)/.renamed:
	rm -rf $(@D) && mkdir -p $(dir $(@D))
	git archive --output=$(dir $(@D))rtl.tar $(COMPARE_OLD_REV) rtl
	tar -x -f $(dir $(@D))rtl.tar -C $(dir $(@D))
	python3 tests/compare/rename_release.py --suffix $(COMPARE_SUFFIX) $(@D)
	touch $@

# RUNS
# A seed passes when the simulation exits 0 within COMPARE_TIMEOUT seconds with a COMPARE PASS
# line and no line says COMPARE FAIL. A missing input or an empty file list fails the level.
compare-bank: COMPARE_LEVEL = rop_bank
compare-bank: COMPARE_SHORT = bank
compare-bank: COMPARE_FILES = $(COMPARE_BANK_FILES)
compare-bank: COMPARE_CYCLES = $(COMPARE_BANK_CYCLES)
compare-top: COMPARE_LEVEL = bytom_rop
compare-top: COMPARE_SHORT = top
compare-top: COMPARE_FILES = $(COMPARE_TOP_FILES)
compare-top: COMPARE_CYCLES = $(COMPARE_TOP_CYCLES)

define compare_run
@test -n "$(strip $(COMPARE_FILES))" || { echo "COMPARE FAIL: no file list for $(COMPARE_LEVEL)"; exit 1; }
@run=$(COMPARE_DIR)/$(COMPARE_SHORT)$(COMPARE_TAG); \
bench=tests/compare/$(COMPARE_LEVEL)_compare_tb.sv; \
files="$(addprefix $(COMPARE_OLD_RTL)/,$(COMPARE_FILES)) $(addprefix $(COMPARE_NEW_RTL)/,$(COMPARE_FILES)) $(COMPARE_SHARED) $$bench"; \
for file in $$files; do \
  test -r $$file || { echo "COMPARE FAIL: missing input $$file"; exit 1; }; \
done; \
rm -rf $$run && mkdir -p $$run && printf '%s\n' $$files > $$run/files.f; \
echo "$(COMPARE_LEVEL): release 1.1 from $(COMPARE_OLD_REV) against $(COMPARE_NEW_RTL) in checkout $$(git rev-parse --short HEAD), seeds $(COMPARE_SEEDS)"; \
failed=0; \
for seed in $(COMPARE_SEEDS); do \
  log=$$run/seed$$seed.log; \
  start=$$(date +%s%N); \
  timeout $(COMPARE_TIMEOUT) poppy sim -f $$run/files.f --top $(COMPARE_LEVEL)_compare_tb --seed $$seed \
    --timescale 1ns/1ps --threads $(COMPARE_THREADS) --build-threads $(COMPARE_THREADS) +seed=$$seed +cycles=$(COMPARE_CYCLES) > $$log 2>&1; \
  status=$$?; \
  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
  seconds=$$(( tenths / 10 )).$$(( tenths % 10 )); \
  grep -E "^COMPARE (COVERAGE|MISMATCH)" $$log | head -n 30; \
  if [ $$status = 0 ] && grep -q "^COMPARE PASS" $$log && ! grep -q "COMPARE FAIL" $$log; then \
    echo "$$(grep '^COMPARE PASS' $$log) in $$seconds s"; \
  else \
    grep -q "COMPARE FAIL" $$log || tail -n 20 $$log; \
    if [ $$status = 124 ]; then echo "COMPARE FAIL $(COMPARE_LEVEL) seed $$seed: no verdict after $(COMPARE_TIMEOUT) s"; \
    else echo "$$(grep '^COMPARE FAIL' $$log || echo "COMPARE FAIL $(COMPARE_LEVEL) seed $$seed: no verdict, exit $$status") in $$seconds s"; fi; \
    failed=1; \
  fi; \
done; \
exit $$failed
endef

compare-bank compare-top: $(COMPARE_OLD_RTL)/.renamed
	$(compare_run)

# MUTANTS
# Each script changes one enable in a copy of the current RTL, and the comparison of the level
# named by its folder (bank or top) must then fail with a mismatch. A script that changes
# nothing, or a run that fails for any other reason, fails the target.
compare-mutants: $(COMPARE_OLD_RTL)/.renamed
	@test -n "$(COMPARE_MUTANTS)" || { echo "COMPARE FAIL: no mutant scripts"; exit 1; }
	@failed=0; \
	for script in $(COMPARE_MUTANTS); do \
	  level=$$(basename $$(dirname $$script)); \
	  name=$$(basename $$script .sed); \
	  copy=$(COMPARE_DIR)/mutant-$$level-$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/rtl; \
	  find $$copy/rtl -name '*.sv' -exec sed -i -f $$script {} +; \
	  if diff -rq rtl $$copy/rtl > /dev/null; then echo "FAIL mutant $$level/$$name: the script changed nothing"; failed=1; continue; fi; \
	  $(MAKE) --no-print-directory compare-$$level COMPARE_NEW_RTL=$$copy/rtl COMPARE_TAG=-mutant-$$name \
	    COMPARE_SEEDS=1 > $$copy/make.log 2>&1; \
	  status=$$?; \
	  log=$(COMPARE_DIR)/$$level-mutant-$$name/seed1.log; \
	  if [ $$status != 0 ] && grep -q "^COMPARE MISMATCH" $$log 2>/dev/null && grep -q "^COMPARE FAIL" $$log; then \
	    grep -m 1 "^COMPARE MISMATCH" $$log; grep "^COMPARE FAIL" $$log; echo "PASS mutant $$level/$$name: the comparison fails on it"; \
	  else \
	    tail -n 20 $$copy/make.log; echo "FAIL mutant $$level/$$name: the comparison did not fail on a mismatch"; failed=1; \
	  fi; \
	done; \
	exit $$failed
