# MEASUREMENTS OF A BUILT RELEASE
# Timing sessions of laypnr on the layouts of a finished build, one corner a session unless a
# target says otherwise, and the tables that scripts/measure_tables.py makes of them. MEASURE_BUILD
# holds rop_bank/ and bytom_rop/ as make leaves them in build/ (or a copy of a release build),
# MEASURE_SIGNOFF the sign-off command's output folders of both levels, and MEASURE_OLD an older
# build with its checkout MEASURE_OLD_CHECKOUT for the setup path comparison. Nothing here starts
# a layout step.
MEASURE_BUILD ?= build
MEASURE_SIGNOFF ?= $(MEASURE_BUILD)/signoff
MEASURE_OLD ?=
MEASURE_OLD_CHECKOUT ?=
MEASURE_OUT ?= build/measure
MEASURE_WORST ?= 20

MEASURE_BANK = $(MEASURE_BUILD)/rop_bank/results/asap7/rop_bank/base
MEASURE_TOP = $(MEASURE_BUILD)/bytom_rop/results/asap7/bytom_rop/base
MEASURE_VIEWS = $(MEASURE_BUILD)/rop_bank/views
MEASURE_BANK_SDC = $(abspath $(rop_bank_MODE_SDC_func))
MEASURE_TOP_SDC = $(abspath $(bytom_rop_MODE_SDC_func))
MEASURE_LIBS = SLOW_LIBS="$(call corner_libs,SS) $(1)" TYPICAL_LIBS="$(call corner_libs,TT) $(2)" \
  FAST_LIBS="$(call corner_libs,FF) $(3)"
MEASURE_BANK_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(LEFS)" RESULTS=$(MEASURE_BANK) \
  $(call MEASURE_LIBS,,,) $(PNR) -no_init -threads $(THREADS) -exit
MEASURE_TOP_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(LEFS) $(MEASURE_VIEWS)/rop_bank.lef" RESULTS=$(MEASURE_TOP) \
  $(call MEASURE_LIBS,$(MEASURE_VIEWS)/rop_bank_slow.lib,$(MEASURE_VIEWS)/rop_bank_typical.lib,$(MEASURE_VIEWS)/rop_bank_fast.lib) \
  $(PNR) -no_init -threads $(THREADS) -exit
MEASURE_OLD_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(LEFS)" RESULTS=$(MEASURE_OLD)/rop_bank/results/asap7/rop_bank/base \
  $(call MEASURE_LIBS,,,) $(PNR) -no_init -threads $(THREADS) -exit
MEASURE_OLD_SDC = $(foreach sdc,$(rop_bank_MODE_SDC_func),$(MEASURE_OLD_CHECKOUT)/$(sdc))

# A session that leaves no table, or an empty one, fails with the end of its log.
measure_session = $(2) > $(1).log 2>&1 && test -s $(1) || { tail -20 $(1).log; exit 1; }

.PHONY: measure measure-clock measure-setup measure-hold measure-repair measure-stages

# CLOCK LATENCY BY SEGMENT
measure-clock:
	@mkdir -p $(MEASURE_OUT)
	@for corner in slow typical fast; do \
	  echo "laypnr: clock latency, $$corner corner"; \
	  $(call measure_session,$(MEASURE_OUT)/bank_clock_$$corner.tsv,CORNER=$$corner ODB=6_final.odb \
	    SPEF=$(MEASURE_BANK)/6_final.spef SDC="$(MEASURE_BANK_SDC)" REPORT=$(MEASURE_OUT)/bank_clock_$$corner.tsv \
	    $(MEASURE_BANK_SESSION) scripts/clock_latency.tcl); \
	  $(call measure_session,$(MEASURE_OUT)/top_clock_$$corner.tsv,CORNER=$$corner ODB=6_final.odb \
	    SPEF=$(MEASURE_TOP)/6_final.spef SDC="$(MEASURE_TOP_SDC)" REPORT=$(MEASURE_OUT)/top_clock_$$corner.tsv \
	    $(MEASURE_TOP_SESSION) scripts/clock_latency.tcl); \
	done
	python3 scripts/measure_tables.py clock --dir $(MEASURE_OUT) > $(MEASURE_OUT)/clock.txt
	@cat $(MEASURE_OUT)/clock.txt

