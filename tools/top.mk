TOP_BUILD = build/bytom_rop
TOP_NETLIST = $(TOP_BUILD)/synth/bytom_rop.v
TOP_RESULTS = $(TOP_BUILD)/results/asap7/bytom_rop/base
TOP_CONFIG = flow/bytom_rop/config.mk
TOP_LEFS = $(LEFS) $(BANK_VIEWS)/rop_bank.lef
# The global route hook is a wrapper in this folder that adds a setting of the router's own to
# the project's hook (flow/bytom_rop/global_route_pre.tcl). laypnr's tree builder builds the
# latency set on the partitions' clock pins (flow/bytom_rop/cts_pre.tcl) as skew only with its
# own -latency_as_skew, which reaches CTS_ARGS through CTS_TOOL_ARGS. Every step sources
# tools/pnr_setup.tcl through flow/common/step_setup.tcl (TOOL_SETUP_TCL).
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_BUILD)) FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) \
  BANK_VIEWS=$(abspath $(BANK_VIEWS)) BANK_GDS=$(abspath $(BANK_GDS)) \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/top_global_route_pre.tcl) CTS_TOOL_ARGS=-latency_as_skew \
  TOOL_SETUP_TCL=$(abspath tools/pnr_setup.tcl) \
  PARTITION_HOLD_BUDGETS='slow=$(abspath $(PORT_BUDGET_DIR))/func-SS-min.txt fast=$(abspath $(PORT_BUDGET_DIR))/func-FF-min.txt'
TOP_DONT_USE = $(shell sed -n 's/^override export DONT_USE_CELLS = //p' $(TOP_CONFIG))
TOP_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=bytom_rop RESULTS=$(TOP_RESULTS) LEFS="$(TOP_LEFS)" \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  SLOW_LIBS="$(call corner_libs,SS) $(BANK_VIEWS)/rop_bank_slow.lib" \
  TYPICAL_LIBS="$(call corner_libs,TT) $(BANK_VIEWS)/rop_bank_typical.lib" \
  FAST_LIBS="$(call corner_libs,FF) $(BANK_VIEWS)/rop_bank_fast.lib" \
  $(PNR) -no_init -threads $(THREADS) -exit
TOP_VIEWS = $(BANK_VIEWS)/rop_bank.lef $(BANK_VIEWS)/rop_bank_slow.lib $(BANK_VIEWS)/rop_bank_typical.lib \
  $(BANK_VIEWS)/rop_bank_fast.lib

.PHONY: synth-top floorplan-top global-place-top place-top groute-top

# SYNTHESIS
# The partitions stay instances, timed by their slow view. The commands are those of
# tools/synth.tcl with the partition's view read after the macros. TOP_UNGATED names the
# registers whose only enable is a port in the same cycle, which keep a data select, and the
# valid bits, counters, pointers and state that share an enable.
TOP_UNGATED = u_texture_pipe.stage1_data* u_writeback.wb_data* u_writeback.wb_last u_writeback.out_valid \
  u_return_fifo.ret_data* u_return_fifo.out_valid g_mouth*.u_mouth.return_data* \
  g_mouth*.u_mouth.drain_write_slot* g_mouth*.u_mouth.drain_read_slot* \
  g_mouth*.u_mouth.u_resolver.sample* g_mouth*.u_mouth.u_resolver.final_sample \
  u_tile.clear_index* u_load.beat_count* u_writeback.beat_count*

$(TOP_BUILD)/stamps/synth.md5: FORCE
	$(call stamp,$(bytom_rop_RTL) $(bytom_rop_SDC) $(TOP_VIEWS) tools/top.mk,echo $(bytom_rop_RTL) $(THREADS); $(SYNTH) --version)

