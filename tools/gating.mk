# Directed gating tests of the partition, run in Poppy and Verilator on the RTL and in Poppy on its netlists.

FLOW_HOME ?= /opt/orfs/flow
GATING_DIR ?= build/gating
GATING_SEED ?= 1
GATING_ARGS ?=
GATING_BENCH = tests/gating/rop_gating_tb.sv
GATING_MACROS = rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v
GATING_RTL ?= $(rop_bank_RTL) $(filter-out $(rop_bank_RTL),rtl/common/rop_clock_gate.sv) $(GATING_MACROS) \
              tb/models/icg_cell.v
GATING_SYNTH_NETLIST ?= build/rop_bank/synth/rop_bank.v
GATING_FINAL_NETLIST ?= build/rop_bank/results/asap7/rop_bank/base/6_final.v

.PHONY: gating gating-rtl gating-verilator gating-synth gating-final gating-models

gating: gating-rtl gating-verilator gating-synth gating-final

# A missing input fails the run, and so does a list without the partition's own module.
gating_require = @for file in $(1); do test -r $$file || { echo "GATING FAIL: missing input $$file"; exit 1; }; done

# A run passes when it exits 0 with GATING PASS and no line says GATING FAIL.
gating_verdict = \
	grep -E "^GATING (case|PASS|FAIL)|GATING ERROR" $$log | head -n 40; \
	if [ $$status = 0 ] && grep -q "^GATING PASS" $$log && ! grep -q "GATING FAIL" $$log; \
	then echo "PASS gating $(1)"; else echo "FAIL gating $(1) (see $$log)"; exit 1; fi

# RTL
gating-rtl:
	@test -n "$(filter %/rop_bank.sv,$(GATING_RTL))" || { echo "GATING FAIL: no rop_bank.sv in GATING_RTL"; exit 1; }
	$(call gating_require,$(GATING_RTL) $(GATING_BENCH))
	@mkdir -p $(GATING_DIR)
	@log=$(GATING_DIR)/rtl.log; \
	poppy sim --top rop_gating_tb --seed $(GATING_SEED) --threads 4 --build-threads 4 \
	  $(GATING_RTL) $(GATING_BENCH) +seed=$(GATING_SEED) $(GATING_ARGS) > $$log 2>&1; status=$$?; \
	$(call gating_verdict,rtl)

gating-verilator:
	@test -n "$(filter %/rop_bank.sv,$(GATING_RTL))" || { echo "GATING FAIL: no rop_bank.sv in GATING_RTL"; exit 1; }
	$(call gating_require,$(GATING_RTL) $(GATING_BENCH))
	@mkdir -p $(GATING_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module rop_gating_tb -Mdir $(GATING_DIR)/verilator \
	  -o gating $(GATING_RTL) $(GATING_BENCH) > $(GATING_DIR)/verilator-build.log 2>&1 \
	  || { tail -n 20 $(GATING_DIR)/verilator-build.log; echo "GATING FAIL: Verilator build"; exit 1; }
	@log=$(GATING_DIR)/verilator.log; \
	$(GATING_DIR)/verilator/gating +seed=$(GATING_SEED) +verilator+seed+$(GATING_SEED) +verilator+error+limit+100 \
	  $(GATING_ARGS) > $$log 2>&1; status=$$?; \
	$(call gating_verdict,verilator)

# NETLISTS
# The kit ships RVT models only. The LVT and SLVT copies are renamed at run time, and the LVT
# clock gate is left out because tb/models/icg_cell.v models it.
GATING_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
GATING_MODELS = $(GATING_DIR)/models/stamp

$(GATING_MODELS): $(GATING_KIT_MODELS)
	@test -n "$(GATING_KIT_MODELS)" || { echo "GATING FAIL: no cell models under $(FLOW_HOME)"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	@for model in $(GATING_KIT_MODELS); do \
	  name=$$(basename $$model); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(@D)/$$(echo $$name | sed s/RVT/SLVT/); \
	  awk '/^module ICGx1_ASAP7_75t_R /{skip=1} !skip{print} /^endmodule/{skip=0}' $$model \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(@D)/$$(echo $$name | sed s/RVT/LVT/); \
	done
	touch $@

gating-models: $(GATING_MODELS)

# The netlists are read as they are and never rebuilt from here.
define gating_netlist
gating-$(1): $$(GATING_MODELS)
	$$(call gating_require,$(2) $$(GATING_BENCH))
	@mkdir -p $$(GATING_DIR)
	@log=$$(GATING_DIR)/$(1).log; \
	poppy sim --top rop_gating_tb -nospecify --seed $$(GATING_SEED) --threads 4 --build-threads 4 \
	  $$(GATING_DIR)/models/*.v $$(GATING_MACROS) tb/models/icg_cell.v $(2) $$(GATING_BENCH) \
	  +seed=$$(GATING_SEED) $$(GATING_ARGS) > $$$$log 2>&1; status=$$$$?; \
	$$(call gating_verdict,$(1))
endef

$(eval $(call gating_netlist,synth,$$(GATING_SYNTH_NETLIST)))
$(eval $(call gating_netlist,final,$$(GATING_FINAL_NETLIST)))