# WORST SETUP PATHS OF THE PARTITION
# At SS in the functional mode, then the same endpoints on the older layout with its own constraints.
measure-setup:
	@mkdir -p $(MEASURE_OUT)
	@test -n "$(MEASURE_OLD)" -a -n "$(MEASURE_OLD_CHECKOUT)" || { echo "MEASURE_OLD and MEASURE_OLD_CHECKOUT must name the older build"; exit 1; }
	@echo "laypnr: worst setup paths, slow corner"
	@$(call measure_session,$(MEASURE_OUT)/bank_setup.tsv,CORNER=slow ODB=6_final.odb SPEF=$(MEASURE_BANK)/6_final.spef \
	  SDC="$(MEASURE_BANK_SDC)" WORST_SETUP=$(MEASURE_WORST) REPORT=$(MEASURE_OUT)/bank_setup.tsv \
	  $(MEASURE_BANK_SESSION) scripts/endpoint_slack.tcl)
	awk -F'\t' 'NR > 1 { print $$3 }' $(MEASURE_OUT)/bank_setup.tsv > $(MEASURE_OUT)/bank_setup_endpoints.txt
	@echo "laypnr: the same endpoints on the older layout"
	@$(call measure_session,$(MEASURE_OUT)/bank_setup_old.tsv,CORNER=slow ODB=6_final.odb \
	  SPEF=$(MEASURE_OLD)/rop_bank/results/asap7/rop_bank/base/6_final.spef SDC="$(MEASURE_OLD_SDC)" SIDES=max \
	  ENDPOINTS=$(MEASURE_OUT)/bank_setup_endpoints.txt REPORT=$(MEASURE_OUT)/bank_setup_old.tsv \
	  $(MEASURE_OLD_SESSION) scripts/endpoint_slack.tcl)
	python3 scripts/measure_tables.py setup --dir $(MEASURE_OUT) > $(MEASURE_OUT)/setup.txt
	@cat $(MEASURE_OUT)/setup.txt

# HOLD SLACK OF THE FLOW AGAINST THE SIGN-OFF'S, AT FF
measure-hold:
	@mkdir -p $(MEASURE_OUT)
	@echo "laypnr: hold slack of every endpoint, fast corner"
	@$(call measure_session,$(MEASURE_OUT)/bank_hold_fast.tsv,CORNER=fast ODB=6_final.odb SPEF=$(MEASURE_BANK)/6_final.spef \
	  SDC="$(MEASURE_BANK_SDC)" ALL_HOLD=1 REPORT=$(MEASURE_OUT)/bank_hold_fast.tsv $(MEASURE_BANK_SESSION) scripts/endpoint_slack.tcl)
	@$(call measure_session,$(MEASURE_OUT)/top_hold_fast.tsv,CORNER=fast ODB=6_final.odb SPEF=$(MEASURE_TOP)/6_final.spef \
	  SDC="$(MEASURE_TOP_SDC)" ALL_HOLD=1 REPORT=$(MEASURE_OUT)/top_hold_fast.tsv $(MEASURE_TOP_SESSION) scripts/endpoint_slack.tcl)
	python3 scripts/measure_tables.py margin --dir $(MEASURE_OUT) \
	  --signoff rop_bank=$(MEASURE_SIGNOFF)/rop_bank/timing/func/FF/sta.tsv \
	  --signoff bytom_rop=$(MEASURE_SIGNOFF)/bytom_rop/timing/func/FF/sta.tsv > $(MEASURE_OUT)/margin.txt
	@cat $(MEASURE_OUT)/margin.txt