$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth.md5 $(TOP_VIEWS)
	mkdir -p $(@D)
	$(SYNTH) -e 'set_thread_count $(THREADS)' \
	  $(foreach lib,$(call corner_libs,SS) $(BANK_VIEWS)/rop_bank_slow.lib,'read_liberty $(lib)') \
	  $(foreach lef,$(TOP_LEFS),'read_lef $(lef)') \
	  'flow_source $(PLATFORM_DIR)/setRC.tcl' \
	  'set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG* DFFASRHQN*}' \
	  'unset_dont_use ICGx1_ASAP7_75t_L' \
	  'set_register_policy keep' 'set_keep_registers' 'set_design_rules -same_polarity' \
	  'set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4 -max_bits 16 -not_behind_gates -except {$(TOP_UNGATED)}' \
	  'read_rtl -top bytom_rop $(bytom_rop_RTL)' \
	  'read_sdc -read_dir /opt/signoff $(bytom_rop_SDC)' \
	  'synthesize -stages $(@D)/stages' \
	  'report_results > $(@D)/results.txt' \
	  'report_cell_usage -flat > $(@D)/cells.txt' \
	  'report_estimate > $(@D)/estimate.txt' \
	  'report_checks -path_count 4 > $(@D)/paths.txt' \
	  'write_register_record -flat $(@D)/registers.tsv' \
	  'write_hints $(@D)/hints' \
	  'write_netlist $@' > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst)' $(@D)/results.txt

synth-top: $(TOP_NETLIST)

# FLOORPLAN
$(TOP_BUILD)/stamps/floorplan.md5: $(TOP_NETLIST) FORCE
	$(call stamp,$(TOP_NETLIST) $(bytom_rop_SDC) $(bytom_rop_FLOORPLAN_TCL) $(TOP_VIEWS),$(call config_sections,$(TOP_CONFIG),DESIGN LIBRARIES FLOORPLAN ROUTING))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan.md5
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(bytom_rop_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

# GLOBAL PLACEMENT
$(TOP_BUILD)/stamps/place.md5: FORCE
	$(call stamp,$(bytom_rop_PLACE_TCL),$(call config_sections,$(TOP_CONFIG),PLACEMENT))

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/stamps/place.md5
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global-place-top: $(TOP_RESULTS)/3_3_place_gp.odb

# PLACEMENT
$(TOP_BUILD)/stamps/reports.md5: FORCE
	$(call stamp,flow/common/load_layout.tcl flow/common/export_placed.tcl flow/bytom_rop/picture.tcl,true)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_BUILD)/stamps/reports.md5
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TOP_SESSION) flow/common/export_placed.tcl > $(TOP_BUILD)/export_placed.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/export_placed.log; exit 1; }
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_LEFS)" DEF=$(TOP_BUILD)/placed.def IMAGE=$(TOP_BUILD)/placed.png \
	  openroad -no_init -exit -gui flow/bytom_rop/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }
	@cat $(TOP_BUILD)/placed_summary.txt

place-top: $(TOP_RESULTS)/3_place.odb

# GLOBAL ROUTE
# A trial global route of the placed design, ahead of the clock tree, for congestion and the
# spine's track use.
$(TOP_BUILD)/groute.odb: $(TOP_RESULTS)/3_place.odb flow/bytom_rop/global_route.tcl
	MIN_ROUTING_LAYER=$(TOP_MIN_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) $(TOP_SESSION) flow/bytom_rop/global_route.tcl > $(TOP_BUILD)/groute.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/groute.log; exit 1; }
	@cat $(TOP_BUILD)/groute_summary.txt

groute-top: $(TOP_BUILD)/groute.odb

.PHONY: cts-top route-top repair-top final-top top-skew

