FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SYNTH = gatesyn
PNR = /usr/local/bin/laypnr
EQCHECK = eqcheck
THREADS = 4
LIBS = $(PLATFORM_DIR)/lib/NLDM
MACROS = fakeregfile_128x64 fakeregfile_64x64
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
       $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
       $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
       $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Liberty of the LVT and SLVT cells at one corner (SS, TT or FF), macros last.
corner_libs = $(foreach vt,LVT SLVT,$(LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIBS)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz))) \
  $(foreach macro,$(MACROS),$(LIBS)/$(macro).lib)

# The sections of a flow configuration whose settings a stage reads.
config_sections = awk '/^\# [A-Z ]+$$/ { keep = index(" $(2) ", " " $$2 " ") } keep' $(1)

# A content stamp: the file is rewritten only when the sums of its inputs or its text change,
# so that make redoes a stage for a changed input and never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# Rules for design $(1), with targets named after $(2). The including file sets $(1)_RTL (package
# first), $(1)_SDC (the flow's constraints, read in order as one file), the hooks that each stage reads ($(1)_FLOORPLAN_TCL, $(1)_PLACE_TCL,
# $(1)_CTS_TCL, $(1)_GRT_TCL, $(1)_DRT_TCL), the post-route repair script first in $(1)_REPAIR_TCL, and for
# each name in $(1)_MODES the SDC files of that sign-off mode as $(1)_MODE_SDC_name.
define flow_design
$(1)_BUILD = build/$(1)
$(1)_NETLIST = $$($(1)_BUILD)/synth/$(1).v
$(1)_RESULTS = $$($(1)_BUILD)/results/asap7/$(1)/base
$(1)_REPORTS = $$($(1)_BUILD)/reports/asap7/$(1)/base
$(1)_LOGS = $$($(1)_BUILD)/logs/asap7/$(1)/base
$(1)_CONFIG = flow/$(1)/config.mk
$(1)_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) WORK_HOME=$$(abspath $$($(1)_BUILD)) FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$$(abspath $$($(1)_NETLIST)) \
  TOOL_SETUP_TCL=$(abspath tools/pnr_setup.tcl)
$(1)_SESSION = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(1) RESULTS=$$($(1)_RESULTS) LEFS="$(LEFS)" \
  SLOW_LIBS="$$(call corner_libs,SS)" TYPICAL_LIBS="$$(call corner_libs,TT)" FAST_LIBS="$$(call corner_libs,FF)" \
  $(PNR) -no_init -threads $(THREADS) -exit

.PHONY: synth-$(2) floorplan-$(2) global-place-$(2) place-$(2) cts-$(2) route-$(2) repair-$(2) final-$(2) \
  equiv-$(2) $(2)-views $(2)-placed-views $(2)-skew

# SYNTHESIS
$$($(1)_BUILD)/stamps/synth.md5: FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl,echo $$($(1)_RTL) $(THREADS); $(SYNTH) --version)

$$($(1)_NETLIST): $$($(1)_BUILD)/stamps/synth.md5
	mkdir -p $$(@D)
	printf '%s\n' $$($(1)_RTL) > $$(@D)/files.txt
	cat $$($(1)_SDC) > $$(@D)/constraints.sdc
	@echo "gatesyn: tools/synth.tcl, log in $$(@D)/synth.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	  $(SYNTH) tools/synth.tcl $(1) $$(@D)/files.txt $$(@D)/constraints.sdc $$(@D) > $$(@D)/synth.log 2>&1 \
	  || { tail -20 $$(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst)' $$(@D)/results.txt

synth-$(2): $$($(1)_NETLIST)

# FLOORPLAN
$$($(1)_BUILD)/stamps/floorplan.md5: $$($(1)_NETLIST) FORCE
	$$(call stamp,$$($(1)_NETLIST) $$($(1)_SDC) $$($(1)_FLOORPLAN_TCL),$$(call config_sections,$$($(1)_CONFIG),DESIGN LIBRARIES FLOORPLAN ROUTING))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_BUILD)/stamps/floorplan.md5
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cat $$($(1)_SDC) > $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) do-1_synth do-floorplan

floorplan-$(2): $$($(1)_RESULTS)/2_floorplan.odb