# HOLD BUFFERS BY STAGE AND BY CLASS
# The instance lists of each stage's database, and the clocks at both ends of the path that each
# hold buffer serves, from the final netlist and the clock table at FF.
MEASURE_STAGES = 3_place 4_cts 5_1_grt 5_3_fillcell 5_route
measure-stages:
	@mkdir -p $(MEASURE_OUT)
	@for stage in $(MEASURE_STAGES); do \
	  echo "laypnr: instances of $$stage"; \
	  $(call measure_session,$(MEASURE_OUT)/bank_cells_$$stage.tsv,ODB=$$stage.odb REPORT=$(MEASURE_OUT)/bank_cells_$$stage.tsv \
	    $(MEASURE_BANK_SESSION) scripts/instance_list.tcl); \
	  $(call measure_session,$(MEASURE_OUT)/top_cells_$$stage.tsv,ODB=$$stage.odb REPORT=$(MEASURE_OUT)/top_cells_$$stage.tsv \
	    $(MEASURE_TOP_SESSION) scripts/instance_list.tcl); \
	done
	python3 scripts/hold_classes.py --level rop_bank --netlist $(MEASURE_BANK)/6_final.v --dir $(MEASURE_OUT) --prefix bank \
	  --stages "$(MEASURE_STAGES)" --signoff $(MEASURE_SIGNOFF)/rop_bank/timing/func/FF/sta.tsv > $(MEASURE_OUT)/classes_bank.txt
	python3 scripts/hold_classes.py --level bytom_rop --netlist $(MEASURE_TOP)/6_final.v --dir $(MEASURE_OUT) --prefix top \
	  --stages "$(MEASURE_STAGES)" --signoff $(MEASURE_SIGNOFF)/bytom_rop/timing/func/FF/sta.tsv > $(MEASURE_OUT)/classes_top.txt
	@cat $(MEASURE_OUT)/classes_bank.txt $(MEASURE_OUT)/classes_top.txt

# HOLD REPAIR AFTER ROUTING AT THE TOP
# The endpoints below the hold buffers that the post-route repair added, timed before and after it at three
# corners in one session, as the repair loads its corners.
measure-repair: measure-stages
	python3 scripts/hold_classes.py --level bytom_rop --netlist $(MEASURE_TOP)/6_final.v --dir $(MEASURE_OUT) --prefix top \
	  --stages "$(MEASURE_STAGES)" --signoff $(MEASURE_SIGNOFF)/bytom_rop/timing/func/FF/sta.tsv --repair-endpoints $(MEASURE_OUT)/repair_endpoints.txt > /dev/null
	@echo "laypnr: repaired endpoints before and after"
	@$(call measure_session,$(MEASURE_OUT)/repair_before.tsv,CORNER="slow typical fast" ODB=5_3_fillcell.odb \
	  SPEF=$(MEASURE_TOP)/5_4_repair_before.spef SDC="$(MEASURE_TOP_SDC)" ENDPOINTS=$(MEASURE_OUT)/repair_endpoints.txt SIDES="min max" \
	  REPORT=$(MEASURE_OUT)/repair_before.tsv $(MEASURE_TOP_SESSION) scripts/endpoint_slack.tcl)
	@$(call measure_session,$(MEASURE_OUT)/repair_after.tsv,CORNER="slow typical fast" ODB=5_route.odb \
	  SPEF=$(MEASURE_TOP)/5_4_repair_after.spef SDC="$(MEASURE_TOP_SDC)" ENDPOINTS=$(MEASURE_OUT)/repair_endpoints.txt SIDES="min max" \
	  REPORT=$(MEASURE_OUT)/repair_after.tsv $(MEASURE_TOP_SESSION) scripts/endpoint_slack.tcl)
	python3 scripts/measure_tables.py repair --dir $(MEASURE_OUT) > $(MEASURE_OUT)/repair.txt
	@cat $(MEASURE_OUT)/repair.txt

measure: measure-clock measure-setup measure-hold measure-repair
