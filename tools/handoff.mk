# HAND-OFF VIEWS
# Each level's views come from its final routed database as it stands, which is never rebuilt
# from here. Needs tools/flow.mk and tools/top.mk first.
HANDOFF ?= build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Fails on an empty or missing input, or output. A failed step removes all of its outputs, so
# that the next run makes them again.
handoff_require = @for file in $(1); do test -s $$file || { echo "handoff: missing or empty $$file"; exit 1; }; done
handoff_written = @for file in $(1); do test -s $$file || { echo "handoff: missing or empty $$file"; rm -f $(1); exit 1; }; done

# Rules for level $(1), with targets named after $(2), whose final results lie in $(3), timed in
# session $(4), with its supply pins on layers $(5) and further inputs $(6) that are read as
# they are.
define handoff_level
$(1)_HANDOFF = $(HANDOFF)/$(1)
$(1)_HANDOFF_LOGS = $(HANDOFF)/logs/$(1)
$(1)_HANDOFF_DB = $(3)/6_final.odb
$(1)_HANDOFF_LAYOUT = $$($(1)_HANDOFF)/$(1).lef $$($(1)_HANDOFF)/$(1)_pins.txt \
  $$($(1)_HANDOFF)/$(1).v $$($(1)_HANDOFF)/$(1)_physical.v \
  $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).spef)
$(1)_HANDOFF_VIEWS = $$($(1)_HANDOFF)/$(1).gds $$($(1)_HANDOFF_LAYOUT) \
  $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).lib) \
  $$(foreach mode,$$($(1)_MODES),$$($(1)_HANDOFF)/$(1)_$$(mode).sdc)

.PHONY: handoff-$(2)

# GDS
# The flow's final GDS already holds the cells' layouts and, at the top, the partition's.
$$($(1)_HANDOFF)/$(1).gds: $$($(1)_HANDOFF_DB)
	$$(call handoff_require,$(3)/6_final.gds)
	mkdir -p $$(@D)
	cp $(3)/6_final.gds $$@ || { rm -f $$@; exit 1; }
	$$(call handoff_written,$$@)

# ABSTRACT, NETLISTS AND PARASITICS
$$($(1)_HANDOFF_LAYOUT) &: $$($(1)_HANDOFF_DB) flow/common/write_handoff.tcl flow/common/load_layout.tcl
	$$(call handoff_require,$(6))
	mkdir -p $$($(1)_HANDOFF) $$($(1)_HANDOFF_LOGS)
	@echo "laypnr: $(1) abstract, netlists and parasitics"
	@CORNER=slow ODB=6_final.odb HANDOFF=$$($(1)_HANDOFF) SUPPLY_LAYERS="$(5)" \
	  SPEF_CORNERS="$(HANDOFF_CORNERS)" RCX_RULES=$(HANDOFF_RCX_RULES) \
	  $$($(4)) flow/common/write_handoff.tcl > $$($(1)_HANDOFF_LOGS)/layout.log 2>&1 \
	  || { tail -20 $$($(1)_HANDOFF_LOGS)/layout.log; rm -f $$($(1)_HANDOFF_LAYOUT); exit 1; }
	$$(call handoff_written,$$($(1)_HANDOFF_LAYOUT))

# TIMING VIEWS
# One corner a session, because a session with several corners gives every view the slow
# clock-to-output. The model's SDC has no driving cells, since the clock port's driver would
# otherwise be counted into every arc.
$$($(1)_HANDOFF_LOGS)/timing_model.sdc: $$($(1)_SDC)
	mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$^ > $$@ || { rm -f $$@; exit 1; }
	$$(call handoff_written,$$@)

$$($(1)_HANDOFF)/$(1)_%.lib: $$($(1)_HANDOFF)/$(1)_%.spef $$($(1)_HANDOFF_LOGS)/timing_model.sdc \
  flow/common/handoff_timing.tcl flow/common/load_layout.tcl
	$$(call handoff_require,$(6))
	@echo "laypnr: $(1) timing view, $$* corner"
	@CORNER=$$* ODB=6_final.odb HANDOFF=$$($(1)_HANDOFF) SDC=$$($(1)_HANDOFF_LOGS)/timing_model.sdc LIBERTY=$$@ MODE_SDC= \
	  $$($(4)) flow/common/handoff_timing.tcl > $$($(1)_HANDOFF_LOGS)/liberty_$$*.log 2>&1 \
	  || { tail -20 $$($(1)_HANDOFF_LOGS)/liberty_$$*.log; rm -f $$@; exit 1; }
	$$(call handoff_written,$$@)

# MODE CONSTRAINTS
# The constraints of each sign-off mode, read on the routed layout at all three corners and
# written as one file, so that the budgets' reference register is named.
$$($(1)_HANDOFF)/$(1)_%.sdc: $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF)/$(1)_$$(corner).spef) \
  $$(foreach mode,$$($(1)_MODES),$$($(1)_MODE_SDC_$$(mode))) flow/common/handoff_timing.tcl flow/common/load_layout.tcl
	$$(call handoff_require,$(6) $$($(1)_MODE_SDC_$$*))
	@echo "laypnr: $(1) constraints, $$* mode"
	@CORNER="$(HANDOFF_CORNERS)" ODB=6_final.odb HANDOFF=$$($(1)_HANDOFF) \
	  SDC="$$($(1)_MODE_SDC_$$*)" LIBERTY= MODE_SDC=$$@ \
	  $$($(4)) flow/common/handoff_timing.tcl > $$($(1)_HANDOFF_LOGS)/sdc_$$*.log 2>&1 \
	  || { tail -20 $$($(1)_HANDOFF_LOGS)/sdc_$$*.log; rm -f $$@; exit 1; }
	$$(call handoff_written,$$@)

handoff-$(2): $$($(1)_HANDOFF_VIEWS)
endef

$(eval $(call handoff_level,rop_bank,bank,$(rop_bank_RESULTS),rop_bank_SESSION,,))
# The top is handed off as ECO 1, made in metal on the base.
$(eval $(call handoff_level,bytom_rop,top,$(ECO1_RESULTS),ECO1_SESSION,M8 M9,$(TOP_VIEWS)))

.PHONY: handoff
handoff: handoff-bank handoff-top