# CLOCK TREE
$(TOP_BUILD)/stamps/cts.md5: FORCE
	$(call stamp,$(bytom_rop_SDC) $(bytom_rop_CTS_TCL),$(call config_sections,$(TOP_CONFIG),CLOCK))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/stamps/cts.md5
	$(TOP_FLOW) do-4_1_cts do-4_cts
	@echo "laypnr: clock tree timing in $(TOP_BUILD)/cts_summary.txt"
	@CORNER="slow fast" ODB=4_cts.odb SDC=$(TOP_RESULTS)/4_cts.sdc PARASITICS=placement SUMMARY=$(TOP_BUILD)/cts_summary.txt \
	  $(TOP_SESSION) flow/common/stage_summary.tcl > $(TOP_BUILD)/cts_summary.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/cts_summary.log; exit 1; }
	@cat $(TOP_BUILD)/cts_summary.txt

cts-top: $(TOP_RESULTS)/4_cts.odb

# GLOBAL ROUTE
# Detailed routing starts only from a global route with no gcell edge beyond its real tracks, at
# the first route and after repair, and whose slacks on the global routes miss by no more than
# TOP_ROUTE_GATE_PS. As in the partition, an edge over the capacity that the layer adjustments
# leave (the congestion report's overflow) passes only where laypnr's GRT-9010 says that every
# such edge still has free tracks.
TOP_ROUTE_GATE_PS ?= 15
TOP_LOGS = $(TOP_BUILD)/logs/asap7/bytom_rop/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/bytom_rop/base
$(TOP_BUILD)/stamps/grt.md5: FORCE
	$(call stamp,$(bytom_rop_GRT_TCL) tools/top_global_route_pre.tcl,$(call config_sections,$(TOP_CONFIG),GLOBAL))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/stamps/grt.md5
	rm -f $(TOP_BUILD)/route_gate.passed
	$(TOP_FLOW) do-5_1_grt

$(TOP_BUILD)/route_gate.passed: $(TOP_RESULTS)/5_1_grt.odb
	@grep -A30 'Final congestion report' $(TOP_LOGS)/5_1_grt.log | grep -E '^(Layer|Total|M[0-9])' \
	  > $(TOP_BUILD)/grt_congestion.txt || true
	@cat $(TOP_BUILD)/grt_congestion.txt $(TOP_REPORTS)/5_1_grt_summary.txt
	@overflow=$$(awk '$$1 == "Total" { print $$NF }' $(TOP_BUILD)/grt_congestion.txt | tail -1); \
	  test -n "$$overflow" || { echo "global route gate: no congestion report in the log"; exit 1; }; \
	  test "$$overflow" -eq 0 || ! grep 'GRT-9010' $(TOP_LOGS)/5_1_grt.log | grep -qv 'all have free tracks' \
	    || { echo "global route gate: overflow $$overflow, edges beyond their tracks"; exit 1; }; \
	  test "$$overflow" -eq 0 || grep -q 'GRT-9010' $(TOP_LOGS)/5_1_grt.log \
	    || { echo "global route gate: overflow $$overflow and no GRT-9010 account of it"; exit 1; }; \
	  echo "global route: overflow $$overflow over the adjusted capacity"
	@last=$$(grep 'GRT-9010' $(TOP_LOGS)/5_1_grt.log | tail -1); echo "after repair: $${last:-no edge over its adjusted capacity}"; \
	  test -z "$$last" || echo "$$last" | grep -q 'all have free tracks' || { echo "global route gate: edges beyond their tracks after repair"; exit 1; }
	@awk -v limit=-$(TOP_ROUTE_GATE_PS) '$$1 ~ /_slack_ps$$/ && $$2 < limit { print "global route gate: " $$0; bad = 1 } \
	  END { exit bad }' $(TOP_REPORTS)/5_1_grt_summary.txt
	touch $@

# DETAILED ROUTE
$(TOP_BUILD)/stamps/drt.md5: FORCE
	$(call stamp,$(bytom_rop_DRT_TCL),$(call config_sections,$(TOP_CONFIG),DETAILED))

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_BUILD)/route_gate.passed $(TOP_BUILD)/stamps/drt.md5
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell
	@grep -E 'Number of violations|^Total wire length =|^Total number of vias' $(TOP_LOGS)/5_2_route.log | tail -3

