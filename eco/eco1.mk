# ECO 1: THE ATOMIC LOAD
# The base's RTL, bench and model stay as they are. eco/eco1.patch is applied to a copy under
# build/eco1/src, and build/eco1/design.json names that copy, so that the ECO's sign-off
# configuration can read it as its design.
ECO1_BUILD = build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_PATCH = eco/eco1.patch
ECO1_FOLDERS = rtl tb model tests

.PHONY: eco1-src bench-eco1

$(ECO1_BUILD)/stamps/src.md5: FORCE
	$(call stamp,$(shell find $(ECO1_FOLDERS) -type f | sort) design.json $(ECO1_PATCH) eco/eco1.mk eco/relocate_design.py,true)

# A hunk that does not apply exactly, fuzz included, stops the build.
$(ECO1_BUILD)/design.json: $(ECO1_BUILD)/stamps/src.md5
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_FOLDERS) design.json $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO1_PATCH) \
	  || { echo "$(ECO1_PATCH) does not apply to this checkout"; exit 1; }
	python3 eco/relocate_design.py --design design.json --source $(ECO1_SRC) --output $@

eco1-src: $(ECO1_BUILD)/design.json

# CHANGED CONES
# Every register's next state and every output of the base and ECO 1 netlists, compared by random
# patterns on the same leaf values. The report lists the endpoints that differ with their cone sizes.
ECO1_LIBERTY = $(foreach lib,$(call corner_libs,SS) $(BANK_VIEWS)/rop_bank_slow.lib,--liberty $(lib))

.PHONY: eco1-cones
eco1-cones: synth-top synth-eco1
	python3 eco/compare_cones.py --base $(TOP_NETLIST) --changed $(ECO1_BUILD)/synth/bytom_rop.v \
	  $(ECO1_LIBERTY) > $(ECO1_BUILD)/cones.txt || { cat $(ECO1_BUILD)/cones.txt; exit 1; }
	@cat $(ECO1_BUILD)/cones.txt

# BAD INPUTS
# A patch whose context no longer matches the RTL, and a design list that names a file the copy
# lacks, must each stop the copy. The cone comparison must refuse a cell that no Liberty file
# defines, and must find the one register of a small netlist whose gate was inverted.
.PHONY: eco1-cases
eco1-cases: $(ECO1_BUILD)/design.json
	@if $(MAKE) --no-print-directory eco1-src ECO1_BUILD=$(ECO1_BUILD)/case \
	  ECO1_PATCH=tests/cases/eco1/stale_context.patch > $(ECO1_BUILD)/case.log 2>&1; then \
	  echo "stale_context.patch: applied"; exit 1; fi
	@grep -q 'FAILED' $(ECO1_BUILD)/case.log || { echo "stale_context.patch: failed without a rejected hunk"; exit 1; }
	@! python3 eco/relocate_design.py --design tests/cases/eco1/design_missing_file.json \
	  --source $(ECO1_SRC) --output $(ECO1_BUILD)/case/design.json
	@! python3 eco/compare_cones.py --base tests/cases/eco1/cones_base.v \
	  --changed tests/cases/eco1/cones_unknown_cell.v $(ECO1_LIBERTY)
	@python3 eco/compare_cones.py --base tests/cases/eco1/cones_base.v --changed tests/cases/eco1/cones_inverted.v \
	  $(ECO1_LIBERTY) | grep -q 'endpoints whose function differs: 1$$' \
	  || { echo "cones_inverted.v: the changed register was not found"; exit 1; }
	rm -rf $(ECO1_BUILD)/case

# BENCH ON THE PATCHED COPY
# The simulator's rules of tools/sim.mk, with the bench list pointed into the copy.
$(ECO1_BUILD)/bench.f: $(ECO1_BUILD)/design.json
	sed 's|^|$(ECO1_SRC)/|' $(ECO1_SRC)/tb/bench.f > $@

bench-eco1: $(ECO1_BUILD)/bench.f
	$(MAKE) --no-print-directory bench-verilator BENCH_LIST=$< BENCH_DIR=$(ECO1_BUILD)/bench

# BENCH BAD INPUTS
# Each case of tests/cases/eco1_bench, applied after the patch, breaks the LOAD remap of the RTL,
# and the bench's atomics run must then fail.
ECO1_BENCH_CASES = load_opcode_kept load_operand_kept

