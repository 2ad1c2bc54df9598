# Flat timing of the top with every partition copy, in laypnr. Needs tools/flow.mk first.

FLAT_DIR ?= build/own-checks/flat
FLAT_BANK_NETLIST ?= build/rop_bank/results/asap7/rop_bank/base/6_final.v
FLAT_TOP_NETLIST ?= build/bytom_rop/results/asap7/bytom_rop/base/6_final.v
# A % in a SPEF path stands for the library corner (SS or FF), for extraction written per corner.
FLAT_BANK_SPEF ?= build/rop_bank/results/asap7/rop_bank/base/6_final.spef
FLAT_TOP_SPEF ?= build/bytom_rop/results/asap7/bytom_rop/base/6_final.spef
FLAT_TOLERANCE ?= 25
FLAT_RUNS ?= func:SS:max func:SS:min func:FF:max func:FF:min shift:SS:max shift:SS:min shift:FF:max shift:FF:min
FLAT_BANK_SDC_func = constraints/rop_bank/func.sdc constraints/rop_bank/rop_bank.sdc constraints/rop_bank/budgets.sdc
FLAT_BANK_SDC_shift = constraints/rop_bank/shift.sdc
FLAT_TOP_SDC_func = constraints/bytom_rop/func.sdc
FLAT_TOP_SDC_shift = constraints/bytom_rop/shift.sdc

.PHONY: flat-timing

# Setup and hold are judged at SS and at FF, one corner and check a session. Every run is made
# before the verdict, so that one miss does not hide the others.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; check=$${rest#*:}; \
	  name=$$mode-$$corner-$$check; \
	  case $$corner in SS) libs="$(call corner_libs,SS)";; FF) libs="$(call corner_libs,FF)";; esac; \
	  case $$mode in func) bank_sdc="$(FLAT_BANK_SDC_func)"; top_sdc="$(FLAT_TOP_SDC_func)";; \
	    shift) bank_sdc="$(FLAT_BANK_SDC_shift)"; top_sdc="$(FLAT_TOP_SDC_shift)";; esac; \
	  bank_spef=$$(echo "$(FLAT_BANK_SPEF)" | sed "s/%/$$corner/"); \
	  top_spef=$$(echo "$(FLAT_TOP_SPEF)" | sed "s/%/$$corner/"); \
	  echo "laypnr: partition budgets $$name"; \
	  LEVEL=partition MODE=$$mode CHECK=$$check LIBS="$$libs" BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	    BANK_SPEF=$$bank_spef BANK_SDC="$$bank_sdc" BUDGET=$(FLAT_DIR)/budget-$$name.txt REPORT= \
	    $(PNR) -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/budget-$$name.log 2>&1 \
	    || { grep -E "FLAT|Error" $(FLAT_DIR)/budget-$$name.log; failed=1; continue; }; \
	  echo "laypnr: flat timing $$name"; \
	  LEVEL=flat MODE=$$mode CHECK=$$check LIBS="$$libs" BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) BANK_SPEF=$$bank_spef TOP_SPEF=$$top_spef TOP_SDC="$$top_sdc" \
	    BUDGET=$(FLAT_DIR)/budget-$$name.txt REPORT=$(FLAT_DIR)/ports-$$name.txt TOLERANCE=$(FLAT_TOLERANCE) \
	    $(PNR) -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/flat-$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "^FLAT|Error" $(FLAT_DIR)/flat-$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^FLAT PASS" $(FLAT_DIR)/flat-$$name.log; then failed=1; fi; \
	done; \
	exit $$failed