route-top: $(TOP_RESULTS)/5_3_fillcell.odb

# PARTITION PORT BUDGETS
# The partition's own hold slack at each port against its budgets, at SS and FF, from its final
# layout, as flat timing reads it. The post-route repair pads the registers that capture from a
# partition output up to these figures less flat timing's tolerance.
PORT_BUDGET_DIR = build/rop_bank/port-budgets
PORT_BUDGETS = $(PORT_BUDGET_DIR)/func-SS-min.txt $(PORT_BUDGET_DIR)/func-FF-min.txt
PORT_BUDGET_SDC = constraints/rop_bank/func.sdc constraints/rop_bank/rop_bank.sdc constraints/rop_bank/budgets.sdc

$(PORT_BUDGETS) &: build/rop_bank/results/asap7/rop_bank/base/6_final.gds scripts/flat_timing.tcl $(PORT_BUDGET_SDC)
	mkdir -p $(PORT_BUDGET_DIR)
	@for corner in SS FF; do \
	  case $$corner in SS) libs="$(call corner_libs,SS)";; FF) libs="$(call corner_libs,FF)";; esac; \
	  echo "laypnr: partition port budgets, func mode, hold at $$corner"; \
	  LEVEL=partition MODE=func CHECK=min LIBS="$$libs" \
	    BANK_NETLIST=build/rop_bank/results/asap7/rop_bank/base/6_final.v \
	    BANK_SPEF=build/rop_bank/results/asap7/rop_bank/base/6_final.spef BANK_SDC="$(PORT_BUDGET_SDC)" \
	    BUDGET=$(PORT_BUDGET_DIR)/func-$$corner-min.txt REPORT= \
	    $(PNR) -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl > $(PORT_BUDGET_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(PORT_BUDGET_DIR)/$$corner.log; rm -f $(PORT_BUDGETS); exit 1; }; \
	done

# REPAIR AFTER ROUTING
# The post-route repair works on the routed database and writes the route stage's result, which the
# finishing steps read.
$(TOP_BUILD)/stamps/repair.md5: $(PORT_BUDGETS) FORCE
	$(call stamp,$(bytom_rop_SDC) $(bytom_rop_REPAIR_TCL) $(PORT_BUDGETS),$(call config_sections,$(TOP_CONFIG),REPAIR))

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_BUILD)/stamps/repair.md5
	$(TOP_FLOW) run RUN_SCRIPT=$(abspath $(firstword $(bytom_rop_REPAIR_TCL))) RUN_LOG_NAME_STEM=5_4_repair > /dev/null \
	  || { tail -20 $(TOP_LOGS)/5_4_repair.log; exit 1; }
	@grep 'FLW-0950' $(TOP_LOGS)/5_4_repair.log
	@paste $(TOP_REPORTS)/5_4_repair_before.txt $(TOP_REPORTS)/5_4_repair_after.txt | awk '{ print $$1, $$2, "->", $$4 }'

repair-top: $(TOP_RESULTS)/5_route.odb