# GLOBAL PLACEMENT
$$($(1)_BUILD)/stamps/place.md5: FORCE
	$$(call stamp,$$($(1)_PLACE_TCL),$$(call config_sections,$$($(1)_CONFIG),PLACEMENT))

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_BUILD)/stamps/place.md5
	$$($(1)_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global-place-$(2): $$($(1)_RESULTS)/3_3_place_gp.odb

# PLACEMENT
$$($(1)_BUILD)/stamps/reports.md5: FORCE
	$$(call stamp,flow/common/load_layout.tcl flow/common/export_placed.tcl flow/common/picture.tcl,true)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_BUILD)/stamps/reports.md5
	$$($(1)_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@echo "laypnr: placed timing, summary and DEF in $$($(1)_BUILD)"
	@$$($(1)_SESSION) flow/common/export_placed.tcl > $$($(1)_BUILD)/export_placed.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/export_placed.log; exit 1; }
	@echo "openroad: picture $$($(1)_BUILD)/placed.png"
	@QT_QPA_PLATFORM=offscreen LEFS="$(LEFS)" DEF=$$($(1)_BUILD)/placed.def IMAGE=$$($(1)_BUILD)/placed.png \
	  openroad -no_init -threads $(THREADS) -exit flow/common/picture.tcl > $$($(1)_BUILD)/picture.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/picture.log; exit 1; }
	@cat $$($(1)_BUILD)/placed_summary.txt

place-$(2): $$($(1)_RESULTS)/3_place.odb

# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below. Scan outputs are taken off both designs.
$$($(1)_BUILD)/eqcheck/passed: $$($(1)_RESULTS)/3_3_place_gp.odb $$($(1)_NETLIST)
	rm -rf $$(@D) && mkdir -p $$(@D)/in
	@echo "gatesyn: reference of the RTL without scan_out"
	@$(SYNTH) ref --top $(1) $$(foreach lib,$$(call corner_libs,SS),--lib $$(lib)) --remove-port scan_out \
	  --findings $$(@D)/in/ref.findings -o $$(@D)/in/ref.v $$($(1)_RTL) > $$(@D)/ref.log 2>&1 \
	  || { tail -20 $$(@D)/ref.log; exit 1; }
	cp -r $$($(1)_BUILD)/synth/hints $$(@D)/in/hints
	@echo "laypnr: netlist of 3_3_place_gp.odb without scan_out"
	@CORNER=slow ODB=3_3_place_gp.odb NETLIST=$$(abspath $$(@D))/in/net.v REMOVE_PORTS=scan_out \
	  $$($(1)_SESSION) flow/common/write_netlist.tcl > $$(@D)/netlist.log 2>&1 \
	  || { tail -20 $$(@D)/netlist.log; exit 1; }
	@libs=$$$$(printf "'%s', " $$(call corner_libs,SS)); \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$$${libs%, }]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; } > $$(@D)/job.yaml
	@echo "eqcheck: $$(@D)/job.yaml"
	@cd $$$$(realpath $$(@D)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; tail -5 eqcheck.log; echo "eqcheck exit $$$$status"; test $$$$status -eq 0
	touch $$@

equiv-$(2): $$($(1)_BUILD)/eqcheck/passed

# CLOCK TREE
$$($(1)_BUILD)/stamps/cts.md5: FORCE
	$$(call stamp,$$($(1)_SDC) $$($(1)_CTS_TCL),$$(call config_sections,$$($(1)_CONFIG),CLOCK))

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_BUILD)/stamps/cts.md5
	$$($(1)_FLOW) do-4_1_cts do-4_cts
	@echo "laypnr: clock tree timing in $$($(1)_BUILD)/cts_summary.txt"
	@CORNER="slow fast" ODB=4_cts.odb SDC=$$($(1)_RESULTS)/4_cts.sdc PARASITICS=placement SUMMARY=$$($(1)_BUILD)/cts_summary.txt \
	  $$($(1)_SESSION) flow/common/stage_summary.tcl > $$($(1)_BUILD)/cts_summary.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/cts_summary.log; exit 1; }
	@cat $$($(1)_BUILD)/cts_summary.txt

cts-$(2): $$($(1)_RESULTS)/4_cts.odb

# GLOBAL ROUTE
# Detailed routing starts only from a global route with no gcell edge beyond its real tracks,
# and whose setup and hold, as the hook measured them on the global routes, miss by no more
# than ROUTE_GATE_PS. An edge over the capacity that the layer adjustments leave (the congestion
# report's overflow) passes only where laypnr's GRT-9010 says that every such edge still has free
# tracks, and the report's overflow is shown.
ROUTE_GATE_PS ?= 15
$$($(1)_BUILD)/stamps/grt.md5: FORCE
	$$(call stamp,$$($(1)_GRT_TCL),$$(call config_sections,$$($(1)_CONFIG),GLOBAL))

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_BUILD)/stamps/grt.md5
	rm -f $$($(1)_BUILD)/route_gate.passed
	$$($(1)_FLOW) do-5_1_grt