.PHONY: eco1-bench-cases
eco1-bench-cases:
	@for case in $(ECO1_BENCH_CASES); do \
	  folder=$(ECO1_BUILD)/bench-case/$$case; rm -rf $$folder; mkdir -p $$folder; \
	  cat $(ECO1_PATCH) tests/cases/eco1_bench/$$case.patch > $$folder/combined.patch; \
	  $(MAKE) --no-print-directory ECO1_BUILD=$$folder ECO1_PATCH=$$folder/combined.patch $$folder/bench.f \
	    > $$folder/copy.log 2>&1 || { echo "$$case: the copy failed"; tail -5 $$folder/copy.log; exit 1; }; \
	  if $(MAKE) --no-print-directory bench-verilator BENCH_LIST=$$folder/bench.f BENCH_DIR=$$folder/bench \
	    BENCH_RUNS=test=atomics > $$folder/bench.log 2>&1; then echo "$$case: the atomics run passed"; exit 1; fi; \
	  grep -q "^FAIL test=atomics" $$folder/bench.log || { echo "$$case: no failed atomics run"; exit 1; }; \
	  echo "$$case: the atomics run failed, as it must"; \
	done

include tools/eco.mk

# SIGN-OFF OF ECO 1
# The sign-off command on ECO 1's top, and every own check of the base's top on ECO 1's final
# layout, each into a folder of its own. The partition keeps the base's layout and checks.
ECO1_CHECKS = build/own-checks-eco1
ECO1_SIGNOFF = build/signoff/bytom_rop_eco1

.PHONY: signoff-eco1 eco1-checks eco1-scan eco1-flat eco1-skew eco1-vt eco1-reset eco1-gates eco1-power \
  eco1-drc

signoff-eco1: eco1-top synth-eco1
	signoff run signoff/bytom_rop_eco1.toml --out $(ECO1_SIGNOFF) $(SIGNOFF_ARGS)

eco1-scan: eco1-top
	$(MAKE) --no-print-directory scan-top SCAN_DIR=$(ECO1_CHECKS)/scan SCAN_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v

eco1-flat: eco1-top
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO1_CHECKS)/flat \
	  FLAT_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO1_RESULTS)/6_final.spef

eco1-skew: eco1-top bank-skew
	$(MAKE) --no-print-directory skew-final SKEW_VARIANT=eco1 SKEW_DIR=$(ECO1_CHECKS)/skew

eco1-vt: eco1-top
	$(MAKE) --no-print-directory vt-mix-final VT_TOP_DEF=$(ECO1_RESULTS)/6_final.def

$(ECO1_BUILD)/reset.f: $(ECO1_BUILD)/design.json
	sed 's|^|$(ECO1_SRC)/|' $(ECO1_SRC)/tests/reset/reset.f > $@

eco1-reset: $(ECO1_BUILD)/reset.f
	$(MAKE) --no-print-directory reset-sim RESET_LIST=$< RESET_DIR=$(ECO1_CHECKS)/reset

eco1-gates: eco1-top
	$(MAKE) --no-print-directory gates-final TOP_FINAL_NETLIST=$(ECO1_RESULTS)/6_final.v

eco1-drc: eco1-top
	python3 scripts/drc_full.py --gds $(ECO1_RESULTS)/6_final.gds --out $(ECO1_CHECKS)/drc --jobs $(DRC_JOBS)

# The idle bench reads ECO 1's sign-off extraction, and the group tables its workload activity.
ECO1_POWER = POWER_DIR=$(ECO1_CHECKS)/power POWER_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v \
  POWER_TOP_SPEF=$(ECO1_SIGNOFF)/parasitics/TT.spef TOP_FINAL_NETLIST=$(ECO1_RESULTS)/6_final.v

eco1-power: signoff-eco1
	@status=0; $(MAKE) --no-print-directory idle-power $(ECO1_POWER) || status=1; \
	$(MAKE) --no-print-directory gating-tables $(ECO1_POWER) GATING_TABLES=$(ECO1_CHECKS)/power \
	  GATING_TOP_SYNTH=$(ECO1_BUILD)/synth GATING_TOP_WORKLOAD=$(ECO1_SIGNOFF)/activity/activity.tcl || status=1; \
	exit $$status

eco1-checks: eco1-scan eco1-flat eco1-skew eco1-vt eco1-reset eco1-gates eco1-power eco1-drc