# FINISH
# The final report of the flow reads the extraction once for both corners, so the summary of
# each mode is timed again with the SPEF read for each corner. KLayout merges the GDS.
$(TOP_BUILD)/stamps/final.md5: FORCE
	$(call stamp,$(bytom_rop_SDC) $(bytom_rop_FINAL_TCL) $(BANK_GDS),$(call config_sections,$(TOP_CONFIG),FINISH))

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/stamps/final.md5
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@$(foreach mode,$(bytom_rop_MODES),sdc_$(mode)="$(abspath $(bytom_rop_MODE_SDC_$(mode)))") ; \
	for mode in $(bytom_rop_MODES); do \
	  echo "laypnr: final timing, $$mode mode, both corners"; \
	  eval "files=\$$sdc_$$mode"; \
	  CORNER="slow fast" ODB=6_final.odb SPEF=$(TOP_RESULTS)/6_final.spef SDC="$$files" SUMMARY=$(TOP_BUILD)/final_$$mode.txt \
	    $(TOP_SESSION) flow/bytom_rop/final_summary.tcl > $(TOP_BUILD)/final_$$mode.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/final_$$mode.log; exit 1; }; \
	  cat $(TOP_BUILD)/final_$$mode.txt; \
	done
	@echo "openroad: picture $(TOP_BUILD)/final.png"
	@QT_QPA_PLATFORM=offscreen LEFS="$(TOP_LEFS)" DEF=$(TOP_RESULTS)/6_final.def IMAGE=$(TOP_BUILD)/final.png \
	  openroad -no_init -exit -gui flow/bytom_rop/picture.tcl > $(TOP_BUILD)/final_picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/final_picture.log; exit 1; }

final-top: $(TOP_RESULTS)/6_final.gds

# PORT REGISTER SKEW
# Clock arrival at the port registers of the final layout, one session a corner. The top's port
# registers are held only to 30 ps from the mean, so the spread limit is twice that. Each register
# on a partition's port paths is held within the budgets' skew of the partition's mean arrival,
# which the partition's own check gives at the same corner. The skew is the one that the partition
# budgets carry, unless TOP_SKEW_BUDGET_PS is given.
TOP_SKEW_BUDGET_PS ?= $(shell sed -n 's/^set budget_skew \([0-9.]*\)$$/\1/p' constraints/rop_bank/budgets.sdc)
top-skew: $(TOP_RESULTS)/6_final.gds bank-skew
	@$(MAKE) --no-print-directory skew-final

# The same on the final layout of variant SKEW_VARIANT (eco1 for ECO 1), which it never rebuilds.
SKEW_VARIANT ?= base
SKEW_RESULTS = $(TOP_BUILD)/results/asap7/bytom_rop/$(SKEW_VARIANT)
SKEW_DIR ?= $(TOP_BUILD)/skew
SKEW_SESSION = $(subst RESULTS=$(TOP_RESULTS),RESULTS=$(SKEW_RESULTS),$(TOP_SESSION))

.PHONY: skew-final
skew-final:
	@mkdir -p $(SKEW_DIR)
	@budget="$(TOP_SKEW_BUDGET_PS)"; case "$$budget" in *" "*|"") echo "no single skew in the partition budgets: '$$budget'"; exit 1;; esac; \
	status=0; for corner in slow typical fast; do \
	  bank=build/rop_bank/skew/$$corner.txt; \
	  range=$$(sed -n 's/.*port registers .* from \([0-9.-]*\) to \([0-9.-]*\) ps.*/\1 \2/p' $$bank); \
	  mean=$$(sed -n 's/.*insertion delay mean \([0-9.-]*\) ps.*/\1/p' $$bank); \
	  [ -n "$$range" ] && [ -n "$$mean" ] || { echo "no boundary register range or mean arrival in $$bank"; status=1; continue; }; \
	  SPREAD_LIMIT_PS=60 PARTITION_CELLS="u_bank*" PARTITION_PORT_RANGE="$$range" PARTITION_MEAN_PS=$$mean \
	  PARTITION_BUDGET_SKEW_PS=$$budget \
	  CORNER=$$corner ODB=6_final.odb SPEF=$(SKEW_RESULTS)/6_final.spef SDC="$(abspath $(bytom_rop_MODE_SDC_func))" \
	    REPORT=$(SKEW_DIR)/$$corner.txt $(SKEW_SESSION) scripts/check_port_skew.tcl > $(SKEW_DIR)/$$corner.log 2>&1 \
	    || status=1; \
	  cat $(SKEW_DIR)/$$corner.txt 2>/dev/null || { tail -5 $(SKEW_DIR)/$$corner.log; status=1; }; \
	done; exit $$status
