# Scan shift simulation of the routed netlists in Poppy.

FLOW_HOME ?= /opt/orfs/flow
SCAN_DIR ?= build/own-checks/scan
SCAN_BANK_NETLIST ?= build/rop_bank/results/asap7/rop_bank/base/6_final.v
SCAN_TOP_NETLIST ?= build/bytom_rop/results/asap7/bytom_rop/base/6_final.v
SCAN_SEED ?= 1
# The longest top chain sets the shift cycles of one load. It may be at most this many percent
# over the mean of all 36 chains.
SCAN_BALANCE_PERCENT = 10
SCAN_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_MODELS = $(SCAN_DIR)/models/stamp
SCAN_SIM = poppy sim --top scan_shift_tb -nospecify --threads 4 --build-threads 4 --seed $(SCAN_SEED) +seed=$(SCAN_SEED) \
  $(SCAN_DIR)/models/*.v rtl/macros/fakeregfile_128x64.v rtl/macros/fakeregfile_64x64.v tb/models/icg_cell.v

.PHONY: scan-bank scan-top scan-models

# LVT AND SLVT MODELS
# The kit ships RVT models only. The LVT and SLVT copies are renamed at run time, and the LVT
# clock gate is left out because tb/models/icg_cell.v models it.
$(SCAN_MODELS): $(SCAN_KIT_MODELS)
	@test -n "$(SCAN_KIT_MODELS)" || { echo "SCAN FAIL: no cell models under $(FLOW_HOME)"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	@for model in $(SCAN_KIT_MODELS); do \
	  name=$$(basename $$model); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(@D)/$$(echo $$name | sed s/RVT/SLVT/); \
	  awk '/^module ICGx1_ASAP7_75t_R /{skip=1} !skip{print} /^endmodule/{skip=0}' $$model \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(@D)/$$(echo $$name | sed s/RVT/LVT/); \
	done
	touch $@

scan-models: $(SCAN_MODELS)

# The netlists are read as they are and never rebuilt from here.
scan_require = @for file in $(1); do test -r $$file || { echo "SCAN FAIL: missing input $$file"; exit 1; }; done

# PARTITION
scan-bank: $(SCAN_MODELS)
	$(call scan_require,$(SCAN_BANK_NETLIST))
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_trace.py $(SCAN_BANK_NETLIST) --width 4 \
	  --json $(SCAN_DIR)/rop_bank.json --plusargs $(SCAN_DIR)/rop_bank.args
	$(SCAN_SIM) +define+SCAN_TOP=rop_bank -G WIDTH=4 $(SCAN_BANK_NETLIST) tests/scan/scan_shift_tb.sv \
	  -f $(SCAN_DIR)/rop_bank.args > $(SCAN_DIR)/rop_bank.log 2>&1; status=$$?; \
	  grep -E "^SCAN" $(SCAN_DIR)/rop_bank.log; \
	  test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/rop_bank.log

# TOP LEVEL
# The partition's chains are traced in its own netlist and counted into the top chains that
# pass through it. An unbalanced set of chains fails in the trace, before the simulation.
scan-top: $(SCAN_MODELS)
	$(call scan_require,$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST))
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_trace.py $(SCAN_BANK_NETLIST) --width 4 \
	  --json $(SCAN_DIR)/rop_bank.json --plusargs $(SCAN_DIR)/rop_bank.args
	python3 scripts/scan_trace.py $(SCAN_TOP_NETLIST) --width 36 --block rop_bank=$(SCAN_DIR)/rop_bank.json \
	  --balance $(SCAN_BALANCE_PERCENT) --json $(SCAN_DIR)/bytom_rop.json --plusargs $(SCAN_DIR)/bytom_rop.args
	$(SCAN_SIM) +define+SCAN_TOP=bytom_rop -G WIDTH=36 $(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST) \
	  tests/scan/scan_shift_tb.sv -f $(SCAN_DIR)/bytom_rop.args > $(SCAN_DIR)/bytom_rop.log 2>&1; status=$$?; \
	  grep -E "^SCAN" $(SCAN_DIR)/bytom_rop.log; \
	  test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/bytom_rop.log
