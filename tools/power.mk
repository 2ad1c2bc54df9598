# Idle power of both levels from their final netlists, simulated in Poppy.

# POWER_BUILD names the build folder that is measured. Its netlists, the partition's typical view
# and the sign-off command's TT parasitics are read and never rebuilt from here.
POWER_BUILD ?= build
POWER_DIR ?= $(POWER_BUILD)/own-checks/power
POWER_RUN ?= commit $(shell git rev-parse --short HEAD 2>/dev/null), build folder $(POWER_BUILD)
POWER_PERIOD_PS ?= 889
POWER_WINDOW_CYCLE ?= 512
POWER_CYCLES ?= 2000
# The window must hold at least this many idle cycles, however many the bench is asked for.
POWER_MIN_CYCLES = 2000
POWER_SEED ?= 1
POWER_JOBS ?= 4
# The release whose idle figures the run is judged against, with the largest ratio allowed.
POWER_BASELINE ?= runs/idle-power-release-1.1.json
POWER_MAX_RATIO ?= 0.5
FLOW_HOME ?= /opt/orfs/flow

POWER_BANK_NETLIST ?= $(POWER_BUILD)/rop_bank/results/asap7/rop_bank/base/6_final.v
POWER_TOP_NETLIST ?= $(POWER_BUILD)/bytom_rop/results/asap7/bytom_rop/base/6_final.v
POWER_BANK_SPEF ?= $(POWER_BUILD)/signoff/rop_bank/parasitics/TT.spef
POWER_TOP_SPEF ?= $(POWER_BUILD)/signoff/bytom_rop/parasitics/TT.spef
POWER_BANK_VIEW ?= $(POWER_BUILD)/rop_bank/views/rop_bank_typical.lib
POWER_LIBRARIES = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(POWER_LIBRARIES)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))
POWER_SRAM_LIBERTY = $(POWER_LIBRARIES)/fakeregfile_128x64.lib $(POWER_LIBRARIES)/fakeregfile_64x64.lib
POWER_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
POWER_MODELS = $(POWER_DIR)/models/stamp

.PHONY: idle-sim idle-power idle-power-tests

# LVT AND SLVT MODELS
# The kit ships RVT models only. The copies are renamed at run time, and the LVT clock gate is left
# out because tb/models/icg_cell.v models it.
$(POWER_MODELS): $(POWER_KIT_MODELS)
	@test -n "$(POWER_KIT_MODELS)" || { echo "IDLE POWER FAIL: no cell models under $(FLOW_HOME)"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	@for model in $(POWER_KIT_MODELS); do \
	  name=$$(basename $$model); \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(@D)/$$(echo $$name | sed s/RVT/SLVT/); \
	  awk '/^module ICGx1_ASAP7_75t_R /{skip=1} !skip{print} /^endmodule/{skip=0}' $$model \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(@D)/$$(echo $$name | sed s/RVT/LVT/); \
	done
	touch $@

# IDLE SIMULATION
# Both netlists run together, so that one run gives the activity of the top and of every partition
# instance. The activity is counted from the rising edge that opens the bench's window to the end.
idle-sim: $(POWER_MODELS)
	@for file in $(POWER_BANK_NETLIST) $(POWER_TOP_NETLIST); do \
	  test -r $$file || { echo "IDLE POWER FAIL: missing input $$file"; exit 1; }; done
	@mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/idle.saif
	poppy sim -nospecify --top rop_idle_tb --threads 4 --build-threads 4 --seed $(POWER_SEED) \
	  $(POWER_DIR)/models/*.v $(POWER_BANK_NETLIST) $(POWER_TOP_NETLIST) -f tests/power/idle.f \
	  +period_ps=$(POWER_PERIOD_PS) +window_cycle=$(POWER_WINDOW_CYCLE) +idle_cycles=$(POWER_CYCLES) \
	  --activity $(POWER_DIR)/idle.saif --activity-scope rop_idle_tb.dut \
	  --activity-from $$(( $(POWER_WINDOW_CYCLE) * $(POWER_PERIOD_PS) )) \
	  > $(POWER_DIR)/idle-sim.log 2>&1; status=$$?; \
	  grep -E "^IDLE" $(POWER_DIR)/idle-sim.log; \
	  test $$status -eq 0 && grep -q "^IDLE PASS" $(POWER_DIR)/idle-sim.log

# IDLE POWER
# The script checks its inputs, the window and the annotation before it gives any figure.
idle-power: idle-sim
	python3 tests/power/idle_power.py --activity $(POWER_DIR)/idle.saif \
	  --simulation-log $(POWER_DIR)/idle-sim.log --scope rop_idle_tb.dut \
	  --cycles $(POWER_MIN_CYCLES) --period-ps $(POWER_PERIOD_PS) \
	  $(foreach file,$(POWER_LIBERTY),--liberty $(file)) \
	  $(foreach file,$(POWER_SRAM_LIBERTY),--sram-liberty $(file)) \
	  --top bytom_rop=$(POWER_TOP_NETLIST),$(POWER_TOP_SPEF) \
	  --partition rop_bank=$(POWER_BANK_NETLIST),$(POWER_BANK_SPEF),$(POWER_BANK_VIEW) \
	  --jobs $(POWER_JOBS) --run "$(POWER_RUN)" --out $(POWER_DIR) \
	  $(if $(POWER_BASELINE),--baseline $(POWER_BASELINE) --max-ratio $(POWER_MAX_RATIO))

idle-power-tests:
	python3 -m pytest -q tests/power