$$($(1)_BUILD)/route_gate.passed: $$($(1)_RESULTS)/5_1_grt.odb
	@grep -A30 'Final congestion report' $$($(1)_LOGS)/5_1_grt.log | grep -E '^(Layer|Total|M[0-9])' \
	  > $$($(1)_BUILD)/grt_congestion.txt || true
	@cat $$($(1)_BUILD)/grt_congestion.txt $$($(1)_REPORTS)/5_1_grt_summary.txt
	@overflow=$$$$(awk '$$$$1 == "Total" { print $$$$NF }' $$($(1)_BUILD)/grt_congestion.txt); \
	  test -n "$$$$overflow" || { echo "global route gate: no congestion report in the log"; exit 1; }; \
	  test "$$$$overflow" -eq 0 || ! grep 'GRT-9010' $$($(1)_LOGS)/5_1_grt.log | grep -qv 'all have free tracks' \
	    || { echo "global route gate: overflow $$$$overflow, edges beyond their tracks"; exit 1; }; \
	  test "$$$$overflow" -eq 0 || grep -q 'GRT-9010' $$($(1)_LOGS)/5_1_grt.log \
	    || { echo "global route gate: overflow $$$$overflow and no GRT-9010 account of it"; exit 1; }; \
	  echo "global route: overflow $$$$overflow over the adjusted capacity, $$$$(grep -c 'GRT-9010' $$($(1)_LOGS)/5_1_grt.log) GRT-9010 lines, all with free tracks"
	@awk -v limit=-$(ROUTE_GATE_PS) '$$$$1 ~ /_slack_ps$$$$/ && $$$$2 < limit { print "global route gate: " $$$$0; bad = 1 } \
	  END { exit bad }' $$($(1)_REPORTS)/5_1_grt_summary.txt
	touch $$@

# DETAILED ROUTE
$$($(1)_BUILD)/stamps/drt.md5: FORCE
	$$(call stamp,$$($(1)_DRT_TCL),$$(call config_sections,$$($(1)_CONFIG),DETAILED))

$$($(1)_RESULTS)/5_3_fillcell.odb: $$($(1)_BUILD)/route_gate.passed $$($(1)_BUILD)/stamps/drt.md5
	$$($(1)_FLOW) do-5_2_route do-5_3_fillcell
	@grep -E 'Number of violations|^Total wire length =|^Total number of vias' $$($(1)_LOGS)/5_2_route.log | tail -3

route-$(2): $$($(1)_RESULTS)/5_3_fillcell.odb

# REPAIR AFTER ROUTING
# The post-route repair works on the routed database and writes the route stage's result, which the
# finishing steps read.
$$($(1)_BUILD)/stamps/repair.md5: FORCE
	$$(call stamp,$$($(1)_SDC) $$($(1)_REPAIR_TCL),$$(call config_sections,$$($(1)_CONFIG),REPAIR))

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_3_fillcell.odb $$($(1)_BUILD)/stamps/repair.md5
	$$($(1)_FLOW) run RUN_SCRIPT=$$(abspath $$(firstword $$($(1)_REPAIR_TCL))) RUN_LOG_NAME_STEM=5_4_repair > /dev/null \
	  || { tail -20 $$($(1)_LOGS)/5_4_repair.log; exit 1; }
	@grep 'FLW-0940' $$($(1)_LOGS)/5_4_repair.log
	@paste $$($(1)_REPORTS)/5_4_repair_before.txt $$($(1)_REPORTS)/5_4_repair_after.txt | awk '{ print $$$$1, $$$$2, "->", $$$$4 }'

repair-$(2): $$($(1)_RESULTS)/5_route.odb

