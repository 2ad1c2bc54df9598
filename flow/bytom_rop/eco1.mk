# ECO 1
# The atomic load is made in metal on the base's final top: the script joins spare cells and
# routes only the nets that it touched, in a layout variant of its own, whose final report,
# extraction and GDS follow as for the base.
ECO1_RESULTS = $(TOP_BUILD)/results/asap7/bytom_rop/eco1
ECO1_REPORTS = $(TOP_BUILD)/reports/asap7/bytom_rop/eco1
ECO1_LOGS = $(TOP_BUILD)/logs/asap7/bytom_rop/eco1
ECO1_FLOW = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco1,$(TOP_FLOW))
ECO1_SESSION = $(subst RESULTS=$(TOP_RESULTS),RESULTS=$(ECO1_RESULTS),$(TOP_SESSION))
ECO1_TCL = flow/bytom_rop/eco1.tcl eco/eco1_gates.tcl flow/bytom_rop/global_route_pre.tcl

.PHONY: eco1-top eco1-top-cases

$(TOP_BUILD)/stamps/eco1.md5: FORCE
	$(call stamp,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO1_TCL),$(call config_sections,$(TOP_CONFIG),ROUTING GLOBAL))

# The script writes its database even when the router leaves violations, for a look at them,
# and make then deletes it.
$(ECO1_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/stamps/eco1.md5
	mkdir -p $(ECO1_RESULTS)
	$(ECO1_FLOW) run RUN_SCRIPT=$(abspath flow/bytom_rop/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco1 > /dev/null \
	  || { rm -f $@; tail -20 $(ECO1_LOGS)/6_0_eco1.log; exit 1; }
	@grep -v '^gate \|/D ' $(ECO1_REPORTS)/eco1_summary.txt

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb $(TOP_BUILD)/stamps/final.md5
	$(ECO1_FLOW) do-6_report do-gds
	@$(foreach mode,$(bytom_rop_MODES),sdc_$(mode)="$(abspath $(bytom_rop_MODE_SDC_$(mode)))") ; \
	for mode in $(bytom_rop_MODES); do \
	  echo "final timing of ECO 1, $$mode mode, both corners"; \
	  eval "files=\$$sdc_$$mode"; \
	  CORNER="slow fast" ODB=6_final.odb SPEF=$(ECO1_RESULTS)/6_final.spef SDC="$$files" SUMMARY=$(TOP_BUILD)/eco1_final_$$mode.txt \
	    $(ECO1_SESSION) flow/bytom_rop/final_summary.tcl > $(TOP_BUILD)/eco1_final_$$mode.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/eco1_final_$$mode.log; exit 1; }; \
	  cat $(TOP_BUILD)/eco1_final_$$mode.txt; \
	done
	@QT_QPA_PLATFORM=offscreen LEFS="$(TOP_LEFS)" DEF=$(ECO1_RESULTS)/6_final.def IMAGE=$(TOP_BUILD)/eco1_final.png \
	  openroad -no_init -exit -gui flow/bytom_rop/picture.tcl > $(TOP_BUILD)/eco1_picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco1_picture.log; exit 1; }

eco1-top: $(ECO1_RESULTS)/6_final.gds

# BAD GATE TABLES
# The ECO run on each table of tests/cases/eco1 must stop with the message that the table's case
# names, in a layout variant of its own, so that the ECO's own result stays.
ECO1_TOP_CASES = missing_register:1001 select_driver:1003

eco1-top-cases: $(TOP_RESULTS)/6_final.gds
	@for entry in $(ECO1_TOP_CASES); do \
	  case=$${entry%%:*}; message=FLW-$${entry##*:}; \
	  variant=eco1_$$case; \
	  rm -rf $(TOP_BUILD)/results/asap7/bytom_rop/$$variant; mkdir -p $(TOP_BUILD)/results/asap7/bytom_rop/$$variant; \
	  if ECO1_GATES=tests/cases/eco1/$$case.tcl $(subst FLOW_VARIANT=eco1,FLOW_VARIANT=$$variant,$(ECO1_FLOW)) \
	    run RUN_SCRIPT=$(abspath flow/bytom_rop/eco1.tcl) RUN_LOG_NAME_STEM=6_0_eco1 > /dev/null 2>&1; then \
	    echo "$$case: the ECO passed"; exit 1; \
	  fi; \
	  grep "$$message" $(TOP_BUILD)/logs/asap7/bytom_rop/$$variant/6_0_eco1.log \
	    || { echo "$$case: the ECO failed without $$message"; exit 1; }; \
	done

# PICTURE OF THE CHANGE
# The west end of the spine with ECO 1's spares and the nets joined to them highlighted, from the
# variant's final DEF and its summary, into ECO1_PICTURE.
ECO1_PICTURE ?= $(TOP_BUILD)/eco1_decode.png
ECO1_PICTURE_AREA ?= 0 90 100 165

.PHONY: eco1-picture
eco1-picture:
	@cells=$$(awk '$$1 == "gate" { print $$4 }' $(ECO1_REPORTS)/eco1_summary.txt); \
	test -n "$$cells" || { echo "no spare cells in $(ECO1_REPORTS)/eco1_summary.txt"; exit 1; }; \
	QT_QPA_PLATFORM=offscreen LEFS="$(TOP_LEFS)" DEF=$(ECO1_RESULTS)/6_final.def IMAGE=$(ECO1_PICTURE) \
	  ECO_CELLS="$$cells" AREA="$(ECO1_PICTURE_AREA)" \
	  openroad -no_init -exit -gui flow/bytom_rop/eco1_picture.tcl > $(TOP_BUILD)/eco1_picture_decode.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/eco1_picture_decode.log; exit 1; }