# FINISH
# The flow's own final report reads the extracted parasitics once for both corners, so the
# summary is timed again with the SPEF read for each corner. The GDS merge runs in KLayout.
$$($(1)_BUILD)/stamps/final.md5: FORCE
	$$(call stamp,$$($(1)_SDC) flow/common/final_summary.tcl flow/common/summary.tcl flow/common/picture.tcl,$$(call config_sections,$$($(1)_CONFIG),FINISH))

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/5_route.odb $$($(1)_BUILD)/stamps/final.md5
	$$($(1)_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	@$$(foreach mode,$$($(1)_MODES),sdc_$$(mode)="$$(abspath $$($(1)_MODE_SDC_$$(mode)))") ; \
	for mode in $$($(1)_MODES); do \
	  echo "laypnr: final timing, $$$$mode mode, both corners"; \
	  eval "files=\$$$$sdc_$$$$mode"; \
	  CORNER="slow fast" ODB=6_final.odb SPEF=$$($(1)_RESULTS)/6_final.spef SDC="$$$$files" SUMMARY=$$($(1)_BUILD)/final_$$$$mode.txt \
	    $$($(1)_SESSION) flow/common/final_summary.tcl > $$($(1)_BUILD)/final_$$$$mode.log 2>&1 \
	    || { tail -20 $$($(1)_BUILD)/final_$$$$mode.log; exit 1; }; \
	  cat $$($(1)_BUILD)/final_$$$$mode.txt; \
	done
	@echo "openroad: picture $$($(1)_BUILD)/final.png"
	@QT_QPA_PLATFORM=offscreen LEFS="$(LEFS)" DEF=$$($(1)_RESULTS)/6_final.def IMAGE=$$($(1)_BUILD)/final.png \
	  openroad -no_init -threads $(THREADS) -exit flow/common/picture.tcl > $$($(1)_BUILD)/final_picture.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/final_picture.log; exit 1; }

final-$(2): $$($(1)_RESULTS)/6_final.gds

# VIEWS FOR THE TOP
# Each corner is written in a session of its own: with several loaded, every view takes the
# slow clock-to-output. The SDC loses its driving cells, which would add to every arc.
$$($(1)_BUILD)/stamps/views.md5: FORCE
	$$(call stamp,$$($(1)_SDC) flow/common/write_views.tcl flow/common/load_layout.tcl,true)

$$($(1)_BUILD)/views/$(1).lef: $$($(1)_RESULTS)/6_final.gds $$($(1)_BUILD)/stamps/views.md5
	mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$($(1)_SDC) > $$(@D)/$(1)_views.sdc
	@for corner in fast typical slow; do \
	  echo "laypnr: $(1) views, $$$$corner corner"; \
	  CORNER=$$$$corner ODB=6_final.odb SPEF=$$($(1)_RESULTS)/6_final.spef VIEWS=$$(@D) SDC=$$(@D)/$(1)_views.sdc \
	    CLOCK_SDC="$$(abspath $$($(1)_MODE_SDC_func))" $$($(1)_SESSION) flow/common/write_views.tcl > $$(@D)/$$$$corner.log 2>&1 \
	    || { tail -20 $$(@D)/$$$$corner.log; exit 1; }; \
	done

# PORT REGISTER SKEW
# Clock arrival at the port registers of the final layout, one session a corner.
$(2)-skew: $$($(1)_RESULTS)/6_final.gds
	@mkdir -p $$($(1)_BUILD)/skew
	@status=0; for corner in slow typical fast; do \
	  CORNER=$$$$corner ODB=6_final.odb SPEF=$$($(1)_RESULTS)/6_final.spef SDC="$$(abspath $$($(1)_MODE_SDC_func))" \
	    REPORT=$$($(1)_BUILD)/skew/$$$$corner.txt $$($(1)_SESSION) scripts/check_port_skew.tcl > $$($(1)_BUILD)/skew/$$$$corner.log 2>&1 \
	    || status=1; \
	  cat $$($(1)_BUILD)/skew/$$$$corner.txt 2>/dev/null || { tail -5 $$($(1)_BUILD)/skew/$$$$corner.log; status=1; }; \
	done; exit $$$$status

$(2)-views: $$($(1)_BUILD)/views/$(1).lef

# VIEWS OF THE PLACED PARTITION
# CI has no routed partition, so the top's early checks use views of the placed one.
$$($(1)_BUILD)/placed-views/$(1).lef: $$($(1)_RESULTS)/3_place.odb $$($(1)_BUILD)/stamps/views.md5
	mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$($(1)_SDC) > $$(@D)/$(1)_views.sdc
	@for corner in fast typical slow; do \
	  echo "laypnr: $(1) placed views, $$$$corner corner"; \
	  CORNER=$$$$corner ODB=3_place.odb SPEF= VIEWS=$$(@D) SDC=$$(@D)/$(1)_views.sdc \
	    CLOCK_SDC="$$(abspath $$($(1)_MODE_SDC_func))" $$($(1)_SESSION) flow/common/write_views.tcl > $$(@D)/$$$$corner.log 2>&1 \
	    || { tail -20 $$(@D)/$$$$corner.log; exit 1; }; \
	done

$(2)-placed-views: $$($(1)_BUILD)/placed-views/$(1).lef
endef
